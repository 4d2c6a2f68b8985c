Hand-off views of the routed layout
===================================

``make handoff check-views check-views-test`` was run on the routed layout rebuilt at commit 0c0d8ce
(the signed-off one, runs/signoff_whole.rst), from an empty ``build/handoff``. It took 65 s on 4
threads: one layout session for the abstract and the netlist with supply connections, one for each
mode and corner for the timing view and the flat slack of every port, and one for each view alone in
a top of its own.

What the first sessions showed
------------------------------

Two faults of the views as the layout tool writes them, both found by the view check before it
passed:

- The timing view of ``func`` at SS, timed alone with every port at the clock pin's edge, gave the
  same worst setup and hold slack as the flat block at every input (within 0.2 ps), but 22.0 to
  26.6 ps more setup slack and 21.3 to 25.5 ps more hold slack at every output. Written and timed
  without the derates on both sides, all ports agreed within 0.7 ps, and the two views' clock-to-output
  and clock tree tables were equal to the last digit. The view writer thus puts the derates into
  the input checks and leaves them out of the clock-to-output and clock tree arcs. With the chip's
  5% cell derate on the view's instance, which the integration notes now ask for and the view check
  applies, the outputs agree too.
- The abstract, written with the layers in use blocked, obstructs the die's bounding box on every
  layer, and so the notch of 146.016 x 123.12 um where the gather engine sits, and every one of the
  1,196 signal pins lies under an obstruction on its own layer. The 726 notch pins, which stand
  0.1 um back from the edge, are also cut off from it. Written with shapes grown to merge instead
  (bloat factor 10) and clipped, a trial with the same test found 1,122 pins still covered and 680
  cut off. ``flow/lef_outline.py`` clips the obstructions of the first kind to the die outline from
  the DEF (20 rectangles) and opens every pin's shapes and, for a notch pin, the strip to the edge at
  the pin's width.

Result
------

.. code-block:: text

   func_ss: 2230 port slacks compared, largest difference -0.73 ps setup, -0.01 ps hold (view minus flat)
   func_tt: 2230 port slacks compared, largest difference -0.46 ps setup, -0.01 ps hold (view minus flat)
   func_ff: 2230 port slacks compared, largest difference -0.40 ps setup, -0.01 ps hold (view minus flat)
   shift_ss: 2230 port slacks compared, largest difference -0.73 ps setup, -0.01 ps hold (view minus flat)
   shift_tt: 2230 port slacks compared, largest difference -0.46 ps setup, -0.01 ps hold (view minus flat)
   shift_ff: 2230 port slacks compared, largest difference -0.40 ps setup, -0.01 ps hold (view minus flat)
   abstract: 1196 signal pins and 2 supply pins, 2192 obstructions, 1196 signal pins open to the edge; 7 views name the netlist's 1196 ports
   view check: the views agree with the layout (tolerance 2.0 ps)

Of the 1,196 ports in ``func`` at SS, 1,115 are timed for setup and hold in both sessions and the
clock pin is left out. The other 80 are timed in neither: ``scan_en``, held by case analysis, the
three constant response bits ``csr_bresp[0]`` and ``csr_rresp[1:0]``, and 76 input bits that no
register reads, ``csr_wdata[31:8]``, ``csr_wstrb[3:0]`` and ``desc_tdata[47:0]``. The
views' minimum clock period of ``func``, reg to reg without uncertainty, is 680.1 ps at SS, 543.7 ps
at TT and 479.6 ps at FF.

``make check-views-test`` saw the check fail on the fast corner's flat slack against the slow view,
the fault of a view written with several corners loaded, and on the abstract as written, with the
obstructions over the notch and over all 1,196 signal pins.

Not checked: the GDS, netlist and SPEF are copies of the routed layout's, which the sign-off run
judged; the views are timed with the flow's single extraction, not sign-off's corner parasitics, and
their timing through the macros rests on typical views. No chip-level run has used the views.
