First detailed route
====================

The first detailed route (``r2``) started from the global routes of the ``cts2`` tree after that
stage's repairs, with one gcell edge still one track over capacity at the inner corner of the L, and
with the notch pins set back by 0.1 um by a run-time script. It took 75 s on four threads and 3.9
GB, and fell from 18,810 violations in the first pass to 7 after ten.

The notch pins routed without a fault, where a route of a stand-in netlist with the pins on the
notch edges had 1,452.

All 7 violations that are left are M4 spacing between two SRAMs. The pairs of the vertex table and
of the spill buffer stand back to back, abutting, and the M4 supply stripes and obstructions of the
two macros end 20 nm apart at the shared edge. The router's own check of the layout lists another
1,110 markers of the same kind, between the stripes of one macro and the other macro, which the
router does not count as its own.

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_vertex_table.buffers\[0\].banks\[5\].u_sram.u_macro inst:u_vertex_table.buffers\[1\].banks\[4\].u_sram.u_macro
           bbox = (41.6140, 144.7200) - (41.6340, 166.3200) on Layer M4
   violation type: Metal Spacing
           srcs: net:VSS inst:u_vertex_table.buffers\[0\].banks\[5\].u_sram.u_macro
           bbox = (41.5660, 144.7200) - (41.6340, 144.8160) on Layer M4

.. list-table::
   :header-rows: 1

   * - Abutment
     - Place (x um)
     - Markers
   * - vertex table, lower row
     - 41.6, 81.1, 120.6
     - 3 counted, and the supply stripes along them
   * - vertex table, upper row
     - 41.6, 81.1, 120.6
     - 3 counted, and the supply stripes along them
   * - spill buffer
     - 309.7
     - 1 counted, and the supply stripes along it
   * - all
     -
     - 7 counted, 1,117 by the layout check

These markers come from the floorplan and no routing setting can remove them: the backs of the pairs
need a gap of at least the M4 spacing. Sign-off's routing check allows no marker, so the layout
cannot pass it until the macro placement leaves that gap.

The fillers and decaps that the flow places after routing added no marker: the layout check gave the
same 1,117 markers in the same places on the routed database of ``r2`` and on the filled one of
``t1``.
