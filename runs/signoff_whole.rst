Whole sign-off run of the routed design
=======================================

``make signoff`` was run at commit 015a355 from an empty build folder: synthesis and the layout flow
rebuilt the routed design of the 1,015-row outline in 10 min 47 s, and ``signoff run signoff/sra.toml
-j 12 --out build/signoff/sra --record`` then ran from 22:54 to 01:35, 2 h 42 min, with nothing on
the pending list. ``make route-gate`` on that build reads the flow's own figures: 230,279 cells and 20
macros, setup +10.1 ps at SS, hold +22.7 / +12.1 ps at SS / FF in both modes, no router violation,
unconnected supply, unrouted net or illegal macro. The run covered both modes at SS, TT and FF:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  bench        15 of 15 items passed, 102 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  crossings    2 of 2 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  macros       11 of 11 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  electrical   13 of 13 items passed, 1731 s
   PASS  parasitics   3 of 3 items passed, 1738 s
   PASS  slack        36 of 36 items passed, 1752 s
   PASS  corners      11 of 11 items passed, 1752 s
   PASS  power        3 of 3 items passed, 1907 s
   PASS  ir           2 of 2 items passed, 2204 s
   PASS  rtl          7 of 7 items passed, 2310 s
   PASS  lvs          7 of 7 items passed, 8461 s
   PASS  exceptions   3 of 3 items passed, 8621 s
   PASS  constrained  19 of 19 items passed, 8624 s
   PASS  clocks       16 of 16 items passed, 8624 s
   PASS  sdc          20 of 20 items passed, 8625 s
   PASS  routing      5 of 5 items passed, 9560 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 142 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

From the report, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +15.3
     - +119.6
     - +173.3
   * - hold slack, func
     - +24.1
     - +18.0
     - +10.5
   * - setup slack, shift
     - +4,594
     - +4,696
     - +4,749
   * - hold slack, shift
     - +24.1
     - +18.0
     - +9.5
   * - port skew of clk (at most 35.7)
     - 11.8
     - 12.1
     - 13.4

The worst setup path at SS runs from the reducer's ``red_lanes[531]`` into the candidate queue; at TT
and FF it is the input path from ``rec_tvalid`` to the enable of ``u_rec_ingress.g_entry[1]``'s clock
gate. The worst hold is the shift mode's ``csr_awaddr[0]`` to ``u_csr_regs.write_select_q[1]`` at FF
(runs/hold_modes.rst). The mean clock arrival at the 1,675 registers on ports of ``clk`` is 324.9 ps
at SS. Power over the bench's ``peak`` run, between its first and last measuring window (803.1 to
3,232.8 ns), is 199.6 mW at TT with all of 959,321 pins annotated, 70.6 mW of it the macros' Liberty
power and the specification's full-access estimates. The static drop at that power is 8.95 mV
(1.28%) on VDD and 8.14 mV (1.16%) on VSS, at most 2.4% each, from the 62 bumps per rail. The router
left no violation, short or open on 237,441 signal nets. DRC found no marker in the rules it judges,
in 208 of 1,036 windows. Coverage is 100% of 1,297 lines and 99.3% of 452 branches. The bench caught
30 of 30 mutants over all modules and 17 of 20 in control logic (runs/mutants.rst). Both planted
faults were caught: the half-depth landing FIFO by ``workload`` (6.9198 records per cycle against
7.99), and one compaction in flight by ``peak`` (a share of 0.5000 against 0.75). The goals read
7.9922 records per cycle and a die of 100,143 um2 against 101,000.

Against the run at commit 8014458, setup at SS gained 2.6 ps and hold at FF 0.1 ps, the die grew by
one row, and the power figure rose from 151.9 to 199.6 mW because it now comes from the ``peak`` run.
runs/signoff.csv holds the 20 figures of this run. The audits, one per mode, started at about 23:23
and reported at 8,621 s. Memory was not logged in this run; ``free`` read 20 GB available while the
audits ran alone, and at least 16 GB while a CI run went on beside them from 00:15 to 00:40.

What the run leaves out, from its notes: the macros' timing and power come from typical views and
estimates, glitch power is not counted, LVS traced the GDS's wires to the cells' pins without
extracting devices, DRC covered 208 windows and did not judge 184,742 markers in 15 rules that stock
blocks break too, the rtl and equiv checks compared only with scan_en low and not the scan outputs,
scan shift was not searched for crossings, and the faults check's project copy lacks 61 built files
of over 1 MB. Scan shift, the four-state reset, memory BIST, power at four loads, IR drop at 1.25
times the peak load and the notch are the project's own checks (``make signoff-checks``).

Earlier whole runs
------------------

At commit 8014458, on the 1,014-row layout, a run gave SIGNOFF PASS with 29 checks in 2 h 48 min:
setup +12.7 ps at SS, hold +24.0 / +9.4 ps at SS / FF, 151.9 mW over the ``workload`` run, an IR drop
of 1.36% on VDD from 55 bumps per rail written for the first outline, and 29 of 30 mutants. Its
audits took about 2 h per mode, under time-outs of five times the default.

The first run that ended, at commit 0c0d8ce on the same 1,014-row layout, also gave SIGNOFF PASS, with 28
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
