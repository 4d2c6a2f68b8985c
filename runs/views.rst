Hand-off views of the routed layout
===================================

``make handoff check-views check-views-test`` was run on the 1,015-row layout of commit 015a355,
rebuilt in a clone whose DEF is byte for byte that of the layout under sign-off, from an empty
``build/handoff``. The routed results were taken as they stood (``make -o`` on ``6_final.gds``), so
no stage of the flow ran again. The three targets took 81 s on 4 threads, with one layout session for
the abstract and the netlist with supply connections, one for each mode and corner for the timing
view and the flat slack of every port, and one for each view alone in a top of its own. The largest
session used about 1.9 GB.

Result
------

All three targets passed.

.. code-block:: text

   lef_outline: 20 obstruction rectangles clipped to the die outline, 5 opened at pins
   func_ss: 2230 port slacks compared, largest difference -0.77 ps setup, -0.02 ps hold (view minus flat)
   func_tt: 2230 port slacks compared, largest difference -0.50 ps setup, -0.01 ps hold (view minus flat)
   func_ff: 2230 port slacks compared, largest difference -0.39 ps setup, -0.01 ps hold (view minus flat)
   shift_ss: 2230 port slacks compared, largest difference -0.77 ps setup, -0.02 ps hold (view minus flat)
   shift_tt: 2230 port slacks compared, largest difference -0.50 ps setup, -0.01 ps hold (view minus flat)
   shift_ff: 2230 port slacks compared, largest difference -0.39 ps setup, -0.01 ps hold (view minus flat)
   abstract: 1196 signal pins and 2 supply pins, 2198 obstructions, 1196 signal pins open to the edge; 7 views name the netlist's 1196 ports
   view check: the views agree with the layout (tolerance 2.0 ps)
   check-views-test: the slow view at the fast corner, the obstructed notch and the covered pins were caught

The largest difference of a port's worst slack between the view and the flat block, view minus flat,
in ps, against the earlier run on the 1,014-row layout of commit 0c0d8ce:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 0c0d8ce
     - Setup, 015a355
     - Port of the largest setup difference, 015a355
     - Hold, 0c0d8ce
     - Hold, 015a355
   * - ``func`` SS
     - -0.73
     - -0.77
     - ``desc_tready``
     - -0.01
     - -0.02
   * - ``func`` TT
     - -0.46
     - -0.50
     - ``csr_awaddr[0]``
     - -0.01
     - -0.01
   * - ``func`` FF
     - -0.40
     - -0.39
     - ``csr_rdata[13]``
     - -0.01
     - -0.01
   * - ``shift`` SS
     - -0.73
     - -0.77
     - ``desc_tready``
     - -0.01
     - -0.02
   * - ``shift`` TT
     - -0.46
     - -0.50
     - ``csr_awaddr[0]``
     - -0.01
     - -0.01
   * - ``shift`` FF
     - -0.40
     - -0.39
     - ``csr_rdata[13]``
     - -0.01
     - -0.01

Every difference is well inside the tolerance of 2 ps, and the view is never the more optimistic by
more than 0.02 ps. Of the 1,196 ports, 1,115 are timed for setup and hold in both sessions of every
mode and corner, and the clock pin is left out. The other 80 are timed in neither: ``scan_en``, held
by case analysis, the three constant response bits ``csr_bresp[0]`` and ``csr_rresp[1:0]``, and 76
input bits that no register reads, ``csr_wdata[31:8]``, ``csr_wstrb[3:0]`` and ``desc_tdata[47:0]``.
The views' minimum period of ``clk`` in ``func``, register to register without uncertainty, is 683.9 ps
at SS, 536.0 ps at TT and 473.2 ps at FF, against 680.1, 543.7 and 479.6 ps on the earlier layout.

``make check-views-test`` saw the check fail on the fast corner's flat slack against the slow view
(largest difference -220.62 ps setup and +177.92 ps hold, 2,189 differences), and on the abstract as
written, whose 20 obstructions cover the bounding box on every layer and all 1,196 signal pins.

Earlier run
-----------

The first run, on the signed-off layout of commit 0c0d8ce, found two faults of the views as the layout
tool writes them. The view writer keeps the derates in the input checks but leaves them out of the
clock-to-output and clock tree arcs, so the outputs of ``func`` at SS read 22.0 to 26.6 ps of setup
slack and 21.3 to 25.5 ps of hold slack too much. The integration notes ask the chip for a 5% cell
derate on every instance, and the view check applies it. The raw abstract obstructs the bounding box
on every layer, the notch included, and covers every signal pin. ``flow/lef_outline.py`` clips the
obstructions to the die outline and opens every pin, and a notch pin also gets the strip to the edge.
With both corrected, every port agreed within 0.73 ps.

Not checked
-----------

The GDS, netlist and SPEF are copies of the routed layout's, which the sign-off run judges. The views
are timed with the flow's single extraction, not with sign-off's corner parasitics, and their timing
through the macros rests on typical views. No chip-level run has used the views.
