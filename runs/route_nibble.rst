Routing with the gain lanes' products by nibble
===============================================

The gain lanes missed 714 ps by 69 ps after routing (route_freeze.rst), on the 26 x 8 bit products of
a vertex's degree and a candidate's total. Synthesis had estimated those paths with no time to spare,
and on the netlist before the second BIST fix the same paths had met by 1.5 ps, so they sat at the
limit of what a cycle holds. Each lane now forms four 26 x 4 bit products, one for each nibble of the
total, and the next stage subtracts them, shifted, from the weight in one expression. A trial
synthesis with the four partial products first added and then subtracted missed its estimate by 2 ps
on the new sum; the single expression met it. A synthesis for the 5% derate and 95% of the period
found the candidate queue's write path 132 ps out of reach and relaxed the whole clock (FLOW-042), so
synthesis aims at 96% of the period alone, which FLOW-040 met with 33 ps to spare.

This is the layout of commit 5f508a5, which the whole sign-off run (signoff_whole.rst) judged.

.. code-block:: text

   synthesis   182,659 cells, 51,087 flops, 383 clock gates, SLVT 15.0%
   placement   setup +19.5 ps, hold +21.3 ps (ideal clocks)
   clock tree  slow setup -42.8 total -2,934.6, fast hold +3.0
   global      no gcell edge over capacity
   routed      setup -41.9 before repair, +6.6 after round 1, +11.7 after round 2
   slow  setup worst     11.7 total        0.0
   slow  hold  worst     24.5 total        0.0
   fast  setup worst    170.1 total        0.0
   fast  hold  worst     10.1 total        0.0
   counts cells 227331 macros 20 physical 254223 clock_buffers 3019 hold_buffers 23696
   router violations 0
   unconnected supplies 0
   unrouted nets 0
   macros 20, illegal 0

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Placement WNS ps
     - Routed WNS ps (slow)
     - Routed hold ps (slow, fast)
   * - freeze, 26 x 8 bit products
     - 178,081
     - -54.4
     - -69.0
     - +21.0, +10.0
   * - this run, nibble products, aim 96%
     - 182,659
     - +19.5
     - +11.7
     - +24.5, +10.1

The stages took 0.9 minutes for the floorplan, 7.4 for placement, 3.3 for the clock tree and its
repair, 1.0 for global routing, 3.6 for detailed routing and its repair with a setup margin of 10 ps,
and 1.0 for the final report, on 4 threads with other runs beside them. The figures are the flow's
own extraction; sign-off extracts the layout itself.
