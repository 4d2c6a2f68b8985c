Global routing of the committed RTL
===================================

The netlist of the RTL with the timing fixes and the landing cache went through the whole flow from a
clean checkout of commit a8d729f, with the macros now standing 1 um apart back to back. Placement met
714 ps with ideal clocks:

.. code-block:: text

   wns max 0.000
   worst slack max 9.733
   worst slack min 17.744
   cells 201126, scan flops 50191, clock gates 383, SLVT 10.6%

The clock tree built, and global routing then stopped on its own check with four gcell edges one track
over capacity:

.. code-block:: text

   [ERROR FLW-0083] global routing left 4 gcell edges over capacity
   comment: capacity:30 usage:31   bbox = (216.6000, 150.4800) - (217.1700, 151.0500)
   comment: capacity:22 usage:23   bbox = (218.3100, 150.4800) - (218.8800, 151.0500)
   comment: capacity:20 usage:21   bbox = (42.1800, 164.1600) - (42.7500, 164.7300)
   comment: capacity:20 usage:21   bbox = (42.1800, 164.7300) - (42.7500, 165.3000)

Two edges lie at the notch's inner corner, where the record and descriptor pins, their clock branches
and the corner's supply vias meet, as in the first routed run. The other two lie in the 1 um gap
between the first and second macro pairs of the vertex table's lower row, a narrow vertical channel
that the new gap opened. The gap keeps the macros' M4 supply stripes apart, which the router flagged
at every abutment, but it is too narrow to carry the wires that now enter it.

.. list-table::
   :header-rows: 1

   * - Run
     - Macros back to back
     - Placement WNS ps
     - Overflow edges
     - Router markers
   * - route_full, first synthesis
     - abutting
     - -31.7
     - 0
     - 7
   * - this run, commit a8d729f
     - 1 um apart
     - +9.7
     - 4
     - not reached

The next run should either block routing in the gap or widen it to a whole number of M5 tracks, and
relieve the inner corner. Until then CI runs the flow to placement, and the routed timing, markers and
overflow stand in the pending list.
