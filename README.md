# Jekabpils-STLB

Jekabpils-STLB is the second-level TLB of one core of a 96-core server CPU. It
translates a guest virtual page, tagged by VMID and PCID, straight to a host
physical frame, keeps the stage-two and partial-walk state that shortens a
two-dimensional walk, and hands misses to the page walker. It is built in ASAP7
at 900 MHz as a top level (`stlb`) that holds four hardened bank partitions
(`stlb_bank`) and 21 SRAM macros.

![Routed top level with its four banks: banks orange, SRAMs blue, standard cells grey, the clock tree's connections red](runs/stlb_layout.png)

Both levels pass `signoff run --release` on the layouts of record: the bank
of run `make_signoff_v4` (commit ce9722a, run `stlb_bank_release_v4`) and the
top of run `stlb_top_v4d` (flow of commit a690a20, run `stlb_release_v4d`), with
SIGNOFF PASS and nothing pending, and every one of the project's own checks
passes on that layout (`own_checks_v4d`). The top of record was not built by
one `make signoff` from an empty `build/`: it is the route of `stlb_top_v4c`
(made by make from the route stage on, on the build of `make_signoff_v4`)
with the ECO, finish and views of a690a20. The runs from an empty `build/`
have each passed the bank, and their tops have each missed on one cause at a
time (see Status).

The picture is the top's final database of run `stlb_top_v4c`, whose
placement and routing the layout of record keeps (it differs by nine
threshold-voltage swaps), drawn by `scripts/placement_boxes.tcl` and
`scripts/placement_picture.py`; the bank's picture of run `make_signoff_v4`
is `runs/stlb_bank_layout.png`.

## Targets and measured figures

Each figure names the commit and the run that gave it. The runs are listed in
`runs/runs.csv`, with a record of each run that decided something. "signoff"
figures come from `signoff run` on the final database; "own checks" from
`make own-checks` on sign-off's netlists and SPEF. The bank's layout is that
of run `make_signoff_v4` (commit ce9722a); the top's is that of run
`stlb_top_v4d` (commit a690a20), whose banks are those of `make_signoff_v4`.
The function figures (bench, coverage, mutants) do not depend on the layout.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| lookups accepted a cycle, one fill in 16 | at least 0.9 | 0.9234 | a690a20 | `stlb_release_v4d` (bench) |
| the same, every fill a 2 MB fill | at least 0.9 | 0.9226 | a690a20 | `stlb_release_v4d` (bench) |
| hit latency | at most 7 cycles | 5 | a690a20 | `stlb_release_v4d` (bench) |
| VMID flush | at most 300 cycles | 266 | a690a20 | `stlb_release_v4d` (bench) |
| coverage, lines and branches | 90% | bank 100% / 100%; top 98.9% / 98.4% | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| mutants caught, all / control | 85% / 70% | bank 93.3% / 90.0% by the design's bench alone at a release (survivors 3, 6 and 100 reasoned in `doc/verification.rst`); top 100% / 100% | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also as a release (`--release`) | ce9722a | `make_signoff_v4`, `stlb_bank_release_v4` |
| top | SIGNOFF PASS | SIGNOFF PASS as a release (`--release`), 30 checks, nothing pending | a690a20 | `stlb_release_v4d` |
| bank setup / hold, signoff | met at every corner, both modes | +1.5 ps func SS / +6.1 ps func FF | ce9722a | `stlb_bank_release_v4` |
| top setup / hold, signoff (banks by their views) | met at every corner, both modes | +19.5 ps func SS (`scan_in[0]` to `u_bank0/scan_in[0]`) / +2.6 ps func FF (`u_large.plru_q[162]_reg` to `u_large.plru_q[152]_reg/SI`, a scan path) | a690a20 | `stlb_release_v4d` |
| flat setup / hold, top with its banks, extracted | met in both modes at SS and FF | func +1.5 ps at SS (inside a bank) / +2.6 ps at FF; shift +523.8 ps at SS / +2.6 ps at FF | a690a20 | `own_checks_v4d` |
| clock insertion, core_clk pin to every flop and SRAM clock pin, flat | at most 600 ps | 428.3 to 499.9 ps at SS, 252.9 to 326.7 ps at FF | a690a20 | `own_checks_v4d` |
| clock skew, flat, by late arrivals | at most 100 ps | 71.7 ps at SS (from `u_csr.counter[102]_reg` to `u_bank0/l4_page[47]_reg`), 73.8 ps at FF; 101.5 ps at SS on the same route before the ECO's spine step (`own_checks_v4c`), 110.3 ps on the layout of `make_signoff_v6` (OpenSTA's figure with both derates, 131.3 and 107.9 ps, for information) | a690a20 | `own_checks_v4d` |
| bank clock skew / latency, own tree | 100 ps / 300 ps share | 40.7 ps / 229.5 ps mean (signoff) | ce9722a | `stlb_bank_release_v4` |
| top clock skew / port skew, own registers | 100 ps / 55.6 ps at the port registers | 70.0 ps / 31.4 ps at SS (signoff) | a690a20 | `stlb_release_v4d` |
| clock slew | 60 ps at TT | bank 21.1 ps; top 28.6 ps | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| data slew | 320 ps (Liberty) | met at both levels | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| static IR drop, bank / top | 0.5% / 2.5% | bank 0.246% (1.72 mV); top 2.02% (14.2 mV) at the bump sites, the banks counted at their own run's power | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| power, bench workload | no limit | bank 31.49 mW; top 165.7 mW for the whole block (the four banks counted at 31.49 mW each, SRAMs estimated from their typical-only model), each at TT | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| DRC / LVS | clean | bank 0 / clean (38 of 187 windows); top 0 judged markers on 245 sampled windows of 1,225 / clean; two further draws (`--seed 2`, `--seed 3`) on the GDS of `stlb_top_v4c` (the same routing; the layout of record differs by nine threshold-voltage swaps) 0 judged markers each, the three draws covering 417 of the 1,225 windows | ce9722a, a690a20, afeba92 | `stlb_bank_release_v4`, `stlb_release_v4d`, `stlb_drc_seed2_v4c`, `stlb_drc_seed3_v4c` |
| router markers | none | bank 0; top 0 | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| SLVT share | at most 28% of cells | bank 3.0%, top 4.5% | ce9722a, a690a20 | `make_signoff_v4`, `own_checks_v4d` |
| utilization | bank 54% at the start | bank 55.5% final; top 71.5% with banks and SRAMs | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` |
| scan shift through every chain | every chain | bank 4 of 4; top 20 of 20 (with the banks' 16) | a690a20 | `own_checks_v4d` |
| four-state reset, no control output unknown | none unknown | 8 passed, 0 failed | a690a20 | `own_checks_v4d` |
| bank cells | about 20,000 own (locked 40,000 as a ceiling) | 20,609 logic, 25,454 placed, 3,837 flops | ce9722a | `stlb_bank_release_v4` |
| top cells | about 14,000 own (locked 28,000 as a ceiling) | 25,807 synthesized without buffers and ties, 35,023 placed, 4,785 flops | a690a20 | `stlb_release_v4d` |
| whole block, placed | about 94,000 (requirements' estimate) | about 136,800 (top 35,023 and four banks of 25,454) | a690a20, ce9722a | `stlb_release_v4d`, `stlb_bank_release_v4` |
| outline | RTL freeze (locked) | bank 161.46 x 107.46 um, top 241.11 x 482.22 um | ce9722a, a690a20 | `stlb_bank_release_v4`, `stlb_release_v4d` (goals) |

## Tools

The project needs the tools of the chip machine image, used where they are
installed:

- `signoff`, the sign-off command, which judges every level. Only its
  SIGNOFF PASS counts as signed off.
- Yosys with `read_slang`, OpenROAD, OpenSTA's `sta` (flat timing), Verilator 5
  and Icarus Verilog 13.
- KLayout and its Python module (`$PYTHON_EXE`), for the GDS.
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`,
  read in place.
- rumur (Debian package) for `make model`, outside CI.

## Test command

```
make ci
```

It runs, side by side, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the bank through global and detailed placement with its stage
checks, its early sign-off and the floorplan check, and the early sign-off of
the top's synthesized netlist. `.ci/run` installs what it needs and calls it.

## Build

| command | result |
|---|---|
| `make bank-place`, `make top-place` | a level through placement, one database a stage under `build/` |
| `make bank-final`, `make top-final` | scan, clock tree, routing, the ECO stage and the final database with its GDS, netlist, SPEF and SDC |
| `make bank-views`, `make top-views` | abstract LEF and Liberty of a routed level, one OpenROAD session a corner (slow, typical, fast) |
| `make handoff` | both levels built to their views, then `build/handoff/`: the top's GDS (with the banks streamed in), LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF and SDC per mode, the bank's GDS, LEF and Liberty as the top read them, and `manifest.tsv` with each file's size, SHA-256 and the commit it was built from |
| `make pin-order` | `doc/pin_order.rst`, the top's pins by edge from its final LEF |
| `make cell-census` | each stage database's cells of both levels by cause (synthesis, ties, repair, hold, clock tree, scan) |
| `make signoff` | the hand-off views from a clean checkout, then `signoff run` at the bank (beside the top's flow) and at the top, then the project's own checks (`make own-checks`); `SIGNOFF_JOBS` and `BANK_SIGNOFF_JOBS` set the sign-off runs' jobs |
| `make port-budget` | for each bank port group, the worst top side, bank side, setup and hold slack over the four banks, from sign-off's netlists and SPEF, in both modes at SS and FF (`build/checks/budget_*.log`) |
| `make own-checks` | scan shift through every chain of each level, the four-state reset simulation, flat timing of the top with its banks in both modes at SS and FF (with flat clock insertion and skew), SLVT share, and the floorplan and scan rules with utilization on each final database |
| `make model` | the two Murphi models of the walk protocol and the bank pipeline |
| `make reset-check` | the four-state reset simulation in Icarus |

The top reads the routed bank's views, so `make top-final` builds the bank
first. Each level's static drop is judged by `signoff run` against its own share
(0.5% a bank, 2.5% the top, with the top fed at its bump sites). A stage
reruns when the content of its inputs changes. `build/` may be a
link to a cache folder. `NUM_THREADS` (default 4) sets the threads of every
OpenROAD stage; the runs in the table below name theirs.

## Documents

The documents are reStructuredText in `doc/`.

| title | contents |
|---|---|
| Jekabpils-STLB specification | the plan, with its floorplan and clocking |
| Interface of Jekabpils-STLB | what is seen at the ports and registers |
| Integrating Jekabpils-STLB | notes for the load-store unit, walker and chip owners |
| Design review of Jekabpils-STLB | the review table |
| Verification of Jekabpils-STLB | the testbench and its runs |
| Pin order of Jekabpils-STLB | every pin of the top by edge, generated by `make pin-order` |
| Jekabpils-STLB release 1.0 | what the release holds, its sign-off result, the hand-off set and what is known open |
| Protocol models | the two Murphi models |

## Status

Release 1.0: both levels pass `signoff run --release` (figures of commits
ce9722a for the bank and a690a20 for the top, runs `stlb_bank_release_v4` and
`stlb_release_v4d`), `signoff/pending` lists nothing, and every one of the
project's own checks passes on the release's layout (`own_checks_v4d`). The
top's layout of record was made by make from the ECO stage on, on a copy of
the build of `stlb_top_v4c`, whose route stage ran by make on the build of
`make_signoff_v4`; one `make signoff` from an empty `build/` has not yet
given SIGNOFF PASS at the top with every own check passing (see Open).

Done: the specification and interface, the review table, the two Murphi
models, the RTL of both levels at full size (frozen at b47e739), the testbench
with its reference model and the bank's own bench, constraints by mode, the
flow to GDS at both levels, the hand-off set (`make handoff`), the top's pin
order, the port budget report (`make port-budget`) and the integration notes.
CI runs the function checks of both levels, the bank's flow through placement
and the early sign-off of both (`ci_dry_v11`, 503 s at 2ad370b, on a clean
clone with an empty HOME).

Runs of this revision's flow (records in `runs/`):

- `make_signoff_v1` (84e4c9d) and `make_signoff_v2` (421e815), each from an
  empty `build/`: bank SIGNOFF PASS; the top failed on slack (v1: setup
  -9.9 ps at `scan_out[3]`, hold -3.2 ps), then on hold (-0.9 ps at three
  SRAM data pins) and slew at six pins (v2).
- `make_signoff_v3` (41e7b86, the top from its route stage): hold repaired
  to 22 ps everywhere met hold at the cost of 4,187 hold buffers, and two long
  M3 nets still missed slew; not run to sign-off.
- `stlb_top_route_v4a` and `_v4b` (5cce49a, 4222856): a hold margin on the
  SRAMs' inputs alone, and long wires buffered at global route, took the
  hold buffers to 878 and met slew at every pin.
- `make_signoff_v4` (from an empty `build/`, 8,869 s, flow of 4222856 with the
  ECO of ce9722a): bank SIGNOFF PASS and release PASS; top SIGNOFF FAIL on
  one output path (setup -2.25 ps, `u_bank0/scan_out[3]` to `scan_out[3]`,
  every cell SLVT) and on the recorded cell area; every own check passed.
- `stlb_top_v4c` (route of ab52451, ECO of afeba92, on `make_signoff_v4`'s
  build): the route stage gives the core clock's output ports 40 ps more of
  setup, since its estimate clocks their reference register 40.8 ps late,
  and buffers wires at 120 um; the ECO finds flops by the timer's object.
  `signoff run --release` (run `stlb_release_v4c`, -j 12, 2,042 s): SIGNOFF
  PASS, 30 checks, setup +2.1 ps and hold +2.6 ps.
- `make_signoff_v5` (from an empty `build/`, the release's flow): bank
  SIGNOFF PASS; the top failed sign-off's equivalence check and gate-level
  bench on a clock stage defect that its layout exposed, fixed since in
  `flow/cts.tcl` (SIGNOFF FAIL: equivalence, RTL, gate-level bench, and
  power, static drop and record, which need the bench's workload; see Open).
- `stlb_top_v4d` (a690a20, the top's ECO, finish and views on a copy of
  `stlb_top_v4c`'s build): the ECO moves the buffers of a bank's clock spine
  that routing left more than 10 ps late to SLVT (`u_bank0`'s pin 303.2 to
  273.2 ps at SS), which took the flat skew from 101.5 to 71.7 ps; the ECO's
  setup phase works to its 5 ps margin; `signoff run --release`
  (`stlb_release_v4d`, -j 4, 3,552 s): SIGNOFF PASS, 30 checks, setup
  +19.5 ps, hold +2.6 ps; every own check passes (`own_checks_v4d`).
- `make_signoff_v6` (from an empty `build/` at a690a20, 8,385 s): bank
  SIGNOFF PASS; top SIGNOFF FAIL on one item of `lvs` and `drc`, 3 nm of M2
  missing from the GDS, which `flow/stream.py` dropped (fixed in 79e20e3; the
  top streamed again passes `lvs`, run `stream_v6`), every other check
  passing with setup +15.9 ps and hold +4.3 ps; own checks all pass but the
  flat skew at SS, 110.3 ps, from one register cut off from its clock leaf
  and fed through 145 um of unbuffered clock wire (`runs/make_signoff_v6.rst`).

Open:

- One `make signoff` from an empty `build/` has not yet passed at the top
  with every own check. `make_signoff_v5` failed on a clock stage defect
  (gated leaves moved onto the ungated tree, fixed in b167a00);
  `make_signoff_v6` failed sign-off on 3 nm of M2 that the stream dropped
  (fixed in 79e20e3) and the flat skew at SS (110.3 ps); `make_signoff_v7`
  passed the bank and stopped in the top's clock stage. That skew comes from
  the clock stage's span cut: one register, far from the rest of its leaf,
  got a copy of the leaf's driver that is fed through 145 um of unbuffered
  clock wire, which the placement estimate put 106 ps early. One fix, feeding
  such copies from a nearer tree net, was tried at the clock stage and not
  adopted; a second, placing such a copy midway to its input's driver, is in
  f61d9e5, with a guard for the clock stage's stop in `make_signoff_v7`
  (a one-sink net halved into an empty group), and was judged at the clock
  stage only (`runs/make_signoff_v6.rst`, run `cts_split_v7`). The
  detailed router is not repeatable from one run to the next here (the
  bank's route differed between `make_signoff_v2`, `_v4` and `_v5` on
  identical inputs to the stage), so each clean build is a new layout, and
  the margins of the layout of record are thin at hold (+2.6 ps at FF).
- The lock's catch-all functional port budget also times the scan ports in
  `func`, where the architecture gives them a budget in `shift` only; the
  top's worst setup path on the layout of `stlb_top_v4c` was such a port
  (`scan_out[3]`, +2.1 ps; +32.1 ps on the layout of record), and on the
  layout of record it is `scan_in[0]` (+19.5 ps).
- The top's DRC judges draws of 245 of its 1,225 windows; the three draws run
  on the GDS of `stlb_top_v4c` cover 417 windows, and the other 808 were not
  judged. On the layout of record only the default draw was run.
- The route stage's estimate stays short on coupled long wires and on the
  clock at the top's register leaves (`runs/stlb_gr_correlation.rst`,
  `runs/make_signoff_v4.rst`); the margins of the route stage stand in for a
  better estimate.
- The bench's known weaknesses and the bank's three reasoned mutant survivors
  are listed in `doc/verification.rst`.
