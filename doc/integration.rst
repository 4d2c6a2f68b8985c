Integration notes
=================

The accumulator is handed to chip integration as one flat hard block, ``sra``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC. The chip places eight copies, each beside its gather engine,
which sits in the block's north-east notch.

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
       only, so the notch stays free, opened at every pin; the notch pins stand 0.1 um back from
       the edge, and the strip between each and the edge is open at the pin's width
   * - ``sra.v``, ``sra.pg.v``
     - the routed netlist, without and with the supply connections
   * - ``sra.spef``
     - parasitics extracted by the layout flow from the routed wires, one extraction for all corners
   * - ``sra_func.sdc``, ``sra_shift.sdc``
     - the block's constraints of each mode, with the port budgets below; they take the mean clock
       arrival from the sign-off command's SDC helper
   * - ``sra_MODE_CORNER.lib``
     - timing views of the modes ``func`` and ``shift`` at SS, TT and FF, one cell ``sra``

Each timing view comes from a session of its own that holds one corner only, and from the mode's
constraints without driving cells, loads, clock uncertainty and port budgets: the chip gives those at
its own level. The views carry the clock tree's insertion delay in their arcs, so the chip times the
block with a propagated clock to its ``clk`` pin. In ``func`` the register clock ``csr_clk`` is made
inside the block, and the ``csr_*`` ports' checks and arcs in the view refer to ``clk``.

The views' setup and hold checks at the inputs include the block's derates (5% on cells and wires,
10% on the macros), but the layout flow's view writer, ``write_timing_model``, leaves the derates out
of the clock-to-output and clock tree arcs. Time every ``sra`` instance with the chip's cell derate of
5% early and late (``set_timing_derate -cell_delay``), which restores them; a derate on timing
checks must not be applied to it. With that derate, ``make check-views`` found every port's worst
setup and hold slack in a top holding the view alone within 0.73 ps of the flat routed block's, in
both modes at all three corners (runs/views.rst); without it, the outputs' setup and hold slack read up to
26.6 ps too high at SS.

Both modes hold ``scan_en`` constant, low in ``func`` and high in ``shift``, so neither view times it,
and neither has arcs for the unread inputs (``csr_wdata[31:8]``, ``csr_wstrb``, ``desc_tdata[47:0]``)
or the constant outputs (``csr_bresp[0]``, ``csr_rresp``). The chip switches ``scan_en`` with the
clock stopped or slow, as the shift mode assumes.

The macros have typical timing views only, so every view's timing through a macro is an estimate.
``sra.lef`` keeps the bounding box as its size: a placer that blocks a macro's whole box needs the
notch opened for the gather engine by hand.

Clocks
------

``clk`` is the only clock pin. The chip's clock controller drives ``csr_clk_en`` high in alternate
cycles of ``clk``, and keeps it alternating through both resets, because the register domain's clock
``csr_clk`` is made inside the block by a clock gate on ``clk``. The AXI4-Lite master of the chip must
run on the same phase, that is, on the edges of ``clk`` that follow a cycle with ``csr_clk_en`` high.
No path into or out of the block is asynchronous.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``rec_*``, ``desc_*``, ``res_*``
     - ``clk``
     - 290 ps
     - 360 ps
   * - ``csr_*``
     - ``csr_clk``
     - 714 ps
     - 714 ps
   * - ``csr_clk_en``, resets, ``scan_*``, ``mbist_*``
     - ``clk``
     - 357 ps
     - 357 ps

Budgets count from the mean clock arrival at the block's registers. Every input is characterized with
a ``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load.

Resets and restart
------------------

``rst_n`` and ``csr_rst_n`` are synchronous, active low, and each needs at least three cycles of its
clock. After a core reset the host must write ``RESTART_BATCH`` with a batch number that neither stream
had begun, then send descriptors and records from that batch on. Beats of other batches are discarded
and counted, so the gather engine may finish the batch that it was sending. The register domain may be
reset alone while traffic flows.

Memory BIST
-----------

A run is requested by a rising edge of ``mbist_start`` or by ``CTRL.BIST_START``. Each stream input
closes at the end of its batch, the run takes about 2,600 cycles once the block has drained, and the
block then restarts both streams at ``RESTART_BATCH`` as after a core reset. ``mbist_done`` and
``mbist_fail`` give the outcome at the pins, ``BIST_RESULT`` the failing macros.

Test
----

Scan is full scan in 32 chains from ``scan_in[31:0]`` to ``scan_out[31:0]``, shifted at 100 MHz with
``scan_en`` high. The kit's scan flop has only an inverted output, so each chain's data comes out
inverted at every flop it passes. The chain lengths and order are written by the layout flow.

Physical
--------

Records enter on the notch's horizontal inner edge and descriptors on its vertical inner edge. Results
and AXI4-Lite leave on the south edge. Clock, resets, scan and BIST pins are on the west edge. Signals
use M1 to M7. M8 and M9 carry the supply mesh over the L, fed from bumps at a 50 um pitch, and nothing
of the block lies over the notch.
