# Jekabpils-STLB

Jekabpils-STLB is the second-level TLB of one core of a 96-core server CPU. It
translates a guest virtual page, tagged by VMID and PCID, straight to a host
physical frame, keeps the stage-two and partial-walk state that shortens a
two-dimensional walk, and hands misses to the page walker. It is built in ASAP7
at 900 MHz as a top level (`stlb`) that holds four hardened bank partitions
(`stlb_bank`) and 21 SRAM macros.

![Routed top level with its four banks: banks orange, SRAMs blue, standard cells grey, the clock tree's connections red](runs/stlb_layout.png)

The bank passes its whole `signoff run` and its release run; the top does not
yet. Of the two builds of both levels from an empty `build/` by `make signoff`
in this revision's history, the first (`make_signoff_v1`) failed the top on
slack alone (setup -9.9 ps, hold -3.2 ps) and the second (`make_signoff_v2`,
with the fixes of that run) failed it on hold by 0.9 ps at three SRAM inputs
and on slew at six pins. The fixes of the second run (commit 41e7b86) are in
the flow, and their run had not reached sign-off when this revision was
written. `signoff/pending` lists the open items, and release 1.0 is not signed
off (see Status).

The picture is the top's final database of run `make_signoff_v2` (commit
421e815), drawn by `scripts/placement_boxes.tcl` and
`scripts/placement_picture.py`; the bank's picture of the same run is
`runs/stlb_bank_layout.png`.

## Targets and measured figures

Each figure names the commit and the run that gave it. The runs are listed in
`runs/runs.csv`, with a record of each run that decided something. "signoff"
figures come from `signoff run` on the final database; "flow" figures from the
flow's own extraction. The bank's layout is that of run `make_signoff_v2`
(commit 421e815; the later route edits are confined to the top). The top's
figures come from two layouts, named in each row: `make_signoff_v1` (commit
84e4c9d), which ran every check, and `make_signoff_v2` (commit 421e815),
whose sign-off was stopped once slack and electrical had reported.

| target | limit | measured | commit | run |
|---|---|---|---|---|
| lookups accepted a cycle, one fill in 16 | at least 0.9 | 0.9234 | 421e815 | `make_signoff_v2` (bank bench) |
| the same, every fill a 2 MB fill | at least 0.9 | 0.9226 | 421e815 | `make_signoff_v2` (bank bench) |
| hit latency | at most 7 cycles | 5 | 421e815 | `make_signoff_v2` (bank bench) |
| VMID flush | at most 300 cycles | 266 | 421e815 | `make_signoff_v2` (bank bench) |
| coverage, lines and branches | 90% | bank 100% / 100%; top 98.9% / 98.4% | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| mutants caught, all / control | 85% / 70% | bank 93.3% / 95.0% with its own bench, 93.3% / 90.0% by the design's bench alone at a release (survivors 3, 6 and 100 reasoned in `doc/verification.rst`); top 100% / 100% | 421e815, 84e4c9d | `make_signoff_v2`, `stlb_bank_release_v3`, `make_signoff_v1` |
| bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also as a release (`--release`) | 421e815 | `make_signoff_v2`, `stlb_bank_release_v3` |
| top | SIGNOFF PASS | not met: SIGNOFF FAIL, on slack (hold -0.9 ps at FF, 3 endpoints) and electrical (6 slew pins); every other check that ran passed | 421e815 | `make_signoff_v2` |
| bank setup / hold, signoff | met at every corner, both modes | +7.5 ps func SS / +6.1 ps func FF | 421e815 | `make_signoff_v2` |
| top setup / hold, signoff (banks by their views) | met at every corner, both modes | setup met (+19.8 ps by the flow's extraction, which now reads the same slack as sign-off); hold -0.9 ps func FF (`u_large.buffer_row_q[7]_reg` through one inverter to `u_large.u_large_ram0.u_ram/wd_in[7]`); on the first layout setup -9.9 ps and hold -3.2 ps | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| flat setup / hold, top with its banks, extracted | met in both modes at SS and FF | func +8.7 ps at SS / +5.3 ps at FF; shift +500.6 ps at SS / +5.3 ps at FF | 84e4c9d | `make_signoff_v1` (own checks) |
| clock insertion, core_clk pin to every flop and SRAM clock pin, flat | at most 600 ps | 435.2 to 532.1 ps at SS, 258.3 to 337.7 ps at FF | 84e4c9d | `make_signoff_v1` (own checks) |
| clock skew, flat, by late arrivals | at most 100 ps | 97.0 ps at SS, 79.4 ps at FF (OpenSTA's figure with both derates, 157.3 and 114.1 ps, for information) | 84e4c9d | `make_signoff_v1` (own checks) |
| bank clock skew / latency, own tree | 100 ps / 300 ps share | 41.2 ps / 229.6 ps mean (signoff) | 421e815 | `make_signoff_v2` |
| top clock skew / port skew, own registers | 100 ps / 55.6 ps at the port registers | 61.7 ps / 34.4 ps at SS (signoff) | 84e4c9d | `make_signoff_v1` |
| clock slew | 60 ps at TT | bank 21.0 ps; top 59.998 ps (`u_walk.u_fill_input.beat[435]_reg/CLK`) on the first layout, 54.4 ps at SS by the flow on the second | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| data slew | 320 ps (Liberty) | bank met; top 6 pins over on the second layout (338.5 ps at `u_bank3/req_fill_data[50]`, 326 to 329 ps on the scan-enable tree's trunk), met on the first | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| static IR drop, bank / top | 0.5% / 2.5% | bank 0.246% (1.72 mV); top 2.02% (14.2 mV) at the bump sites, the banks counted at their own run's power | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| power, bench workload | no limit | bank 31.49 mW; top 165.0 mW for the whole block (the four banks counted at 31.49 mW each, SRAMs estimated from their typical-only model), each at TT | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| DRC / LVS | clean | bank 0 / clean (38 of 187 windows); top 0 judged markers on 245 sampled windows of 1,225 / clean | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| router markers | none | bank 0; top 0 | 421e815 | `make_signoff_v2` |
| SLVT share | at most 28% of cells | bank 3.0%, top 4.1% | 84e4c9d | `make_signoff_v1` (own checks) |
| utilization | bank 54% at the start | bank 55.5% final; top 71.4% with banks and SRAMs | 421e815, 84e4c9d | `make_signoff_v2`, `make_signoff_v1` |
| scan shift through every chain | every chain | bank 4 of 4; top 20 of 20 (with the banks' 16) | 84e4c9d | `make_signoff_v1` (own checks) |
| four-state reset, no control output unknown | none unknown | 8 passed, 0 failed | 84e4c9d | `make_signoff_v1` (own checks) |
| bank cells | about 20,000 own (locked 40,000 as a ceiling) | 20,609 logic, 25,454 placed, 3,837 flops | 421e815 | `make_signoff_v2` |
| top cells | about 14,000 own (locked 28,000 as a ceiling) | 25,807 synthesized without buffers and ties, 33,773 placed, 4,785 flops | 84e4c9d | `make_signoff_v1` |
| whole block, placed | about 94,000 (requirements' estimate) | about 135,600 (top 33,773 and four banks of 25,454) | 84e4c9d, 421e815 | `make_signoff_v1`, `make_signoff_v2` |
| outline | RTL freeze (locked) | bank 161.46 x 107.46 um, top 241.11 x 482.22 um | 421e815, 84e4c9d | `make_signoff_v2` (bank goals), `make_signoff_v1` (top goals) |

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

Release 1.0 is not signed off: the top does not yet pass its `signoff run`,
and `signoff/pending` lists its open items. The bank passes its whole run and
its release run (`make_signoff_v2`, `stlb_bank_release_v3`).

Done: the specification and interface, the review table, the two Murphi
models, the RTL of both levels at full size (frozen at b47e739), the testbench
with its reference model and the bank's own bench, constraints by mode, the
flow to GDS at both levels, the hand-off set (`make handoff`), the top's pin
order, the port budget report (`make port-budget`) and the integration notes.
CI runs the function checks of both levels, the bank's flow through placement
and the early sign-off of both (`ci_dry_v9`, 498 s at 69bf447, on a clean clone with an
empty HOME).

Builds from an empty `build/` (`make signoff`, 8 threads, records
`runs/make_signoff_v1.rst` and `runs/make_signoff_v2.rst`):

- `make_signoff_v1` (84e4c9d, 9,631 s): bank SIGNOFF PASS, 29 checks; top
  SIGNOFF FAIL on slack alone, -9.9 ps of setup at `scan_out[3]` and -3.2 ps
  of hold at `walk_fill_id[1]`; every own check passed. The flow's stages read
  the SDC before any parasitics, so its port budgets counted from another
  reference register than sign-off's (9.1 ps later at SS), and its ECO saw
  -1.0 ps and +1.1 ps.
- `make_signoff_v2` (421e815): the flow reads the SDC again once parasitics
  are in and the top repairs setup to 50 ps at global route. Bank SIGNOFF
  PASS, 29 checks. Top: setup met; sign-off, stopped after these two checks,
  failed hold by 0.9 ps at three flop-inverter paths into the 2 MB SRAMs
  (no cell on them for the ECO to swap) and slew at six pins: five loads of
  the scan-enable tree's trunk, which the route stage's slew repair skipped
  because scan_en was held by case analysis, and one bank input.
- Commit 41e7b86 releases scan_en while the route stage repairs slew, repairs
  slew again after setup repair, and repairs hold at the top to 22 ps. Its run
  (`make_signoff_v3`, on the second build, the top from its route stage,
  `runs/make_signoff_v3.rst`) reached the ECO stage and no further: by the
  flow's extraction setup +26.3 ps and hold +2.9 ps at FF, and two slew pins
  left (`u_bank3/req_fill_data[50]` at 353.7 ps), with 4,187 hold buffers
  against 384 and about 80 minutes of route stage against 40.

Open (`signoff/pending` lists the checks that miss):

- The top's hold at FF (-0.9 ps) and data slew (6 pins) on the layout of
  `make_signoff_v2`. At 41e7b86 the flow's ECO reads hold met and two slew
  pins left, one of them the same bank input, whose estimate at global route
  stays short; not run to sign-off.
- No whole `make signoff` at the current commit from an empty `build/` has
  passed. Commits named in older run records (before `make_signoff_v1`)
  belong to a working history that was not kept; the third top layout's
  whole run (`stlb_signoff_v3`, SIGNOFF PASS) and release run
  (`stlb_release_v1`) were made there and are not reproduced by this
  revision's flow.
- No release run of the top was made on a layout of this revision. One
  further DRC draw (`--seed 2`, run `stlb_drc_seed2`) on the first layout
  passed with 0 judged markers; with the default draw it covered 339 of the
  1,225 windows. The third draw was not run.
- The flat skew of the first layout is 97.0 ps at SS against 100 ps.
- The route stage's estimate stays short on coupled long wires
  (`runs/stlb_gr_correlation.rst`).
- The lock's catch-all functional port budget also times the scan ports in
  `func`, where the architecture gives them a budget in `shift` only; the top
  meets it (the first layout's setup miss was on such a port).
- The bench's known weaknesses and the bank's three reasoned mutant survivors
  are listed in `doc/verification.rst`.
