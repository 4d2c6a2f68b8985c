Outlines of 1,015 and 1,016 rows, trials to meet the starting utilization
=========================================================================

The outline fixed at RTL freeze (1,014 rows) starts the cells at 56.52%, against 56% with 0.5
points of tolerance, and one of 1,019 rows missed 714 ps by 13.4 ps (outline_1019.rst). Two outlines
in between were run through the whole flow at commit 0987c92, each in a clone with a build folder of
its own, on 4 threads side by side: ``make final OUTLINE_ROWS=N``, then ``make route-gate
OUTLINE_ROWS=N`` and ``make check OUTLINE_ROWS=N``. Neither is signed off, and the outline of the
repository stays at 1,014 rows.

1,015 rows: 365.418 x 274.05 um less a notch of 146.178 x 123.39 um, a core of 79,362 um2, and a
starting utilization of 56.42%, within the tolerance: the floorplan check passed with nothing
listed. Global routing left no edge over capacity, and the routed design meets timing:

.. code-block:: text

   route: slow setup worst 10.2 ps, total 0.0 ps
   route: slow hold worst 22.7 ps, total 0.0 ps
   route: fast setup worst 160.7 ps, total 0.0 ps
   route: fast hold worst 10.1 ps, total 0.0 ps
   route: 0 router violations
   route: 0 unconnected supply nets
   route: 0 unrouted signal nets
   route: 0 illegal macros

The worst setup path at SS is inside the candidate queue, from ``read_row[29]`` to ``head_bank[5]``,
both behind the queue's control clock gate; the input path from ``rec_tvalid`` to the record-entry
clock gate, the worst one in the signed-off layout and in the 1,019-row trial, is not the worst here.
The flow's clock-tree stage had read -8.1 ps at SS; after the routing stages and their repair the
flow reads +10.2 ps.

1,016 rows: 365.742 x 274.32 um, a core of 79,534 um2, 56.30% at the start. The clock-tree stage
read +2.3 ps at SS, but global routing left one gcell edge over capacity, a horizontal edge at
(218.9, 150.5) um by the inner corner of the notch, where ``rec_tvalid`` and ``rec_tready`` pass
with two other nets (capacity 3, usage 4). The flow's check stops there before detailed routing, so
this outline has no routed result.

Sign-off's own timing and layout checks were then run on the 1,015-row layout, in its clone, with
``signoff run signoff/sra.toml -j 8 --only
size,placement,structure,grid,macros,slack,electrical,parasitics,corners,drc,lvs,power,ir,routing``
and an output folder of its own (53 minutes). Thirteen of the fourteen checks passed; ``slack`` failed
one item of 36:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1827 s
         fail hold/shift/FF: -0.000214 ns (at least 0), csr_wdata[1] to u_csr_regs.write_data_q[1]$_DFF_P_/D;
         1 of 104269 endpoints miss, by 0.000214 ns in all
   figures: die_area_um2=1.0014e+05 core_area_um2=97399 cell_area_um2=37241 power_mw=152.49
            setup_slack_ns=0.015282 hold_slack_ns=-0.000214

Setup is met in both modes at every corner (+15.3 ps at SS in ``func``, on a path inside
``u_vertex_best``), and hold in ``func`` (+8.6 ps at FF). The one miss is an input's hold in the
``shift`` mode at FF, by 0.2 fs, from the register port ``csr_wdata[1]``; the flow repairs hold in
the ``func`` mode's constraints only, so a path that is tighter under the ``shift`` mode's input
budgets is not seen by it. Power was 152.5 mW and the static IR drop 1.37% on VDD. The timing audit,
the function checks and the faults were not run on this layout.

What follows: the 1,015-row outline meets the starting utilization, and timing and routing by the
flow's own figures; sign-off's timing finds one input hold path of the ``shift`` mode short by 0.2
fs, which the route repair or the ECO stage has to cover before this outline can be signed off.
Adopting it changes the outline fixed at freeze, for the reason that the floorplan check reports
(``start_utilization``), and needs a new whole sign-off run of about three hours, which did not fit
in the session that ran these trials. Until then the signed-off layout keeps 1,014 rows and
``start_utilization`` stays in signoff/pending.
