Whole sign-off run of the routed design
=======================================

``make signoff-run``, that is ``signoff run signoff/sra.toml -j 12 --out build/signoff/sra
--record``, was run at commit 8014458 on the routed layout that ``make final`` had rebuilt from a
clean build folder. ``make route-gate`` gave the figures of the layout of
commit 5f508a5 (route_nibble.rst) to the tenth of a picosecond: 227,331 cells and 20 macros, setup
+11.7 ps and hold +24.5 / +10.1 ps by the flow's own extraction, no router violation, unconnected
supply, unrouted net or illegal macro. The run covered both modes at SS, TT and FF. It started at
16:10 and gave its verdict 2 h 48 min later, at 18:59:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  bench        15 of 15 items passed, 101 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  grid         7 of 7 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  crossings    2 of 2 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  mutants      2 of 2 items passed, 509 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  macros       11 of 11 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  power        3 of 3 items passed, 1799 s
   PASS  lvs          7 of 7 items passed, 1926 s
   PASS  electrical   13 of 13 items passed, 2121 s
   PASS  parasitics   3 of 3 items passed, 2128 s
   PASS  slack        36 of 36 items passed, 2141 s
   PASS  corners      11 of 11 items passed, 2143 s
   PASS  ir           2 of 2 items passed, 2404 s
   PASS  rtl          7 of 7 items passed, 2674 s
   PASS  exceptions   3 of 3 items passed, 9269 s
   PASS  constrained  19 of 19 items passed, 9272 s
   PASS  clocks       16 of 16 items passed, 9272 s
   PASS  sdc          20 of 20 items passed, 9273 s
   PASS  routing      5 of 5 items passed, 9959 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 149 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The 16 figures in runs/signoff.csv came out the same as in the earlier run at commit 0c0d8ce, so the
file did not change. From the report:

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
   * - port skew of clk (at most 35.7 ps)
     - 12.1 ps
     - 13.6 ps
     - 13.9 ps

The worst setup path at every corner is the one the flow reports, from ``rec_tvalid`` to the enable
of the clock gate ``u_rec_ingress.g_entry[1].u_entry_gate``. The mean clock arrival at the 1,675
registers on ports of ``clk`` is 341.5 ps at SS, and the worst clock slew 30.6 ps at TT. Power over
the bench's ``workload`` run at 714 ps is 151.9 mW at TT, with all of 953,676 pins annotated, and
the static IR drop is 9.55 mV (1.36%) on VDD and 8.66 mV (1.24%) on VSS, at most 2.4% each. The
router left no violation, short or open on 234,494 signal nets. DRC found no marker in the rules it
judges, in the 208 of 1,036 windows that the deck ran on. Coverage is 100% of 1,297 lines and 99.3%
of 452 branches, and the bench caught 29 of 30 mutants over all modules and 17 of 20 in control
logic; the four survivors are in runs/mutants.rst. The planted fault that halves the spill
manager's landing FIFO was caught by the ``workload`` run, at 6.92 records per cycle against 7.99.
The bench's own figure is 7.9922 records per cycle (``goals``).

The timing audit is most of the run. It searches from every one of the ports in turn, twice. Its
processes started at 16:46, 36 minutes into the run; the ``shift`` mode's was done by 18:40 and the
``func`` mode's, whose checks report at 9,269 s, by about 18:45, some 2 h per mode. The routing
check took the next 11 minutes. The time-outs were five times the default for this run (``patience =
5``, 300 minutes per tool), raised at commit 8014458 since the audit had reached 173 of the 180
minutes that three times gave in the stopped run below. Memory in use, read once a minute and
printed every few minutes, was at most 30 GB in the readings printed (16:21); the first run's peak
was 39.6 GB.

What the run leaves out, from its notes: the macros' timing and power come from typical views and
estimates, glitch power is not counted, LVS traced the GDS's wires to the cells' pins without
extracting devices, DRC covered 208 windows and did not judge 186,626 markers in 14 rules that
stock blocks break too, the rtl and equiv checks compared only with scan_en low and not the scan
outputs, 2,482 of the rtl check's 155,313 compare points rest on 64 random runs of 20,000 cycles,
scan shift was not searched for crossings, and the faults check's project copy lacks 61 built files
of over 1 MB. The scan chains, the four-state reset, memory BIST, power at three loads and IR drop
at 1.25 times full load are the project's own checks (``make signoff-checks``).

Earlier whole runs
------------------

The first run that ended, at commit 0c0d8ce on the same layout, also gave SIGNOFF PASS, with 28
checks and the same figures in 2 h 48 min; the faults check had no fault to plant then. Each mode's
audit ran about 2 h 2 min, and memory in use peaked at 39.6 GB in the first quarter hour, when DRC,
LVS and the simulations ran side by side.

A run at commit 0e3efc5, which added the hand-off views, the bounded ``workload`` run and the
planted fault, was stopped at 15:12 after 3 h 45 min when the session that ran it had to end. The
21 checks that it had finished passed, but every tool took about 1.9 times as long as in the first
run (electrical at 3,095 s against 1,624 s, rtl at 5,255 s against 2,742 s), and the audits had run
2 h 53 min without ending; lvs, exceptions, clocks, constrained, sdc, routing, faults and goals gave
no result. The cause of the slower tools was not found.

Before those, on the layout of commit 5f508a5, a run on 3 cores was stopped since DRC alone would
have needed about three and a half hours, and a run on 12 cores had passed every check it finished,
all but the timing audit's five and routing, when the machine stopped.
