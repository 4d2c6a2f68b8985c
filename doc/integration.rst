Integration notes
=================

The accumulator is handed to chip integration as one flat hard block, ``sra``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC. The chip places eight copies, each beside its gather engine,
which sits in the block's north-east notch.

Figures without another source were measured by ``make signoff`` on the layout of the RTL of commit
3390163 (routed DEF SHA-256 8cfdad1b...): 1,015 rows, 229,853 standard cells and 20 SRAM macros. The
few that were not measured again on it name the earlier layout of commit 3ce718d or 015a355.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``, and ``make
check-views`` holds them to the layout. ``MANIFEST`` there lists their SHA-256 sums.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sra.gds``
     - the layout, cells and macros merged
   * - ``sra.lef``
     - abstract: the bounding box of the L as its size, every signal pin on the outline's edge, the
       supply straps on M9 as pins ``VDD`` and ``VSS``, and obstructions on every layer over the L
       only, so the notch stays free, opened at every pin. The notch pins stand 0.1 um back from
       the edge, and the strip between each and the edge is open at the pin's width.
   * - ``sra.v``, ``sra.pg.v``
     - the routed netlist, without and with the supply connections
   * - ``sra.spef``
     - parasitics extracted by the layout flow from the routed wires, one extraction for all corners,
       since the kit's extraction rules have one corner; sign-off read the same wire capacitance,
       the same at SS, TT and FF (293.8 pF). A chip that derates wires by
       corner applies that itself
   * - ``sra_func.sdc``, ``sra_shift.sdc``
     - the block's constraints of each mode, with the port delays below, which take the mean clock
       arrival from the sign-off command's SDC helper
   * - ``sra_MODE_CORNER.lib``
     - timing views of the modes ``func`` and ``shift`` at SS, TT and FF, one cell ``sra``

Each timing view comes from a session of its own that holds one corner only, and from the mode's
constraints without driving cells, loads, clock uncertainty and port delays: the chip gives those at
its own level. The views carry the clock tree's insertion delay in their arcs, so the chip times the
block with a propagated clock to its ``clk`` pin. In ``func`` the register clock ``csr_clk`` is made
inside the block, and the ``csr_*`` ports' checks and arcs in the view refer to ``clk``. The minimum
period of ``clk`` in the ``func`` views of the 3ce718d layout, register to register without
uncertainty, was 683.5 ps at SS, 548.1 ps at TT and 495.5 ps at FF; it was not read for this layout.

The views' setup and hold checks at the inputs include the block's derates (5% on cells and wires,
10% on the macros), but the layout flow's view writer, ``write_timing_model``, leaves the derates out
of the clock-to-output and clock tree arcs. Time every ``sra`` instance with the chip's cell derate of
5% early and late (``set_timing_derate -cell_delay``), which restores them. A derate on timing checks
must not be applied to it. With that derate, ``make check-views`` found every port's worst setup and
hold slack in a top holding the view alone within 0.77 ps (setup) and 0.05 ps (hold) of the flat
routed block's, in both modes at all three corners, but one: in both modes the view reads
``res_tready``'s hold slack 3.44 ps (SS), 3.74 ps (TT) and 2.14 ps (FF) below flat, over the check's
tolerance of 2 ps. The view is the pessimistic side there. The view's hold table for ``res_tready``
lies a constant 3.44 ps (data rising) and 2.26 ps (data falling) above flat timing at every input
slew tried, so the offset is the layout tool's view writer's; it was not traced further (run record
"Hand-off views of the routed layout"). The difference stands in the pending list with a bound of
4 ps for each mode, and the check counts any other. The view's figure errs on the safe side, so the
chip can keep it. Without the derate, the first views read the outputs' setup and
hold slack up to 26.6 ps too high at SS.

Both modes hold ``scan_en`` constant, low in ``func`` and high in ``shift``, so neither view times it,
and neither has arcs for the unread inputs (``csr_wdata[31:8]``, ``csr_wstrb``, ``desc_tdata[47:0]``)
or the constant outputs (``csr_bresp[0]``, ``csr_rresp``).

The macros have typical timing views only, so every view's timing through a macro is an estimate.

Clocks
------

``clk`` is the only clock pin, with a period of 714 ps. The register domain's clock ``csr_clk`` is made
inside the block by a kit clock gate on ``clk``, enabled by ``csr_clk_en`` registered without reset.
``csr_clk`` has a rising edge at every rising edge of ``clk`` that follows one at which ``csr_clk_en``
was sampled high. The chip's clock controller drives ``csr_clk_en`` high in alternate cycles of
``clk`` and keeps it alternating through both resets, so ``csr_clk`` runs at 1,428 ps. The AXI4-Lite
master of the chip must run on the same phase, on the ``csr_clk`` edges. No path into or out of the
block is asynchronous.

The clock tree's insertion delay from the ``clk`` pin to the registers averages 341.3 ps at SS and
224.6 ps at FF (the layout flow's final timing report). The port delays below count from that mean
arrival, not from the pin.

Port timing
-----------

Each port has an external delay from the mean clock arrival at the block's registers, which the
sign-off command's SDC helper takes at the register whose clock arrives nearest the mean. An input's
maximum delay is the latest time after that arrival at which the chip may still change it, and its
minimum delay the earliest. An output's maximum delay is the chip's share of the cycle after the pin,
its wire and its capturing register's setup, and its minimum delay the chip's hold requirement.

.. list-table:: Mode ``func``, ``clk`` at 714 ps and ``scan_en`` low
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``rec_tdata``, ``rec_tkeep``, ``rec_tuser``, ``rec_tvalid``, ``rec_tlast``
     - in
     - ``clk``
     - 290
     - 0
   * - ``desc_tdata``, ``desc_tuser``, ``desc_tvalid``, ``desc_tlast``
     - in
     - ``clk``
     - 290
     - 0
   * - ``res_tready``
     - in
     - ``clk``
     - 290
     - 0
   * - ``rec_tready``, ``desc_tready``
     - out
     - ``clk``
     - 360
     - 0
   * - ``res_tdata``, ``res_tkeep``, ``res_tvalid``, ``res_tlast``
     - out
     - ``clk``
     - 360
     - 0
   * - ``csr_clk_en``, ``rst_n``, ``scan_in``, ``mbist_start``
     - in
     - ``clk``
     - 357
     - 0
   * - ``scan_out``, ``mbist_done``, ``mbist_fail``
     - out
     - ``clk``
     - 357
     - 0
   * - ``csr_rst_n``, ``csr_awaddr``, ``csr_awvalid``, ``csr_wdata``, ``csr_wstrb``, ``csr_wvalid``,
       ``csr_bready``, ``csr_araddr``, ``csr_arvalid``, ``csr_rready``
     - in
     - ``csr_clk``
     - 714
     - 0
   * - ``csr_awready``, ``csr_wready``, ``csr_bresp``, ``csr_bvalid``, ``csr_arready``, ``csr_rdata``,
       ``csr_rresp``, ``csr_rvalid``, ``csr_irq``
     - out
     - ``csr_clk``
     - 714
     - 0

The register reset ``csr_rst_n`` belongs to the register domain and counts from ``csr_clk``, where
714 ps is half its period. In the mode ``shift`` (``clk`` at 10 ns, ``scan_en`` high) every port but
``clk`` and ``scan_en`` has a maximum delay of 5,000 ps, half the shift period, and a minimum delay of
0 from the mean arrival of ``clk``. Both modes add 20 ps of setup and 8 ps of hold uncertainty, drive
every input with a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

Resets
------

``rst_n`` resets the core domain and ``csr_rst_n`` the register domain. Both are synchronous and active
low, and registered at the pin. Each must be held low for at least three cycles of its own clock,
three of ``clk`` for ``rst_n`` and three of ``csr_clk`` (six of ``clk``) for ``csr_rst_n``.
``csr_clk_en`` must alternate during both, because ``csr_rst_n`` is sampled on ``csr_clk``. Edges
below are counted from the edge of the domain's clock that samples the pin, which is edge 0.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - After it
   * - ``rst_n``
     - No record or descriptor transfer takes place from edge 3 after ``rst_n`` is sampled low, and
       no result transfer from edge 4. ``rec_tready``, ``desc_tready``, ``res_tvalid``,
       ``mbist_done`` and ``mbist_fail`` are low. The pipeline, tables, counters, ``STATUS`` sticky
       bits and ``BIST_RESULT`` are cleared. The register domain keeps its configuration and keeps
       answering. ``STATUS.CORE_RESET`` reads 1, the counters read zero, and a write that sets
       ``COUNT_CLEAR`` or ``BIST_START`` answers SLVERR.
     - All three streams may transfer from edge 3 after ``rst_n`` is sampled high, and such a
       transfer is processed normally. Both expected batch numbers are ``RESTART_BATCH``. The sample
       of ``mbist_start`` at edge 3 only sets the edge detector, so a pin held high through the reset
       starts no run. A rise seen at edge 4 or later requests a run.
   * - ``csr_rst_n``
     - No AXI4-Lite request or response transfers from edge 3 of ``csr_clk`` after ``csr_rst_n`` is
       sampled low. ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``, ``csr_rvalid``
       and ``csr_irq`` are low, and ``IRQ_ENABLE`` and ``RESTART_BATCH`` return to zero. A write acts
       at the edge after its address and data are both taken, and not at all if the register reset
       is in effect by then. Outstanding requests are dropped without a response. The core keeps
       streaming.
     - AXI4-Lite transfers may resume from edge 3 of ``csr_clk`` after ``csr_rst_n`` is sampled
       high.

Either reset may be applied alone, and at power-up they may rise in either order. The core loads
both expected batch numbers from ``RESTART_BATCH`` in every cycle of its reset, so the value that
counts is the one held when the core reset ends. A write to ``RESTART_BATCH`` after that takes effect
only at the next core reset or BIST run. If ``csr_rst_n`` is still low when the core reset ends, the
core starts at batch 0. To start at another batch, the chip releases ``csr_rst_n`` first, writes
``RESTART_BATCH`` while ``rst_n`` is still low, and then releases ``rst_n``.

The same holds for a core reset in mid-traffic. The host writes ``RESTART_BATCH`` with a batch
number that neither stream had begun, before the reset or while it lasts, and sends
descriptors and records from that batch on once the reset has ended. Beats of other batches are
accepted, discarded and counted, so the gather engine may finish the batch that it was sending. The
register domain may be reset alone while traffic flows, after which the host writes ``IRQ_ENABLE``
and ``RESTART_BATCH`` again.

Memory BIST
-----------

The BIST controller runs March C- (ten operations at each of 256 addresses, of which the vertex-table
macros take the first 128) on all 20 macros at once. A run is requested by a rising edge of
``mbist_start``, sampled on ``clk``, or by writing 1 to ``CTRL.BIST_START`` (bit 1 at 0x004). From
the request on, each stream input closes at the end of its current batch. The descriptor input also
stays open while the record input has begun a batch whose descriptors are still to come. The record
input begins no batch after the request, so the run keeps the batches that the record input has
begun and drops every later one: batches that only the descriptor input has begun, up to two ahead
of the records. From the second cycle after the request, the descriptor input drops the beats of
a dropped batch instead of writing them, both those waiting in its ingress register and those that
it takes up to its batch end, so it never waits for a table buffer that a dropped batch holds.
Dropped beats are not counted in ``DESC_DISCARDED`` and do not set ``STATUS.DESC_DISCARD``. Beats of a
dropped batch written before then go with the table contents. The run starts once both inputs are
closed and no result of a kept batch is outstanding. The host sends the dropped batches again from
``RESTART_BATCH``, which may name one of them, and each is then taken whole and once. The beat that
each input was offered when it closed is taken after the run and discarded and counted unless it
is of the ``RESTART_BATCH`` batch. A core reset cancels
a pending request, and a request while a run is pending or running is ignored and leaves
``mbist_done`` as it is. ``mbist_done`` falls at the request and rises when the run ends, and
``mbist_fail`` is valid while ``mbist_done`` is high. ``STATUS.BIST_DONE`` (bit 3) and
``STATUS.BIST_FAIL`` (bit 4) give the same outcome to the host, sticky and cleared by writing ones,
and can raise ``csr_irq``. A run destroys the table contents, so the block then restarts both streams
at ``RESTART_BATCH`` as after a core reset, loading it at the edge at which ``mbist_done`` rises.

On the idle block, ``mbist_done`` rose 2,568 cycles of ``clk`` (1.83 us) after the rising edge of
``mbist_start``, 2,560 of them in the March sequence. This is the BIST simulation of the routed
netlist, which counted 2,564 cycles from the end of a four-cycle start pulse. With traffic, the
batches in flight drain first. In the testbench run ``bist_drop`` (RTL), with the descriptors two
batches ahead of the records, ``mbist_done`` rose 2,571 cycles after the last result of the batch that
the record input was in, and after a request between record batches with two descriptor batches
written and a third begun, 2,680 and 2,682 cycles after the request, which includes the descriptor
input taking and dropping the rest of its batch.

``BIST_RESULT`` (0x014) holds a fail flag for each macro from the last completed run. A core reset
clears it, and a register reset leaves it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Macro
     - Instance, n = bit number
   * - 7:0
     - vertex table, buffer 0, banks 0 to 7 (``fakeram7_128x64``)
     - ``u_vertex_table.buffers[0].banks[n].u_sram.u_macro``
   * - 15:8
     - vertex table, buffer 1, banks 0 to 7 (``fakeram7_128x64``)
     - ``u_vertex_table.buffers[1].banks[n-8].u_sram.u_macro``
   * - 19:16
     - spill macros 0 to 3 (``fakeram_256x128``)
     - ``u_spill_manager.g_macro[n-16].u_sram.u_macro``

Scan
----

Scan is full scan of all 51,244 flops in 32 chains from ``scan_in[n]`` to ``scan_out[n]``, shifted
at 100 MHz with ``scan_en`` high. The kit's scan flop has only an inverted output, so the data is
inverted at every flop it passes, and a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 11
     - 1,602
     - same polarity
   * - 12 to 31
     - 1,601
     - inverted

The layout flow writes the flop order of every chain to its report ``scan_chains.txt``.

``scan_en`` must be held high for the whole shift and low for capture and in functional use. Neither
mode times it, and in the flat layout of commit 015a355 it reached its last clock gate 756 ps after the
edge at the ``clk`` pin at SS, more than a functional cycle. The chip therefore switches ``scan_en`` only with
``clk`` stopped or running at the shift rate. During shift ``scan_en`` also holds every clock gate
open, so ``csr_clk`` follows every ``clk`` pulse whatever ``csr_clk_en`` does. A capture with
``scan_en`` low is timed by the mode ``func``.

Outline and notch
-----------------

The block is an L, a 365.418 x 274.05 um rectangle less its north-east corner, in block coordinates
with the origin at the south-west corner. Its height is 1,015 rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die area in the DEF
     - (0, 0) (0, 274.05) (219.24, 274.05) (219.24, 150.66) (365.418, 150.66) (365.418, 0) um
   * - notch
     - x from 219.24 to 365.418 um and y from 150.66 to 274.05 um, 146.178 x 123.39 um
   * - area of the L
     - 82,106 um2

No cell, macro, pin, signal wire, via or supply shape of ``sra`` lies in the notch. ``make
check-notch`` found none of the routed DEF's 486,981 cells, 20 macros, 1,268 pin shapes, 2,575,902
wire segments, 2,543,363 vias, 46,527 supply shapes and 154,897 supply vias inside it.
``make check-notch-test`` moves one filler cell of a copy into the notch, which the check must find,
and it did; a copy with a wire run into the notch failed as well, by hand. The nearest
shapes, the wires and vias at the notch pins, end about 0.05 um short of the vertical inner edge and
0.1 um short of the horizontal one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Pin centres along the edge (um)
   * - notch, horizontal inner edge (y = 150.66)
     - ``rec_*``
     - 587
     - M5
     - x from 223.644 to 360.972
   * - notch, vertical inner edge (x = 219.24)
     - ``desc_*``
     - 139
     - M4
     - y from 155.388 to 269.292
   * - south (y = 0)
     - ``res_*``, ``csr_*``
     - 398
     - M5
     - x from 4.332 to 280.044
   * - west (x = 0)
     - ``clk``, ``csr_clk_en``, ``rst_n``, ``csr_rst_n``, ``scan_*``, ``mbist_*``
     - 72
     - M4
     - y from 6.156 to 267.852

The notch pins are 0.024 um wide and 0.084 um deep, and stand 0.1 um back from the inner edge (the
``rec_*`` pins from y = 150.476 to 150.560 um, the ``desc_*`` pins from x = 219.056 to 219.140 um).
The gather engine connects to them across that strip, which the LEF leaves open at each pin's width.
Signals use M1 to M7, and M8 and M9 carry the supply mesh over the L only.

The kit's technology LEF defines no OVERLAP layer, so ``sra.lef`` cannot draw the L and gives the
bounding box as the block's size. Its obstructions cover the L only, so a router sees the notch free,
but a placer or floorplan check that takes the size as the block's extent sees the gather engine
overlapping ``sra``. The chip must either add an OVERLAP layer to its own technology LEF and give
``sra`` an OVERLAP shape with the six vertices above, or place both instances fixed and waive the
overlap of their boxes where it lies inside the notch. The chip's DRC of the merged GDS then confirms
the fit.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, 60 straps of each rail, 1.8 um wide at a 6 um pitch
(``VDD`` centred at x = 7.66 um and every 6 um from there, ``VSS`` 3 um west of each). They run from
y = 2.151 um to 272.56 um (``VDD``) or 271.899 um (``VSS``), and those that reach east of x = 219.24 um
stop at y = 149.66 um, 1 um short of the notch. The block is fed from 17 ``VDD`` and 16 ``VSS`` bumps
of 16 um at a 50 um pitch, the rails alternating on a checkerboard centred on the die, which stand only
where the whole pad lies over the L. ``flow/power_sources.toml`` lists their source points, three on
each M9 strap under a pad, two or three straps of the bump's rail under each pad.

The supply current is the power divided by 0.7 V, drawn from ``VDD`` and returned on ``VSS``. The
standard cells' power is that of the testbench's simulation of the routed netlist at TT (document
"Power at three loads", section "Measured figures"). The macros count the specification's
estimates at full access, 2.5 mW for each ``fakeram7_128x64`` and 5 mW for each ``fakeram_256x128``,
60 mW for all 20, in place of the 8.8 mW that their typical-only Liberty gives at full load. Every
total is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - Macros (mW)
     - Total (mW)
     - Current of each rail (mA)
     - Mean per ``VDD`` / ``VSS`` bump (mA)
   * - full, line-rate ``workload`` case
     - 109.3
     - 60.0
     - 169.3
     - 242
     - 14.2 / 15.1
   * - peak, line-rate ``peak`` case
     - 136.9
     - 60.0
     - 196.9
     - 281
     - 16.5 / 17.6
   * - 1.25 times peak, the IR check's load
     - 171.2
     - 75.0
     - 246.2
     - 352
     - 20.7 / 22.0

The mean per bump is the rail's current over its 17 ``VDD`` or 16 ``VSS`` bumps. The IR analysis does not report the
current of each bump.

IR drop
-------

The specification allows a static drop of 3% of 0.7 V, 21 mV, on each rail at 1.25 times full-load
power, where full load is the peak case, and so 2.4% at peak. The block's own analysis takes the
bumps as ideal sources (document "Static IR drop check", section "Measured results"). The drop of
the chip's bumps, package and grid up to each bump adds to the block's, and must fit in what the
block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop at 1.25 times peak
     - Share of the 3%
     - Left to the chip
   * - ``VDD``
     - 14.6 mV
     - 2.09%
     - 6.4 mV (0.91%)
   * - ``VSS``
     - 16.3 mV
     - 2.33%
     - 4.7 mV (0.67%)

The drop is linear in the load, so at peak power the block takes 11.7 mV on ``VDD`` and 13.0 mV on
``VSS``, and leaves 5.1 mV and 3.8 mV of the 16.8 mV that 2.4% allows. The worst nodes lie at
(264.0, 129.3) um on ``VDD`` and (344.5, 140.9) um on ``VSS``, in the south-east arm.

Checks and their limits
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - timing views against the flat block
     - pass, but for the pending differences of ``res_tready`` hold in both modes, 2.14 to 3.74 ps
       below flat (tolerance 2 ps, pending bound 4 ps), the view pessimistic. Every other port within
       0.77 ps (setup) and 0.05 ps (hold). The check failed as required on a slow view read at the fast
       corner, on the raw abstract, on the difference without its pending row or beyond a lower bound,
       and on a stale row.
     - ``make check-views check-views-test``
   * - timing of the layout
     - setup +8.2 ps at SS, hold +12.1 ps at FF, by the layout flow's extraction. Sign-off's timing
       check read +11.0 ps of setup at SS and +11.0 ps of hold at FF in both modes.
     - the layout flow's final report, and runs/signoff_bist_drop.rst
   * - notch free
     - nothing of the block in the notch, pass. Failed as required on a cell and on a wire moved
       into it.
     - a DEF check outside the project
   * - scan chains
     - 32 chains traced, 1,601 to 1,602 flops, 19 inverting, matching the layout flow's chain list
     - ``scripts/scan_chains.py`` on the routed netlist
   * - scan shift
     - 32 chains, at least 256 bits compared on each, none differs
     - the simulator on the routed netlist, without delays
   * - memory BIST
     - ``mbist_fail`` 0 with fault-free macros and 1 with a stuck bit in one vertex-table macro,
       ``mbist_done`` after 2,564 cycles in both
     - the simulator on the routed netlist, without delays
   * - power
     - idle 3.8% and quarter load 32.1% of full load (106.0 mW), peak 1.256 times full, pass
     - ``make check-power``; document "Power at three loads" gives the method and these figures
   * - static IR drop
     - ``VDD`` 2.09%, ``VSS`` 2.33% against 3% at 1.25 times peak, pass
     - ``make check-ir``; document "Static IR drop check" gives the method and these figures

The macros have typical models only. Every timing figure through a macro, the macros' power, and the
supply currents and IR drop that include it are estimates.

No chip-level run has used the views or the LEF, and the views are timed with the flow's single
extraction, not with sign-off's corner parasitics. ``scan_en`` is not timed in either mode,
and scan and BIST were simulated without delays. The BIST simulation does not read ``BIST_RESULT``
(its bit map is the testbench's ``csr_bist`` case on the RTL). The IR check is static and leaves out
dynamic drop, electromigration and the resistance of bumps and package. The whole sign-off run of
this layout, in ``make signoff`` started at commit 3390163, ended SIGNOFF PASS (runs/signoff_bist_drop.rst).
