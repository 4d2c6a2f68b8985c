# Lignite-SRA

Lignite-SRA is the sort-reduce community-gain accumulator of a graph offload card: one flat ASAP7
block (`sra`) that takes edge records at eight per cycle, sorts each chunk of 16 records on slot and
community in a bitonic network, sums the weights of equal keys, and reports for every vertex of a
batch the community move with the best modularity gain. It runs at 1.4 GHz (714 ps) with 20 SRAM
macros: sixteen for a double-buffered vertex table and four for the spill buffer of vertices of
degree above 16.

<img src="runs/sra_routed.png" alt="routed layout" width="420">

The routed layout of the RTL of commit 3390163 (`make picture`), 365 x 274 um with the gather engine's notch at
the north-east corner.

## Targets and results

Sign-off figures come from the whole sign-off run of `make signoff` started at commit 3390163 on the
layout of its RTL, which ended SIGNOFF PASS with 29 checks and no sign-off item pending
(runs/signoff_bist_drop.rst, runs/signoff.csv). Figures of the project's own checks come from the same
`make signoff`, which ran every own check and the tests of those checks on the same build with the
pending rows of commit fa7c7ce, and passed, unless the last column names another run. The table of
runs is [runs/runs.rst](runs/runs.rst).

This layout differs from that of release 1.0: the gain stage no longer loses cycles at batch ends
(commit df05bd4), the supply bumps stand at the required 50 um pitch with a denser M8 and M9 mesh
(5f9ab9d), the layout's timing repair prices area lower (e020b8e, 4a82452), the record input keeps
line rate when the degrees vary (the candidate queue's stall counts only the entries it holds, the
descriptor ingress writes the vertex table through two write registers, and the floorplan's
pin-channel mouths are 6 um, fd208b1), and a memory BIST request no longer hangs the block when the
descriptors run two batches ahead of the records: the run drops every batch that the record input has
not begun, and the descriptor ingress drops the beats of such a batch instead of waiting for a table
buffer that only a dropped batch holds (3390163; doc/interface.rst, memory BIST row). runs/batch_end.rst,
runs/line_mixed.rst and runs/bist_drop.rst give the cause, fix and trials of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 714 ps | +11.0 ps setup (func, SS), +125.1 TT, +182.9 FF | signoff_bist_drop |
| hold, SS and FF, both modes | met | +25.7 ps SS; +11.0 ps FF (both modes) | signoff_bist_drop |
| core clock and hold, flow's own extraction | met | +8.2 ps setup SS, +26.8 / +12.1 ps hold SS / FF; the placement stage ends at +12.9 ps | layout flow's final report, `make final` and CI of fa7c7ce |
| global routing overflow, router markers | none | 0 gcell edges over their tracks, 0 markers | signoff_bist_drop |
| sort network latency | at most 11 cycles | 10 cycles | `make check-sorter-latency` |
| throughput, one community per record: 64 vertices a batch (degrees 9 and 8), 1,024 (degree 8), and 64 to 263 (degrees 1 to 15 in pairs that sum to 16); descriptors two batches ahead or started with the records | 8 records per cycle | 8.0000 in all six runs; every beat offered from the third batch on is taken, which the run requires | testbench `throughput`, in signoff_bist_drop |
| throughput, degrees 1 to 15, average 8 | 8 records per cycle | 8.0000, held to the same rule | testbench `throughput` |
| throughput, workload with spilled vertices | 7.99 records per cycle | 7.9922 | testbench `workload`, which fails below 7.99 |
| last record beat to last result, no spilled vertex | at most 31 cycles, given in the specification | 28 to 31 cycles over the seven runs; the run fails above 31 | testbench `throughput` |
| peak: free sorter slots filled by spill passes | the share that the return rate allows | 0.9111 (82 of 90); the run fails below 0.75 | testbench `peak` |
| memory BIST with traffic, descriptors up to two batches ahead | the run starts once the kept batches have drained | `mbist_done` 2,571 cycles after the records' last result, 2,680 to 2,682 after a request between batches; the scenes fail beyond 3,000 | testbench `csr_bist` (its `bist_drop` scenes) |
| SLVT share | at most 25% of cells | 11.31% routed (25,986 of 229,853) | `make check-shares-final` |
| starting utilization | 56% +/- 0.5 | 56.45% | `make check` |
| flops behind clock gates | at least 92% | 99.88% (51,186 of 51,245) | `make check-shares-final` |
| idle and quarter-load power | 15% and 40% of full load | 3.8% and 32.1% of 106.0 mW | `make check-power` |
| no SRAM enabled while idle | none | 0 of 20 macros clocked or enabled | `make check-power` |
| peak standard-cell power | no budget | 133.1 mW, 1.256 times full load | `make check-power` |
| static IR drop at 1.25 x peak load, bumps at 50 um | 3% per rail | VDD 2.09%, VSS 2.33% | `make check-ir` |
| static IR drop at peak load, sign-off | 2.4% per rail | VDD 12.6 mV (1.79%), VSS 14.2 mV (2.03%) | signoff_bist_drop |
| power over the peak run, sign-off | reported | 202.2 mW at TT, with the macros' estimates | signoff_bist_drop |
| DRC, kit deck | no class of error beyond a stock block's | 0 judged markers in 208 of 1,036 windows | signoff_bist_drop |
| coverage | 90% of lines and branches | 100% of lines and 99.4% of branches | signoff_bist_drop, and CI |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff_bist_drop, and CI |
| cells | about 85,000 (estimate) | 181,310 synthesized besides the macros, 229,853 placed and routed; by unit in doc/plan.rst | signoff_bist_drop; `scripts/unit_sizes.py` |
| die area, notch counted | at most 101,000 um2 (locked goal) | 100,143 um2 | signoff_bist_drop |
| hand-off views against the routed layout | every port's slack as flat, within 2 ps | every port within 0.77 ps but `res_tready`, listed in signoff/pending: its hold in both modes 2.14 to 3.74 ps below flat (view pessimistic, bound 4 ps) | `make check-views`, runs/views.rst |
| nothing of the block in the notch | none | 0 shapes | `make check-notch` |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, the block as chip integration takes it. Its sign-off is
`make signoff RELEASE=1` from a clean checkout of that commit: the layout is rebuilt from an empty
build folder, the sign-off run applies its release bars, under which nothing may be open, and holds
its main figures within 2% of runs/signoff.csv, and the own checks and their tests follow. The record
of that run, runs/release.rst, can only be written once the run has ended, so it is committed after
the tag.

Release 1.0 holds the layout of commit 015a355, whose figures are in runs/signoff_whole.rst and
runs/release.rst. Since commit 015a355 only documents, run records, the notch check and the release
switch had changed up to the tag, so the release run rebuilt that layout. The table above is of the
later layout, which is not released: on release 1.0 the record input loses two or three cycles at
every batch end when each record names its own community, and its IR figures rest on bumps at half
the required pitch.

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
| specification | doc/plan.rst, with the interface manual doc/interface.rst | frozen with the RTL at 31bd0c4; last changed at 3390163 (memory BIST rule in the interface manual) and at fa7c7ce (cell counts of the netlist of 3390163) | a document; the model's tests and the testbench hold the design to it |
| reference model | model/ | 3390163 (cases `bist_ahead` and `bist_between` added to the case generator) | its 37 tests, passed in the CI run of fa7c7ce |
| testbench | tb/, tests/cases/ | 3390163 (`bist_drop` scenes at the end of `csr_bist`) | sign-off's bench in signoff_bist_drop: twelve runs, 100% of lines and 99.4% of branches, 30 of 30, 18 of 20, three fault patches caught (runs/signoff_bist_drop.rst) |
| fixed outline | flow/outline.py, OUTLINE_ROWS in flow/config.mk | fixed at 1,014 rows at 31bd0c4; 1,015 rows since 73be5af | floorplan check in signoff_bist_drop: cells start at 56.45% |
| database rebuilt from scripts | `make final` (6_final.odb and .gds under build/pnr/results/) | 3390163 | `make final` from synthesis in 16 min; CI of fa7c7ce from an empty build folder gave the same routed DEF byte for byte (runs/signoff_bist_drop.rst) |
| full-load IR maps of both rails | runs/sra_ir_vdd.png, runs/sra_ir_vss.png, method and figures in doc/ir_check.rst | 3390163 layout | `make check-ir`, the `peak` case at 1.25 times with bumps at 50 um: VDD 2.09%, VSS 2.33% |
| power at zero, quarter and full load | doc/power_check.rst | 3390163 layout | `make check-power` from testbench activity: 3.8% and 32.1% of 106.0 mW, peak 133.1 mW |
| scan simulation on the final netlist | `make check-scan-shift` | 3390163 layout | 32 chains of 1,601 to 1,602 flops, none differs |
| memory BIST simulation on the final netlist | `make check-bist-netlist` | 3390163 layout | mbist_done after 2,564 cycles, mbist_fail 0, and a stuck bit found |
| hand-off views | `make handoff` (build/handoff/) | 3390163 layout | `make check-views` passes with the listed differences of `res_tready` hold in both modes, 2.14 to 3.74 ps below flat (tolerance 2 ps, pending bound 4 ps); every other port within 0.77 ps (runs/views.rst) |
| integration notes | doc/integration.rst | 3119f8c | measured on the 3390163 layout, as each figure there says, a few on earlier layouts |
| sign-off record | runs/signoff_bist_drop.rst, runs/signoff.csv | 3390163 | SIGNOFF PASS, 29 checks, no sign-off item pending |
| sign-off record of the mixed-degree layout | runs/signoff_line_mixed.rst | fd208b1 | SIGNOFF PASS, 29 checks, no sign-off item pending |
| sign-off record of the previous layout | runs/signoff_batch_end.rst | 3ce718d | SIGNOFF PASS, 29 checks, nothing pending |
| sign-off record of release 1.0 | runs/signoff_whole.rst | 015a355 | SIGNOFF PASS, 29 checks, nothing pending |
| release sign-off | runs/release.rst | 05e246a (`v1.0`) | `make signoff RELEASE=1` from a clean checkout: SIGNOFF PASS, 30 checks, figures as recorded; own checks and their tests passed |

## What is open

Open, and listed in signoff/pending (the project's own rows, which sign-off ignores):

* `view_func_res_tready_hold` and `view_shift_res_tready_hold`: on the layout of commit 3390163 the
  timing views of both modes read `res_tready`'s hold slack 3.44 ps (SS), 3.74 ps (TT) and 2.14 ps
  (FF) below flat timing of the routed block, against the view check's tolerance of 2 ps, with the
  view the pessimistic side. At SS the view's hold table lies a constant 3.44 ps (data rising) and
  2.26 ps (data falling) above flat timing at input slews of 0, 40 and 160 ps, so the offset comes
  from the layout tool's timing-view writer; it is not traced further and the view is not mended
  (runs/views.rst). The check reports the six differences and passes with them only while each stays
  within its row's 4 ps and on the pessimistic side, and fails on a row that no longer matches. On the
  fd208b1 layout the writer's difference was at `rec_tvalid` in `shift` instead (4.35 ps SS), traced to
  a 48-cell cut (tools/README.rst); its row no longer matched on this layout and is gone.
* `place_setup_slack` was listed while the placement stage of the fd208b1 layout ended at -0.4 ps;
  the layout of the newer RTL ends placement at +12.9 ps in the flow's timing, so the row is gone.

CI of commit 3119f8c, which holds the figures of this README, passed from a clean clone with an
empty HOME in 35 min (20:39 to 21:14 on 2026-12-24), with the same checks and results as that of
fa7c7ce. CI of commit fa7c7ce from a clean clone with an empty HOME passed in 32 min (19:30 to 20:02 on
2026-12-24): model tests, function checks, the layout with the same routed DEF as the sign-off build
(+8.2 ps setup SS, +12.1 ps hold FF), both gates, the floorplan and view checks with their tests, both
proofs and the early sign-off. Commit 3119f8c changed only documents, run records and the IR maps, and the commit after it only
this paragraph. CI of commit 3390163 had stopped at the view check,
before the `res_tready` rows existed (runs/signoff_bist_drop.rst).

The layout of 3390163 is a full rebuild from synthesis; no ECO or metal patch was used for it, and
the tree holds none.

Known weaknesses:

* The `peak` run's floor of 0.75 lies below the share of 1 that the return rate allows in that case.
  The specification derives both bounds, but the 9% that the landing stage's wait behind a full
  bucket costs was counted in simulation, not derived, so the floor sits between the one- and
  two-compaction bounds rather than at the highest share.
* Two mutants of the control draw survive at 3390163, as at fd208b1, 99 (the reset term of a queue entry's clock
  gate) and 100 (a carry of an event counter), for the reasons that runs/mutants.rst gives; no legal
  test within the bench's time shows them.
* The last-result figure of at most 31 cycles is measured over the testbench's runs and twelve
  further draws, not derived.
* The Liberty views leave the block's derates out of their clock-to-output and clock tree arcs, as
  the layout flow's view writer makes them, so the chip must derate each instance by 5% to time it as
  sign-off did, and the LEF's size is the L's bounding box, with the notch free of obstructions but
  inside the box (doc/integration.rst).
* The hand-off has one SPEF for the three corners, not one per corner: the layout flow extracts
  with the kit's single set of wire resistance and capacitance, and sign-off read the same wire
  capacitance at SS, TT and FF (326.1 pF on the 3390163 layout). A chip that derates wires by corner
  must do so itself.
* The macros have typical timing views and estimated power only, so every figure through them is an
  estimate.
* The IR margin is small with the bumps at 50 um: the block takes about 70% (VDD) and 78% (VSS) of
  the 3% budget at 1.25 times peak. M8 and M9 are already near the kit's widest straps.
* The flow's own timing of the shift mode reads the AXI4-Lite input paths several ps more generously
  than sign-off (runs/hold_modes.rst), so their hold margin rests on the general 12 ps target.
* Hold at FF is met by 11.0 ps (both modes) in the block alone. The block was not timed
  flat inside a top here, so the chip should time its instances flat, with both netlists and SPEF,
  before tape-out.

## RTL freeze and outline

The RTL was frozen at commit 31bd0c4, with the outline fixed at 1,014 rows. Two RTL changes followed,
each with its reason: 46e20b3 clears the vertex-table wrappers' BIST mismatch flags in reset (the
BIST simulation of the routed netlist read mbist_fail unknown), and 40bcb1d splits the gain lanes'
products into nibbles (the routed design missed 714 ps by 69 ps on them, runs/route_freeze.rst). A
third, df05bd4, after release 1.0, lets batch ends and last pieces cost the gain stage no cycle (the
new line-rate cases of the testbench failed on the RTL before it, runs/batch_end.rst); it adds 349
cells and starts the cells at 56.50%, inside 56% +/- 0.5. A fourth, after the sign-off of 3ce718d,
counts only held entries in the candidate queue's stall and adds a second descriptor write register
(the new case `line_mixed` of `throughput` failed on the RTL before it, runs/line_mixed.rst); its
synthesis gave 181,906 cells besides the 20 macros, 51,244 of them flops, and started the cells at 56.49%. A
fifth, 3390163, drops the descriptor beats of batches that a memory BIST run drops (the new
`bist_drop` scenes of `csr_bist` failed on the RTL before it, runs/bist_drop.rst); its synthesis gives
181,310 cells, 51,245 of them flops, and starts the cells at 56.45%. Any further RTL change needs a
reason from a report, a review or a failing test.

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
committed files. `make ci` took 22 to 32 minutes on 4 threads from clean checkouts of earlier
commits, and 46 minutes at 3560c35.
`make signoff` runs outside CI and alone: at commit fd208b1 it took 20 min 40 s to redo the layout
from synthesis, 2 h 56 min for the sign-off run on 12 cores (`SIGNOFF_CORES`) and 34 minutes for the
own checks and their tests; started at 3390163 on a built layout, 3 h 20 min for the sign-off run and
34 minutes for the own checks; earlier whole runs peaked at 39.6 GB of memory, so nothing heavy may run
beside one.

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
