Placement of the RTL with timing fixes and the landing cache
============================================================

The netlist of commit ece67d9 (183,035 cells, 50,191 flops, 383 clock gates) was placed from a clean
checkout by the flow that CI runs. The outline grew with the cell area to a die of 365.0 x 273.8 um
less a notch of 146.0 x 123.1 um, 79,222 um2 of core, sized for 56.0% utilization. After placement
the block has 201,888 cells.

.. code-block:: text

   tns max -2.423
   wns max -2.423
   worst slack max -2.423
   worst slack min 19.610
   cells 201888, scan flops 50191, clock gates 383, SLVT 11.1%

.. list-table::
   :header-rows: 1

   * - Run
     - WNS ps
     - TNS ps
     - SLVT
     - Cells
   * - place_first, before the RTL timing fixes
     - -23.2
     - -1,419
     - 22.1%
     - 183,630
   * - place_final, commit ece67d9
     - -2.4
     - -2.4
     - 11.1%
     - 201,888

The RTL fixes took the worst paths out of ``vertex_best`` and the queue. The one endpoint left is a
gain lane's stay-penalty product (``product_table`` to ``stay_low``), which synthesis alone already
showed at -13.5 ps. The same netlist placed with a trial setting of the layout flow (notch pins set
back by 0.1 um and clock-tree settings in the flow configuration) reached +15.3 ps, so the stage
moves by about 15 ps with small changes of its inputs. Both runs are well inside the -36 ps bar for
starting to route. Not checked here: propagated clocks, the fast corner and the placed netlist's
equivalence.

The picture in the README (``runs/sra_placed.png``) shows the trial placement, the same netlist with
the notch pins set back.
