Sorter width from the first synthesis
=====================================

The first synthesis of the whole block at W = 16 gave 161,915 cells and 44,773 flops, 26,235 um2 of
standard cells and 11,008 um2 of macros, and an estimated miss of 126 ps at 714 ps. The same RTL with
W = 8 in a scratch copy gave 115,911 cells and 32,426 flops, 18,763 um2 of cells, and met 714 ps with
16 ps to spare by the synthesis estimate. Both runs used the project's synthesis script at the slow
corner with LVT, RVT and SLVT cells.

.. list-table::
   :header-rows: 1

   * - W
     - Cells
     - Flops
     - Cell area um2
     - Estimated slack
   * - 16
     - 161,915
     - 44,773
     - 26,235
     - -126 ps
   * - 8
     - 115,911
     - 32,426
     - 18,763
     - +16 ps

W stays at 16. Neither width comes near the planned 85,000 cells, so the count cannot choose between
them, and W = 8 breaks the throughput target at average degree 8: a chunk then holds only whole
vertices of eight records or fewer, so every vertex of degree 9 to 16 spills and two consecutive
chunks hold only more than eight records between them, which is four a cycle in the worst case.

The excess over the plan comes from three places, read from the netlist and the unit syntheses:

* one inverter per flop (27,649 INVx1 against 44,041 flops), because the kit's only flop with a scan
  twin has an inverted output and synthesis keeps every register's polarity;
* the candidate queue (about 24,600 cells for 5,856 flops), whose write and release networks are wide;
* the eight-chunk landing FIFO of the spill manager (about 9,300 flops).

At about 160,000 cells the block is above the 110,000 cells that a whole sign-off run of one level is
known to fit on this machine, so the size is listed as open in the pending list.
