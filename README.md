# Lignite-SRA

Lignite-SRA is the sort-reduce community-gain accumulator of a graph offload card: one flat ASAP7
block (`sra`) that takes edge records at eight per cycle, sorts each chunk of 16 records on slot and
community in a bitonic network, sums the weights of equal keys, and reports for every vertex of a
batch the community move with the best modularity gain. It runs at 1.4 GHz (714 ps) with 20 SRAM
macros: sixteen for a double-buffered vertex table and four for the spill buffer of vertices of
degree above 16.

<img src="runs/sra_routed.png" alt="routed layout" width="420">

The routed layout of commit 015a355 (`make picture`), 365 x 274 um with the gather engine's notch at
the north-east corner.

## Targets and results

Since the figures below were measured, the gain stage was changed so that batch ends cost no
candidate cycle (commit df05bd4), the supply bumps moved to the required 50 um pitch with a denser
M8 and M9 mesh (5f9ab9d), and the layout's timing repair prices area lower (4a82452). The layout is
therefore rebuilt, and the figures of the table that come from a layout, a sign-off run or the own
checks describe the earlier layout of commit 015a355 until the whole sign-off run of the new layout
has ended. Its sign-off is open. The testbench figures at df05bd4 are 8.0000 records per cycle in
every case of `throughput`, including the four new cases with one community per record.

Sign-off figures come from the whole sign-off run of `make signoff` at commit 015a355, from an empty
build folder, which ended SIGNOFF PASS with nothing pending (runs/signoff_whole.rst,
runs/signoff.csv). Figures of the project's own checks come from the same `make signoff` unless the
last column names another run; the table of runs is [runs/runs.rst](runs/runs.rst). The release run
at commit 05e246a (tag `v1.0`) rebuilt the same layout and gave the same figures
(runs/release.rst).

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

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, the block as chip integration takes it. Its sign-off is
`make signoff RELEASE=1` from a clean checkout of that commit: the layout is rebuilt from an empty
build folder, the sign-off run applies its release bars, under which nothing may be open, and holds
its main figures within 2% of runs/signoff.csv, and the own checks and their tests follow. The record
of that run, runs/release.rst, can only be written once the run has ended, so it is committed after
the tag.

The figures in the table above come from the whole run of `make signoff` at commit 015a355. Since
that commit only documents (the specification's paragraph on the IR load cases among them), run
records, the notch check and the release switch have changed. Synthesis and the layout flow read none
of them, so the release run rebuilds the same layout.

The release run was made at commit 05e246a, tagged `v1.0`: `make signoff RELEASE=1` from a clean
checkout and an empty build folder ended with exit 0 in 3 h 22 min. The sign-off run gave SIGNOFF
PASS with 30 checks under the release bars, its record check held all 20 figures of
runs/signoff.csv (each within 0.0002%), and every own check passed and every test of them caught
its fault (runs/release.rst). CI passed from a clean checkout of the same commit with an empty
HOME in 27 min 30 s.

Closed at the release: sign-off with nothing pending, all targets of the table, the deliverables
below, and the hand-off views held to the layout. Open: the known weaknesses listed under "What is
open", none of which is on the pending list.

## Deliverables

| Deliverable | Where | Commit | Run that made or checked it |
|---|---|---|---|
| specification | doc/plan.rst, with the interface manual doc/interface.rst | frozen with the RTL at 31bd0c4; last changed at 6175c24 (load cases of the IR analyses) | a document; the model's tests and the testbench hold the design to it |
| reference model | model/ | 6508b69 (peak case added) | its 37 tests in `make ci`, CI from a clean checkout of 6175c24 |
| testbench | tb/, tests/cases/ | 6508b69 (peak case, random runs merged) | sign-off's bench at 015a355: twelve runs, coverage 100% / 99.3%, mutants 30 of 30 and 17 of 20 (runs/signoff_whole.rst) |
| fixed outline | flow/outline.py, OUTLINE_ROWS in flow/config.mk | fixed at 1,014 rows at 31bd0c4; 1,015 rows since 73be5af | floorplan check in `make signoff` at 015a355: cells start at 56.42%, die_area_um2 100,143 |
| database rebuilt from scripts | `make final` (6_final.odb and .gds under build/pnr/results/) | 015a355 | `make signoff` from an empty build folder, layout in 10 min 47 s (runs/signoff_whole.rst); from a clean checkout of 05e246a in 10 min 58 s (runs/release.rst) |
| full-load IR maps of both rails | runs/sra_ir_vdd.png, runs/sra_ir_vss.png | 015a355 layout | `make check-ir`, the `peak` case at 1.25 times: VDD 1.56%, VSS 1.37% (doc/ir_check.rst); the same maps, byte for byte, in the release run at 05e246a (runs/release.rst) |
| power at zero, quarter and full load | doc/power_check.rst | 015a355 layout | `make check-power` from testbench activity: 3.2% and 31.5% of 103.9 mW, peak 130.5 mW (runs/own_checks.rst); the same in the release run at 05e246a (runs/release.rst) |
| scan simulation on the final netlist | `make check-scan-shift` | 015a355 layout | 32 chains of 1,596 to 1,597 flops, none differs (runs/own_checks.rst); the same in the release run at 05e246a (runs/release.rst) |
| memory BIST simulation on the final netlist | `make check-bist-netlist` | 015a355 layout | mbist_done after 2,564 cycles, mbist_fail 0, and a stuck bit found (runs/own_checks.rst); the same in the release run at 05e246a (runs/release.rst) |
| hand-off views | `make handoff` (build/handoff/) | 015a355 layout | `make check-views`: every port within 0.77 ps of flat, both modes at SS, TT and FF (runs/views.rst); the views agree in the release run at 05e246a (runs/release.rst) |
| integration notes | doc/integration.rst | ebd7b61, with the line on the SPEF's single corner added after the release run | measured on the 015a355 layout, as each figure there says |
| sign-off record | runs/signoff_whole.rst, runs/signoff.csv | 015a355 | SIGNOFF PASS, 29 checks, nothing pending |
| release sign-off | runs/release.rst | 05e246a (`v1.0`) | `make signoff RELEASE=1` from a clean checkout: SIGNOFF PASS, 30 checks, figures as recorded; own checks and their tests passed |

## What is open

Known weaknesses, none of them on the pending list:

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
* The hand-off has one SPEF for the three corners, not one per corner: the layout flow extracts
  with the kit's single set of wire resistance and capacitance, and sign-off read the same wire
  capacitance, 293.2 pF, at SS, TT and FF (release run). A chip that derates wires by corner must
  do so itself.
* The macros have typical timing views and estimated power only, so every figure through them is an
  estimate.
* The own power and IR checks and the hand-off views were first run on a clone of the same layout
  (byte-identical DEF); the figures in doc/power_check.rst, doc/ir_check.rst and runs/views.rst are
  from that clone, and `make signoff` at 015a355 gave the same figures.
* The flow's own timing of the shift mode reads the AXI4-Lite input paths several ps more generously
  than sign-off (runs/hold_modes.rst), so their hold margin rests on the general 12 ps target.
* Hold at FF is met by 9.5 ps in the block alone. The block was not timed flat inside a top here,
  so the chip should time its instances flat, with both netlists and SPEF, before tape-out.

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
                     # RELEASE=1 runs the sign-off with its release bars and holds its
                     # figures to runs/signoff.csv
    make signoff-checks  # only the project's own checks on the routed layout
    make handoff     # hand-off views of the routed layout in build/handoff/ (integration notes)
    make check-views # the views held to the layout: each port's slack in the Liberty view against flat
    make check-notch # no shape of the block in the notch, which the LEF cannot draw
    make picture     # runs/sra_routed.png

`build/` is a work folder; make it a link to a disk with room. Every result rebuilds from the
committed files. `make ci` took 25 minutes on 4 threads from clean checkouts of commits ebd7b61 and 6175c24,
and 27 min 30 s and 22 min 3 s from clean checkouts of 05e246a and 40e5a24, with an empty HOME. `make signoff` runs outside CI and alone: at commit 015a355 it took 10 min 47 s
to rebuild the layout from an empty build folder, 2 h 42 min for the sign-off run on 12 cores
(`SIGNOFF_CORES`), and about 35 minutes for the own checks and their tests; an earlier whole run
peaked at 39.6 GB of memory. With `RELEASE=1` at commit 05e246a the three parts took 10 min 58 s,
2 h 44 min 55 s and 26 min 30 s (runs/release.rst).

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
