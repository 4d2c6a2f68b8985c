Runs
====

One row per run that decided something. Netlists are named by the commit of their RTL. Slack is at
the slow corner in ps, with the specification's derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Netlist
   * - synth_w16 (synth_width.rst)
     - synthesis
     - -126 (estimate)
     -
     -
     -
     -
     - 26,235 cells, 11,008 macros
     - working tree of 09:14, W = 16
   * - synth_w8 (synth_width.rst)
     - synthesis
     - +16 (estimate)
     -
     -
     -
     -
     - 18,763 cells, 11,008 macros
     - working tree of 10:17, W = 8 in a scratch copy
   * - place_first (place_first.rst)
     - placement
     - -23.2
     - -1,419
     - +20.2 (ideal clocks)
     -
     -
     - 42,716 (design area)
     - working tree of 09:14, W = 16
   * - cts1 (cts_first_tree.rst)
     - clock tree
     - -61.6
     - -119,384
     - +1.2 (fast corner)
     -
     -
     - 45,111 (design area)
     - working tree of 09:14, W = 16
   * - cts2 (cts_macro_pins.rst)
     - clock tree
     - -57.5
     - -66,170
     - +2.9 (fast corner)
     -
     -
     - 44,606 (design area)
     - working tree of 09:14, W = 16
   * - cts3 (cts_macro_pins.rst)
     - clock tree
     - -49.6
     - -51,998
     - +0.9 (fast corner)
     -
     -
     - 44,790 (design area)
     - working tree of 09:14, W = 16
   * - r2 (grt_overflow.rst, route_trial.rst)
     - detailed route, no extraction
     - -53.2 (global routes)
     - -84,695 (global routes)
     - +1.4 (global routes)
     - 1 edge
     - 7 (1,117 by the layout check)
     -
     - working tree of 09:14, W = 16
   * - t1 (grt_overflow.rst)
     - final report
     - -39.4
     - -96,033
     - -0.0 (fast corner)
     - 0
     - 7 (1,117 by the layout check)
     - 44,953 (design area)
     - working tree of 09:14, W = 16
   * - place_final (place_final.rst)
     - placement
     - -2.4
     - -2.4
     - +19.6 (ideal clocks)
     -
     -
     - 45,820 (design area)
     - commit ece67d9, W = 16
   * - final (route_full.rst)
     - GDS
     - -61.3
     - -111,892
     - +4.5 (fast corner)
     - 0
     - 7 (1,117 by the layout check)
     - 44,929 (design area)
     - working tree of 09:14, W = 16
   * - route_overflow (route_overflow.rst)
     - global route, stopped
     - +9.7 (placement)
     -
     - +17.7 (placement)
     - 4 edges
     -
     -
     - commit a8d729f, W = 16
   * - route_gap3 (route_gap3.rst)
     - GDS
     - +1.2 (slow), +172.2 (fast)
     - 0
     - +25.7 (slow), +10.2 (fast)
     - 0
     - 0
     - 48,268 (design area)
     - commit 449bc9a, W = 16
   * - freeze_spill (route_freeze.rst)
     - GDS
     - +1.5 (slow), +164.0 (fast)
     - 0
     - +27.2 (slow), +10.1 (fast)
     - 0
     - 0
     - 48,166 (design area)
     - commit 31bd0c4, W = 16
   * - freeze_corner (route_freeze.rst)
     - global route, stopped
     - -54.4 (placement)
     -
     -
     - 1 edge, one track
     -
     -
     - commit 46e20b3 with the corner blockage
   * - freeze (route_freeze.rst)
     - GDS
     - -69.0 (slow), +148.7 (fast)
     - -14,683
     - +21.0 (slow), +10.0 (fast)
     - 1 edge, within its tracks
     - 0
     - 48,284 (design area)
     - commit e5e4b86, W = 16
   * - route_nibble (route_nibble.rst)
     - GDS
     - +11.7 (slow), +170.1 (fast)
     - 0
     - +24.5 (slow), +10.1 (fast)
     - 0
     - 0
     - 48,696 (design area)
     - commit 5f508a5, W = 16
   * - signoff_whole (signoff_whole.rst)
     - whole sign-off, SIGNOFF PASS at commit 8014458 (29 checks) and at 0c0d8ce (28)
     - +12.7 (slow), +169.7 (fast)
     - 0
     - +24.0 (slow), +9.4 (fast)
     - 0
     - 0 in 208 windows
     - 99,941 (die_area_um2)
     - layout rebuilt at commits 0c0d8ce and 8014458, the same as 5f508a5's, W = 16
   * - views (views.rst)
     - hand-off views of the signed-off layout of commit fd208b1
     - view within 0.83 ps of flat at every port
     -
     - view within 0.01 ps of flat at every port but ``rec_tvalid`` in ``shift`` (4.35 ps below flat
       at SS, pending)
     -
     -
     -
     - views written in ``make signoff`` at fd208b1; earlier runs on the layouts of 0c0d8ce and 015a355
   * - outline_1019 (outline_1019.rst)
     - GDS, trial outline of 1,019 rows
     - -13.4
     - -246.7
     - +27.6 (slow), +10.1 (fast)
     - 0
     - 0 router markers
     - 55.98% starting utilization
     - commit ad45f3f
   * - landing_fifo (landing_fifo.rst)
     - synthesis and bench, landing FIFO at four chunks
     -
     -
     -
     -
     -
     - 176,635 cells
     - commit ad45f3f with CHUNKS = 4
   * - outline_1015 (outline_1015.rst)
     - GDS, trial outline of 1,015 rows
     - +10.2
     - 0
     - +22.7 (slow), +10.1 (fast)
     - 0
     - 0 router markers
     - 56.42% starting utilization
     - commit 0987c92
   * - outline_1016 (outline_1015.rst)
     - global route, trial outline of 1,016 rows
     - +2.3 (clock tree)
     - 0 (clock tree)
     -
     - 1 gcell edge
     -
     - 56.30% starting utilization
     - commit 0987c92
   * - route_modes (hold_modes.rst)
     - GDS, 1,015 rows, hold repaired in both modes to 10 ps
     - +10.2 (flow), +15.3 (sign-off)
     - 0
     - +8.6 (sign-off, FF, both modes)
     - 0
     - 0 router markers
     - 56.42% starting utilization
     - commit 73be5af
   * - route_hold12 (hold_modes.rst)
     - GDS, 1,015 rows, hold repaired in both modes to 12 ps
     - +10.1 (flow), +15.3 (sign-off)
     - 0
     - +10.5 func, +9.5 shift (sign-off, FF)
     - 0
     - 0 router markers
     - 56.42% starting utilization, 230,279 cells
     - commit 015a355
   * - release (release.rst)
     - whole sign-off run with the release bars, from a clean checkout, and the own checks
     - +15.3 (sign-off)
     - 0
     - +9.5 (sign-off, FF, shift)
     - 0
     - 0 router markers
     - 56.42% starting utilization, 230,279 cells
     - commit 05e246a, tagged v1.0
   * - new_mesh (batch_end.rst)
     - GDS, batch-end RTL, bumps at 50 um, M8 and M9 1.8 um at 6 um
     - -65.1 (flow; -38.1 placed, -71.9 clock tree)
     - -3,778 (flow)
     - +11.5 (flow, FF)
     -
     - 0 router markers
     - 56.50% starting utilization
     - commit df05bd4 with the new mesh in the working tree
   * - old_rtl_new_mesh (batch_end.rst)
     - clock tree, RTL of 7e0954a with the new mesh
     - -54.0 (clock tree; +14.2 placed)
     -
     -
     -
     -
     - 56.42% starting utilization
     - commit 7e0954a with the new mesh in the working tree
   * - signoff_batch_end (signoff_batch_end.rst)
     - whole sign-off run of the layout with the repair settings, and the own checks
     - +7.9 (flow), +6.0 (sign-off)
     - 0
     - 11.0 (sign-off, FF)
     - 0
     - 0 router markers
     - 56.50% starting utilization, 233,658 cells
     - commit 3ce718d (layout of 7c6c914)
   * - mouth_4 (line_mixed.rst)
     - global routing, RTL with two descriptor write registers, channel mouths 4 um
     - -12.7 (global route, before its repair; +15.2 placed, +0.5 clock tree)
     - -33.7 (global route)
     - -1.3 (global route, FF)
     - one M2 edge a track over capacity; the route gate stops
     -
     - 56.49% starting utilization
     - working tree of commit fd208b1 with 4 um mouths
   * - mouth_6 (line_mixed.rst)
     - GDS, channel mouths 6 um
     - +10.7 (flow)
     - 0
     - +12.0 (flow, FF)
     - 0
     - 0 router violations
     - 56.49% starting utilization
     - copy of the working tree of commit fd208b1
   * - mouth_8 (line_mixed.rst)
     - GDS, channel mouths 8 um
     - +3.5 (flow)
     - 0
     - +12.1 (flow, FF)
     - 0
     - 0 router violations
     - 56.49% starting utilization
     - copy of the working tree of commit fd208b1 with 8 um mouths
   * - signoff_line_mixed (signoff_line_mixed.rst)
     - whole sign-off run of the mixed-degree layout in ``make signoff``, and the own checks
     - +10.7 (flow), +12.1 (sign-off)
     - 0
     - +8.8 (sign-off, FF, shift)
     - 0
     - 0 router markers
     - 56.49% starting utilization, 229,298 cells
     - commit fd208b1
   * - bist_drop_layout (bist_drop.rst)
     - GDS, RTL with the memory BIST drop
     - +8.2 (flow; +12.9 placed)
     - 0
     - +12.1 (flow, FF)
     - 0
     - 0 router violations
     - 56.45% starting utilization
     - commit 3390163 (``make final``); the CI build of fa7c7ce gave the same DEF
   * - signoff_bist_drop (signoff_bist_drop.rst)
     - whole sign-off run of that layout in ``make signoff``, and the own checks
     - +8.2 (flow), +11.0 (sign-off)
     - 0
     - +11.0 (sign-off, FF, both modes)
     - 0
     - 0 router markers
     - 229,853 cells
     - started at commit 3390163, own checks with the pending rows of fa7c7ce
   * - views_bist_drop (views.rst)
     - hand-off views of that layout
     - view within 0.77 ps of flat at every port
     -
     - view within 0.05 ps of flat at every port but ``res_tready`` in both modes (3.74 ps below flat
       at TT, pending)
     -
     -
     -
     - CI of 3390163 (failed on them) and ``make signoff``
