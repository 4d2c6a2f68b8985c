Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases
through it. A second reading of the plan added cases S1 to S6. The specification then changed the
chunk builder, the spill buffer and the batch rules, and was reviewed again in the same way, with only
the requirements and the specification in hand. That review gave cases C1 to C11. A third review,
of the landing cache that the workload run called for, gave C12 to C19. Each row gives the failing case, its
severity, the fix now in the specification, and the testbench run or flow run that covers it. Runs are
named as in the testbench (``test=NAME``), and the directed cases of the spill manager by their make
target and vertex. Whether a run passes is recorded in runs/, not here.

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
     - ``reset_core``, ``random`` (its first case)
   * - S5
     - The result packer's clock stopped while its FIFO still held results, so the sink saw one beat
       repeated.
     - high
     - The packer and gain stage are enabled while they or the result FIFO hold data.
     - ``drain_stop``, ``random`` (its second case)
   * - S6
     - Waiting for ``desc_tlast`` before taking records of a batch loses at least 12 cycles a batch,
       about 7.91 records per cycle.
     - high
     - Descriptors come in slot order, and a record beat is taken once the descriptors of its slots
       are written.
     - ``workload``, ``throughput``
   * - C1
     - The landing FIFO's stall froze the sorter while the pair at its head waited for a compaction that
       needed a free chunk cycle. A spilled vertex of degree 64 over 14 communities c = 129k, all in
       bucket 0, deadlocked the block within 20 cycles.
     - high
     - Eight-chunk landing FIFO with a credit for pieces in flight, no pipeline stall from the spill
       buffer, and compaction results written straight to the macros.
     - ``spill_few`` (the crowded vertex of batch 1)
   * - C2
     - After a core reset with descriptors a batch ahead, a restart batch that had begun took the tail
       of its descriptors as slots 0 upwards, and its records then waited forever.
     - high
     - ``RESTART_BATCH`` must name a batch that neither stream had begun. Descriptors still carry no
       slot, so a host that breaks the rule is not detected.
     - ``reset_core``
   * - C3
     - The end-of-batch fill could run before ``desc_tlast``, so N was unknown, for a batch whose records
       end early or an empty batch.
     - medium
     - The beat with ``rec_tlast`` waits for the batch's ``desc_tlast``.
     - ``random`` (both cases)
   * - C4
     - A ring that takes a beat only with eight free entries at the start of the cycle reaches 7.40
       records per cycle with degrees alternating 1 and 16.
     - medium
     - A beat is taken when the ring has room once the cycle's chunk has left.
     - ``throughput``
   * - C5
     - Batches of 4 vertices at degree 8 reach about 2.6 records per cycle, because a buffer is held
       until the batch's last result has left.
     - medium
     - None in the design. The throughput target is stated for batches of 64 vertices or more.
     -
   * - C6
     - Free chunk cycles are about one in ten at degree 9, not half, so a spilled vertex with 128
       buckets in use at the end of a batch drains for about 2,200 cycles and delays batch b + 2.
     - medium
     - The claim is corrected. Drains still take only free chunk cycles, so fresh records are never
       held. The delay stands as a known limit for such vertices.
     - ``spill_distinct``
   * - C7
     - With descriptors a batch ahead a BIST request never found both streams idle, and a descriptor
       taken in the cycle the run began was destroyed.
     - medium
     - Each input closes at its next batch boundary, the run starts when no result is outstanding, and
       afterwards both expected batch numbers are ``RESTART_BATCH``. The run drops every batch that
       the record input has not begun, and the descriptor input drops the beats of such a batch
       instead of writing them, so that descriptors two batches ahead, whose next buffer only a
       dropped batch holds, still reach their batch end.
     - ``csr_bist``, ``bist_drop``
   * - C8
     - ``mbist_start`` held high through a core reset looked like a rising edge, and a pending request
       across a reset was unspecified.
     - low
     - The first sample after a reset only sets the edge detector, and a core reset cancels a request.
     - ``reset_core``
   * - C9
     - A clear from the register domain spans two core cycles, so applied as a level it loses events and
       can clear a bit set in the first cycle. The first cycle after a reset was not tied to the pin.
     - low
     - Each command acts in exactly one core cycle. The inputs may accept from the fourth edge after the
       reset pin is sampled high.
     - ``csr_bist``, ``reset_core``
   * - C10
     - 16 distinct communities in one bucket overflow a vertex of degree 17, far below 2,048 pairs.
     - low
     - None in the design. The limit and the capacity table are in the specification.
     - ``spill_capacity``
   * - C11
     - The sorter flop count (13,600, not 12,300) and the south pin count (398, not 410) were wrong.
     - low
     - Corrected in the specification.
     -
   * - C12
     - Root gates enabled by the ingress early term and occupancy alone would stop the sorter when a
       batch ends with a spilled vertex of degree 17, so its drain pass never enters.
     - high
     - The sorter's enable includes the chunk builder's held records and the open spilled vertex up to
       its drain end. The specification now says so.
     - ``spill_few`` (back-to-back spilled vertices), ``drain_stop``
   * - C13
     - A compaction whose word set is taken at its reads rather than at its trigger can count a pair
       landed between its two read cycles twice, or free it, and a drain can start while a triggered
       compaction has not yet issued.
     - high
     - None in the design. A compaction takes its word set when it starts, and a word landed later lies
       outside the set, so it is neither read nor freed. The drain waits for every compaction that has
       started, and a bucket only marked for compaction passes whole as a drain pass instead. The
       specification now says so.
     - ``check-spill-cases`` (``read_window``, ``drain_marked``, ``drain_held``), ``spill_few``,
       ``spill_distinct``, ``spill_capacity``
   * - C14
     - A pair that waits for a compaction which covered only part of the bucket can be flagged as an
       overflow with 11 distinct communities, so the outcome would depend on timing.
     - medium
     - None in the design. Overflow is decided only on a result of 15 or more pairs, which needs a
       compaction of all eight words. A pair that waits on a partial compaction tries again after its
       write-back and then starts a compaction of the whole bucket. The specification now says so.
     - ``check-spill-cases`` (``partial``, ``partial_spaced``, ``overflow``, ``overflow_spaced``),
       ``spill_capacity``
   * - C15
     - A bucket of seven or more distinct communities keeps four or more words after compaction, so a
       trigger at four used words compacts it again and again.
     - medium
     - None in the design. The specification states the cost, which is free chunk cycles and macro
       reads and never a result. With seven communities in one bucket, 28 landing writes gave 9
       compactions, and with fourteen, 70 writes gave 61.
     - ``check-spill-cases`` (``recompaction``, ``partial``), ``spill_distinct``
   * - C16
     - The line rate of a spilled vertex of four communities or fewer rests on a landing rate that the
       specification does not state.
     - medium
     - The workload run measures it: 7.99 records per cycle with spilled vertices of one or two
       communities, and fails below that. With the landing FIFO at four chunks in place of eight
       it read 6.92 and failed (the sign-off fault ``landing_fifo_half``).
     - ``workload``
   * - C17
     - Pieces that each hold the same five to sixteen communities scan the four-entry cache and miss on
       every pair, so such a vertex falls to 40% of the line rate or less.
     - medium
     - None. The throughput target covers vertices of degree W or less. Such a vertex stalls its own
       input, and ``spill_distinct`` records its rate.
     - ``spill_distinct``
   * - C18
     - Landing writes outrank bucket reads, so a compaction can wait while the landing stage writes
       every cycle.
     - medium
     - None in the design. The specification states the port order and the bound of the wait, which
       costs cycles only. 60 pairs to fresh buckets held a compaction's read of macro 0 for 60 cycles.
     - ``check-spill-cases`` (``starved``)
   * - C19
     - Each spilled vertex costs about 24 cycles of stalled input after its last piece, and
       ``STALL_CYCLES`` counted a landing stall that no longer exists.
     - low
     - The cost stands as a known limit of spilled vertices. ``STALL_CYCLES`` now counts the queue
       stall only.
     - ``spill_few``
