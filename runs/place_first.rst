First placement of the full netlist
===================================

The netlist of the first whole synthesis (161,915 cells, W = 16) was placed on an L outline sized
for 56% utilization: a die of 351.4 x 263.5 um less a notch of 140.6 x 118.5 um, 73,297 um2 of core.
Utilization was 56.1% at the floorplan and 58.3% after placement, with 183,630 cells once the flops
were swapped for scan flops, the ports buffered and the timing repaired. Placement took about 6.5
minutes on 4 threads.

Timing at the slow corner with placement wire estimates and ideal clocks, the specification's
uncertainty and derates:

.. code-block:: text

   tns max -1418.756
   wns max -23.186
   worst slack min 20.215
   cells 183630, scan flops 44588, clock gates 344, SLVT 22.1%

The worst paths are logic depth, not wire: a ripple compare of about 26 cells from a gain lane into
``vertex_best.compare_larger``, and ``vertex_best.merge_info`` into ``group_outcome``, each with every
cell already SLVT and wires of about 1 fF. The gain lanes' penalty paths follow. These are RTL fixes.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS ps
   * - one setup repair in the placement session
     - -43.3
   * - repairs after design repair and after detailed placement, in separate sessions
     - -23.2

The bar for this stage is -36 ps, 5% of the period, so routing may start from this netlist. Not
checked here: propagated clocks, hold after a tree, the fast corner, and equivalence of the repaired
netlist.
