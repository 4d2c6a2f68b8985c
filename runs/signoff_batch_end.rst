Whole sign-off run of the batch-end layout
==========================================

``make signoff`` was started at commit 7c6c914 at 20:29:32 from an empty build folder. Synthesis and
the layout flow rebuilt the routed design in 12 min 0 s, to 20:41:32; its routed DEF has the SHA-256
4f45f8a493911aba76ebc1753cb18e988532bd7a316574526e9a2c355978dd03, the same as a clone of the layout
built before. ``make route-gate`` reads the flow's figures on it: 233,658 cells and 20 macros, setup
+7.9 ps at SS, hold +27.9 / +12.1 ps at SS / FF in both modes, no router violation, unconnected
supply, unrouted net or illegal macro, and no gcell edge over its tracks after global routing.

The sign-off run of that ``make signoff`` was killed for memory after its mutant check, at about
20:50, while a CI run from a clean checkout and the own checks of the clone ran beside it. ``make
signoff`` went on with every own check and the tests of those checks on the same build, which all
passed (20:41 to 21:22): scan shift on 32 chains of 1,598 to 1,599 flops with none differing, memory
BIST done after 2,564 cycles with ``mbist_fail`` 0 and the stuck bit found, sorter latency 10 cycles,
the spill cases, SLVT 21.03% and clock-gated flops 99.89%, power at idle 3.9% and quarter load 32.2%
of 109.3 mW, IR drop 2.07% and 2.39% at 1.25 times peak, the views within 0.80 ps of flat, and
nothing in the notch; every test of a check caught its fault.

``signoff run signoff/sra.toml -j 12 --out build/signoff/sra --record`` was then started again
alone, at 21:25:22, on the tree of commit 3ce718d, which differs from 7c6c914 only in documents and
``scripts/unit_sizes.py``. The run ended at 00:22:38 with exit 0, 2 h 57 min, and ``SIGNOFF PASS sra: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, record``. Its audits passed at 9,503 s, routing at
10,443 s, goals and faults (both planted faults caught) after. The first checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  bench        15 of 15 items passed, 118 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  structure    7 of 7 items passed, 148 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  crossings    2 of 2 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  mutants      2 of 2 items passed, 506 s
   ...
   PASS  parasitics   3 of 3 items passed, 1778 s
   PASS  slack        36 of 36 items passed, 1795 s
   PASS  corners      11 of 11 items passed, 1798 s
   PASS  drc          3 of 3 items passed, 1866 s
   PASS  lvs          7 of 7 items passed, 2012 s
   PASS  rtl          7 of 7 items passed, 2604 s
   PASS  power        3 of 3 items passed, 2651 s
   PASS  ir           2 of 2 items passed, 2974 s

The run's timing reports give, in ps (the first path of each report):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +6.0
     - +126.0
     - +180.9
   * - hold slack, func
     - +28.0
     - +17.6
     - +11.0
   * - setup slack, shift
     - +4,583.9
     - +4,702.0
     - +4,756.9
   * - hold slack, shift
     - +28.0
     - +17.6
     - +11.0

Its IR analysis at the power of the bench's ``peak`` run gives a worst drop of 12.4 mV (1.77%) on
VDD and 14.5 mV (2.07%) on VSS, against 2.4%, from the 17 and 16 bumps at 50 um. DRC judged no
marker in 208 of 1,036 windows (218,721 markers in 14 rules that stock blocks break too are not
judged). Coverage is 100% of lines and 99.4% of branches (467 of 470), and the mutant check caught
30 of 30 mutants and 18 of 20 in control logic. Setup at SS is 1.9 ps below the layout flow's own
extraction (+7.9 ps).

What the run leaves out, from its notes so far: the macros' timing and power come from typical views
and estimates, one set of RC rules serves every corner, glitch power is not counted, LVS traced the
GDS's metal to the cells' pins without extracting devices, and the rtl and equiv checks compared only
with scan_en low and not the scan outputs.

Over the ``peak`` run's windows the power is 206.0 mW at TT with the macros' estimates. The record
check wrote 28 figures to runs/signoff.csv (setup +5.967 ps, hold +11.002 ps, 183,008 synthesized
cells, die 100,142.8 um2, 1,871,614 um of wire).
