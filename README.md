# Lignite-SRA

Lignite-SRA is the sort-reduce community-gain accumulator of a graph offload card: one flat ASAP7
block (`sra`) that takes edge records at eight per cycle, sorts each chunk of 16 records on slot and
community in a bitonic network, sums the weights of equal keys, and reports for every vertex of a
batch the community move with the best modularity gain. It runs at 1.4 GHz (714 ps) with 20 SRAM
macros: sixteen for a double-buffered vertex table and four for the spill buffer of vertices of
degree above 16.

![routed layout](runs/sra_routed.png)

The picture is the routed layout of commit 015a355 (`make picture`), the layout that `make signoff`
rebuilt from an empty build folder and signed off.

## RTL freeze and outline

The RTL was frozen at commit 31bd0c4, with the outline fixed at 1,014 rows. Two RTL changes followed,
each with its reason: 46e20b3 clears the vertex-table wrappers' BIST mismatch flags in reset (the
BIST simulation of the routed netlist read mbist_fail unknown), and 40bcb1d splits the gain lanes'
products into nibbles (the routed design missed 714 ps by 69 ps on them, runs/route_freeze.rst). Any
further RTL change needs a reason from a report, a review or a failing test.

Those changes added about 2,300 cells, and the floorplan check then read the cells starting at 56.52%
of the frozen outline, outside 56% +/- 0.5. The outline was therefore changed after freeze, at commit
73be5af, to 1,015 rows: 365.418 x 274.05 um less a notch of 146.178 x 123.39 um, which starts the
cells at 56.42%. Sign-off's placement report gives die_area_um2 = 100,143, the rectangle of the die
with the notch counted, against the locked goal of at most 101,000 (whole run at commit 015a355);
the L-shaped die itself is 82,106 um2 and its core 79,362 um2 (doc/plan.rst, floorplan).

## Targets and results

Sign-off figures come from the whole sign-off run of `make signoff` at commit 015a355, from an empty
build folder, which ended SIGNOFF PASS with nothing pending (runs/signoff_whole.rst,
runs/signoff.csv). Figures of the project's own checks come from the same `make signoff` unless the
last column names another run; the table of runs is [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 714 ps | +15.3 ps setup (func, SS), +119.6 TT, +173.3 FF | signoff_whole |
| hold, SS and FF, both modes | met | +24.1 ps SS; +10.5 ps FF (func), +9.5 ps FF (shift) | signoff_whole, hold_modes |
| core clock and hold, flow's own extraction | met | +10.1 ps setup SS, +22.7 / +12.1 ps hold SS / FF, both modes | `make route-gate` |
| global routing overflow, router markers | none | 0 gcell edges over capacity, 0 markers | `make route-gate`, signoff_whole |
| sort network latency | at most 11 cycles | 10 cycles | `make check-sorter-latency` |
| throughput, degrees 1 to 15, average 8 | 8 records per cycle | 8.0000 | testbench `throughput` |
| throughput, workload with spilled vertices | 7.99 records per cycle | 7.9922 | testbench `workload`, which fails below 7.99 |
| peak: free sorter slots filled by spill passes | the share that the return rate allows | 0.9111 (82 of 90); the run fails below 0.75 | testbench `peak` |
| SLVT share | at most 25% of cells | 10.65% routed (24,528 of 230,279) | `make check-shares-final` |
| starting utilization | 56% +/- 0.5 | 56.42% | `make check` |
| flops behind clock gates | at least 92% | 99.89% (51,029 of 51,087) | `make check-shares-final` |
| idle and quarter-load power | 15% and 40% of full load | 3.2% and 31.5% of 103.9 mW | `make check-power` |
| no SRAM enabled while idle | none | 0 of 20 macros clocked or enabled | `make check-power` |
| peak standard-cell power | no budget | 130.5 mW, 1.257 times full load | `make check-power` |
| static IR drop at 1.25 x peak load | 3% per rail | VDD 1.56%, VSS 1.37% | `make check-ir` |
| static IR drop at peak load, sign-off | 2.4% per rail | VDD 8.95 mV (1.28%), VSS 8.14 mV (1.16%) | signoff_whole |
| power over the peak run, sign-off | reported | 199.6 mW at TT, 70.6 mW of it macros (estimates) | signoff_whole |
| DRC, kit deck | no class of error beyond a stock block's | 0 in 208 of 1,036 windows | signoff_whole |
| coverage | 90% of lines and branches | 100% and 99.3% | signoff_whole, and CI |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | signoff_whole, and CI |
| cells | about 85,000 (estimate) | 182,659 synthesized, 230,279 placed and routed; by unit in doc/plan.rst | signoff_whole; `scripts/unit_sizes.py` |
| die area, notch counted | at most 101,000 um2 (locked goal) | 100,143 um2 | signoff_whole |
| hand-off views against the routed layout | every port's slack as flat | within 0.77 ps, both modes at SS, TT and FF | views |
| nothing of the block in the notch | none | 0 shapes | `make check-notch` |

## What is closed and what is open

The design is signed off with nothing pending. `make signoff` at commit 015a355 rebuilt the layout
from an empty build folder, and its whole sign-off run, in both modes at SS, TT and FF, ended SIGNOFF
PASS with 29 checks passed, signoff/pending empty and both planted faults caught, in 2 h 42 min on 12
cores (runs/signoff_whole.rst). In the same `make signoff`, every own check passed on that layout and every test target failed its faulty input as it should: the floorplan check, the four-state reset, scan shift through all 32 chains, memory BIST of the routed netlist (mbist_done after 2,564 cycles, and a stuck bit found), sorter latency, the spill cases, SLVT and gated shares, power at four loads, IR drop at 1.25 times the peak load, the hand-off views and the notch (runs/own_checks.rst).

Closed in the last steps: hold is repaired and reported in both modes, and sign-off's timing meets
hold in both with about 10 ps at FF (runs/hold_modes.rst); the outline starts the cells at 56.42%;
the specification gives the synthesized size by unit in place of the estimate; the `peak` case gives
sign-off's power and the IR analyses their activity; a survivor of the mutant draw now fails a count
of spill chunks; the supply bumps that sign-off reads are written for the current floorplan, and the
floorplan check fails when they are not.

Also closed: the specification, interface manual, design reviews and integration notes (doc/), the
reference model and its 37 tests, the full RTL at W = 16 under RTL freeze, the testbench of twelve
runs, the directed cases of the spill manager, the hand-off views (GDS, LEF, Liberty of both modes at
SS, TT and FF, netlists, SPEF and SDC) held to the routed layout, the constraints of both modes,
proofs by equivalence checking of the synthesized and the routed netlist against the RTL, and a
layout flow to GDS with no routing overflow and no router marker. Each own check has a test target
that shows it failing on a bad input.

Open or known, none of them on the pending list:

* The `peak` run's floor of 0.75 lies below the share of 1 that the return rate allows in that case.
  The specification derives both bounds, but the 9% that the landing stage's wait behind a full
  bucket costs was counted in simulation, not derived, so the floor sits between the one- and
  two-compaction bounds rather than at the highest share.
* Three mutants of the control draw survive (99, 100 and 101), each for a reason given in
  runs/mutants.rst; no legal test within the bench's time shows them.
* The Liberty views leave the block's derates out of their clock-to-output and clock tree arcs, as
  the layout flow's view writer makes them, so the chip must derate each instance by 5% to time it as
  sign-off did, and the LEF's size is the L's bounding box, with the notch free of obstructions but
  inside the box (doc/integration.rst).
* The macros have typical timing views and estimated power only, so every figure through them is an
  estimate.
* The own power and IR checks and the hand-off views were also run on a clone of the same layout
  (byte-identical DEF) before the whole run; the figures in doc/power_check.rst, doc/ir_check.rst
  and runs/views.rst are from that clone.
* The flow's own timing of the shift mode reads the AXI4-Lite input paths several ps more generously
  than sign-off (runs/hold_modes.rst), so their hold margin rests on the general 12 ps target.

## Use

The project needs the machine's sign-off command (`signoff`), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and KLayout, Verilator, Python 3 with pytest, and the tools named in
[tools/README.rst](tools/README.rst) for synthesis, layout, simulation and equivalence.

    make ci          # the test command: model tests, sign-off lock, design, bench, coverage and
                     # mutants, the spill cases, the flow to GDS with its gates, floorplan check, the
                     # hand-off views and their check, the proofs of the synthesized and the routed
                     # netlist, early sign-off
    make synth       # synthesized netlist in build/synth/
    make place       # floorplan and placement in build/pnr/
    make final       # clock tree, routing and GDS; make route-gate checks the result
    make signoff     # everything to GDS, the whole sign-off run with its record, then the
                     # project's own checks on the routed layout and their failing tests;
                     # RELEASE=1 runs the sign-off with its release bars
    make signoff-checks  # only the project's own checks on the routed layout
    make handoff     # hand-off views of the routed layout in build/handoff/ (integration notes)
    make check-views # the views held to the layout: each port's slack in the Liberty view against flat
    make check-notch # no shape of the block in the notch, which the LEF cannot draw
    make picture     # runs/sra_routed.png

`build/` is a work folder; make it a link to a disk with room. Every result rebuilds from the
committed files. `make ci` took 25 minutes on 4 threads from clean checkouts of commits ebd7b61 and 6175c24,
with an empty HOME. `make signoff` runs outside CI and alone: at commit 015a355 it took 10 min 47 s
to rebuild the layout from an empty build folder, 2 h 42 min for the sign-off run on 12 cores
(`SIGNOFF_CORES`), and about 35 minutes for the own checks and their tests; an earlier whole run
peaked at 39.6 GB of memory.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface manual, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the SRAM macros' simulation models |
| model/ | reference model, case generator and its tests |
| tests/ | generated testbench cases and the small benches of the project's own checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and hand-off view scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks and the CI gates |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | table of runs, run records and the layout picture |
