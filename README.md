# Jekabpils-STLB

Jekabpils-STLB is the second-level TLB of one core of a 96-core server CPU. It
translates a guest virtual page, tagged by VMID and PCID, straight to a host
physical frame, keeps the stage-two and partial-walk state that shortens a
two-dimensional walk, and hands misses to the page walker. It is built in ASAP7
at 900 MHz as a top level (`stlb`) that holds four hardened bank partitions
(`stlb_bank`) and 21 SRAM macros.

![Routed top level with its four banks: banks orange, SRAMs blue, standard cells grey, the clock tree's connections red](runs/stlb_layout.png)

Both levels are signed off by `signoff run`: the bank passes its whole run as a release (`stlb_bank_release_v1`), and the top's third layout passes its whole run (`stlb_signoff_v3`, SIGNOFF PASS, 29 checks, both modes, every corner). Every own check passes on the same layouts: flat timing of the top with its banks in both modes at SS and FF, scan shift through all 20 chains, the four-state reset simulation, the SLVT share and the floorplan and scan rules. `signoff/pending` lists nothing. Both pass `signoff run --release` as release 1.0. Not yet done: one `make signoff` from an empty `build/` at one thread count, and two further DRC draws at the top (see Status).

The picture is the top's final database of run `stlb_final_v3` (commit
75007b5), drawn by `scripts/placement_boxes.tcl` and
`scripts/placement_picture.py`; the bank's picture is `runs/stlb_bank_layout.png`.

## Targets and measured figures

Each figure names the commit and the run that gave it. The runs are listed in
`runs/runs.csv`, with a record of each run that decided something. "signoff"
figures come from `signoff run` on the final database; "flow" figures from the
flow's own extraction. The bank's layout is that of commit 68df516 and the
top's that of commit 75007b5 (third top run).

| target | limit | measured | commit | run |
|---|---|---|---|---|
| lookups accepted a cycle, one fill in 16 | at least 0.9 | 0.9234 | 68df516 | `stlb_bank_signoff` (bench) |
| the same, every fill a 2 MB fill | at least 0.9 | 0.9226 | 68df516 | `stlb_bank_signoff` (bench) |
| hit latency | at most 7 cycles | 5 | 68df516 | `stlb_bank_signoff` (bench) |
| VMID flush | at most 300 cycles | 266 | 68df516 | `stlb_bank_signoff` (bench) |
| coverage, lines and branches | 90% | bank 100% / 100%; top 98.9% / 98.4% | 03c796e, d8b4395 | `stlb_bank_mutants_v4`, `stlb_signoff_v3` |
| mutants caught, all / control | 85% / 70% | bank 28 of 30 / 19 of 20 with its own bench (18 of 20 by the top's bench alone, which binds at a release; survivors 3, 6 and 100 reasoned in `doc/verification.rst`); top 30 of 30 / 20 of 20 | 03c796e, d8b4395 | `stlb_bank_mutants_v4`, `stlb_bank_release_v1`, `stlb_signoff_v3` |
| bank | SIGNOFF PASS | SIGNOFF PASS, 29 checks, also as a release (`--release`) | 68df516 (layout), 6ad78dd | `stlb_bank_release_v1` |
| top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (third layout), and 30 checks as a release (`--release`, `stlb_release_v1`) | 75007b5 (layout), d8b4395 | `stlb_signoff_v3` |
| bank setup / hold, signoff | met at every corner, both modes | +4.6 ps func SS / +5.6 ps func FF | 68df516 | `stlb_bank_release_v1` |
| top setup / hold, signoff (banks by their views) | met at every corner, both modes | +1.5 ps func SS (`u_bank3/walk_valid` to `u_walk.issue_vmid[4]_reg`) / +3.7 ps func FF (`scan_in[13]` to `u_bank3/scan_in[1]`) | 75007b5 | `stlb_signoff_v3` |
| flat setup / hold, top with its banks, extracted | met in both modes at SS and FF | func: +4.3 ps at SS / +4.9 ps at FF; shift: +520.6 ps at SS / +4.9 ps at FF | 75007b5 | `flat_timing_v4` |
| clock insertion, core_clk pin to every flop and SRAM clock pin, flat | at most 600 ps | 446.2 to 520.0 ps at SS, 263.3 to 329.7 ps at FF | 75007b5 | `flat_timing_v4` |
| clock skew, flat, by late arrivals | at most 100 ps | 73.8 ps at SS, 66.4 ps at FF (OpenSTA's figure with both derates, 134.7 and 101.2 ps, is printed for information) | 75007b5 | `flat_timing_v4` |
| bank clock skew / latency, own tree | 100 ps / 300 ps share | 40.9 ps / 229.2 ps mean (signoff); 189.6 to 262.6 ps (flow) | 68df516 | `stlb_bank_signoff`, `stlb_bank_final_v2` |
| top clock skew / port skew, own registers | 100 ps / 55.6 ps at the port registers | 56.9 ps / 31.9 ps at SS (signoff) | 75007b5 | `stlb_signoff_v3` |
| clock slew | 60 ps at TT | bank met; top 26.7 ps at the worst pin (`u_walk.u_fill_input.beat[262]_reg/CLK`) | 68df516, 75007b5 | `stlb_bank_release_v1`, `stlb_signoff_v3` |
| data slew | 320 ps (Liberty) | bank met; top met (the ECO's 3 slew swaps) | 68df516, 75007b5 | `stlb_bank_release_v1`, `stlb_signoff_v3` |
| static IR drop, bank / top | 0.5% / 2.5% | bank 0.245% VDD, 0.19% VSS; top 2.02% VDD, 1.89% VSS at the bump sites, the banks counted at their own run's power | 68df516, 75007b5 | `stlb_bank_release_v1`, `stlb_signoff_v3` |
| power, bench workload | no limit | bank 31.49 mW; top 165.3 mW for the whole block (the four banks counted at 31.49 mW each, SRAMs estimated from their typical-only model), each at TT | 68df516, 75007b5 | `stlb_bank_release_v1`, `stlb_signoff_v3` |
| DRC / LVS | clean | bank 0 / clean (38 of 187 windows); top 0 judged markers on 245 sampled windows of 1,225 / clean | 68df516, 75007b5 | `stlb_bank_release_v1`, `stlb_signoff_v3` |
| router markers | none | bank 0; top 0 | 68df516, 75007b5 | `stlb_bank_route_v2`, `stlb_route_v3` |
| SLVT share | at most 28% of cells | bank 3.0%, top 4.3% | 68df516, 75007b5 | `scripts/vt_share.tcl` on the final databases (`stlb_final_v3`) |
| utilization | bank 54% at the start | bank 55.4% final; top 71.4% with banks and SRAMs | 68df516, 75007b5 | `scripts/check_floorplan.tcl` on the final databases (`stlb_final_v3`) |
| scan shift through every chain | every chain | bank 4 of 4; top 20 of 20 (with the banks' 16) | 68df516, 75007b5 | `scripts/scan_shift_check.sh` (`stlb_final_v3`) |
| four-state reset, no control output unknown | none unknown | 8 passed, 0 failed | 75007b5 | `scripts/reset_x_check.sh` (`stlb_final_v3`) |
| bank cells | about 20,000 own (locked 40,000 as a ceiling) | 20,609 logic, 25,448 placed, 3,837 flops | 68df516 | `stlb_bank_release_v1` |
| top cells | about 14,000 own (locked 28,000 as a ceiling) | 25,807 synthesized without buffers and ties, 33,985 placed (39,278 in the second run), 4,785 flops | 75007b5 | `stlb_final_v3`, `stlb_cell_census` |
| whole block, placed | about 94,000 (requirements' estimate) | 135,777 (top 33,985 and four banks of 25,448) | 75007b5 | `stlb_final_v3` |
| outline | RTL freeze (locked) | bank 161.46 x 107.46 um, top 241.11 x 482.22 um | 3df6bc1 | `stlb_place_final_views`, `stlb_signoff_v3` (goals) |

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
| `make signoff` | the hand-off views from a clean checkout, then `signoff run` at the bank and at the top, then the project's own checks (`make own-checks`) |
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

Release 1.0 is signed off: both levels pass `signoff run --release` (`stlb_bank_release_v1`, `stlb_release_v1`).
The figures above come from commit d8b4395 and the runs it names.

Done: the specification and interface, the review table, the two Murphi
models, the RTL of both levels at full size (frozen at b47e739), the testbench
with its reference model and the bank's own bench, constraints by mode, and the
flow to GDS and the hand-off set at both levels. CI runs the function checks
of both levels, the bank's flow through placement and the early sign-off of
both (`ci_dry_v5`, 790 s, on a clean clone with an empty HOME).

The bank (`stlb_bank`, layout of commit 68df516) passes its whole
`signoff run` as a release (`stlb_bank_release_v1`, SIGNOFF PASS, 29 checks):
setup +4.6 ps at SS, hold +5.6 ps at FF, static drop 0.245% against its 0.5%
share, DRC and LVS clean, coverage 100%, mutants 93.3% and 90.0% control by the
top's bench alone. Its own bench (`stlb_bank_tb`) now also catches mutant 99.

The top (`stlb`), third run to GDS (layout commit 75007b5, runs
`stlb_place_v3` to `stlb_final_v3`, record `runs/stlb_third_run.rst`), was
built on the bank's new views and fixes the second run's misses at their
causes: the scan-enable tree's leaves are cut by span, the clock stage cuts
wide leaves and no longer moves a leaf in a way that slows its clock, the
chains are stitched again by clock leaf once the tree exists, the route stage
repairs hold to 15 ps, and the ECO stage repairs slew and hold by
threshold-voltage swaps. Hold buffers fell from 7,735 to 2,192 and placed
cells from 39,278 to 33,985; the route stage took 4,855 s against 8,205 s.
Its whole run (`stlb_signoff_v3`, 57 min at 12 jobs) gives SIGNOFF PASS:
setup +1.5 ps at SS and hold +3.7 ps at FF in both modes, every slew and
capacitance limit met (the worst pin 316.8 ps of 320), clock slew 26.7 ps at
TT, skew 56.9 ps, static drop 2.02% against the top's 2.5% with the banks
drawing their own run's power, routing, DRC on its 245 sampled windows, LVS,
the RTL check, coverage 98.9% and 98.4%, and mutants 30 of 30 and 20 of 20.
Flat timing across both levels (`flat_timing_v4`, `runs/flat_timing.rst`)
passes in both modes at SS and FF, with insertion up to 520.0 ps and skew of
73.8 ps. The bank's views now limit every input to 320 ps, take setup at that
slew and carry the derates in their checks, which had left them up to 47 ps
optimistic against flat timing.

Open (no check misses, so `signoff/pending` lists none of these):

- No `make signoff` from an empty `build/` has run yet. The bank's layout is
  that of commit 68df516, built before this run's flow edits, all of which
  are confined to the top's branches or leave the bank's ECO empty (checked
  in a scratch run); its stage stamps in the build cache were rewritten for
  them.
- The top's DRC judges 245 sampled windows of 1,225. The two further `--seed`
  draws that the hand-off asks for were not run.
- The route stage's estimate stays short on one coupled cone
  (`u_bank3/walk_valid` into `u_walk`): no per-layer RC correction brought
  global route within a few ps of extraction (`runs/stlb_gr_correlation.rst`),
  and it is the worst setup path in every run (+1.5 ps signoff, +4.3 ps flat).
- The flow's own extraction read -7.4 ps of hold at FF on `scan_in[13]` into
  `u_bank3`, where sign-off reads +3.7 ps and flat timing at least +4.9 ps.
  The ECO stage makes no cell insertion, and the port buffer there is already
  the slowest flavor.
- The scan rows of the partition budget table in the specification still come
  from the second layout (`flat_timing_v2`); the functional rows are from the
  third (`budget_flat_v4`).
- The top's own hand-off Liberty views are written with the SDC's `BUFx4`
  driver on the clock ports, which adds its delay to every arc; the bank's
  views leave it out.
- The bench's known weaknesses and the bank's three reasoned mutant survivors
  are listed in `doc/verification.rst`.
