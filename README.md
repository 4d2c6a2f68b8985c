# Lignite-SRA

Lignite-SRA is the sort-reduce community-gain accumulator of a graph offload card: one flat ASAP7
block (`sra`) that takes edge records at eight per cycle, sorts each chunk of 16 records on slot and
community in a bitonic network, sums the weights of equal keys, and reports for every vertex of a
batch the community move with the best modularity gain. It runs at 1.4 GHz (714 ps) with 20 SRAM
macros: sixteen for a double-buffered vertex table and four for the spill buffer of vertices of
degree above 16.

![routed layout](runs/sra_routed.png)

The picture is the routed layout of commit 5f508a5 (`make picture`). `make final` at commits 0c0d8ce
and 8014458 rebuilt the same layout from a clean build folder, and that layout is signed off.

## RTL freeze

The RTL was frozen at commit 31bd0c4, with the outline fixed at 1,014 rows: 365.04 x 273.78 um less
a notch of 146.016 x 123.12 um. The sign-off placement report gives die_area_um2 = 99,941, the
rectangle of the die with the notch counted (`signoff run --only placement` on the layout of commit
5f508a5); the L-shaped die itself is 81,963 um2 and its core 79,222 um2. Two RTL changes followed,
each with its reason: 46e20b3 clears the vertex-table wrappers' BIST mismatch flags in reset (the
BIST simulation of the routed netlist read mbist_fail unknown), and 40bcb1d splits the gain lanes'
products into nibbles (the routed design missed 714 ps by 69 ps on them, runs/route_freeze.rst). Any
further RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Sign-off figures come from the whole sign-off run at commit 8014458, which ended SIGNOFF PASS
(runs/signoff_whole.rst, runs/signoff.csv); the run at commit 0c0d8ce gave the same figures. Layout
figures come from the flow of commit 5f508a5, which the rebuilds matched to the tenth of a
picosecond. Other runs are named in the last column and recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 714 ps | +12.7 ps setup (func, SS), +115.5 TT, +169.7 FF | signoff_whole |
| hold, SS and FF | met | +24.0 ps SS, +9.4 ps FF (func) | signoff_whole |
| core clock and hold, flow's own extraction | met | +11.7 ps setup SS, +24.5 / +10.1 ps hold SS / FF | route_nibble |
| global routing overflow, router markers | none | 0 gcell edges over capacity, 0 markers | route_nibble |
| sort network latency | at most 11 cycles | 10 cycles | `make check-sorter-latency` |
| throughput, degrees 1 to 15, average 8 | 8 records per cycle | 8.0000 | testbench `throughput` |
| throughput, workload with spilled vertices | 7.99 records per cycle | 7.9922 | testbench `workload`, which fails below 7.99 |
| SLVT share | at most 25% of cells | 10.0% routed (15.0% synthesized) | `make check-shares-final` |
| starting utilization | 56% | 56.52% in the outline fixed at freeze (open); 56.42% in a trial outline of 1,015 rows | `make check`; outline_1015 |
| flops behind clock gates | at least 92% | 99.89% (51,029 of 51,087) | `make check-shares-final` |
| idle and quarter-load power | 15% and 40% of full load | 3.4% and 31.8% of 103.1 mW | `make check-power` |
| no SRAM enabled while idle | none | 0 of 20 macros clocked or enabled | `make check-power` |
| static IR drop at 1.25 x full load | 3% per rail | VDD 1.54%, VSS 1.26% | `make check-ir` |
| static IR drop at full load, sign-off | 2.4% per rail | 9.55 mV, 1.36% | signoff_whole |
| DRC, kit deck | no class of error beyond a stock block's | 0 in 208 of 1,036 windows | signoff_whole |
| coverage | 90% of lines and branches | 100% and 99.3% | signoff_whole, and CI |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | signoff_whole, and the CI run of commit 8014458 |
| cells | about 85,000 placed | 182,659 synthesized, 227,331 routed (open) | route_nibble |
| hand-off views against the routed layout | every port's slack as flat | within 0.73 ps, both modes at SS, TT and FF | views |

## What is closed and what is open

The design is signed off. The whole sign-off run of the routed layout at commit 8014458, in both
modes at SS, TT and FF, ended SIGNOFF PASS with 29 checks passed, none of them on the pending list,
and the planted fault of the landing FIFO caught (runs/signoff_whole.rst). It took 2 h 48 min on 12
cores, most of it in the timing audit, which searches from each port in turn.

Closed, besides the sign-off: the specification, interface manual and design reviews (doc/), the
reference model and its 36 tests, the full RTL at W = 16 under RTL freeze, the testbench of twelve
runs, the directed cases of the spill manager's landing cache, compaction and drain, the mutant
check, the hand-off views (GDS, LEF, Liberty of both modes at SS, TT and FF, netlists, SPEF and SDC)
held to the routed layout, the constraints of both modes, a proof by equivalence checking of the
synthesized and of the routed netlist against the RTL, and a layout flow to GDS that meets 714 ps
and hold at both corners by the flow's own extraction with no routing overflow and no router marker.
The project's own checks all pass on the routed layout (`make signoff-checks`): scan shift through
all 32 chains, the four-state reset simulation, memory BIST of all 20 macros, power at three loads,
static IR drop at 1.25 times full load, SLVT share, gated flops, sorter latency, the spill cases,
the floorplan and the hand-off views. Each of them has a test target that shows it failing on a bad
input.

Open, each in [signoff/pending](signoff/pending) with its figure, are two of the project's own
targets that the sign-off does not judge: the design has about twice the planned cells (`cells`),
above the 110,000 at which the specification expects a whole sign-off run to fit this machine,
though the whole runs did fit, in 39.6 GB at most. The sign-off's size check passed, since it reads
the locked setting `cells = 170000` as the planned count and bars 1.5 times it; the locked file
itself calls 170,000 the ceiling, twice the plan, and the 181,659 synthesized cells (buffers and
ties aside) are over it. The cells also start at 56.52% of the outline fixed at freeze, against the
planned 56% with 0.5 points of tolerance (`start_utilization`); an outline sized afresh at 1,019
rows routed 13.4 ps short of 714 ps at SS on a record-entry clock gate's enable
(runs/outline_1019.rst). An outline of 1,015 rows starts them at 56.42% and routed with +10.2 ps of
setup slack at SS, hold met at both corners, no overflow and no router marker by the flow's own
figures; sign-off's timing on it met setup in both modes and found one input hold path of the shift
mode 0.2 fs short (runs/outline_1015.rst). It has had no whole sign-off run, so the signed-off
layout keeps the frozen outline; adopting it, with that path repaired, is the next step. Four
mutants survive the bench, each with its reason in runs/mutants.rst. The Liberty views leave the
block's derates out of their clock-to-output and clock tree arcs, as the layout flow's view writer
makes them, so the chip must derate each instance by 5% to time it as sign-off did
(doc/integration.rst); and the LEF's size is the L's bounding box, with the notch free of
obstructions but inside the box.

The signed-off run at commit 8014458 takes in every change since the earlier whole run at commit
0c0d8ce: the faults injected into the macros' simulation models for `csr_bist`, the directed spill
cases, the shares test's faulty copy, the hand-off views, the `workload` run's bar of 7.99 records
per cycle with the planted fault of the landing FIFO, and the longer time-outs. None of them touches
the RTL, constraints or layout. At the same commit and on the same layout, `make signoff-checks
signoff-checks-test` passed: every own check passed, and every test failed its faulty input as it
should. The CI run of that commit (`make ci` from a clean checkout) passed as well.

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
                     # project's own checks on the routed layout and their failing tests
    make signoff-checks  # only the project's own checks on the routed layout
    make handoff     # hand-off views of the routed layout in build/handoff/ (integration notes)
    make check-views # the views held to the layout: each port's slack in the Liberty view against flat
    make picture     # runs/sra_routed.png

`build/` is a work folder; make it a link to a disk with room. Every result rebuilds from the
committed files. `make ci` took 24 minutes on 4 threads from clean checkouts of commits 8014458 and 336b97e,
with an empty HOME.
`make signoff` runs outside CI. Its sign-off run takes 12 cores (`SIGNOFF_CORES`) and took 2 h 48 min,
with up to 39.6 GB of memory in use in the run at commit 0c0d8ce, so it runs alone. At commit
8014458 the own checks and their tests (`make signoff-checks signoff-checks-test`) took 22 minutes
on the routed layout, of which the scan shift through the routed netlist took 4.9 minutes, the IR
analysis 5.2 and the power check 2.2.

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
