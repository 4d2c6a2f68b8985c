Full flow to GDS
================

The run ``final`` took the netlist of the first placement (``sra.v`` 55bf6233, W = 16) through every
stage of the top ``Makefile``, from the floorplan to the merged GDS, on four threads, with the notch
pins set back 0.1 um by the pin script. A second run of the same files (``full``) gave the same
database after every stage, byte for byte.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory (GB)
   * - floorplan
     - 0:56
     - 1.5
   * - placement, with its timing report
     - 6:29
     - 2.6
   * - clock tree and its repair
     - 3:51
     - 3.3
   * - global route
     - 0:47
     - 2.5
   * - detailed route, repair on extracted parasitics, fillers
     - 3:41
     - 4.3
   * - final report and GDS merge
     - 1:47
     - 2.8
   * - total
     - 17:32
     - 4.4

Each time includes the DEF written after the stage. The detailed route itself took 121 s, and the
repair after it two rounds that were kept and a third that changed nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - After
     - WNS slow (ps)
     - TNS slow (ns)
     - Hold slow (ps)
     - Hold fast (ps)
     - Overflow
     - Router markers
     - Design area (um2)
   * - placement, ideal clocks
     - -31.7
     - -2.2
     - +20.3
     -
     -
     -
     -
   * - clock tree
     - -63.3
     - -81.0
     - +13.4
     - +1.2
     -
     -
     - 44,642
   * - global route, no repair
     - -74.1
     - -128.9
     - -3.0
     - -12.6
     - 0
     -
     - 44,642
   * - detailed route and repair
     - -61.0
     - -111.1
     -
     - +4.5
     -
     - 7
     -
   * - final report, extracted
     - -61.3
     - -111.9
     - +22.3
     - +4.5
     - 0
     - 7
     - 44,929

The tree has 2,940 buffers, a latency of 330 to 354 ps and 23.7 ps of skew, and 75.8 ps between the
earliest and the latest register with derates. The mean register latency is 333.9 ps at the slow
corner and 221.6 ps at the fast one after extraction. Hold repair added 13,949 buffers after the tree
and 5,278 after routing. The final layout has 205,283 cells, the 20 macros and 234,082 taps, fillers
and decaps, and check_placement finds no fault.

The worst setup path is the same after the tree and after routing, the ripple compare from a gain
lane into ``u_vertex_best.compare_larger`` (about 26 cells of logic). The next ones lie in the
reducer: between its first two stages after the tree, and from its last stage into the candidate
queue after routing.

.. code-block:: text

   Startpoint: gain_lanes[0].u_gain_lane.out_community[1]$_DFF_P_
   Endpoint: u_vertex_best.compare_larger[1]$_DFF_P_
                                -61.3   slack (VIOLATED)
   Startpoint: u_reducer.red_lanes[75]$_DFF_P_
   Endpoint: u_candidate_queue.storage_banks[7].rows[0].stored[70]$_DFF_P_
                                -51.5   slack (VIOLATED)

The worst hold path at the fast corner runs from ``desc_tdata[62]`` into the descriptor entries, with
4.5 ps of slack. Every SRAM path meets: hold at the SRAM inputs keeps 18 ps at the fast corner on top
of the macros' own 50 ps, setup into them 12 ps and out of them 21 ps at the slow corner.

What failed or was not checked
------------------------------

* Setup misses the clock by 61 ps at the slow corner, and no step of the clock tree or routing closed
  it. The placement of the same netlist already missed by 32 ps with ideal clocks, and the worst
  paths are logic depth.
* The router leaves 7 markers, and its check of the layout 1,117, all M4 spacing where SRAMs abut back
  to back (see the run record of the first detailed route).
* The floorplan check rejects the 726 notch pins, since it wants each pin exactly on its edge.
* The SRAM cells of the GDS are empty, since the kit has no layout of them.
* The drop analysis of the final report (0.63 V, with the flow's default sources) gave 71 mV at worst
  on each supply, 6.9 mV on average. It is not sign-off's analysis, whose sources are the bumps, and
  was not compared with it.
* Sign-off was not run on this layout, so port skew, clock slew at the pins, pulse widths, the SDC's
  limits and antenna rules were not judged.
