Integrating Jekabpils-STLB
==========================

Jekabpils-STLB is one hard macro beside the load-store unit of each core. Its
long west edge faces the load-store unit, the walker and the invalidation
source reach it from the north past the L2, and APB and scan come in from the
south. Inside, four bank partitions stand in a column on the east side, and
the top's own logic and five SRAMs fill a strip along the west edge. All
functional ports are synchronous to ``core_clk`` except APB. Signals, beat
formats, registers and ordering outcomes are specified in *Interface of
Jekabpils-STLB*. These notes add what the owners of the neighboring units and
chip integration need on top of that.

Both levels pass their release runs on the layouts of release 1.0 (see
*Jekabpils-STLB release 1.0*): the bank of run ``make_signoff_v7`` and the top
of run ``make_signoff_v7b``, both from one ``make signoff`` on an empty
``build/``, resumed once at a later commit (see the release note); a later
``make signoff`` from an empty ``build/`` without a stop (``make_signoff_v9``)
passes too, on another layout. Figures named with a run are from that run. The
outline and pin figures without a run are from the top's third layout (runs
``stlb_final_v3``, ``stlb_signoff_v3`` and ``flat_timing_v4``, layout commit
75007b5) and the bank's layout of commit 68df516, commits of a working history
that was not kept; the layouts that the current flow builds have the same
outline and pins, since floorplan, pin placement and the banks' places are
unchanged. Figures that rest on the SRAMs' typical-only model or on a bank's
abstract are marked as estimates.

Outline
-------

The outline was fixed at RTL freeze from the synthesized netlists, as derived
in *Jekabpils-STLB specification*, section Outline for RTL freeze. Positions
are from the final databases of runs ``stlb_final_v2`` and ``stlb_final_v3``,
which have the same outline and pins, measured from the
lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - top die (``stlb``)
     - 241.11 x 482.22 um, long side on the west
   * - bank die (``stlb_bank``), four copies
     - 161.46 x 107.46 um, all placed R0
   * - bank column
     - x from 78.57 to 240.03 um, ``u_bank0`` at the north end, 10 um between banks
   * - strip of the top's own cells and SRAMs
     - x from 1.08 to 68.57 um, then a 10 um channel to the bank column
   * - routing
     - signals on M2 to M7 at the top and M2 to M6 in a bank, M8 and M9 for power only

Pins
----

Every signal pin is on the west, north or south edge, on M4 on the west edge
and M5 on the others. The east edge has none. The floorplan gives each group
of ports a stretch of its edge in data-flow order, and the pin placer packs
the pins of a group 0.096 um apart near the logic that they serve, ordering
them by wire length. No bus is therefore in bit order. Each bit's position is
listed in *Pin order of Jekabpils-STLB*, which ``make pin-order`` writes from
the final abstract, and the owners of the neighboring units should take their
pin order from there. The table below gives the order of the groups in the
abstract of run ``stlb_final_v3`` (the same as ``stlb_final_v2``), with the
offset along the edge in um.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - neighbor
     - edge
     - groups in order
   * - load-store unit
     - west, north to south (y)
     - ``core_rst_n`` (471.3), ``lkp_ready`` (339.6), the 73 ``lkp_``
       inputs (243.5 to 236.6), ``core_clk`` (226.3), ``rsp_valid`` (224.8),
       the 53 other ``rsp_`` outputs (223.3 to 218.3)
   * - walker and invalidation source
     - north, west to east (x)
     - ``inv_done``, ``inv_ready`` and ``walk_fill_ready`` (2.5 to 2.7), the
       other ``inv_`` inputs (12.0 to 18.7), the ``walk_req_`` outputs with
       ``walk_req_ready`` (34.1 to 45.4), the other ``walk_fill_`` inputs
       (63.3 to 76.5)
   * - chip
     - south, west to east (x)
     - ``apb_`` with ``apb_clk`` at 46.5 and ``apb_rst_n`` at 46.6 (2.1 to
       51.4), ``scan_`` (51.5 to 76.5)

Against the 2:1 outline, the lookup and response pins sit in a 25 um stretch
just below the middle of the 482.22 um west edge, level with the two 2 MB
SRAMs (y from 192.2 to 290.1 um) that they read first. The walker and
invalidation pins take the western 77 um of the north edge, over the strip and
the channel, so none of them is above a bank. The readies that the core reset
clears stand at the ends of their groups nearest ``core_rst_n`` and its
synchronizer in the north-west corner. The 30 unread ``apb_pwdata`` bits and ``apb_penable`` are
placed at the west end of the south edge, away from the APB logic.

Ports
-----

A budget is the part of the cycle that belongs to the logic outside the block.
For an input it is the latest arrival at the pin, and for an output it is the
time the outside may use after the pin, both counted from the clock edge at
the mean arrival at the top's port registers. That arrival is 447.6 ps after
the ``core_clk`` pin at SS and 273.5 ps at FF (run ``stlb_signoff_v3``).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside
     - minimum
     - load or driver
   * - ``lkp_`` in, ``rsp_`` out
     - ``func``
     - 500 ps
     - 0 ps
     - 5 fF, ``BUFx4_ASAP7_75t_R``
   * - ``walk_req_`` and ``walk_fill_ready`` out
     - ``func``
     - 610 ps
     - 0 ps
     - 10 fF
   * - ``walk_fill_`` and ``walk_req_ready`` in
     - ``func``
     - 555 ps
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``inv_`` in
     - ``func``
     - 445 ps
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``inv_ready``, ``inv_done`` out
     - ``func``
     - 610 ps
     - 0 ps
     - 10 fF
   * - ``apb_``
     - ``func``
     - 4 ns of 10 ns
     - 0 ns
     - 5 fF, ``BUFx4_ASAP7_75t_R``
   * - every port
     - ``shift``
     - 2 ns of 10 ns
     - 0 ns
     - 5 fF, ``BUFx4_ASAP7_75t_R``

A minimum of 0 ps means the block meets hold with no help from outside.
Apart from the resets, no path runs from an input pin to an output pin.

Functional inputs go straight into a flop beside their pin and outputs come
straight from one, with two kinds of exception. The outputs that the core
reset must clear at once (``lkp_ready``, ``walk_fill_ready``, ``inv_ready``,
``rsp_valid``, ``walk_req_valid`` and ``inv_done``) are each their flop ANDed
with the output of the core reset synchronizer, and ``apb_pready`` and ``apb_pslverr`` are
gated by the APB one in the same way. Two more ports carry logic by design,
because both ends of their valid/ready pair are registered:

* ``walk_req_ready`` goes straight into a flop, so the block learns of a
  transfer one edge late. ``walk_req_valid`` is therefore its offer flop,
  masked by the reset and by the registered transfer of the last edge (the
  offer driven at that edge ANDed with the registered ready). The walker never
  sees a request that it has taken offered again, and back-to-back walks are
  one idle cycle apart.
* ``inv_valid`` goes into its pin register and also, ANDed with
  ``inv_ready``, clears the next value of the ``lkp_ready`` flop. No lookup is
  therefore accepted at the edge after an accepted invalidation, since it must
  not enter the pipeline ahead of the invalidation's slot. A registered copy of
  ``inv_valid`` would arrive a cycle too late. This path is timed inside the 445 ps input
  budget.

Load-store unit
~~~~~~~~~~~~~~~

``lkp_ready`` is a registered output and does not depend on ``lkp_valid``.
``rsp_`` has no ready, so the L1 TLBs must take a response in every cycle. A
hit is answered five cycles after acceptance, and a lookup ID must not be
reused until its response has been seen. ``lkp_ready`` can be low for a cycle
at any time, because fills, invalidations, replays and aged waiter answers
take pipeline slots, and it stays low for about 265 cycles during a VMID flush.

Walker
~~~~~~

A walk request is held with its fields until ``walk_req_ready`` takes it.
``walk_fill_ready`` is registered, and the block takes beats into a four-beat
queue behind it. During an invalidation no beat is taken from the second edge
after acceptance until the edge at which ``inv_done`` is sampled. Walks may
return in any order. A walk is reissued under the same ID after an
invalidation, and a beat of a walk that is no longer outstanding is taken and
dropped.

Invalidation source
~~~~~~~~~~~~~~~~~~~

Only one invalidation is in progress at a time. ``inv_ready`` is registered,
is never high in two consecutive cycles, and rises again only after the
``inv_done`` of the last one. ``inv_done`` pulses once for each accepted
invalidation, in order, at most 300 cycles after acceptance. ``inv_ready`` also
stays low while a walk that has been poisoned three times is still to end, and
while a walk request that an invalidation held up is still to be issued, which
bounds how long a stream of invalidations can delay a lookup.

Clocking
--------

``core_clk`` enters on the west edge 14.8 um below its middle. From that pin
to every flop and SRAM clock pin of both levels the insertion is at most
600 ps, with at most 100 ps of skew. The load-store unit and the walker build
their budgets on that 600 ps, so the chip's tree should deliver ``core_clk``
to this pin with the same timing as to their clock pins. Flat timing of the
top with its four banks, from the final netlists and extracted parasitics of
both levels, measured:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, pin to every flop and SRAM clock pin
     - skew by late arrivals
     - skew with the 5% derates, for information
     - run
   * - SS
     - 448.9 to 509.6 ps
     - 60.7 ps
     - 123.6 ps
     - ``make_signoff_v7b``, release 1.0
   * - FF
     - 266.4 to 324.2 ps
     - 57.9 ps
     - 93.8 ps
     - ``make_signoff_v7b``, release 1.0
   * - SS
     - 428.3 to 499.9 ps
     - 71.7 ps
     - 131.3 ps
     - ``own_checks_v4d``
   * - FF
     - 252.9 to 326.7 ps
     - 73.8 ps
     - 107.9 ps
     - ``own_checks_v4d``
   * - SS
     - 428.3 to 529.7 ps
     - 101.5 ps (over the 100 ps)
     - 161.1 ps
     - ``own_checks_v4c``, the same route before the ECO's spine step
   * - FF
     - 252.9 to 337.0 ps
     - 84.1 ps
     - 118.2 ps
     - ``own_checks_v4c``, the same route before the ECO's spine step
   * - SS
     - 448.8 to 559.1 ps
     - 110.3 ps (over the 100 ps)
     - 166.1 ps
     - ``make_signoff_v6``
   * - FF
     - 277.4 to 361.3 ps
     - 83.9 ps
     - 119.1 ps
     - ``make_signoff_v6``
   * - SS
     - 424.2 to 515.4 ps
     - 91.2 ps
     - 150.3 ps
     - ``make_signoff_v4``
   * - FF
     - 250.0 to 326.0 ps
     - 76.0 ps
     - 109.8 ps
     - ``make_signoff_v4``
   * - SS
     - 435.2 to 532.1 ps
     - 97.0 ps
     - 157.3 ps
     - ``make_signoff_v1``
   * - FF
     - 258.3 to 337.7 ps
     - 79.4 ps
     - 114.1 ps
     - ``make_signoff_v1``
   * - SS
     - 446.2 to 520.0 ps
     - 73.8 ps
     - 134.7 ps
     - ``flat_timing_v4``, third layout
   * - FF
     - 263.3 to 329.7 ps
     - 66.4 ps
     - 101.2 ps
     - ``flat_timing_v4``, third layout

Insertion stays inside the 600 ps at both corners. On the layout of release
1.0 the skew is 60.7 ps at SS and 57.9 ps at FF. On the route of
``stlb_top_v4c``, before the ECO stage moved the buffers of ``u_bank0``'s late
clock spine to SLVT, it read 101.5 ps at SS (71.7 ps after, run
``own_checks_v4d``), and the layout of ``make_signoff_v6`` read 110.3 ps at
SS from one top register behind a long unbuffered clock wire, which the
clock stage of f61d9e5 no longer builds. The layouts that the flow builds still vary by more than the budget's
margin, so an integrator should plan on the range measured on the layout
actually delivered.
Skew is judged on the late arrivals, with one derate for every pin, because
the setup and hold checks apply the on-chip variation between two pins.

``apb_clk`` enters on the south edge and has a small tree of its own. It runs
at 100 MHz and is asynchronous to ``core_clk``. Every crossing between the two
goes through the block's own synchronizers, so the chip needs no relation
between the clocks. In ``shift`` both clocks run at 100 MHz.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer inside the block, so both may be driven straight from
the chip's reset controller. A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 14 18 36 32

   * - reset
     - held low for
     - while asserted
     - after release
   * - ``core_rst_n``
     - at least 4 ``core_clk`` cycles with the clock running
     - ``lkp_ready``, ``walk_fill_ready`` and ``inv_ready`` fall within one
       ``core_clk`` period, and ``rsp_valid``, ``walk_req_valid`` and
       ``inv_done`` are low. Every valid flop, the miss queues, waiter
       tables, retry buffers, all walks and an invalidation in progress are
       cleared, and the registers return to their reset values. An APB
       transfer that starts meanwhile completes with ``apb_pslverr`` high and
       no effect.
     - The readies rise once every bank has finished its reset, no earlier
       than the seventh ``core_clk`` edge after ``core_rst_n`` rises. An APB
       transfer set up at the first or second ``apb_clk`` edge after completes
       with ``apb_pslverr`` high and no effect, and one set up at the third
       edge or later completes normally. A transfer that the block answered
       before the reset completes with that answer.
   * - ``apb_rst_n``
     - at least 2 ``apb_clk`` cycles
     - ``apb_pready`` and ``apb_pslverr`` are low and a transfer in progress
       is abandoned. The registers keep their values, and lookups, walks and
       invalidations go on.
     - The first transfer completes normally once the core domain has
       finished with the abandoned one. A write in the abandoned transfer
       may or may not have taken effect.

The L1 TLBs, the walker and the invalidation source must share the core
reset, because the block forgets every walk and lookup in a core reset and
produces nothing from before it. A beat that arrives after a reset anyway is
taken, dropped and counted. A source should wait for its ready after a reset
rather than count cycles. The testbench's ``core_reset`` and ``apb_reset``
runs reset each domain alone in mid-traffic and access the block in the first
cycle after, and both pass (run ``stlb_function_v2``).

Scan
----

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, listed
below from the scan stage of the final layouts (runs ``stlb_final_v3`` and
``stlb_bank_final_v2``); the third top layout stitches each chain again by
clock leaf and keeps its length and pins. A bank's chains pass through the top with no flop of
the top's added. Every scan flop shifts through its inverting output, so a
chain of odd length delivers the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in`` and ``scan_out`` bits)
     - flops
     - clock
     - ``scan_out``
   * - 4b, 4b+1, 4b+2 (bank b, 0 to 3)
     - 959 each
     - ``core_clk``
     - inverted
   * - 4b+3 (bank b)
     - 960
     - ``core_clk``
     - as shifted in
   * - 16, 17, 18 (top)
     - 1,574 each
     - ``core_clk``
     - as shifted in
   * - 19 (top)
     - 59
     - ``apb_clk``
     - inverted

Chain 19 must therefore be shifted by ``apb_clk``. In ``shift``, ``scan_en``
and ``scan_mode`` are held at 1, and ``scan_mode`` holds the reset
synchronizers released. In functional use both are tied to 0. The longest
chains take 15.74 us to load at 100 MHz. On the south edge, the top's own
``scan_in`` bits and ``scan_mode`` are at the west end of the scan stretch,
and the banks' ``scan_in`` bits, ``scan_en`` and every ``scan_out`` are at its
east end next to the channel.

Registers
---------

The block is an APB3 slave on ``apb_clk`` with a 12-bit address and 32-bit
data. Its register map (control, clear, status and nine event counters) is
given in *Interface of Jekabpils-STLB*, section APB port. Every transfer is
stretched while it crosses into the core domain, so it takes several
``apb_clk`` cycles.

Power
-----

The block takes its supplies on M9 from a bump array. VDD and VSS bumps
alternate on a 25 um grid, so the bumps of each rail are 50 um apart along the
rows and columns, and each bump lands on an M9 strap of its own rail. That
gives 95 bumps a rail, VDD on the straps at x = 8.48 + 25k um and VSS at
x = 6.08 + 25k um, in rows 25 um apart from y = 12.5 um. The static drop
analysis feeds each bump at three points 6 um apart on its strap.
``scripts/bump_sources.tcl`` writes these points from the top's power grid
into the ``[power]`` table of the top's sign-off configuration. The chip's
bump map must put a bump of the same rail on each of these sites, or the
analysis must be run again on the chip's own sites.

Power on the testbench's workload run (one fill in 16 lookups, 19.8 us) at TT
is given below. Each rail carries the whole current, so VDD takes it in and
VSS returns it. The SRAM power comes from their typical-only model, so every
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - SRAMs
     - clock
     - leakage
     - current a rail at 0.70 V
     - run
   * - ``stlb``, own cells and five SRAMs
     - 39.0 mW
     - 28.8 mW
     - 4.6 mW
     - 0.7 mW
     - 55.7 mA
     - ``stlb_signoff_v2``
   * - ``stlb_bank``, each
     - 31.5 mW
     - 24.3 mW
     - 3.1 mW
     - 0.5 mW
     - 45.0 mA
     - ``stlb_bank_signoff``
   * - whole block, top and four banks
     - 165.0 mW
     - 125.9 mW
     - 16.9 mW
     - 2.9 mW
     - 235.7 mA
     - ``stlb_ir_banks``

The 3% static drop limit per rail is shared between the levels, because their
drops add. The top takes 2.5% and each bank 0.5%, and the chip's grid must
deliver the supply to the bumps within its own budget. The top's analysis
counts each bank as a load of its own run's power, and the bank's own
analysis feeds it at its M6 supply pins.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - worst place
     - run
   * - ``stlb``, with the banks' current
     - 2.5%
     - 2.02% (14.2 mV)
     - 1.89% (13.2 mV)
     - middle of ``u_bank3`` (VDD) and ``u_bank1`` (VSS)
     - ``stlb_ir_banks``
   * - ``stlb_bank``
     - 0.5%
     - 0.245% (1.72 mV)
     - 0.19% (1.32 mV)
     -
     - ``stlb_bank_signoff``
   * - both levels added
     - 3%
     - 2.27%
     - 2.08%
     -
     -

The analysis takes the 0.70 V supply of the typical corner. Every figure rests
on the SRAM model's power and is an estimate. The layouts of release 1.0
give 2.02% (14.2 mV) at the top for 165.5 mW (run ``make_signoff_v7b``) and
0.245% (1.72 mV) in the bank for 31.49 mW (run ``stlb_bank_release_v7``); the
first layout that the current flow built (run ``make_signoff_v1``, commit
84e4c9d) gave 2.02% for 165.0 mW. The third layout's whole run
(``stlb_signoff_v3``) gives the same drop, 2.02% on VDD at ``u_bank3`` and
1.89% on VSS at ``u_bank1``, for 165.3 mW. The second layout's whole run
(``stlb_signoff_v2``) gave only 0.897% and 0.950% at the top, because it
counted the banks at no power. Sign-off counts a hardened block with the power
of its own passing run on the same GDS, and the bank's GDS had been written
again after that run. Run ``stlb_ir_banks`` repeated the power and static drop
checks alone after the bank's run was repeated on its current GDS, with the
four banks' 126 mW drawn through the top's M7 to M9 straps.

Hand-off views
--------------

``make handoff`` builds both levels' views from the final databases, and
``scripts/handoff.sh`` then collects them in one folder, ``build/handoff``,
with a manifest (``manifest.tsv``). The script alone
(``scripts/handoff.sh build build/handoff``) collects an existing build and
rebuilds nothing. The manifest gives each file's size, SHA-256 and
source, the commit, whether the working tree was clean, and any source file
or build file that no longer matches the stage that used it. None of the
views is committed to the repository. Until the design is signed off, they
come from the best routed database.

.. list-table::
   :header-rows: 1

   * - files
     - contents
   * - ``stlb.gds``
     - the assembled block, with the four banks merged in
   * - ``stlb.lef``
     - the block's abstract: outline, signal pins on M4 and M5, supply pins
       on the M9 straps, and obstructions on M1 to M9 over the die up to
       x = 240.03 um
   * - ``stlb_slow.lib``, ``stlb_typical.lib``, ``stlb_fast.lib``
     - timing models of the block's ports at SS, TT and FF
   * - ``stlb.v``
     - final netlist of the top, with the banks as instances of ``stlb_bank``
   * - ``stlb_slow.spef``, ``stlb_fast.spef``
     - parasitics extracted from the routed top
   * - ``stlb.func.sdc``, ``stlb.shift.sdc``
     - the block's constraints for ``func`` and ``shift``
   * - ``stlb_bank.lef``, ``stlb_bank_slow.lib``, ``stlb_bank_typical.lib``, ``stlb_bank_fast.lib``
     - the bank's abstract and timing models, exactly as the top read them
   * - ``stlb_bank.gds``
     - the bank's layout

The SDC files set the port budgets from the layout's mean clock arrival
through the sign-off command's ``sdc.tcl``, which they source, so they must be
read in an OpenSTA or OpenROAD session where that file is installed.

Bank views
~~~~~~~~~~

The top is placed, routed and timed with each bank as a macro described by
the bank's abstract and Liberty views. OpenSTA writes the Liberty views from
the routed bank with its extracted parasitics and the ``func`` constraints,
one session a corner. The typical view reads the slow corner's extraction,
since the kit has one rule set for both. The views leave out the following:

* Every path inside the bank beyond the first register stage from an input
  and the last register stage to an output. The views hold only setup and
  hold at the inputs and clock-to-output at the outputs, and the bank's own
  sign-off run times the rest.
* The spread of the bank's clock tree. The clock pin carries one early and
  one late insertion figure (160.6 and 209.7 ps for a rising edge at SS), and
  every constraint is a single value with no dependence on input slew. Flat
  timing sees the arrival at every register.
* Power. The top counts a bank with the power of the bank's own run.
* Crosstalk and noise, for which the views carry no data and which no
  analysis of the project includes.
* ``shift`` mode, which the top times with the ``func`` arcs, and the unused
  inputs ``req_fill_data[127:110]`` and the constant output
  ``walk_entry[3]``, which have no arcs.

Every figure of the top's own sign-off run that passes through a bank
therefore rests on an abstract and is an estimate. Flat timing across both
levels, from the two final netlists and their parasitics, is the check that
does not.
