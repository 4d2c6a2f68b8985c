Own checks of the signed-off layout
===================================

``make signoff`` at commit 015a355 ran the project's own checks and their tests on the layout that it
had rebuilt from an empty build folder, right after the whole sign-off run (runs/signoff_whole.rst).
Every check passed and every test failed its faulty input as it should; the make ended with exit 0.
The checks and tests took about 35 minutes on 4 threads. Lines from the log:

.. code-block:: text

   floorplan check: passed (0 faults, 0 listed)
   reset_x: 608 cycles checked, 13 outputs, 0 unknown samples
   scan_chains: traced lengths 1596 to 1597, 15 chains invert, 17 keep polarity
   scan_shift: 32 chains of 1596 to 1597 flops, at least 256 bits compared on each, 0 chains differ
   bist: mbist_done after 2564 cycles, mbist_fail 0
   bist: bit 5 of bist_netlist_tb.dut.u_vertex_table.buffers[0].banks[0].u_sram.u_macro is stuck at 1
   bist: mbist_done after 2564 cycles, mbist_fail 1
   sorter_latency: 64 chunks, input register to output register 10 to 10 cycles, limit 11
   spill_cases: PASS
   SLVT share (%)                                    10.65  at most 25
   clock-gated share (%)                             99.89  at least 92
   power_loads: peak standard-cell power 130.545 mW (sequential 60.906 mW, combinational 35.964 mW, clock 33.675 mW; macros 10.596 mW left out)
   power_loads: PASS idle 3.2% and quarter load 31.5% of full load (103.890 mW), no macro enabled at idle
   ir_check: PASS VDD 1.56%, VSS 1.37% against 3% at 1.25x load, all bumps, analysis 292 s
   view check: the views agree with the layout (tolerance 2.0 ps)
   notch_check: PASS nothing of the block lies in the notch

Tests, each on a faulty input:

.. code-block:: text

   check-reset-x-test: the missing reset was caught
   check-scan-shift-test: the cut and the swapped link were caught
   check-bist-netlist-test: the stuck bit was caught
   check-sorter-latency-test: the low limit was caught
   check-spill-cases-test: the words taken at the reads were caught
   check-shares-test: the three faults were caught
   check-power-test: the full-load activity at idle was caught
   check-ir-test: the single bump per rail was caught
   check-views-test: the slow view at the fast corner, the obstructed notch and the covered pins were caught
   check-notch-test: the filler cell in the notch was caught

The scan shift and the BIST runs are simulations of the final routed netlist without delays. The
power, IR, views and notch figures match those measured before on a clone of the same layout.
