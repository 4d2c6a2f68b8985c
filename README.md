# Lignite-SRA

Lignite-SRA is the sort-reduce community-gain accumulator of a graph offload card: one flat ASAP7
block (`sra`) that takes edge records at eight per cycle, sorts each chunk of 16 records on slot and
community in a bitonic network, sums the weights of equal keys, and reports for every vertex of a
batch the community move with the best modularity gain. It runs at 1.4 GHz (714 ps) with 20 SRAM
macros: sixteen for a double-buffered vertex table and four for the spill buffer of vertices of
degree above 16.

![placed layout](runs/sra_placed.png)

## Targets and results

Figures come from the runs named in the last column, at commit given in
[runs/runs.rst](runs/runs.rst). Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 714 ps, WNS >= 0 | open | placement run |
| sort network latency | at most 11 cycles | 10 cycles by construction, asserted per rank | RTL |
| throughput, degrees 1 to 16, average 8 | 8 records per cycle | 8.0000 | testbench `throughput` |
| throughput, workload with spilled vertices | 7.99 records per cycle | 7.5165 (open) | testbench `workload` |
| SLVT share | at most 25% of cells | 13.6% at synthesis | synthesis |
| starting utilization | 56% | open | floorplan |
| idle and quarter-load power | 15% and 40% of full load | not measured | |
| flops behind clock gates | at least 92% | not measured | |
| static IR drop at 1.25 x full load | 3% per rail | not measured | |
| cells | about 85,000 placed | 161,915 synthesized (open) | synthesis |

## What is closed and what is open

Closed: the specification, interface manual and both design reviews (doc/), the reference model and
its 28 tests, the full RTL at W = 16, the testbench of twelve runs, the constraints of both modes
(the early sign-off run passes lock, sdc, constrained and exceptions), and a proof by equivalence
checking that the synthesized netlist equals the RTL.

Open, each listed in [signoff/pending](signoff/pending): the `csr_bist` run fails, the workload run
reaches 7.52 of 7.99 records per cycle, the synthesized design has about twice the planned cells
and misses 714 ps, and the layout stops at placement.

## Use

The project needs the machine's sign-off command (`signoff`), OpenROAD-flow-scripts with the ASAP7
platform, Verilator, Python 3 with pytest, and the tools named in [tools/README.rst](tools/README.rst)
for synthesis, layout, simulation and equivalence.

    make ci          # the test command: model tests, sign-off lock, design and bench, flow to placement, checks
    make synth       # synthesized netlist in build/synth/
    make place       # floorplan and placement in build/pnr/
    make picture     # runs/sra_placed.png

`build/` is a work folder; make it a link to a disk with room. Every result rebuilds from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (plan.rst), interface manual, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and the SRAM macros' simulation models |
| model/ | reference model, case generator and its tests |
| tests/cases/ | generated testbench cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | floorplan, pins, macros, power grid, scan and placement scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | table of runs, run records and the layout picture |
