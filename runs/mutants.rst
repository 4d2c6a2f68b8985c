Mutants
=======

The sign-off mutant check first caught 24 of 30 mutants over all modules (at least 26 needed) and 16 of
20 in control logic (at least 14), on the RTL before the landing cache. The survivors showed what the
testbench never did: sums of 2^21 and more in sorter lanes, keys one bit apart, a full candidate queue,
and an AXI4-Lite request taken while another was unanswered. New stimulus in ``spill_few``,
``spill_capacity``, ``random_1``, ``random_2`` (now the two cases of ``random``) and ``csr_bist`` reaches each, and a monitor in
``csr_bist`` fails when a request is taken early.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - first draw
     - 24 of 30
     - 16 of 20
   * - with the new tests, commit ece67d9, from a clean clone
     - 27 of 30
     - 17 of 20
   * - with faults injected into the macro models, ``signoff run --only mutants -j 8``
     - 29 of 30
     - 17 of 20
   * - with the count of spill chunks in ``spill_capacity``, ``signoff run --only
       lock,design,bench,coverage,mutants -j 4`` at commit 6508b69
     - 30 of 30
     - 17 of 20

The macro models take a fault mask from the testbench, and a macro whose bit is set reads bit 0 of
every word inverted. ``csr_bist`` ends with six BIST runs on the idle block: in run k macro m is faulty
when bit k of m + 1 is set, so each macro fails in a pattern of its own, and the sixth run has no
fault. Each run must give ``mbist_fail``, ``STATUS.BIST_FAIL`` and exactly the mask in
``BIST_RESULT``. With these runs mutants 12 and 15 are caught. With the expected ``BIST_RESULT`` of
the first run changed in bit 15, the bench failed as it should ("BIST_RESULT after fault run 0: read
of 014 gave 00055555, expected 0005d555").

Four mutants survived the last draw. Each changes one bit of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Status
   * - 7
     - ``spill_manager``, one bit of ``red_missing - 1'b1`` in ``result_full`` stuck at 1 (bits 0 to
       13 act alike)
     - caught by the count of spill chunks in ``spill_capacity``
   * - 99
     - ``candidate_queue``, the reset term in the enable of an entry clock gate stuck at 0
     - survives
   * - 100
     - ``vertex_best``, the last-piece term ``fresh_done & group_piece`` of ``known_next`` stuck at 0
     - survives
   * - 101
     - ``csr_counters``, the carry into bit 27 of an event counter stuck at 0
     - survives

Mutant 7 misses a compaction result of 15 pairs when its one empty lane is the stuck bit's lane. That
lane is the rank of the community that the last single-pair word added, so the waiting pair starts
another compaction of all eight words, whose result has its empty lane at 14 and overflows the vertex
one compaction late. Results and the predicted counters stay the same. The compaction rules do fix
the number of passes when every landing write finds its bucket with no compaction in flight. The last
batch of ``spill_capacity`` therefore holds 14 overflowing vertices whose pieces each write one pair
to bucket 0, the fifteenth write's community taking rank 0 to 13 among the fifteen, and the
testbench sends their pieces 96 cycles apart. Writes 4 and 6 to 15 then start one compaction each,
the result of the fifteenth overflows the vertex, and with its drain-end chunk each vertex sends 12
spill chunks. The run fails unless ``SPILL_CHUNKS`` rises by exactly 168 over that batch. The
unmutated RTL passes. With bit 5 stuck, in a copy of the RTL, the run fails with

.. code-block:: text

   BENCH FAIL spill_capacity cycle 89232: SPILL_CHUNKS rose by 169 over batch 3, expected 168 for 14 vertices with pieces 96 cycles apart

while the testbench without the count passes every run on the same mutant and case files. Each of
bits 0 to 13 gives the same line (bits 11 and 13 at cycle 89258), and bit 14 hangs ``spill_capacity``
as before.

.. list-table::
   :header-rows: 1

   * - ``spill_capacity``
     - Before
     - After
   * - cycles
     - 67,164
     - 89,204
   * - run time in Verilator
     - 3.4 s
     - 4.2 s

All twelve runs of the current list take 9.1 s in Verilator and pass on the unmutated RTL, also in
the simulator.

The other three keep their reasons:

* 99: the gate's reset term only clocks the entry's data register during reset. That register has
  no reset value and is read only after a chunk has written it, because the entry's valid bit is
  reset. With the reset term taken out of every entry gate of the queue, all runs passed, from
  Verilator's default start and from its random starts 2, 3 and 7. Only a look at the register inside
  the design would show it, which the testbench does not take.
* 100: without the wait, the group behind a last-piece marker runs on a fit reckoned before the slot
  jumped past the spilled vertex. Where that fit is one short the group sends four results and takes
  another cycle, elsewhere the wait is saved. Only the cycle in which results leave and their split
  into beats change (``workload`` sends its 4,096 results in 2,832 beats instead of 2,825, at the
  same 7.9922 records per cycle). The specification bounds neither. Its sections "Batches" and "Gain
  stage and results" let a spilled vertex's result leave when its drain ends and the packer send up
  to four results a beat, and "Compaction and drain timing" orders the drain's steps without a bound
  in cycles.
* 101: it needs 2^27 events of one counter. No register presets a counter, and ``RECORDS``, the
  fastest, adds at most eight a cycle, so 2^24 cycles. At the testbench's rate of about 20,000 cycles
  a second that is at least 14 minutes for one run, against 40 seconds for all runs together.

The sign-off mutant check has not been run with the new count, so the table at the top keeps the
last draw's figures. The mutant run takes about 8 minutes of the CI run.

The draw on the RTL of commit df05bd4 left two survivors of 20 in control logic. Its 99 is the same
reset term of an entry clock gate as above. Its 100 is a carry of an event counter stuck at 0
(``u_csr_counters.counter[9].carry[3]``), for which the reason of 101 above holds. The mutant that
removed the last-piece wait, 100 above, has no place there, since that wait is gone from the RTL.

The draw on the RTL of commit fd208b1 (but for one comment), before the case ``bank_stall`` existed (``signoff run --only
design,bench,coverage,mutants``), left three survivors of 20 in control logic: 99 and 100 as at
df05bd4, and 91, the order term of the descriptor ingress's two write registers inverted
(``write_turn == 1'(side)`` in ``write_go``). runs/line_mixed.rst gives why no case showed it and
the case that now does; on a copy of the RTL with that mutant ``random`` fails in ``bank_stall`` with
a wrong gain for the batch's last vertex with records. The same check at fd208b1 with the case
caught 30 of 30 and 18 of 20, survivors 99 and 100.
