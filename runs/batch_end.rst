Batch ends at line rate, bumps at 50 um, and the new layout
===========================================================

Line rate at batch ends
-----------------------

With every record towards a community of its own, candidates reach the candidate queue at eight a
cycle, exactly the rate of the gain lanes, so any cycle in which the gain stage takes no candidates
is lost for good. A trace of the testbench's ``line_64`` case on the RTL of commit
7e0954a showed three such cycles at every batch end: a group that held only the end-of-batch
marker (the 544 candidates of a batch fill 68 groups exactly), then the group behind it held for a
cycle while the end ran, and for one more cycle for its fit from slot 0. After the third batch the
queue's backlog reached its stall threshold and the record input lost three beats a batch.

The end of a batch now rides on the batch's last entry when that entry still waits behind the
release window, and closes with the group that carries it when the batch's buffer is complete.
The fit of the next group after an end or a last piece is formed in the same cycle (commit df05bd4).

.. list-table:: testbench ``throughput``, records per cycle from the third batch on
   :header-rows: 1

   * - Case
     - 7e0954a
     - df05bd4
   * - degrees 1 to 15, 1,024 vertices, up to six communities a vertex
     - 8.0000
     - 8.0000
   * - ``line_64``, descriptors two batches ahead
     - 7.6620 (66 of 1,562 cycles refused)
     - 8.0000
   * - ``line_64``, both streams started together
     - 7.6620
     - 8.0000
   * - ``line_1024``, descriptors two batches ahead
     - 7.9766
     - 8.0000
   * - ``line_1024``, both streams started together
     - 7.9766
     - 8.0000
   * - last record beat to last result, cycles
     - 28 to 31
     - 28 to 30

The 7e0954a column was read from a copy of the testbench whose line-rate bound only reports, so
that all four cases ran. Every other bench run gave the figures it gave before.

Bumps and grid
--------------

The IR check of the layout of 7e0954a with the bumps at 50 um (17 ``VDD`` and 16 ``VSS``) and the
old mesh (M8 and M9 1.6 um at 10 um) failed at 1.25 times peak load:

.. code-block:: text

   ir_check: FAIL VDD 3.04%, VSS 4.23% against 3% at 1.25x load, all bumps, analysis 319 s

Each ``VSS`` pad covered one strap of its rail (48 source points against 102 for ``VDD``). With M8
and M9 1.8 um wide at a 6 um pitch every pad covers two or three straps of its rail, 138 and 129
source points. On a trial layout of the batch-end RTL with that mesh, before the repair settings
below, the check passed with VDD 1.99% and VSS 2.30%. A first analysis of that trial had read the
source points of the old mesh (VDD 2.10%, VSS 2.77%) and is not counted.

Timing closure
--------------

The layout of the batch-end RTL missed 714 ps although synthesis estimated 30 ps to spare. The
failing paths were the gain lanes' product and penalty adders, whose RTL did not change. Slack at
the slow corner, in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement
     - Clock tree
     - Routed
   * - first queue change (end decision read the stored entry; synthesis missed by 1,147 ps)
     - -431.2
     -
     -
   * - batch-end RTL, old mesh
     - -14.6
     - -66.3
     -
   * - batch-end RTL, new mesh
     - -38.1
     - -71.9
     - -65.1
   * - RTL of 7e0954a, new mesh
     - +14.2
     - -54.0
     -
   * - batch-end RTL, new mesh, repair settings
     - +15.7
     - +0.6
     - +7.9

The repair stopped each time with the note that further steps cost more area than they gained. In
trial sessions on the clock-tree database of the third row, a repair with a 20 ps margin reached
-26.2 and a second one -10.1, while one with area priced at 20 times its default reached +3.9. On
the placed database the same pricing with the ends within reach closed as well reached +2.3, where
the margin alone gave -37.1. Those settings are tools/repair_settings.tcl, which the placement,
clock-tree and route repairs read (commits e020b8e and 4a82452). The outline leaves a fifth of the
core free, so the area they cost is not short.
