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
