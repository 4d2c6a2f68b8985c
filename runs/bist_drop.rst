Memory BIST with the descriptors two batches ahead, and the new layout
=====================================================================

The fault
---------

A memory BIST request while the descriptor input ran two batches ahead of the records hung the block
at commit 123407f: the run never started, and neither stream input took a beat again until a core
reset. Under the hold, the descriptor ingress kept its port open until the end of the batch that the
port was in, and the idle term that starts the run waited for that end and for the ingress register
to empty. With the port in batch b + 3, its beats waited in the ingress register for the table
buffer of batch b + 1, which is freed only when b + 1 completes, and the record input, closed at the
end of batch b, never begins b + 1. So the buffer was never freed, the port never reached its batch
end, and the idle term never rose.

The mend (commit 3390163)
-------------------------

The record input begins no batch from the second cycle of the hold on, since its ready is a register
that has then seen the hold. From that cycle the run keeps exactly the batches before the record
port's next batch number, and that one while the port is in it; every later batch is dropped. The top
level compares the descriptor ingress's expected batch with that number (the expected batch lies at
most two ahead of it and two behind it, so the sign of the 8-bit difference decides) and, under a
hold that has lasted a cycle, tells the ingress to drop the expected batch. The ingress then consumes
a beat of that batch in sequence instead of writing it: the expected number advances on its tlast,
and it is not counted as a discarded beat. The port still closes at its batch end, so the beat that
the host offers afterwards is the next batch's first, and a batch sent again from ``RESTART_BATCH``,
even under the dropped batch's own number, is taken whole and once. The one-cycle wait matters: a
record beat taken in the first cycle of the hold may begin a batch, which is then kept.

The idle term is unchanged. It still waits for the descriptor port's batch end and an empty ingress,
which the drop now brings about.

Testbench
---------

The ``csr_bist`` run of the testbench ends with five ``bist_drop`` scenes, each from a reset of both
domains with ``RESTART_BATCH`` 0 and ``IRQ_ENABLE`` 0 and ``res_tready`` always high (``+test=bist_drop``
runs them alone, ``+bist_scene=N`` one of them):

1. case ``bist_ahead`` (batches 0 to 3 of 163, 71, 1 and 24 vertices of degree 8, then 10 and 11):
   descriptors in every cycle and records in about one cycle in twenty, until batch 3's first
   descriptor is taken with ``desc_tready`` low after it; 25 cycles later ``RESTART_BATCH`` 10 and
   ``BIST_START``, then records in every cycle;
2. the same with a rising edge of ``mbist_start``;
3. case ``bist_between`` (batches 0 to 3 of 20 to 80, 2 to 80, 2 to 80 and 20 to 80 vertices of
   degrees 1 to 16, then 10 and 11): batch 0 whole and its results out, then descriptors until the
   input stops with two of batch 3 taken, and no record of batch 1 offered; then ``RESTART_BATCH`` 10
   and ``BIST_START``;
4. the same with ``mbist_start``;
5. scene 1 with ``RESTART_BATCH`` 3, the dropped batch, which the host sends again.

A scene fails when ``mbist_done`` has not risen within 3,000 cycles of batch 0's last result (scenes
1, 2 and 5) or of the request (3 and 4), when an input takes a beat of another batch than the one it
is in between the request and ``mbist_done``, or when a result of a dropped batch leaves. After the run
the host's offered beat is taken and the host goes on from ``RESTART_BATCH``; the scene then needs
every result of the batches sent again, correct and in order, and every counter as the bench counts
it. Runs of the simulator on this machine (``scripts/run_sim.py``, testbench of commit 3390163):

.. list-table::
   :header-rows: 1

   * - Scene
     - RTL of commit 123407f
     - RTL of commit 3390163
   * - 1
     - fails at cycle 3,505: no ``mbist_done`` within 3,000 cycles of batch 0's last result
     - passes, ``mbist_done`` 2,571 cycles after batch 0's last result
   * - 2
     - fails at cycle 3,501, the same
     - passes, 2,571 cycles
   * - 3
     - fails at cycle 3,311: no ``mbist_done`` within 3,000 cycles of the request
     - passes, 2,682 cycles after the request
   * - 4
     - fails at cycle 3,307, the same
     - passes, 2,680 cycles
   * - 5
     - fails at cycle 3,505, as scene 1
     - passes, 2,571 cycles, and batch 3 sent again gives every result

The whole ``csr_bist`` run on the RTL of commit 123407f fails in scene 1 (cycle 28,119). A fault patch
that turns the drop off (tests/faults/bist_no_drop.patch) must fail bench run ``csr_bist``; sign-off's
fault check runs it. ``signoff run --only lock,design,bench,coverage,mutants,faults`` on commit 3390163
passed: 15 bench items, coverage, the mutants as before (survivors 99 and 100), and the three fault
patches. The bench limits the number of runs to twelve, so the scenes sit in ``csr_bist`` rather
than in a run of their own.

The new layout
--------------

``make final`` rebuilt the layout of the RTL of commit 3390163 from synthesis in this build folder
(15:49 to 16:05 on 2026-12-24, 4 threads). The layout scripts are those of fd208b1; the commits
between changed only the hand-off views' check and tools/. The flow's own timing, from its final
report:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - placement (fd208b1)
     - -0.4
     - 
     - 
   * - placement (3390163)
     - +12.9
     - +21.4 (ideal clocks)
     - 
   * - routed (fd208b1)
     - +10.7
     - +29.7
     - +12.0
   * - routed (3390163)
     - +8.2
     - +26.8
     - +12.1

No router violation, unconnected supply net, unrouted net or illegal macro. The synthesized netlist
has 181,310 cells besides the macros (181,906 at fd208b1), 51,245 of them flops (one more, the
hold's one-cycle register). The placement gate now passes without a pending row, so
``place_setup_slack`` left the pending list.
