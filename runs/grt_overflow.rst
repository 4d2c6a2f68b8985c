Global routing overflow
=======================

Global routing runs on M2 to M7 over gcells of 0.57 um. The first route of the tree from ``cts2``,
with the platform's capacity adjustment of 0.25 on every layer, left 119 gcell edges over capacity,
89 of them on M7.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4             1679776        679377           40.44%             1 /  0 /  7
   M6             1185576        470870           39.72%             1 /  0 /  5
   M7             1222003        365834           29.94%             0 /  1 / 89

The congestion map, binned by 8 um, had one large cluster over the lower row of the vertex table (x
104 to 128 um, y 144 to 168 um) and small ones at the inner corner of the L, above the spill buffer
and in one cluster of standard cells near (120, 61) um.

Causes
------

* Over the SRAMs M1 to M4 are blocked, and M5 carries the macro straps every 2.7 um. The nets from
  the band between the two rows of the vertex table cross the lower row on M7, where a flat 25% had
  been held back.
* The gcells along the notch's horizontal edge hold only 0.21 um of die. Their few horizontal tracks
  filled up with the record nets that leave the inner corner westwards.
* The inner corner of the L is the only way between the north-west arm and the south-east part, and
  an M7 strap, an M8 strap and two M6 straps with their via stacks meet there. The clock nets of
  four sorter stage gates and one spill manager gate, whose registers reach into the arm, crossed it
  with the tree's double spacing, and so did one net of the ``scan_en`` tree.
* The repairs of the routing stage (setup repair on global routes and some 5,000 hold buffers at a
  margin of 10 ps) grew a cluster of wide AO and OA gates near (120, 61) um, with 37 pins per square
  um, past its capacity.

Fixes
-----

* Capacity is held back by layer: 0.35 on M2, 0.25 on M3, 0.1 on M4, 0.15 on M5, 0.1 on M6 and 0.05
  on M7.
* The sliver of die along the notch's horizontal edge is closed to M2, M4 and M6. It lies outside
  the core, and the record pins on M5 still reach down through it.
* The tree is built without the non-default rule, and the ``scan_en`` tree groups the loads of the
  arm and of the part below it apart.
* Global routing runs no repair. Setup and hold are repaired after detailed routing, on extracted
  parasitics.

Each of these was judged on global routes alone. Raising the iterations from 30 to 100, other random
seeds, spreading the wide gates by one site and blocking cells near the corner changed nothing or
moved the overflow elsewhere. Clearing the cells out of each overflowing gcell made it worse (one
edge became six).

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Overflowing edges
   * - ``cts2``, first route
     - 0.25 on every layer
     - 119
   * - ``cts2``, first route
     - 0.4, 0.3, 0.25, 0.2, 0.2, 0.1 on M2 to M7
     - 34
   * - ``cts2``, first route
     - 0.35, 0.25, 0.2, 0.15, 0.15, 0.05
     - 2
   * - ``r2``, after the stage's repairs
     - the same, full route of 100 rounds at the end
     - 3 (corner, spill buffer, gate cluster)
   * - ``r2``, after the stage's repairs
     - 0.1 on M4 and M6, sliver closed, no double spacing
     - 1 (gate cluster)
   * - ``t1``, first route, no repair in the stage
     - all fixes
     - 0
   * - ``final``, from the floorplan
     - all fixes
     - 0

With no repair at global routing, timing on global routes is that of the tree, and it is only
repaired once the wires are real: in ``t1`` setup went from -63.3 ps on global routes to -52.3 ps
after detailed routing and extraction, and to -39.2 ps after one round of repair. Hold went from
-8.6 ps to -0.05 ps.

The overflow counts are those of the global router against its own capacity, which holds back the
shares above. Every overflowing edge still had free tracks by the router's count. Whether the
detailed router met more trouble at these places than elsewhere was not checked.
