Routing with the macros 3 um apart
==================================

The 1 um gap between back-to-back macros overflowed global routing (route_overflow.rst), so the gap
was widened to 3 um and the current netlist went through the whole flow again, from the same
synthesized netlist, in a scratch copy of the flow of commit 449bc9a (which differs from it only in a
comment). Global routing left no gcell edge over capacity, detailed routing left no marker, and the
final report with extracted parasitics met timing at both corners.

.. code-block:: text

   slow  setup worst      1.2 total        0.0
   slow  hold  worst     25.7 total        0.0
   fast  setup worst    172.2 total        0.0
   fast  hold  worst     10.2 total        0.0
   counts cells 226854 macros 20 physical 256425 clock_buffers 3032 hold_buffers 23525
   check_placement: no faults
   router violations 0

.. list-table::
   :header-rows: 1

   * - Run
     - Gap
     - Placement WNS ps
     - Overflow edges
     - Routed WNS ps
     - Router markers
   * - route_full, first synthesis
     - none
     - -31.7
     - 0
     - -61.3
     - 7
   * - route_overflow, commit a8d729f
     - 1 um
     - +9.7
     - 4
     - not reached
     -
   * - this run
     - 3 um
     - +3.9
     - 0
     - +1.2
     - 0

The stages took 0.6 minutes for the floorplan, 7.1 for placement, 8.2 for the clock tree and its
repair, 0.8 for global routing, 2.8 for detailed routing and its repair, and 2.1 for the final report
and the GDS. The clock tree's latency at the slow corner is 290 to 374 ps, 84 ps of skew with the
derates. 23,525 hold buffers were added. These are the flow's own figures: no sign-off run was made
on this layout, so clock skew at the port registers, slew, capacitance, antennas, DRC and LVS are
unchecked, and the setup margin of 1.2 ps is thin.
