Whole sign-off run of the routed design
=======================================

``make signoff-run``, that is ``signoff run signoff/sra.toml -j 12 --record``, was run on the
routed layout rebuilt by ``make final`` from a clean build folder at commit 0c0d8ce. The layout is
the one of commit 5f508a5 (route_nibble.rst): 227,331 cells and 20 macros, setup +11.7 ps and hold
+24.5 / +10.1 ps by the flow's own extraction, the same figures to the tenth of a picosecond. The run
covered both modes at SS, TT and FF. It started at 00:49 and gave its verdict 2 h 48 min later:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  bench        15 of 15 items passed, 114 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  structure    7 of 7 items passed, 147 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  crossings    2 of 2 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 566 s
   PASS  gatesim      24 of 24 items passed, 1224 s
   PASS  macros       11 of 11 items passed, 1558 s
   PASS  electrical   13 of 13 items passed, 1624 s
   PASS  parasitics   3 of 3 items passed, 1632 s
   PASS  slack        36 of 36 items passed, 1648 s
   PASS  corners      11 of 11 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  lvs          7 of 7 items passed, 1927 s
   PASS  power        3 of 3 items passed, 2449 s
   PASS  rtl          7 of 7 items passed, 2742 s
   PASS  ir           2 of 2 items passed, 2747 s
   PASS  exceptions   3 of 3 items passed, 9224 s
   PASS  clocks       16 of 16 items passed, 9226 s
   PASS  constrained  19 of 19 items passed, 9226 s
   PASS  sdc          20 of 20 items passed, 9227 s
   PASS  routing      5 of 5 items passed, 10071 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are in runs/signoff.csv and in the report:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +12.7 ps
     - +115.5 ps
     - +169.7 ps
   * - hold slack, func and shift
     - +24.0 ps
     - +16.2 ps
     - +9.4 ps
   * - setup slack, shift
     - +4,589 ps
     - +4,691 ps
     - +4,746 ps

Clock latency is 342 ps at SS, skew 41 ps, port skew 14 ps and clock slew 30.6 ps. Power over the
bench's workload at 714 ps is 151.9 mW, of which the macros take 67.7 mW and leakage 3.1 mW, and the
static IR drop is 9.55 mV (1.36%). The router left no violation, and DRC found none in the 208 of
1,036 windows that the deck ran on. Coverage is 99.9% of lines and 99.1% of branches, and the bench
caught 27 of 30 mutants over all modules and 17 of 20 in control logic.

The timing audit is most of the run. It searches from every one of the 1,196 ports in turn, twice.
Read every five minutes, the number of ports in its facts file grew by one every 3.6 s on average
while the searches came from inputs, and the searches to outputs went by in a few minutes for all 368.
Each mode's audit ran from 01:21 to about 03:23, within the 180-minute time-out that patience 3 gives
each tool. The routing check then took about 20 minutes on its tiles. The machine's memory in use
peaked at 39.6 GB, in the first quarter hour, when DRC, LVS and the simulations ran side by side.

Two earlier whole runs of the same layout gave no verdict. On 3 cores, DRC alone would have needed
about three and a half hours, and the run was stopped. On 12 cores, a second run had passed every
check that it had finished, all but the timing audit's five and routing, when the machine stopped.

What the run leaves out, from its notes: the macros' timing and power come from typical views and
estimates, glitch power is not counted, LVS traced the GDS's wires to the cells' pins without
extracting devices, DRC covered 208 windows and did not judge 186,626 markers in 14 rules that
stock blocks break too, the rtl and equiv checks compared only with scan_en low and not the scan
outputs, 2,482 of the rtl check's 155,313 compare points rest on 20,000 random cycles, and scan
shift was not searched for crossings. The scan chains, the four-state reset, memory BIST, power at
three loads and IR drop at 1.25 times full load are the project's own checks (``make
signoff-checks``).

A second whole run, at commit 0e3efc5
-------------------------------------

The same layout, rebuilt by ``make final`` from a clean build folder with ``make route-gate`` giving
the same figures (+11.7 ps setup, +24.5 / +10.1 ps hold), went through ``make signoff-run`` again at
commit 0e3efc5, which adds the hand-off views, the bounded ``workload`` run and the planted fault of
the landing FIFO. It started at 11:27 and was stopped at 15:12, before its verdict, when the session
that ran it had to end. Every check that had finished passed, with the same figures where the log
gives them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 149 s
   PASS  design       14 of 14 items passed, 188 s
   PASS  bench        15 of 15 items passed, 192 s
   PASS  placement    4 of 4 items passed, 218 s
   PASS  structure    7 of 7 items passed, 261 s
   PASS  grid         7 of 7 items passed, 295 s
   PASS  coverage     3 of 3 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 634 s
   PASS  crossings    2 of 2 items passed, 740 s
   PASS  equiv        6 of 6 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 1728 s
   PASS  electrical   13 of 13 items passed, 3095 s
   PASS  parasitics   3 of 3 items passed, 3110 s
   PASS  slack        36 of 36 items passed, 3135 s
   PASS  corners      11 of 11 items passed, 3142 s
   PASS  macros       11 of 11 items passed, 3156 s
   PASS  drc          3 of 3 items passed, 3382 s
   PASS  power        3 of 3 items passed, 4583 s
   PASS  ir           2 of 2 items passed, 5126 s
   PASS  rtl          7 of 7 items passed, 5255 s

Not finished, so not judged by this run: lvs, exceptions, clocks, constrained, sdc, routing, faults
and goals. The timing audits of both modes had run 2 h 53 min when the run was stopped, against
about 2 h in the first run; lvs had not reported either. The faults check had passed alone
(``signoff run --only bench,faults`` at commit 6ef747e, runs/landing_fifo.rst). runs/signoff.csv is
still the record of the first run, since this one did not reach its end. Memory in use peaked at
38.3 GB. The sign-off of the layout rests on the first run; a whole run at the current commit is
still to be completed.
