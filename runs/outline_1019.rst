Outline of 1,019 rows, a trial to meet the starting utilization
===============================================================

The floorplan check reads a starting utilization of 56.52% in the outline fixed at RTL freeze (1,014
rows), against 56% with 0.5 points of tolerance, since two RTL changes after the freeze added about
2,300 cells. Sized afresh from the same netlist, the outline comes out at 1,019 rows, 366.822 x
275.13 um with a notch of 146.718 x 123.93 um, and 55.98%. ``make final OUTLINE_ROWS=1019`` ran the
whole flow on it at commit ad45f3f, in a build folder of its own, on 4 threads, followed by ``make
route-gate``.

.. code-block:: text

   route: slow setup worst -13.4 ps, total -246.7 ps
   route: slow hold worst 27.6 ps, total 0.0 ps
   route: fast setup worst 150.8 ps, total 0.0 ps
   route: fast hold worst 10.1 ps, total 0.0 ps
   route: 0 router violations
   FAIL route: slow setup slack -13.4 ps is negative and route_setup_slack is not pending

The worst path is the same as in the signed-off layout (+11.7 ps there): from ``rec_tvalid`` through
the record ingress's entry logic to the enable of the clock gate ``u_rec_ingress.g_entry[1].u_entry_gate``.
That gate sits near the root of the tree and gets the clock about 169 ps before the mean arrival that
the 290 ps input budget counts from, in both layouts (186.5 against 355.7 ps here, 198.4 against
365.6 ps there). The difference is the input path itself: 184.7 ps through ten inverters here,
159.2 ps there, for about the same distance from the pin to the gate (57 by 27 um here, 53 by 28 um
there).

Decision: the outline stays at the 1,014 rows fixed at freeze, and ``start_utilization`` stays in
signoff/pending. Moving it would need closure work on this boundary path and a new whole sign-off run
of about three hours, for 0.52 points of utilization.
