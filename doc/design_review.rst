Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases
through it. A second reading of the plan added cases S1 to S6. Each row gives the failing case, its
severity, the fix now in the specification, and the testbench run or flow run that covers it. Runs are
named as in the testbench (``test=NAME``). Whether a run passes is recorded in runs/, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reserving a whole chunk (16 entries) of the candidate queue at issue and holding it for about 15
       cycles caps the input at about 2.5 records per cycle with 64 entries.
     - high
     - 64 entries and a registered stall when fewer than 32 are free. The stall holds chunk builder,
       sorter and reducer through their clock-gate enables.
     - ``throughput``, ``spill_distinct``
   * - R2
     - A degree-600 vertex with 3 communities fills a bucket while more pieces for it are still in the
       sorter, so pairs are dropped or overwritten.
     - high
     - Landing FIFO of four chunks with a stall, compaction into the words that were read, new pairs
       into other free words, and a pair waits when its bucket has no free word.
     - ``spill_few``
   * - R3
     - Hashed buckets of 16 pairs in one half of the buffer flag most vertices with 600 distinct
       communities.
     - high
     - All 128 buckets serve the one open spilled vertex. The plan's claim that only a vertex of more
       than 2,048 distinct communities is flagged does not hold for random community numbers, because
       buckets of 16 fill unevenly. The capacity is stated per community spread in the specification.
     - ``spill_capacity``, model capacity table
   * - R4
     - A spilled vertex of batch b drains through chunks of batch b + 1, so its pairs merge with
       records of batch b + 1 that have the same slot and community.
     - high
     - Batch parity as the top bit of every sorter key, and the batch number in every result.
     - ``parity_stay``
   * - R5
     - The stay term was formed only by a lane that held a candidate for the vertex's own community,
       so a vertex with no neighbour there compared against zero.
     - medium
     - Every vertex starts from the stay penalty taken from its table entry. A candidate for its own
       community adds w(C).
     - ``parity_stay``
   * - R6
     - Root clock gates took their enables from handshakes, which are low in reset, so gated flops
       never saw the synchronous reset. The ``csr_clk`` enable register was in the core reset.
     - high
     - The registered reset is ORed into every gate enable. The ``csr_clk_en`` register has no reset.
     - four-state reset simulation, ``reset_core``, ``reset_csr``
   * - R7
     - Enables from the ports alone stop the sorter's clock with chunks inside when the input stops, and
       a sink that waits for valid then deadlocks.
     - high
     - Enables include each region's own occupancy. The gain stage and packer run while anything is
       held, and ``res_tready`` only stalls.
     - ``drain_stop``
   * - R8
     - A core reset in mid-batch loses the loaded descriptors while the host goes on, and control
       writes during the reset were accepted.
     - high
     - Batch numbers on both streams, discard of beats of other batches after a reset, the restart
       batch register, and SLVERR for core controls during a core reset.
     - ``reset_core``
   * - R9
     - The vertex-table macros turned to face the logic do not fit the arm, and upright ones side by
       side face each other's backs.
     - high
     - Upright macros in mirrored pairs that share a pin channel of 6 um or more.
     - floorplan check in CI, placement run
   * - R10
     - Appending a pair to a half-full word is a read and a write on a one-port macro, so insertion is
       far below eight pairs per cycle, and spilled vertices with all-distinct neighbours overload the
       gain lanes.
     - high
     - Whole-word writes only. The throughput target covers vertices of degree W or less, and a spilled
       vertex that reduces poorly stalls its own input.
     - ``workload``, ``spill_distinct``
   * - R11
     - Adding 2.5 and 5 mW on top of each macro's Liberty power counts macro power twice.
     - medium
     - Each macro is topped up to the specification's figure from its own Liberty power.
     - sign-off power and IR runs
   * - S1
     - The stay term subtracted the raw degree from a total that is divided by 2m. With 2m = 1000,
       k = 10, T = 0.1, w(C) = 2 and a candidate of w = 6 and tot = 0.1, the vertex must move (5 against
       1.1) but was kept.
     - high
     - The descriptor carries k and k/2m. The table stores T' = T - k/2m and the stay term is
       w(C) - k x T'.
     - model test, ``parity_stay``
   * - S2
     - Pieces already in the sorter overflow a bucket before a hold can act (64 distinct communities,
       pieces two cycles apart).
     - high
     - The landing FIFO stalls the sorter when it could not take two more chunks, and a pair waits for
       room in its bucket. The overflow rule depends only on the pair sequence.
     - ``spill_few``, ``spill_distinct``
   * - S3
     - A bucket sent across two chunks gives partial sums as final candidates.
     - high
     - A bucket always passes whole through one chunk, for compaction and for drain.
     - ``spill_few``, ``spill_capacity``
   * - S4
     - Records that arrive before their descriptors are both held and discarded, and a reset in
       mid-descriptor-batch marks a half-loaded batch as loaded.
     - high
     - Records of the expected batch are held until their descriptors are written. After a core reset
       both streams discard beats until the restart batch arrives.
     - ``reset_core``, ``random_1``
   * - S5
     - The result packer's clock stopped while its FIFO still held results, so the sink saw one beat
       repeated.
     - high
     - The packer and gain stage are enabled while they or the result FIFO hold data.
     - ``drain_stop``, ``random_2``
   * - S6
     - Waiting for ``desc_tlast`` before taking records of a batch loses at least 12 cycles a batch,
       about 7.91 records per cycle.
     - high
     - Descriptors come in slot order, and a record beat is taken once the descriptors of its slots
       are written.
     - ``workload``, ``throughput``
