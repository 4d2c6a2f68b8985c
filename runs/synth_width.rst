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

W stays at 16. Neither width comes near the estimate of about 85,000 cells, so the count cannot choose
between them. The throughput target is eight records per cycle for vertices of degree W or less at an
average degree of eight or more. W = 8 would meet its own target, but the target would then cover only
vertices of degree 8 or less. Vertices of degree 9 to 16 would spill and leave the line-rate path.

The excess over the estimate comes from three places, read from the netlist and the unit syntheses:

* inverters on the flops' outputs (27,649 INVx1 against 44,041 flops), because the kit's only flop
  with a scan twin has an inverted output and synthesis keeps every register's polarity;
* the candidate queue (about 24,600 cells for 5,856 flops), whose write and release networks are wide;
* the eight-chunk landing FIFO of the spill manager (about 9,300 flops).

The specification's sizes table, under sizes and margins, now gives the measured counts by unit of the
netlist of commit 40bcb1d, 182,659 cells and 51,087 flops, counted by ``python3 scripts/unit_sizes.py
build/synth/sra.v --report build/synth/sra.cells.txt``. Whole sign-off runs at that size fit the
machine, in 2 h 48 min on 12 cores.
