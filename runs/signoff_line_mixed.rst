Whole sign-off run of the mixed-degree layout
=============================================

``make signoff`` was started at commit fd208b1 at 02:15:33 on the build folder of the previous
layout; every stage from synthesis on was redone, since the RTL and the floorplan script had changed.
Synthesis and the layout flow gave the routed design at 02:36:13 (20 min 40 s, GDS at 02:38). Its
routed DEF has the SHA-256 3b0e9d691d5456cfe72373dd0ee484a35bd1c1e8b2d1039708ff8ae80f6e7701, the
same as the 6 um trial built in a copy of the tree (runs/line_mixed.rst). The layout flow's final
report: setup +10.7 ps at SS, hold +29.7 / +12.0 ps at SS / FF, 0 router violations, no gcell edge
over its tracks after global routing. The placement stage ended at -0.4 ps of setup slack.

``signoff run signoff/sra.toml -j 12 --out build/signoff/sra --record`` ran alone from 02:38 to
05:34 (2 h 56 min) and ended ``SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record``. It rewrote runs/signoff.csv (30 figures). Excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  crossings    2 of 2 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 506 s
   PASS  gatesim      24 of 24 items passed, 1137 s
   PASS  macros       11 of 11 items passed, 1198 s
   PASS  drc          3 of 3 items passed, 1743 s
   PASS  power        3 of 3 items passed, 1828 s
   PASS  lvs          7 of 7 items passed, 2142 s
   PASS  electrical   13 of 13 items passed, 2244 s
   PASS  parasitics   3 of 3 items passed, 2251 s
   PASS  slack        36 of 36 items passed, 2263 s
   PASS  corners      11 of 11 items passed, 2263 s
   PASS  rtl          7 of 7 items passed, 2457 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  exceptions   3 of 3 items passed, 9749 s
   PASS  constrained  19 of 19 items passed, 9752 s
   PASS  clocks       16 of 16 items passed, 9752 s
   PASS  sdc          20 of 20 items passed, 9753 s
   PASS  routing      5 of 5 items passed, 10387 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 185 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures of report.json, slack in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +12.1
     - +118.3
     - +172.0
   * - hold slack, func
     - +29.3
     - +17.5
     - +10.3
   * - setup slack, shift
     - +4,585.0
     - +4,694.3
     - +4,748.7
   * - hold slack, shift
     - +29.3
     - +17.5
     - +8.8

The worst setup path runs from the reducer's output register to a candidate-queue entry. IR drop at
the power of the ``peak`` run: ``VDD`` 13.4 mV (1.91%), ``VSS`` 14.7 mV (2.10%), against 2.4%.
Power over the peak run 201.1 mW at TT with the macros' estimates (70.6 mW of it the macros). 181,906
synthesized cells besides the macros (51,244 flops), 229,298 placed, die 100,143 um2 with the notch
counted, cells at 50.4% of the core. DRC judged no marker in 208 of 1,036 windows (229,877 markers
in 14 rules that stock blocks break too are not judged). Coverage 100% of lines and 99.4% of
branches, mutants 30 of 30 and 18 of 20 in control logic. Wire capacitance 293.8 pF, the same at SS,
TT and FF. Clock skew 39.9 ps, port skew 17.5 ps.

Own checks
----------

After the sign-off run, ``make signoff`` ran every own check and the tests of those checks on the same
build (05:34 to 06:08). All passed but one:

* floorplan: cells at 58.31% of the L-shaped core after placement, 32 scan chains of 1,601 to 1,602
  flops; pass.
* scan chains traced on the routed netlist, 32 of 32, 1,601 to 1,602 flops, 20 inverting, matching the
  layout flow's list; scan shift on all 32, none differs.
* memory BIST on the routed netlist: ``mbist_done`` after 2,564 cycles, ``mbist_fail`` 0, and 1 with a
  stuck bit in a vertex-table macro. Reset: 13 outputs known from cycle 0 over 608 cycles.
* sorter latency 10 cycles (limit 11); spill cases pass.
* SLVT 11.18% of 229,298 cells (25,633); 99.89% of flops behind clock gates (51,186 of 51,244); no
  macro with an enable that cannot go low.
* power: idle 3.3% and quarter load 31.8% of the full load's 105.0 mW of standard-cell power, peak
  132.1 mW (1.258 times full), no macro enabled or clocked at idle.
* IR at 1.25 times peak with the bumps at 50 um: ``VDD`` 2.24%, ``VSS`` 2.43% against 3%.
* nothing of the block in the notch.
* **hand-off views: FAIL.** In the ``shift`` mode the view reads ``rec_tvalid``'s hold slack in a top
  4.35 ps (SS), 3.09 ps (TT) and 2.41 ps (FF) below flat timing of the routed block, against a
  tolerance of 2 ps; every other port of both modes is within 0.83 ps (setup) and 0.01 ps (hold in
  ``func``). The view is the pessimistic side for that hold check. The cause was not found in this
  session.

Every test of a check caught its fault (missing reset, cut and swapped scan link, stuck BIST bit, low
latency limit, spill words taken at the reads, the three share faults, full-load activity at idle,
one bump per rail, the slow view at the fast corner with the obstructed notch and covered pins, and a
filler cell in the notch). ``make signoff`` therefore ended with exit 1, for the view check.

The CI run from a clean clone of commit fb47038 with an empty HOME (05:31 to 06:04) passed the model
tests and the lock, design, bench, coverage and mutant checks, built the layout to GDS, and stopped
at the placement gate: -0.4 ps of setup slack at the placement stage, which the pending list did not
name. The pending list now names it (``place_setup_slack``). The CI run of d600f32 from a clean clone
with an empty HOME (06:12 to 06:50) passed the placement gate with that row and the route gate
(setup +10.7 ps, hold +12.0 ps at FF, 0 router violations) and stopped with exit 2 at
``check-views``, on the same three ``shift`` differences of ``rec_tvalid`` as above.
