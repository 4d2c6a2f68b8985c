Whole sign-off run of the layout with the memory BIST drop
=========================================================

``make signoff`` was started at commit 3390163 at 16:09:45 on 2026-12-24, on the build folder in
which ``make final`` had built the layout of that commit's RTL from synthesis (15:49 to 16:05, run
record "Memory BIST with the descriptors two batches ahead, and the new layout"), so no stage was
redone. The routed DEF has the SHA-256
8cfdad1b82443705e61e8d4afb7625dd5cc3a1a13b467c77d356c75b32fb6936; the CI build of commit fa7c7ce,
made from an empty folder, gave the same DEF. The layout flow's final report: setup +8.2 ps at SS,
hold +26.8 / +12.1 ps at SS / FF, 0 router violations; the placement stage ended at +12.9 ps of setup.

``signoff run signoff/sra.toml -j 12 --out build/signoff/sra --record`` ran alone from 16:09 to 19:30
(3 h 20 min; the timing audit of the exceptions took 10,955 s, against 9,749 s at fd208b1) and ended
``SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``. It rewrote
runs/signoff.csv (31 figures, the new one ``bench_bist_drop_wait_cycles_max``). Excerpt:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 59 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  bench        15 of 15 items passed, 118 s
   PASS  placement    4 of 4 items passed, 122 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  grid         7 of 7 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  crossings    2 of 2 items passed, 419 s
   PASS  equiv        6 of 6 items passed, 530 s
   PASS  mutants      2 of 2 items passed, 531 s
   PASS  macros       11 of 11 items passed, 1052 s
   PASS  gatesim      24 of 24 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  power        3 of 3 items passed, 2132 s
   PASS  electrical   13 of 13 items passed, 2534 s
   PASS  parasitics   3 of 3 items passed, 2544 s
   PASS  slack        36 of 36 items passed, 2575 s
   PASS  corners      11 of 11 items passed, 2575 s
   PASS  ir           2 of 2 items passed, 2731 s
   PASS  rtl          7 of 7 items passed, 2762 s
   PASS  lvs          7 of 7 items passed, 10706 s
   PASS  exceptions   3 of 3 items passed, 10955 s
   PASS  constrained  19 of 19 items passed, 10958 s
   PASS  clocks       16 of 16 items passed, 10958 s
   PASS  sdc          20 of 20 items passed, 10959 s
   PASS  routing      5 of 5 items passed, 11868 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 185 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures of report.json, slack in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +11.0
     - +125.1
     - +182.9
   * - hold slack, func
     - +25.7
     - +16.7
     - +11.0
   * - setup slack, shift
     - +4,542.8
     - +4,691.6
     - +4,758.9
   * - hold slack, shift
     - +25.7
     - +16.7
     - +11.0

The worst setup path at SS runs from ``rec_tdata[509]`` to the record ingress's top-slot register
``u_rec_ingress.g_entry[0].top_entry_q[7]``; at FF from ``rec_tvalid`` to the enable of an ingress
entry's clock gate. The worst hold paths are scan links: inside ``u_vertex_best`` at SS and TT, and
into a landing register of the spill manager at FF. IR
drop at the power of the ``peak`` run: ``VDD`` 12.6 mV (1.79%), ``VSS`` 14.2 mV (2.03%), against 2.4%.
Power over the peak run 202.2 mW at TT with the macros' estimates (70.6 mW of it the macros). 181,310
synthesized cells besides the macros (51,245 flops), 229,853 placed, die 100,143 um2 with the notch
counted, cell area 37,662 um2. DRC judged no marker in 208 of 1,036 windows (220,140 markers in 15
rules that stock blocks break too are not judged). Coverage 100% of lines (1,320 of 1,320) and 99.4%
of branches, mutants 30 of 30 and 18 of 20 in control logic (survivors 99 and 100, as before), and
the three fault patches each failed their bench run. Wire capacitance 326.1 pF, the same at SS, TT
and FF. Clock skew 36.3 ps, port skew 20.6 ps.

Against the fd208b1 layout: setup at SS 1.1 ps lower (+11.0 against +12.1), hold at FF 0.7 ps higher
(+11.0 against +10.3 in func and +8.8 in shift), 555 more placed cells, 5.0% more wire, and IR drop
at peak lower (1.79% and 2.03% against 1.91% and 2.10%).

Own checks
----------

After the sign-off run, ``make signoff`` ran every own check and the tests of those checks on the same
build (19:30 to 20:04), with the pending rows of commit fa7c7ce in the working tree. All passed, and
``make signoff`` ended with exit 0:

* floorplan: pass; 32 scan chains of 1,601 to 1,602 flops, 19 of them inverting.
* scan chains traced on the routed netlist, 32 of 32, matching the layout flow's list; scan shift on
  all 32, none differs. Reset: 13 outputs known over 608 cycles.
* memory BIST on the routed netlist: ``mbist_done`` after 2,564 cycles, ``mbist_fail`` 0, and 1 with a
  stuck bit in a vertex-table macro.
* sorter latency 10 cycles (limit 11); spill cases pass.
* SLVT 11.31% of 229,853 cells (25,986); 99.88% of flops behind clock gates (51,186 of 51,245); no
  macro with an enable that cannot go low.
* power: idle 3.8% and quarter load 32.1% of the full load's 106.0 mW of standard-cell power, peak
  133.1 mW (1.256 times full), no macro enabled or clocked at idle.
* IR at 1.25 times peak with the bumps at 50 um: ``VDD`` 2.09%, ``VSS`` 2.33% against 3%.
* nothing of the block in the notch.
* hand-off views: pass, with six pending differences. In both modes the view reads ``res_tready``'s
  hold slack 3.44 ps (SS), 3.74 ps (TT) and 2.14 ps (FF) below flat, the view pessimistic, under the
  rows ``view_func_res_tready_hold`` and ``view_shift_res_tready_hold`` (bound 4 ps); every other port
  within 0.77 ps (setup) and 0.05 ps (hold). See run record "Hand-off views of the routed layout".

Every test of a check caught its fault (missing reset, cut and swapped scan link, stuck BIST bit, low
latency limit, spill words taken at the reads, the three share faults, full-load activity at idle,
one bump per rail, the slow view at the fast corner with the obstructed notch and covered pins,
unlisted and over-bound view differences and a stale row, and a filler cell in the notch).

CI
--

CI of commit 3390163 from a clean clone with an empty HOME (18:06 to 18:30) stopped with exit 2 at the
view check, on the six ``res_tready`` differences before their rows existed. CI of commit fa7c7ce,
which adds the rows, from a clean clone with an empty HOME passed in 32 min (19:30 to 20:02): model
tests, function checks, the layout with the same routed DEF, both gates, the floorplan and view
checks with their tests, both proofs (the routed netlist EQUIVALENT) and the early sign-off. It ran
beside the sign-off run's last hour and the own checks.
