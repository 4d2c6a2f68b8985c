Hand-off views of the routed layout
===================================

Layout of the RTL of commit 3390163
-----------------------------------

The views of this layout were written and checked twice: in the CI run of commit 3390163, where the
check failed, and inside ``make signoff`` started at that commit (own checks from 19:30 to 20:04 on
2026-12-24), where it passed with the rows that commit fa7c7ce added. Both builds have the same routed
DEF, and both read the same slacks.

The difference of ``rec_tvalid`` in ``shift`` is gone on this layout (that port's hold agrees with
flat timing within 0.05 ps), and the CI run failed on the stale row. Instead, in both modes the views
read ``res_tready``'s hold slack below flat timing by more than the tolerance of 2 ps, the view the
pessimistic side:

.. code-block:: text

   func_ss: 2230 port slacks compared, largest difference -0.77 ps setup, -3.44 ps hold (view minus flat)
   func_tt: 2230 port slacks compared, largest difference -0.67 ps setup, -3.74 ps hold (view minus flat)
   func_ff: 2230 port slacks compared, largest difference -0.43 ps setup, -2.14 ps hold (view minus flat)
   shift_ss: 2230 port slacks compared, largest difference -0.76 ps setup, -3.44 ps hold (view minus flat)
   shift_tt: 2230 port slacks compared, largest difference -0.67 ps setup, -3.74 ps hold (view minus flat)
   shift_ff: 2230 port slacks compared, largest difference -0.43 ps setup, -2.14 ps hold (view minus flat)
   PENDING func_ss: res_tready hold slack -246.42 ps in the view, -242.98 ps flat, differs by -3.44 ps (view_func_res_tready_hold)
   PENDING func_tt: res_tready hold slack -203.53 ps in the view, -199.79 ps flat, differs by -3.74 ps (view_func_res_tready_hold)
   PENDING func_ff: res_tready hold slack -180.96 ps in the view, -178.82 ps flat, differs by -2.14 ps (view_func_res_tready_hold)
   PENDING shift_ss: res_tready hold slack -246.42 ps in the view, -242.98 ps flat, differs by -3.44 ps (view_shift_res_tready_hold)
   PENDING shift_tt: res_tready hold slack -203.53 ps in the view, -199.79 ps flat, differs by -3.74 ps (view_shift_res_tready_hold)
   PENDING shift_ff: res_tready hold slack -180.96 ps in the view, -178.82 ps flat, differs by -2.14 ps (view_shift_res_tready_hold)
   view check: the views agree with the layout (tolerance 2.0 ps), but for 6 pending differences

Every other port is within 0.77 ps (setup) and 0.05 ps (hold).

One probe was run, on the CI build in a flat session of ``func`` at SS with the view's constraints
and every input at the clock edge. Flat timing's worst hold path from ``res_tready`` rises through the
input buffer and four gates to ``u_result_packer.read_row[11]`` (data 120.38 ps, required 363.36 ps,
slack -242.98 ps); falling, it reads -224.60 ps. With the port's input slew set to 0, 40 and 160 ps,
flat timing read -242.98, -235.62 and -227.28 ps rising and -224.60, -215.63 and -199.53 ps falling.
The view's hold table for ``res_tready`` at a clock slew of 0 reads 246.42, 239.06 and 230.72 ps
rising and 226.86, 217.89 and 201.79 ps falling at the same slews: a constant 3.44 ps (rising) and
2.26 ps (falling) above flat at each. The offset therefore does not come from the table's slew points
but from the layout tool's timing-view writer. It was not traced further; the cut method used for
``rec_tvalid`` below (84 minutes to generate) was not run on it. The view is not mended, and the two
rows in signoff/pending list the difference with a bound of 4 ps in each mode.

Layout of commit fd208b1
------------------------

The views of the routed layout of commit fd208b1 were written and checked inside ``make signoff`` at
that commit (own checks from 05:34 to 06:08 on 2026-12-24). One layout session wrote the abstract and
the netlist with supply connections, one for each mode and corner wrote the timing view and the flat
slack of every port, and one for each view timed it alone in a top of its own. The comparison was run
again on the same views after the pending list gained its view row, with ``make check-views
check-views-test`` and nothing rebuilt.

Result
~~~~~~

In the ``shift`` mode the views read ``rec_tvalid``'s hold slack below flat timing of the routed block
by more than the tolerance of 2 ps at every corner, with the view the pessimistic side. In the sign-off
build the check failed on these three differences. It now reports them under their pending row and
passes.

.. code-block:: text

   func_ss: 2230 port slacks compared, largest difference -0.83 ps setup, -0.01 ps hold (view minus flat)
   shift_ss: 2230 port slacks compared, largest difference -0.83 ps setup, -4.35 ps hold (view minus flat)
   shift_tt: 2230 port slacks compared, largest difference -0.71 ps setup, -3.09 ps hold (view minus flat)
   shift_ff: 2230 port slacks compared, largest difference -0.55 ps setup, -2.41 ps hold (view minus flat)
   PENDING shift_ss: rec_tvalid hold slack -255.38 ps in the view, -251.03 ps flat, differs by -4.35 ps (view_shift_rec_tvalid_hold)
   PENDING shift_tt: rec_tvalid hold slack -202.50 ps in the view, -199.41 ps flat, differs by -3.09 ps (view_shift_rec_tvalid_hold)
   PENDING shift_ff: rec_tvalid hold slack -173.57 ps in the view, -171.16 ps flat, differs by -2.41 ps (view_shift_rec_tvalid_hold)
   view check: the views agree with the layout (tolerance 2.0 ps), but for 3 pending differences

.. list-table:: Largest difference, view minus flat, in ps
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Port
     - Hold
   * - ``func`` SS, TT, FF
     - -0.83, -0.71, -0.54
     - ``csr_awaddr[7]``, ``[7]``, ``[8]``
     - -0.01, +0.01, +0.01
   * - ``shift`` SS, TT, FF
     - -0.83, -0.71, -0.55
     - ``csr_awaddr[7]``, ``[7]``, ``[8]``
     - -4.35, -3.09, -2.41 (``rec_tvalid``)

Every other port is within 0.83 ps (setup) and 0.01 ps (hold). The abstract has 1,196 signal pins,
all open to the edge, and 2,338 obstructions, and the seven views name the netlist's 1,196 ports.

Cause of the ``rec_tvalid`` difference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat session of ``shift`` at SS reads the hold check of ``rec_tvalid`` rising at
``u_rec_ingress.write_q``'s D pin, through ``remap41361`` and ``_262056_``: data 116.11 ps, clock
362.76 ps, library hold 4.38 ps, slack -251.03 ps, exactly as in ``func``. The ``shift`` view's hold
table for rising ``rec_tvalid`` is that of ``func`` plus 4.35 ps in every entry, and its falling table
is equal. These trials, each a view written from the same routed database, located it:

* With ``scan_en`` at 0 and the ``shift`` clocks, the view agrees with flat. With ``func``'s
  ``csr_clk`` and ``scan_en`` at 1, it does not. So the difference comes with the scan enable.
* Case analysis on the flops' SE pins alone gives it, and on the clock gates' SE pins alone does not.
  By halving the flops, SE at 1 on ``u_rec_ingress.discard_q`` and ``write_q`` together gives it, and
  on either alone does not. ``discard_q`` feeds ``write_q``'s scan input.
* Disabling ``_262056_``'s B to Y arc moves the view's figure to the next endpoint (``active_q``,
  -231.56 ps), equal to flat. The path and endpoint are therefore the same ones that flat timing
  reports. No data-path arc has a delay near 4.35 ps, and the difference stays without parasitics
  (3.95 ps) and without derates (4.54 ps).
* A cut of the routed netlist down to 48 cells, made by bisection and chunk removal with no
  parasitics, still shows it: flat -105.72 ps, view 109.63 ps at ``scan_en`` 1, both 105.72 ps at 0.
  It needs the scan link from ``ready_q`` through ``discard_q`` to ``write_q`` with SE high on the
  last two, the side inputs of the ``rec_tvalid`` path (``ready_q`` and the reset synchronizer into
  the gate that drives ``rec_tready``, and ``write_q``'s inverted output), and the output buffer of
  ``rec_tready``. With that buffer driving an internal net instead of the port, the view agrees with
  flat.

The flat slack is the reference, and the two agree on the same netlist in every case without the scan
link, so the extra 4.35 ps comes from the layout tool's timing-view writer. Output loads, input slews,
timing the design before writing the view and writing it twice changed nothing in the cut. The view
is not mended, and the difference stands in the pending list (``view_shift_rec_tvalid_hold``, bound
4.5 ps). The cut, its generator and the comparison are kept with the tool notes.

Test of the check
~~~~~~~~~~~~~~~~~

``make check-views-test`` saw the check fail on the fast corner's flat slack against the slow view,
on the abstract as written, on the three ``shift`` differences without a pending list, with the row's
bound lowered to 0.5 ps, and on a pending view row that names a port without a difference.

Earlier run
~~~~~~~~~~~

The first run, on the signed-off layout of commit 0c0d8ce, found two faults of the views as the layout
tool writes them. The view writer keeps the derates in the input checks but leaves them out of the
clock-to-output and clock tree arcs, so the outputs of ``func`` at SS read 22.0 to 26.6 ps of setup
slack and 21.3 to 25.5 ps of hold slack too much. The integration notes ask the chip for a 5% cell
derate on every instance, and the view check applies it. The raw abstract obstructs the bounding box
on every layer, the notch included, and covers every signal pin. ``flow/lef_outline.py`` clips the
obstructions to the die outline and opens every pin, and a notch pin also gets the strip to the edge.
With both corrected, every port agreed within 0.73 ps.

Not checked
~~~~~~~~~~~

The GDS, netlist and SPEF are copies of the routed layout's, which the sign-off run judges. The views
are timed with the flow's single extraction, not with sign-off's corner parasitics, and their timing
through the macros rests on typical views. No chip-level run has used the views.
