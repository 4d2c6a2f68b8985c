Mutants
=======

The sign-off mutant check first caught 24 of 30 mutants over all modules (at least 26 needed) and 16 of
20 in control logic (at least 14), on the RTL before the landing cache. The survivors showed what the
testbench never did: sums of 2^21 and more in sorter lanes, keys one bit apart, a full candidate queue,
and an AXI4-Lite request taken while another was unanswered. New stimulus in ``spill_few``,
``spill_capacity``, ``random_1``, ``random_2`` and ``csr_bist`` reaches each, and a monitor in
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

The macro models take a fault mask from the testbench, and a macro whose bit is set reads bit 0 of
every word inverted. ``csr_bist`` ends with six BIST runs on the idle block: in run k macro m is faulty
when bit k of m + 1 is set, so each macro fails in a pattern of its own, and the sixth run has no
fault. Each run must give ``mbist_fail``, ``STATUS.BIST_FAIL`` and exactly the mask in
``BIST_RESULT``. With these runs mutants 12 and 15 are caught. With the expected ``BIST_RESULT`` of
the first run changed in bit 15, the bench failed as it should ("BIST_RESULT after fault run 0: read
of 014 gave 00055555, expected 0005d555").

Four mutants survive, each for a reason that no legal test changes:

* 7 (``spill_manager`` ``result_full``): the mutant finds an overflow one compaction later. The result
  and every predicted counter are the same, and only ``SPILL_CHUNKS``, which depends on timing, moves.
* 99 (a queue entry gate's reset term): those entries are written before they are read, so only an
  unknown start in a netlist would show it.
* 100 (``vertex_best.known_next`` after a last piece): it costs one cycle and changes no result.
* 101 (a counter carry into bit 27): it needs 2^27 events.

The mutant run takes about 8 minutes of the CI run.
