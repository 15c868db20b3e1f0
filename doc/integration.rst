Integrating Jekabpils-STLB
==========================

Jekabpils-STLB sits beside the load-store unit of each core, with its long
west edge facing it. The walker and the invalidation source reach it from the
north, past the L2, and APB and scan come in from the south. The block is one
hard macro with four bank partitions inside, and all of its functional ports
are synchronous to ``core_clk`` except APB. Signals, beat formats, registers
and ordering outcomes are specified in *Interface of Jekabpils-STLB*. These
notes cover what the owners of the neighboring units and chip integration
need on top of that.

The planned outline is 226.26 x 452.52 um. It is an estimate from the planned
cell counts and is fixed at RTL freeze.

Pins
----

Pins are placed by edge and in the order below, with vectors running from the
most significant bit in the direction given. Exact positions are those of the
block's LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - edge
     - order
     - layers
     - span
   * - west
     - ``core_rst_n`` 10 um below the north corner; then, centered on
       mid-height and north to south, ``lkp_ready``, ``lkp_valid``,
       ``lkp_id``, ``lkp_gva``, ``lkp_vmid``, ``lkp_pcid``, ``lkp_acc``,
       ``core_clk``, ``rsp_valid``, ``rsp_id``, ``rsp_hit``, ``rsp_fault``,
       ``rsp_frame``, ``rsp_perm``, ``rsp_size``
     - M4, M6
     - centered on mid-height, 130 pins
   * - north
     - west to east: ``inv_ready``, ``walk_fill_ready``, ``inv_done``,
       ``inv_valid``, ``inv_kind``, ``inv_vmid``, ``inv_pcid``, ``inv_addr``,
       ``walk_req_valid``, ``walk_req_ready``, ``walk_req_id``,
       ``walk_req_gva``, ``walk_req_vmid``, ``walk_req_pcid``,
       ``walk_req_acc``, ``walk_req_level``, ``walk_req_ptr``,
       ``walk_req_ptr_host``, ``walk_fill_valid``, ``walk_fill_id``,
       ``walk_fill_kind``, ``walk_fill_data``
     - M5, M7
     - over the strip and the channel, 330 pins
   * - south
     - west to east: ``apb_clk``, ``apb_rst_n``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``
     - M5, M7
     - western 54.5 um, 125 pins

The east edge has no pins. Supplies come in from the bump array on M9 (see
Power).

Port budgets
------------

A budget is the part of the cycle that belongs to the logic outside the block.
For an input it is the latest arrival at the pin, and for an output it is the
time the outside may use after the pin, both counted from the clock edge at
the mean arrival at the block's port registers.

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

Every port is registered beside its pin. ``lkp_ready``, ``walk_fill_ready``,
``inv_ready``, ``rsp_valid``, ``walk_req_valid`` and ``inv_done`` pass through
one AND gate with the core reset after their flops, as do ``apb_pready`` and
``apb_pslverr`` with the APB reset, and nothing else lies between a pin and
its flop. A minimum of 0 ps means the block meets hold with no help from outside.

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

``core_clk`` enters at the middle of the west edge. Insertion from that pin to
every flop and SRAM clock pin inside the block is at most 600 ps, with at most
100 ps of skew, and the load-store unit and walker budgets are built on that
figure. The block's tree is planned at 550 ps (250 ps to each bank's clock pin
and 300 ps inside a bank, with the top's own registers balanced to match).
The chip's tree should deliver ``core_clk`` to this pin with the same timing
as to the load-store unit's and walker's clock pins.

``apb_clk`` runs at 100 MHz and is asynchronous to ``core_clk``. Every
crossing between the two goes through the block's own synchronizers, so the
chip needs no relation between the clocks. In ``shift`` both clocks run at
100 MHz.

Reset sequencing
----------------

``core_rst_n`` must be held low for at least four ``core_clk`` cycles with the
clock running, and ``apb_rst_n`` for at least two ``apb_clk`` cycles. Both are
asserted asynchronously and released through synchronizers inside the block,
so they may be driven straight from the chip's reset controller.

The L1 TLBs, the walker and the invalidation source must share the core
reset, because the block forgets every walk and lookup in a core reset and
produces nothing from before it. ``lkp_ready``, ``walk_fill_ready`` and
``inv_ready`` fall as soon as ``core_rst_n`` is asserted. After release they
rise only once every bank has finished its reset, a few cycles later, so a
source should wait for its ready rather than count cycles.

An APB reset alone resets only the APB interface, and the registers keep their
values. An APB transfer that starts while the core domain is in reset
completes with ``apb_pslverr`` high and no effect. A transfer that starts three
or more ``apb_clk`` cycles after ``core_rst_n`` rises completes normally.

Scan
----

The block has 20 chains, on ``scan_in[19:0]`` and ``scan_out[19:0]``. Bits
4b+3 to 4b serve bank b, bits 18 to 16 the top's ``core_clk`` flops, and
bit 19 the top's ``apb_clk`` flops. Chain 19 must therefore be shifted by
``apb_clk``. In ``shift``, ``scan_en`` and ``scan_mode`` are held at 1, and
``scan_mode`` holds the reset synchronizers released. In functional use both
are tied to 0. From the first synthesis the longest chains hold about 1,630
flops, which take about 16.3 us to load at 100 MHz.

Power
-----

The block takes its supplies from a bump array on M9, with the bumps of each
rail at most 50 um apart. Inside the block, M8 and M9 carry only power. The
static drop limit is 3% per rail at 0.63 V, of which the top level uses 2.5%
and each bank 0.5%. The chip's grid must deliver the
supply to the bumps within the chip's own budget. Macro power is taken as
3.5 mW for each of the 18 ``fakeram_256x128`` and 3.0 mW for each of the
three ``fakeram7_64x256``, 72 mW in all, and logic power comes from the
testbench's workload run.

Hand-off views
--------------

The flow produces the views below from the routed database of the
signed-off run, and ``make`` builds them from a clean checkout. None of them
is committed to the repository.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the assembled block, with the four banks merged in
   * - LEF
     - the block's abstract (outline, pins, routing obstructions to M7,
       supply on M9), and the bank partition's abstract
   * - Liberty
     - timing model of the block's ports at the SS and FF corners
   * - netlist
     - final Verilog netlists of the top and the bank
   * - SPEF
     - parasitics extracted from the routed top and bank
   * - SDC
     - the block's constraints, one file for ``func`` and one for ``shift``

Until the design is signed off, the views come from the best routed
database.
