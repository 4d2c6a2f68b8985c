Release run of 1.0
==================

``make signoff RELEASE=1`` was run on a clean checkout of commit 05e246a, the release commit tagged
``v1.0``, with an empty build folder, alone on the machine (15 cores, 47 GB). It started at 07:23:40
and ended at 10:46:04 with exit 0, 3 h 22 min 24 s in all:

* synthesis and the layout flow rebuilt the routed design in 10 min 58 s (07:23:40 to 07:34:38);
* ``signoff run signoff/sra.toml -j 12 --out build/signoff/sra --release`` ran from 07:34:39 to
  10:19:34, 2 h 44 min 55 s, with the release bars, under which nothing may be open, and with the
  record check holding the main figures to runs/signoff.csv;
* the project's own checks and the tests of those checks ran from 10:19:34 to 10:46:04, 26 min 30 s.

Memory was not logged; ``free`` read 29 GB and 26 GB in use, 18 and 20 GB available, at two reads
during the first hour.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 48 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed, 98 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  crossings    2 of 2 items passed, 362 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  gatesim      24 of 24 items passed, 1192 s
   PASS  macros       11 of 11 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1820 s
   PASS  power        3 of 3 items passed, 1946 s
   PASS  lvs          7 of 7 items passed, 2060 s
   PASS  electrical   13 of 13 items passed, 2078 s
   PASS  parasitics   3 of 3 items passed, 2082 s
   PASS  slack        36 of 36 items passed, 2092 s
   PASS  corners      11 of 11 items passed, 2092 s
   PASS  ir           2 of 2 items passed, 2365 s
   PASS  rtl          7 of 7 items passed, 2418 s
   PASS  exceptions   3 of 3 items passed, 8948 s
   PASS  constrained  19 of 19 items passed, 8950 s
   PASS  clocks       16 of 16 items passed, 8951 s
   PASS  sdc          20 of 20 items passed, 8951 s
   PASS  routing      5 of 5 items passed, 9764 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 130 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sra: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report (build/signoff/sra/report.json) gives verdict PASS, release true, and no check left
unrun. Against the whole run at commit 015a355 (runs/signoff_whole.rst), the record check now
passes where it was N/A, because that run wrote the record and this one compared with it.

The 20 figures of runs/signoff.csv against this run, as read from the report by a one-off comparison
that was not committed: 14 are equal to the digit and the other six differ only in digits that the
record rounds away (bench_peak_to_ns 3232.814 against 3232.81, cell_area_um2 37351.4814 against
37351.5, core_area_um2 97398.96354 against 97399, die_area_um2 100142.8029 against 100143,
wire_length_um 1859571.536 against 1.85957e+06, power_mw 199.60296 against 199.603), all within
0.0002%. Among them: setup slack +15.3 ps and hold slack +9.5 ps (the worst of both modes at SS, TT
and FF), 182,659 synthesized cells, a die of 100,143 um2, 199.6 mW over the ``peak`` run, and 209,268
timed endpoints. Other figures of the report: 230,279 placed cells, 0 router violations, 0 DRC
markers in the rules that sign-off judges, IR drop 8.95 mV (1.28%), 100% of lines and 99.3% of
branches, all mutants and 85% of the control mutants caught. The routed DEF that sign-off read has
the SHA-256 381a84e6b1007a10633e8e43de4745b48234d2cf14504d22f2c51bd21936485e.

The run's notes say what it left out; they are the same as in runs/signoff_whole.rst: the macros'
timing and power come from typical views and estimates, the rtl and equiv checks compared only with
scan_en low and not the scan outputs, 2,535 of 155,205 compare points of one equivalence rest on
20,000 random cycles rather than a proof, and the faults check's project copies lack 61 built files
of over 1 MB.

Own checks
----------

Every check passed and every test failed its faulty input as it should. Lines from the log:

.. code-block:: text

   floorplan check: passed (0 faults, 0 listed)
   reset_x: 608 cycles checked, 13 outputs, 0 unknown samples
   scan_chains: 51087 scan flops, 32 of 32 chains traced from scan_in to scan_out
   scan_chains: traced lengths 1596 to 1597, 15 chains invert, 17 keep polarity
   scan_chains: the netlist matches the chain list
   scan_shift: 32 chains of 1596 to 1597 flops, at least 256 bits compared on each, 0 chains differ
   bist: mbist_done after 2564 cycles, mbist_fail 0
   bist: macro bist_netlist_tb.dut.u_spill_manager.g_macro[0].u_sram.u_macro.u_access writes 1280 reads 1280
   bist: macro bist_netlist_tb.dut.u_vertex_table.buffers[0].banks[0].u_sram.u_macro.u_access writes 640 reads 640
   bist: 20 macros, 0 errors
   bist: bit 5 of bist_netlist_tb.dut.u_vertex_table.buffers[0].banks[0].u_sram.u_macro is stuck at 1
   bist: mbist_done after 2564 cycles, mbist_fail 1
   sorter_latency: 64 chunks, input register to output register 10 to 10 cycles, limit 11
   spill_cases: PASS
   SLVT share (%)                                    10.65  at most 25
   clock-gated share (%)                             99.89  at least 92
   power_loads: idle / full 0.032, limit 0.15
   power_loads: quarter / full 0.315, limit 0.40
   power_loads: macros with clk or ce_in active at idle: 0 of 20
   power_loads: PASS idle 3.2% and quarter load 31.5% of full load (103.890 mW), no macro enabled at idle
   ir_check: PASS VDD 1.56%, VSS 1.37% against 3% at 1.25x load, all bumps, analysis 287 s
   view check: the views agree with the layout (tolerance 2.0 ps)
   notch_check: PASS nothing of the block lies in the notch

Of the BIST lines, two of the 20 macro lines are shown; each spill macro read 1,280 writes and 1,280
reads, each vertex-table macro 640 and 640. The second BIST run plants the stuck bit and is the one
that must raise mbist_fail.

Tests, each on a faulty input:

.. code-block:: text

   check-reset-x-test: the missing reset was caught
   check-scan-shift-test: the cut and the swapped link were caught
   check-bist-netlist-test: the stuck bit was caught
   check-sorter-latency-test: the low limit was caught
   check-spill-cases-test: the words taken at the reads were caught
   check-shares-test: the three faults were caught
   check-power-test: the full-load activity at idle was caught
   check-ir-test: the single bump per rail was caught
   check-views-test: the slow view at the fast corner, the obstructed notch and the covered pins were caught
   check-notch-test: the filler cell in the notch was caught

Every own-check figure above is the one of the run at commit 015a355 (runs/own_checks.rst). The scan
shift and BIST runs are simulations of the final routed netlist without delays. The IR maps that this
run drew are byte-identical to runs/sra_ir_vdd.png and runs/sra_ir_vss.png (``cmp``). The view check
ran on the hand-off views that ``make handoff`` wrote in this run: GDS, LEF, the netlist with and
without supplies, one SPEF, the SDC of both modes and Liberty of both modes at SS, TT and FF; the GDS
in the hand-off is the one that sign-off read.

Not run here: ``make ci``, whose clean-checkout run at this commit is given in the README.
