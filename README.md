# Lignite-SRA

Lignite-SRA is the sort-reduce community-gain accumulator of a graph offload card: one flat ASAP7
block (`sra`) that takes edge records at eight per cycle, sorts each chunk of 16 records on slot and
community in a bitonic network, sums the weights of equal keys, and reports for every vertex of a
batch the community move with the best modularity gain. It runs at 1.4 GHz (714 ps) with 20 SRAM
macros: sixteen for a double-buffered vertex table and four for the spill buffer of vertices of
degree above 16.

![placed layout](runs/sra_placed.png)

## Targets and results

The design is not signed off: no whole sign-off run has been made yet. Figures come from the runs
named in the last column, recorded in [runs/runs.rst](runs/runs.rst). The RTL of every figure is that
of the current commit; the layout figures come from the flow of commit 449bc9a (route_gap3) and of
commit a8d729f (route_overflow), which differ only in the gap between back-to-back macros.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 714 ps | +1.2 ps routed, flow's extraction, not signed off | route_gap3 |
| hold, SS and FF | met | +25.7 and +10.2 ps routed | route_gap3 |
| global routing overflow, router markers | none | 0 and 0 | route_gap3 |
| sort network latency | at most 11 cycles | 10 cycles | `make check-sorter-latency` |
| throughput, degrees 1 to 15, average 8 | 8 records per cycle | 8.0000 | testbench `throughput` |
| throughput, workload with spilled vertices | 7.99 records per cycle | 7.9922 | testbench `workload` |
| SLVT share | at most 25% of cells | 10.6% placed | route_overflow |
| starting utilization | 56% | 56.0% | route_gap3 |
| flops behind clock gates | at least 92% | 99.88% (50,133 of 50,191) | place_final, `make check-shares` |
| idle and quarter-load power | 15% and 40% of full load | not measured | |
| no SRAM enabled while idle | none | not measured | |
| static IR drop at 1.25 x full load | 3% per rail | not measured | |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | CI, commit a8d729f |
| cells | about 85,000 placed | 183,035 synthesized, 226,854 routed (open) | route_gap3 |

## What is closed and what is open

Closed: the specification, interface manual and three design reviews (doc/), the reference model and
its 36 tests, the full RTL at W = 16, the testbench of twelve runs that all pass, the mutant check,
the constraints of both modes (the early sign-off run passes lock, sdc, constrained and exceptions),
a proof by equivalence checking that the synthesized netlist equals the RTL, and a layout flow to GDS
whose routed design meets 714 ps and hold at both corners by the flow's own extraction, with no
routing overflow and no router marker.

Open, each listed with its figure in [signoff/pending](signoff/pending): the design has about twice
the planned cells, above the size at which a whole sign-off run is known to fit this machine; the
memory BIST on the synthesized netlist leaves the fail pin unknown; and four cases of the last design
review are not settled. The routed timing is the flow's own, with 1.2 ps of margin, and no sign-off
run has judged it. Power, IR drop, the whole sign-off run, coverage and RTL freeze have not been done.

## Use

The project needs the machine's sign-off command (`signoff`), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and KLayout, Verilator, Python 3 with pytest, and the tools named in
[tools/README.rst](tools/README.rst) for synthesis, layout, simulation and equivalence.

    make ci          # the test command: model tests, sign-off lock, design, bench and mutants,
                     # the flow to GDS with its gates, floorplan check, equivalence, early sign-off
    make synth       # synthesized netlist in build/synth/
    make place       # floorplan and placement in build/pnr/
    make final       # clock tree, routing and GDS; make route-gate checks the result
    make checks      # the project's own checks: reset X, scan shift, sorter latency, shares, BIST
    make picture     # runs/sra_placed.png

`build/` is a work folder; make it a link to a disk with room. Every result rebuilds from the
committed files. `make ci` took about an hour on 4 threads from a clean checkout, 18 minutes of it in
the early sign-off run.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface manual, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the SRAM macros' simulation models |
| model/ | reference model, case generator and its tests |
| tests/ | generated testbench cases and the small benches of the project's own checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree and routing scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks and the CI gates |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | table of runs, run records and the layout picture |
