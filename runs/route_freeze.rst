Routing at RTL freeze
=====================

Two RTL changes came from the memory BIST simulation of the netlist: each SRAM wrapper's mismatch flag
now clears in reset (commits 31bd0c4 and 46e20b3). Each change gave a new synthesized netlist, and
each went through the whole flow. The outline was fixed at 1,014 rows in the first of them, the size
of the last clean route, because sized afresh from the first changed netlist it came out 0.4 um
narrower and global routing then left one gcell edge a track over capacity at the notch's inner
corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Placement WNS ps
     - Global route
     - Routed WNS ps
     - Routed hold ps
     - Router markers
   * - spill fix, outline sized afresh
     - 183,035
     - not read
     - 1 edge over at the notch corner
     - not reached
     -
     -
   * - spill fix, outline fixed
     - 183,035
     - not read
     - no edge over
     - +1.5
     - +27.2 SS, +10.1 FF
     - 0
   * - both fixes, outline fixed
     - 178,081
     - not read
     - 1 edge over at the notch corner
     - not reached
     -
     -
   * - both fixes, soft blockage at the corner
     - 178,081
     - -54.4
     - 1 edge one track over at (153.3, 218.9)
     - not reached
     -
     -
   * - the same, real-track test
     - 178,081
     - -54.4
     - 1 edge one track over, within its tracks
     - -69.0
     - +21.0 SS, +10.0 FF
     - 0

The notch corner is where both input buses turn, and every run since the first outline showed its
gcells among the last to clear. A soft placement blockage of 10 um around the corner took that spot
out of the congestion reports. The edge left next lies at a crossing of an M5 and an M6 strap in the
arm, where the via stacks down to the rails leave 14 tracks after the layer adjustments, and 15 nets
cross it. 100 rounds of the global router, in place of 30, cleared it on a copy of the clock-tree
database but not in the flow. An edge one track over its adjusted capacity still has a free track
wherever the adjustment held back at least one, which the least horizontal adjustment (0.1 on M4 and
M6) does at 14 tracks. The global-route check now stops only on edges over their real tracks. The
detailed router left no marker.

.. code-block:: text

   [WARNING FLW-0085] 1 gcell edges are one track over the adjusted capacity and within the tracks
   slow  setup worst    -69.0 total   -14682.9
   slow  hold  worst     21.0 total        0.0
   fast  setup worst    148.7 total        0.0
   fast  hold  worst     10.0 total        0.0
   counts cells 225503 macros 20 physical 254083 hold_buffers 24949 clock_buffers 3335
   router violations 0
   unconnected supplies 0
   unrouted nets 0
   macros 20, illegal 0

The second netlist misses 714 ps on the gain lanes' adder paths (product to penalty, degree to stay
term), by -54.4 ps at placement and -69.0 ps routed, while synthesis estimated it with no time to
spare. The first netlist of nearly the same RTL met by 1.5 ps, so these paths sit at the edge of what
synthesis builds from one run to the next. The repair after routing gained under 1 ps. Both misses
are listed in signoff/pending.

The stages took 0.7 minutes for the floorplan, 5.3 for placement, 2.8 for the clock tree and its
repair, 0.6 for global routing, 2.1 for detailed routing and its repair, and 0.8 for the final report,
on 4 threads.
