# Jekabpils-STLB

Jekabpils-STLB is the second-level TLB of one core of a 96-core server CPU. It
translates a guest virtual page, tagged by VMID and PCID, straight to a host
physical frame, keeps the stage-two and partial-walk state that shortens a
two-dimensional walk, and hands misses to the page walker. It is built in ASAP7
at 900 MHz as a top level (`stlb`) that holds four hardened bank partitions
(`stlb_bank`) and 21 SRAM macros.

![Routed top level with its four banks: banks orange, SRAMs blue, standard cells grey, the clock tree's connections red](runs/stlb_layout.png)

The RTL carries four mends made after release 1.0: beats judged against the
walk table at the edge at which they are taken, APB transfers that meet a
core reset decided by one side, bank port budgets set port by port from
both sides of a routed layout, and no beat owned by a walk between its
poisoned final beat's slot and its issue again. The beat queue that the
first mend changed now keeps the walker's inputs off its clock gates,
ownership flags, count and ready, and the top's flow times the banks at
their port budgets. Release 1.0 (runs `make_signoff_v7` and
`make_signoff_v7b`, described in *Jekabpils-STLB release 1.0*) was laid out
from the RTL before the mends, and the figures below are of that layout
except where a row names `make_signoff_v13`. Run `make_signoff_v13`
(6b0f5f6, `make signoff` at 8 threads; its bank's build made at 32d7f77,
whose bank inputs are the same) laid out the mended RTL: the bank gives
SIGNOFF PASS, and the top passes every check on its figures (setup
+27.3 ps at func SS, hold +8.7 ps at func FF); its run failed `slack` only
on a pending row left from the previous layout. Run `so_record_v13`, the
top's sign-off again on the same layout with nothing pending and its
figures recorded, gives SIGNOFF PASS (29 checks; `record` wrote the figures that later runs
compare with, and so was not compared itself). Flat timing of the top with its banks passes in both modes at SS
and FF, and the top keeps within the bank's outside budget on every port
(`own_checks_v13`).

The pictures are the final databases of run `make_signoff_v13`: the top
(`runs/stlb_layout.png`) and the bank (`runs/stlb_bank_layout.png`), drawn by
`scripts/placement_boxes.tcl` and `scripts/placement_picture.py`.

## Targets and measured figures

Each figure names the commit and the run that gave it. The runs are listed in
`runs/runs.csv`, with a record of each run that decided something. "signoff"
figures come from `signoff run` on the final database; "own checks" from
`make own-checks` on sign-off's netlists and SPEF. The first six rows are
of the RTL with all four mends (run `make_signoff_v13`, commit 6b0f5f6; its
bank's build was made at 32d7f77, run `bank_v13`). The other rows
are of release 1.0's layout, from the RTL before the mends: the bank of run
`make_signoff_v7` (commit 79e20e3) and the top of run `make_signoff_v7b`
(commit f61d9e5 from the top's clock stage on). The function figures (bench,
coverage, mutants) do not depend on the layout.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| bank, mended RTL | SIGNOFF PASS | SIGNOFF PASS, 29 checks: setup +19.4 ps func SS, hold +6.2 ps func FF, static drop 0.271%, 31.50 mW, clock skew 31.2 ps, coverage 100% / 100%, mutants 93.3% / 95.0%; 25,484 placed, 3,611.0 um2 | 6b0f5f6 (bank build of 32d7f77) | `make_signoff_v13` (`bank_v13`) |
| bank port budgets, func | by port, from both sides of a routed layout (specification, Partition budgets) | 11 ports over the 600 ps catch-all: `req_vmid` 810 ps outside, `req_page` 790, `req_pcid` 790, `req_id` 770, `req_fill_poisoned` 740, `lres_hit` 750, `lres_valid` 770, `walk_valid` 880, `ans_valid` 730, `parked` 810, `event_parity` 760; met by the bank (setup above); the top's placement, clock tree and routing stages time the banks at these budgets | cfdcece, b7524a5 | `budget_v10`, `make_signoff_v13` |
| top's side within the bank's budgets, flat, func SS | every port at most its outside budget (`make port-budget`) | kept on all 41 ports, least margin 17.5 ps (`req_page`, 772.5 ps against 790); `lres_hit` 632.7 ps against 750 | 6b0f5f6 | `make_signoff_v13` (`own_checks_v13`) |
| top, mended RTL | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run `so_record_v13`: the whole sign-off again on `make_signoff_v13`'s layout with nothing pending and `--record`, so `record` wrote its figures and was not compared): setup +27.3 ps func SS, hold +8.7 ps func FF, `electrical` passed, DRC 0 judged markers on the default draw, LVS, equivalence, gate-level bench, static drop 2.02%, 166.4 mW, clock slew 42.7 ps, skew 57.9 ps, port skew 24.6 ps, coverage 99.1% / 98.5%, mutants 100% / 100%; 36,888 placed, 5,141.5 um2, 71.7%. In `make_signoff_v13` itself the same figures failed `slack` only on the pending row of the previous layout's miss | 6b0f5f6 | `make_signoff_v13`, `so_record_v13` |
| flat setup / hold, top with its banks, mended RTL | met in both modes at SS and FF | func setup +19.4 ps at SS, +215.8 ps at FF; func hold +17.5 ps at SS, +5.7 ps at FF; shift setup +504.7 ps at SS, +796.8 ps at FF, hold as in func | 6b0f5f6 | `make_signoff_v13` (`own_checks_v13`) |
| clock insertion and skew, flat, mended RTL | at most 600 ps, at most 100 ps | 447.6 to 507.5 ps at SS (skew 59.9 ps), 275.1 to 326.4 ps at FF (skew 51.4 ps) | 6b0f5f6 | `make_signoff_v13` (`own_checks_v13`) |
| lookups accepted a cycle, one fill in 16 | at least 0.9 | 0.9234 | f61d9e5 | `make_signoff_v7b` (bench) |
| the same, every fill a 2 MB fill | at least 0.9 | 0.9226 | f61d9e5 | `make_signoff_v7b` (bench) |
| hit latency | at most 7 cycles | 5 | f61d9e5 | `make_signoff_v7b` (bench) |
| VMID flush | at most 300 cycles | 266 | f61d9e5 | `make_signoff_v7b` (bench) |
| coverage, lines and branches | 90% | bank 100% / 100%; top 98.9% / 98.4% | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` |
| mutants caught, all / control | 85% / 70% | bank 93.3% / 90.0% by the design's bench alone at a release (survivors 3, 6 and 100 reasoned in `doc/verification.rst`); top 100% / 100% | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` |
| bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also as a release (`--release`) | 79e20e3 | `make_signoff_v7`, `stlb_bank_release_v7` |
| top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, nothing pending; as a release: SIGNOFF PASS, 30 checks, setup +12.9 ps, hold +5.3 ps | f61d9e5 | `make_signoff_v7b`, `stlb_release_v7` |
| bank setup / hold, signoff | met at every corner, both modes | +5.3 ps func SS / +6.0 ps func FF | 79e20e3 | `stlb_bank_release_v7` |
| top setup / hold, signoff (banks by their views) | met at every corner, both modes | +12.9 ps func SS (`u_bank3/walk_valid` to `u_walk.probe_gva[32]_reg/D`) / +5.3 ps func FF (`walk_req_vmid[7]_reg` to `u_slot.other_page_q[32]_reg/SI`, a scan path) | f61d9e5 | `make_signoff_v7b` |
| flat setup / hold, top with its banks, extracted | met in both modes at SS and FF | func +5.3 ps at SS (inside a bank) / +5.3 ps at FF; shift +530.0 ps at SS / +5.3 ps at FF | f61d9e5 | `make_signoff_v7b` |
| clock insertion, core_clk pin to every flop and SRAM clock pin, flat | at most 600 ps | 448.9 to 509.6 ps at SS, 266.4 to 324.2 ps at FF | f61d9e5 | `make_signoff_v7b` |
| clock skew, flat, by late arrivals | at most 100 ps | 60.7 ps at SS (from `walk_req_ptr[20]_reg` to `u_response.g_buffer[3].place_q[1]_reg`), 57.9 ps at FF (OpenSTA's figure with both derates, 123.6 and 93.8 ps, for information) | f61d9e5 | `make_signoff_v7b` |
| bank clock skew / latency, own tree | 100 ps / 300 ps share | 41.2 ps / 229.3 ps mean (signoff) | 79e20e3 | `stlb_bank_release_v7` |
| top clock skew / port skew, own registers | 100 ps / 55.6 ps at the port registers | 60.2 ps / 29.1 ps at SS (signoff) | f61d9e5 | `make_signoff_v7b` |
| clock slew | 60 ps at TT | bank 21.0 ps; top 38.0 ps | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` |
| data slew | 320 ps (Liberty) | met at both levels (top's worst 277.2 ps at SS) | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` |
| static IR drop, bank / top | 0.5% / 2.5% | bank 0.245% (1.72 mV); top 2.02% (14.2 mV) at the bump sites, the banks counted at their own run's power | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` |
| power, bench workload | no limit | bank 31.49 mW; top 165.5 mW for the whole block (the four banks counted at 31.49 mW each, SRAMs estimated from their typical-only model), each at TT | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` |
| DRC / LVS | clean | bank 0 / clean (38 of 187 windows); top 0 judged markers / clean, on the default draw of 245 of 1,225 windows and on two further draws (`--seed 2`, `--seed 3`), 423 distinct windows together | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b`, `stlb_drc_seed2_v7b`, `stlb_drc_seed3_v7b` |
| router markers | none | bank 0; top 0 | 79e20e3, f61d9e5 | `make_signoff_v7`, `make_signoff_v7b` |
| bank 3.0%, top 4.8% share | at most 28% of cells | bank 3.0%, top 4.8% | 79e20e3, f61d9e5 | `make_signoff_v7b` |
| utilization | bank 54% at the start | bank 55.5% final; top 71.5% with banks and SRAMs | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` |
| scan shift through every chain | every chain | bank 4 of 4; top 20 of 20 (with the banks' 16) | f61d9e5 | `make_signoff_v7b` |
| four-state reset: no control output unknown, every register read over APB at its reset value | none unknown, none other than its reset value | 19 passed, 0 failed (it fails, 18 passed and 1 failed, with the reset of the parity event register removed) | be2434c | `reset_x_v14`, `reset_x_probe_v14` |
| bank cells | about 20,000 own (locked 40,000 as a ceiling) | 20,609 logic, 25,454 placed, 3,837 flops | 79e20e3 | `stlb_bank_release_v7` |
| top cells | about 14,000 own (locked 28,000 as a ceiling) | 25,807 synthesized without buffers and ties, 35,079 placed, 4,785 flops | f61d9e5 | `make_signoff_v7b` |
| whole block, placed | about 94,000 (requirements' estimate) | about 136,900 (top 35,079 and four banks of 25,454) | f61d9e5, 79e20e3 | `make_signoff_v7b`, `stlb_bank_release_v7` |
| one `make signoff` from an empty `build/` at one commit, without a stop | SIGNOFF PASS at both levels, every own check | SIGNOFF PASS at both levels, every own check passing, 7,318 s at 8 threads (a layout other than the release's: top setup +5.4 ps, hold +4.1 ps) | 744c0ff | `make_signoff_v9` |
| outline | RTL freeze (locked) | bank 161.46 x 107.46 um, top 241.11 x 482.22 um | 79e20e3, f61d9e5 | `stlb_bank_release_v7`, `make_signoff_v7b` (goals) |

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
checks, its early sign-off and the floorplan check, the early sign-off of
the top's synthesized netlist, and the unit benches of the APB slave with the
register block (`make apb-bench`) and of the walk unit (`make walk-bench`),
and the four-state reset simulation (`make reset-check`).
`.ci/run` installs what it needs and calls it.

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
| `make port-budget` | for each bank port group and each port, the worst top side, bank side, setup and hold slack over the four banks, from sign-off's netlists and SPEF, in both modes at SS and FF (`build/checks/budget_*.log`), and the check that every port's top side at func SS stays within the bank's outside budget (`scripts/bank_budget.py check`); one of the own checks |
| `make own-checks` | scan shift through every chain of each level, the four-state reset simulation, flat timing of the top with its banks in both modes at SS and FF (with flat clock insertion and skew), the port-budget check, SLVT share, and the floorplan and scan rules with utilization on each final database |
| `make model` | the two Murphi models of the walk protocol and the bank pipeline |
| `make reset-check` | the four-state reset simulation in Icarus: no control output unknown after reset, and every register read over APB, known and at its reset value; in CI and among the own checks |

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

The mended RTL is laid out in run `make_signoff_v13` (6b0f5f6): the bank gives
SIGNOFF PASS, the top gives SIGNOFF PASS on the same layout in run `so_record_v13` (with
`record` written there, not compared), and every one of the project's own checks
passes on that layout, flat timing and the port budgets included
(`own_checks_v13`; `runs/make_signoff_v13.rst`).

Release 1.0, the RTL before the mends: both levels pass `signoff run
--release` (figures of commits 79e20e3 for the bank and f61d9e5 for the top,
runs `stlb_bank_release_v7` and `stlb_release_v7`), and every one of the
project's own checks passes on the release's layout. That layout was built
by `make signoff` from an empty `build/` at 79e20e3, whose top stopped in its
clock stage, resumed in the same checkout at f61d9e5 (runs `make_signoff_v7`
and `make_signoff_v7b`). One `make signoff` from an empty `build/` at 744c0ff
(the same flow as f61d9e5) ran to its end without a stop (run
`make_signoff_v9`, 2 h 2 min at 8 threads): SIGNOFF PASS at both levels and
every own check passing, on a layout of its own.

Done: the specification and interface, the review table, the two Murphi
models, the RTL of both levels at full size (frozen at b47e739), the testbench
with its reference model and the bank's own bench, constraints by mode, the
flow to GDS at both levels, the hand-off set (`make handoff`), the top's pin
order, the port budget report and check (`make port-budget`) and the integration notes.
CI runs the function checks of both levels, the bank's flow through placement,
the early sign-off of both, the two unit benches and the four-state reset
simulation (`ci_dry_v19`, 486 s at be2434c, on a clean clone with an empty
HOME and CI=true).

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
  top streamed again passes `lvs` and `drc`, run `stream_v6`), every other check
  passing with setup +15.9 ps and hold +4.3 ps; own checks all pass but the
  flat skew at SS, 110.3 ps, from one register cut off from its clock leaf
  and fed through 145 um of unbuffered clock wire (`runs/make_signoff_v6.rst`).
- `make_signoff_v7` (from an empty `build/` at 79e20e3): bank SIGNOFF PASS
  and release PASS (`stlb_bank_release_v7`); the top's clock stage stopped on
  a one-sink clock net halved into an empty group. `make_signoff_v7b` (the
  same checkout and `build/` at f61d9e5, 6,021 s): the clock stage places a
  cut-off group's driver midway to its input's driver beyond 60 um and
  leaves one-sink nets uncut; SIGNOFF PASS at both levels, setup +12.9 ps,
  hold +5.3 ps at the top, every own check passing with a flat skew of
  60.7 ps at SS (`runs/make_signoff_v7.rst`).
- `make_signoff_v8` (from an empty `build/` at 4013d5a): SIGNOFF PASS at
  both levels (top setup +7.9 ps, hold +5.2 ps); cut off in its own checks
  by the machine's shutdown, its `build/` lost.
- `make_signoff_v9` (from an empty `build/` at 744c0ff, without a stop,
  7,318 s): SIGNOFF PASS at both levels (top setup +5.4 ps, hold +4.1 ps at
  FF), every own check passing (flat skew 77.3 ps at SS, insertion up to
  519.4 ps; `runs/make_signoff_v9.rst`).
- `make_signoff_v10` (the mended RTL, 1be5473, its bank built at 155554b
  with the same inputs): bank SIGNOFF PASS against the new port budgets
  (setup +10.4 ps, hold +6.3 ps); top SIGNOFF FAIL on setup at func SS (-31.6 ps, four paths into the beat queue's clock gate enables) and on two shift-mode bounds that matched no path (removed in 9fac363, run `so_exc_v10`); the record check failed on figures that moved with the new RTL and layout; DRC passed; the own checks had not finished when the run was stopped.
- `make_signoff_v11` (from an empty `build/` at fc3937f, 8 threads): the
  bank's budgets by port (cfdcece) and the top's clock gates in SLVT and
  below their first buffer (fc3937f). Bank SIGNOFF PASS (setup +19.5 ps,
  hold +7.8 ps). Top: setup +6.2 ps at func SS and hold +7.9 ps at func FF,
  the fill input's gate enables no longer among the worst paths; SIGNOFF
  FAIL on `electrical` (one net of 64 loads that the route stage's fanout
  repair left on a `BUFx2`, 420.5 ps of slew at SS) and `record`. Flat
  timing passes in both modes (func +9.7 ps setup at SS, +7.8 ps hold at
  FF, skew 79.3 ps); the port-budget check fails on `lres_hit` and
  `lres_valid` (`runs/make_signoff_v11.rst`).
- `make_signoff_v12` (73292e5, 8 threads; the bank's layout taken from
  `make_signoff_v11`'s build, since its synthesized netlist and flow steps
  are unchanged, and signed off again): the walk table's mend (a7c93c4) and
  the top's slew repair run twice after setup repair (59d8f99). Bank
  SIGNOFF PASS (setup +19.5 ps, hold +7.8 ps). Top: `electrical` passes
  (worst data slew 273.1 ps at SS); SIGNOFF FAIL on `slack` alone, setup
  -14.2 ps at func SS on the beat queue's four clock gate enables from
  `walk_fill_kind[1]`, hold +2.2 ps at func FF; `record` open. Flat timing
  fails at func SS on the same paths (-21.4 ps) and passes elsewhere (skew
  76.9 ps at SS); the port-budget check fails on five ports
  (`runs/make_signoff_v12.rst`).
- `top_budget_v13` (bd7f663) and `top_owned_v13b` (a4237f5), stopped
  trials on the bank of `bank_v13`: with the gate enables off the inputs, the
  beat queue's ownership flags, count and ready became the worst paths
  (-44.2 ps after repair at global routing; -27.0 to -39.7 ps by estimate
  after the clock stage), each an input of the walker at its 555 ps budget
  into a register clocked about 100 ps before the budget's reference.
- `make_signoff_v13` (6b0f5f6, 8 threads; the bank's build of `bank_v13` at
  32d7f77, found up to date by content): the beat queue's gate enables,
  ownership flags, count and ready reached by no input but through the push,
  and the banks at their budgets in the top's flow. Bank SIGNOFF PASS (setup
  +19.4 ps, hold +6.2 ps). Top: setup +27.3 ps at func SS, hold +8.7 ps at
  func FF; the run's `slack` check failed only on the pending row of
  `make_signoff_v12`'s miss, and `record` was open; `so_record_v13`, its
  sign-off again with nothing pending and `--record`: SIGNOFF PASS, 29 checks. Flat timing passes in both modes
  (func +19.4 ps setup at SS, +5.7 ps hold at FF, skew 59.9 ps), and the
  port-budget check passes on all 41 ports (least margin 17.5 ps)
  (`runs/make_signoff_v13.rst`).

Open:

- The port budgets are kept on `make_signoff_v13`'s layout because the top's
  flow now times the banks at them; the margins left are thin on the
  request ports (`req_page` 17.5 ps, `req_fill_data` 31.5 ps) and on
  `walk_valid` (45.5 ps). The route stage's own figures (its last estimate,
  -7.1 ps on this layout) are therefore those of the banks at their budgets,
  not of the layout as signed off; the ECO stage and sign-off time the real
  views. The budget reference that the flow takes for each bank (midway
  between its registers' earliest and latest clock arrival at SS) is an
  estimate of the mean arrival that `make port-budget` measures.
- `make_signoff_v13`'s bank is the build of `bank_v13` at 32d7f77, whose bank
  inputs are those of 6b0f5f6 (the top's RTL aside, which the bank's
  synthesis leaves out: it gave the same netlist). The detailed router is not
  repeatable from one run to the next here (below), so a `make signoff` from
  an empty `build/` at 6b0f5f6 would route both levels again and could give
  other layouts.
- The beat queue's places and ownership flags are written in every cycle in
  which ready is high, whether a beat is taken or not, so a place that is
  free takes whatever the walker's bus carries; the queue's uses of a place
  are all qualified by its count. This costs the clock power of one gated
  place of 119 flops in such cycles (the top's power, 166.4 mW at TT on the
  bench's workload, includes it).
- The release's layout comes from a `make signoff` resumed at f61d9e5
  after its top's clock stage stopped at 79e20e3. One `make signoff` from an
  empty `build/` at one commit without a stop (`make_signoff_v9`, 744c0ff)
  gives SIGNOFF PASS at both levels and every own check, but on another
  layout: the detailed router is not repeatable from one run to the next
  here (the bank's route differed between `make_signoff_v2`, `_v4` and
  `_v5` on identical inputs to the stage), so each clean build is a new
  layout. That layout keeps less margin than the release's: top setup
  +5.4 ps and hold +4.1 ps at FF (the release: +12.9 ps and +5.3 ps), flat
  skew 77.3 ps at SS (60.7 ps). Its release runs pass too (`stlb_bank_release_v9`,
  SIGNOFF PASS, 29 checks; `stlb_release_v9`, SIGNOFF PASS, 30 checks); its
  top's DRC has had the default draw only. Before these, `make_signoff_v5` failed on a clock stage defect
  (fixed in b167a00), `make_signoff_v6` on 3 nm of M2 that the stream
  dropped (fixed in 79e20e3) and on the flat skew at SS (110.3 ps, addressed
  in f61d9e5), and `make_signoff_v8` (4013d5a) gave SIGNOFF PASS at both
  levels but was cut off in its own checks when the machine was shut down.
- The layout of `stlb_top_v4d` (the route of `stlb_top_v4c` with the ECO of
  a690a20, and the bank of `make_signoff_v4`) also passes as a release with
  every own check (`stlb_release_v4d`, `own_checks_v4d`); it was not built by
  one `make signoff` and is kept as a record only.
- The lock's catch-all functional port budget also times the scan ports in
  `func`, where the architecture gives them a budget in `shift` only; the
  top's worst setup path on the layout of `stlb_top_v4c` was such a port
  (`scan_out[3]`, +2.1 ps); on the release's layout the worst output path is
  `scan_out[1]` at +41.7 ps.
- The top's DRC judges draws of 245 of its 1,225 windows. On the release's
  layout the default draw and two further draws (`--seed 2`, `--seed 3`,
  runs `stlb_drc_seed2_v7b` and `stlb_drc_seed3_v7b`) found no judged marker
  and together covered 423 distinct windows; the other 802 were not judged
  on this layout.
- The route stage's estimate stays short on coupled long wires and on the
  clock at the top's register leaves (`runs/stlb_gr_correlation.rst`,
  `runs/make_signoff_v4.rst`); the margins of the route stage stand in for a
  better estimate.
- The bench's known weaknesses and the bank's three reasoned mutant survivors
  are listed in `doc/verification.rst`.
