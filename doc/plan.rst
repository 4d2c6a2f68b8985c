Sort-reduce accumulator
=======================

The sort-reduce accumulator (level ``sra``, top module ``sra``) is one of the eight community-gain
accumulators of the graph offload card. For every vertex of a batch it adds up the edge weights towards
each neighbouring community and reports the community move with the best modularity gain, as one step
of Louvain community detection. Edge records arrive from the gather engine at eight records per cycle
on a 512-bit AXI4-Stream. Each chunk of W records is sorted on slot and community, equal keys are
summed, and eight gain lanes compare every candidate community against staying put. Results leave on
a 256-bit AXI4-Stream. The block is implemented flat in ASAP7 with a core clock of 1.4 GHz (714 ps).

W, the sorter width, is 16. The block contains 20 SRAM macros: sixteen ``fakeram7_128x64`` in the
vertex table and four ``fakeram_256x128`` in the spill buffer.

Data formats
------------

All quantities are unsigned fixed point unless stated. A weight is UQ8.8 (16 bits, units of 1/256).
A community total is the community's total degree divided by 2m, in UQ0.16.

.. list-table:: Edge record, 64 bits, lane i of ``rec_tdata`` is bits 64i+63 to 64i
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63:54
     - slot of the vertex in the batch
     - 0 to 1023
   * - 53:32
     - neighbour community c
     - 22 bits
   * - 31:16
     - edge weight w
     - UQ8.8
   * - 15:0
     - community total tot(c)
     - UQ0.16

.. list-table:: Vertex descriptor, 128 bits
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 127:106
     - current community C
     - 22 bits
   * - 105:80
     - weighted degree k
     - UQ18.8, 26 bits
   * - 79:64
     - total of C, T (the vertex included)
     - UQ0.16
   * - 63:48
     - k divided by 2m, kn
     - UQ0.16
   * - 47:0
     - reserved, written as zero and ignored
     -

The descriptor carries the degree twice because the gain needs the raw degree k against each
candidate total, while the stay term needs T less the vertex's own share k/2m. The descriptor ingress
stores T' = T - kn, or zero when kn is larger than T, in place of T.

.. list-table:: Result, 64 bits, lane j of ``res_tdata`` is bits 64j+63 to 64j
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - batch number
   * - 55:46
     - slot
   * - 45
     - moved: the vertex should join ``community``
   * - 44
     - overflow: the vertex's partial sums did not fit the spill buffer, and the host must recompute it
   * - 43:22
     - community: the destination when moved is set, else zero
   * - 21:0
     - gain: g(best) minus the stay term in UQ14.8, saturated at 2^22 - 1, when moved is set, else zero

Gain arithmetic
---------------

For a vertex with descriptor (C, k, T, kn) and T' as above, w(c) is the sum of the weights of its
records towards community c, saturated at 2^26 - 1 (UQ18.8). The candidates are the communities
named by the vertex's records, records of weight zero included. All products are truncated.

* The penalty of a candidate c is p(c) = floor(k x tot(c) / 2^16), in UQ18.8.
* The gain of a candidate c other than C is g(c) = w(c) - p(c), a signed 27-bit number.
* The stay term is s = w(C) - floor(k x T' / 2^16), where w(C) is zero when the vertex has no record
  towards C.
* The best candidate is the c other than C with the largest g(c). Equal gains go to the smallest
  community number.
* The vertex moves when a best candidate exists and g(best) > s.

A vertex with no records in the batch, a vertex whose records all point to C, and an overflowed vertex
get a result with moved clear. An overflowed vertex has overflow set and community and gain zero.

Batches
-------

A batch holds N vertices in slots 0 to N - 1, with N from 1 to 1,024. Both streams carry the 8-bit
batch number in ``tuser``, the same on every beat of a batch.

* Descriptors come one per beat in slot order, 0 first, with ``desc_tlast`` on slot N - 1.
* Records come eight per beat, in non-decreasing slot order, every slot below N. Every beat but the
  last of a batch is full. The last (``rec_tlast``) holds 1 to 8 records in lanes 0 upwards, or none
  for a batch without records. ``rec_tkeep`` is all ones for a record that is present and all zeros
  for one that is not.
* Results come four per beat. Every vertex of the batch gets exactly one result. The results of
  vertices of degree W or less leave in slot order and in batch order, together with the stay results
  of vertices without records. The result of a spilled vertex (degree above W) leaves when its drain
  ends, possibly after results of the next batch. ``res_tlast`` marks the beat that holds the last
  result of a batch, which is always the beat's last valid lane.

All records of one batch towards one community carry the same community total.

The block keeps an expected batch number for each input stream. After a core reset both are set to
the ``RESTART_BATCH`` register. A beat whose ``tuser`` differs from its stream's expected number is
accepted and discarded, and counted. A descriptor beat of the expected batch is written to the table
buffer of the batch's parity when that buffer is free, and waits otherwise. A record beat of the
expected batch is taken from the ingress register once the descriptors of all of its slots are
written, and the beat with ``rec_tlast`` only once the batch's ``desc_tlast`` is written, so that N is
known before the batch's last stay results. Each stream's expected number advances on the ``tlast`` of
a beat of the expected batch, and a discarded beat never advances it. So after a reset in mid-batch,
the rest of the interrupted batch is discarded on both streams until the host sends the restart batch.
``RESTART_BATCH`` must name a batch that neither stream had begun before the reset, because
descriptors carry no slot number and the tail of a batch begun before the reset would be taken as its
first slots.

The throughput target holds for batches of 64 vertices or more. A batch needs its table buffer until
its last result has left. With ``res_tready`` high and no spilled vertex, that is at most 31 cycles
after its last record beat for traffic within the throughput target, so shorter batches at line rate
wait for descriptors. The bound is measured, not derived: testbench ``throughput`` reads 28 to 31
cycles over all seven of its runs (the degrees 1 to 15 case, and the cases ``line_64``, ``line_1024``
and ``line_mixed``, each with the descriptors two batches ahead and with both streams started
together) and fails above 31.

A spilled vertex may overflow far below 2,048 pairs when its communities crowd into one bucket. For
example, 16 distinct communities c = 129k (k = 0 to 15) all hash to bucket 0, so a vertex of degree 17
towards them overflows.

The vertex table has two buffers, one for each batch parity. A buffer is free again when every result
of the batch that used it has left the block, spilled vertices included.

Data flow and units
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - record ingress
     - ``rec_ingress``
     - skid register on the record stream, batch check and discard, descriptor wait
   * - descriptor ingress
     - ``desc_ingress``
     - skid register on the descriptor stream, T' and table write to the free buffer through two
       write registers, which make up a write that a gain-lane read held back
   * - vertex table
     - ``vertex_table``
     - sixteen ``sram_128x64``, buffer = batch parity, bank = slot[2:0], address = slot[9:3]
   * - chunk builder
     - ``chunk_builder``
     - packs whole vertices of degree W or less into chunks, cuts larger ones into pieces, lends
       empty chunk slots to the spill manager
   * - sorter
     - ``bitonic_sorter``, ``sort_rank``, ``compare_swap``, ``key_compare``
     - W-lane bitonic network, one rank per pipeline stage
   * - reducer
     - ``segment_reducer``
     - sums the weights of equal keys and marks the last lane of each key and each vertex
   * - spill manager
     - ``spill_manager``
     - four ``sram_256x128``, hashed buckets of W pairs for the one open spilled vertex
   * - candidate queue
     - ``candidate_queue``
     - 64 entries, takes a reduced chunk, releases groups of up to eight to the gain lanes
   * - gain stage
     - ``gain_lane`` x8, ``vertex_best``
     - penalty, gain and stay term per candidate, best candidate per vertex, stay results for vertices
       without records
   * - result packer
     - ``result_packer``
     - result FIFO, four results per beat, ``res_tlast``
   * - registers
     - ``csr_regs``, ``csr_counters``
     - AXI4-Lite slave on ``csr_clk``, configuration, status, interrupt, event counters
   * - memory BIST
     - ``mbist_ctrl``
     - March C- on all 20 macros
   * - wrappers
     - ``sram_128x64``, ``sram_256x128``, ``clock_gate``, ``reset_pipe``
     - macro with BIST mux and idle gating, kit clock gate, pipelined reset

Sorter lane
^^^^^^^^^^^

A sorter lane carries 76 bits: a valid bit, the 33-bit key {batch parity, slot, community}, a 26-bit
weight sum and the 16-bit community total. Empty lanes sort after every valid one. The parity is the
top bit of the key, so the partial sums of a spilled vertex of batch b never merge with a record of
batch b + 1 that has the same slot and community. A fresh record enters with its weight as the weight
sum.

Every chunk also carries a sideband that no compare touches.

.. list-table:: Chunk sideband
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - kind
     - 2
     - 0 fresh (whole vertices of degree W or less), 1 piece of a spilled vertex, 2 compaction pass of a
       spill bucket, 3 drain pass of a spill bucket
   * - mark
     - 1
     - fresh: end of batch, with no lanes valid; piece: last piece of the vertex; drain: end of the
       vertex's drain, with no lanes valid
   * - overflow
     - 1
     - drain end: the spilled vertex overflowed
   * - parity
     - 1
     - batch parity of the chunk
   * - slot
     - 10
     - piece, drain: the spilled vertex's slot
   * - bucket
     - 7
     - compaction, drain: the bucket

The sort network has log2(W)(log2(W) + 1)/2 = 10 ranks. Each rank is one register stage, so a chunk
takes 10 cycles from the sorter's input register to its output register, against the specification's
limit of 11. The reducer adds three stages, the first of which compares adjacent keys.

Chunk builder
^^^^^^^^^^^^^

The chunk builder keeps accepted records in a ring of 32 entries, four beats, written a beat at a time.
A record's last-of-vertex flag is known once the next record or ``rec_tlast`` has arrived. A chunk is
the window of up to W records from the ring's head, cut after the last record whose last-of-vertex flag
is set, so it contains only whole vertices. The sorter does not care about lane order, so window
position p goes to lane p mod W and no shifter is needed.

* A fresh chunk is issued when the window holds W records with known flags, or when the batch's last
  record is in the ring. So chunks are packed as fully as the vertices allow, and the chunk cycles in
  between carry no fresh record.
* When the W records from the head all belong to one vertex, that vertex has a degree above W and is
  spilled. Its records go out as pieces of W records, each a chunk of its own, and the last piece
  holds the rest. A spilled vertex starts only when the spill manager is idle.
* After the last record of a batch, a fresh chunk with mark set and no lanes valid closes the batch.
* A chunk cycle with no fresh chunk and no piece goes to the spill manager, which may fill it with a
  compaction or drain pass.

A record beat is taken when the ring has room for it once this cycle's chunk has left. Two
consecutive fresh chunks hold more than W records, so fresh chunks average more than eight records and
the sorter keeps up with the input. How many chunk cycles stay free depends on the degrees: about
one in ten at degree 9, and about half when the degrees leave chunks half full.

Spill buffer
^^^^^^^^^^^^

The spill buffer holds the partial sums of one spilled vertex as pairs {community, weight sum,
total}, 64 bits each, two to a 128-bit word. It has 128 buckets of W pairs (eight words). Word j of
bucket b lies in macro j mod 4 at address 2b + j div 4, so a whole bucket is read in two cycles. A
community goes to bucket h(c) = c[6:0] xor c[13:7] xor c[20:14] xor c[21].

* The pairs of each piece leave the reducer into a landing FIFO of eight chunks. The chunk builder
  issues a piece only while the pieces in flight and the chunks held in the FIFO number fewer than
  eight, so the FIFO never overflows and never holds the sorter. Eight covers the 14 cycles from issue
  to landing at one piece every other cycle, so a spilled vertex whose pieces reduce well keeps the
  line rate. Pairs are taken in order, which is ascending community within a piece.
* The landing stage keeps the four most recently landed communities of the open vertex, with their
  sums, in a landing cache. A pair whose community is in the cache adds its sum there (saturating),
  makes that entry the most recently used and writes nothing. Otherwise the least recently used entry
  is evicted and the pair takes its place. An evicted pair is written as one word with an empty
  partner, because the macros have one port and no write mask. After the last piece's pairs have
  landed, the cache is flushed least recently used first, one word per entry. So a spilled vertex of
  four communities or fewer writes nothing to the buckets until its last piece, and keeps the line
  rate whatever its degree.
* A bucket whose used words reach four is compacted: its words are read and sent as one chunk through
  a free chunk slot, and the reduced pairs are written back over the words that were read. Pairs that
  arrive meanwhile go to other free words of the bucket. A pair whose bucket has no free word waits
  for the compaction, and starts one if none is in flight. The timing rules are given under
  compaction and drain timing below.
* A bucket always passes whole through one chunk, so equal communities are always summed.
* A vertex of exactly W records is whole in one fresh chunk. Only a degree of W + 1 or more spills.
* The vertex overflows when a word must be written to a bucket that already holds 15 or more
  distinct communities. Such a bucket has no free word, and compacting it cannot free one, while a
  bucket of 14 or fewer always has a free word once compacted. So the outcome depends only on the
  sequence of pairs, not on when compactions happen. The vertex's remaining pairs are dropped and it
  gets an overflow result.
* When the last piece's pairs have landed, the cache is flushed and every compaction that has started
  has written back, every bucket in use passes once more as a drain pass, and its reduced pairs go to
  the candidate queue as the vertex's final candidates. A drain-end chunk then closes the vertex. The
  buckets are then empty and the next spilled vertex may start.

The capacity therefore depends on how the communities spread over the buckets, not only on their
number. The reference model gives the share of spilled vertices that overflow, each community once,
over 1,000 draws (``gen_cases.py --capacity``):

.. list-table::
   :header-rows: 1

   * - Distinct communities
     - Consecutive numbers
     - Random numbers
   * - 600
     - 0%
     - 0.6%
   * - 1,000
     - 0%
     - 57.0%
   * - 1,900
     - 36.3%
     - 100%
   * - 2,100
     - 100%
     - 100%

Consecutive numbers from a base aligned to 128 fit up to 1,920 communities. A vertex whose
neighbours fall in random communities overflows from about 1,000 distinct communities, well short of
the 2,048 pairs that the macros hold.

Compaction results bypass the landing FIFO and go straight to the macros, so a pair that waits for
a compaction never blocks the compaction's own write-back. A waiting pair holds back further pieces
through the credit, never the sorter, so compactions keep getting free chunk cycles and the spill
buffer cannot deadlock. Only a spilled vertex whose pieces reduce poorly fills the landing FIFO, so it
holds back its own input.

The candidate queue stalls the chunk builder, sorter and reducer through their clock-gate enables when
it could not take two more chunks. The stall is registered, so the two chunks of margin cover the chunk
in the reducer's last stage and the one that the stall's own cycle lets through. The queue drains
through the gain stage whatever the spill buffer does.

Compaction and drain timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A landing write that leaves its bucket with four or more used words marks that bucket for compaction,
unless another bucket is marked or a compaction of this bucket is in flight. The marked bucket's
compaction starts when no compaction or drain pass is being read or offered and fewer than two
compactions are in flight. A pair whose bucket has all eight words used starts a compaction of its
bucket under the same conditions once no compaction of that bucket is in flight, and it goes ahead of
a marked bucket. Compaction results return in the order in which the compactions started.

A compaction takes its word set in the cycle in which it starts. The set contains the words of the
bucket that are used at the start of that cycle. The compaction reads exactly these words, writes its
reduced pairs two to a word over the lowest of them, and frees the rest of the set with its last
write. A landing write in the start cycle or later goes to a word outside the set, and that word is
neither read, overwritten nor freed by the compaction. Every pair is therefore counted exactly once,
however landing writes fall between the compaction's reads.

Each macro has one port. Its users are served in this order:

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
     - Rule
   * - 1
     - write-back of a compaction
     - one word a cycle, never delayed
   * - 2
     - landing write
     - the lowest free word of the pair's bucket that lies outside the macro being written back
   * - 3
     - read of a compaction or drain pass
     - in each macro the word of the lower address first, then the word of the upper address

A read waits for as long as landing writes keep to its macro. This happens when consecutive pairs go to
buckets with the same number of used words, for example fresh buckets, which all land in word 0 of
macro 0. The wait costs cycles and never changes a sum. No other compaction can start while a
compaction waits for its reads, so the landing stage runs out of pairs or of free words. In the latter
case a pair finds its bucket full and waits, which stops the landing stage and leaves the macros to
the reads.

A compaction that reads seven or more distinct communities writes back four or more words, so the
next landing write to its bucket marks the bucket again. A bucket of seven or more communities is
therefore compacted after nearly every landing write that it receives. This costs free chunk slots and macro reads, and it slows a vertex whose pairs
crowd into one bucket, but it does not change its results.

Overflow is decided on compaction results. The vertex overflows when a compaction result of 15 or more
pairs returns for the bucket of the next pair to be written. Only a compaction of all eight words
can return 15 pairs. A pair that waits on a compaction of part of its bucket tries again after that
compaction's write-back, and starts a compaction of all eight words if the bucket is still full. The
outcome is therefore the one that the overflow rule gives for the pair sequence, whenever the
compactions happen.

The drain waits until every compaction that has started has written back. A compaction has started
once it has taken its word set, also while its reads wait or its chunk waits for a free chunk slot. A
bucket that is marked but whose compaction has not started when the drain begins is not compacted.
Its mark is dropped, and the bucket passes whole as a drain pass like every other bucket in use.

Peak share of free chunk slots
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Peak draw comes from input offered at line rate, in which compaction and drain passes fill the chunk
slots that fresh chunks leave free. The testbench's ``peak`` case holds three batches of 1,024
vertices. The vertices in slots 0 and 700 of each batch are spilled, with degree 128 over 96
communities, eight in each of twelve buckets. The others have degree 9 and 8 in turn. Two of these
never fit one chunk, so two fresh chunks carry 17 records, and at eight records a cycle one chunk
cycle in 17 is free. A spilled vertex has eight pieces, which the credit lets out without a wait, so
its pairs land while the fresh vertices behind it stream. The spilled vertex in slot 0 of the next
batch waits for the drain of the one in slot 700, and the input stalls meanwhile. The second and
third batches were taken at 7.52 and 7.55 records a cycle, from the first offered beat to the last
taken one (testbench ``peak``).

A compaction of this case passes through the following steps. The cycles count from its start.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - word set taken
     - 0
   * - reads, two words a macro
     - 1 and 2
   * - chunk offered and, in a free slot, taken
     - 4 at the earliest
   * - reduced pairs land, 14 cycles after the chunk is taken
     - taken + 14
   * - write-back, at most four words for eight communities
     - taken + 15 to taken + 18
   * - next compaction offered from the slot that the last write frees
     - taken + 23 at the earliest

A slot is therefore ready for a second free slot after the one that took its compaction (34 cycles
on), never for the next one (17 cycles on). With two compactions in flight the slots take turns, and
every free slot can carry a compaction. Only one job is read or offered at a time, but a job is
offered four cycles after its start, well within the 17 cycles between free slots, and a drain pass
likewise. The return rate thus allows a share of 1 in this case. With one compaction in flight it
allows every other free slot, a share of 0.5.

The share is measured in one window per spilled vertex, from 64 to 320 cycles after the beat with
its last record is taken. By then the first buckets have reached four used words, and the drain has
not begun. Each window holds 15 or 16 free slots. The two counters are read one after the other, a
few cycles apart, so each end of a window can count a free slot without its pass, or a pass without
its free slot. With two such slots in 15, two compactions in flight give at least 13/15 = 0.87 and
one gives at most 0.5 + 2/15 = 0.63. The floor lies midway, at 0.75.

The measured share is 0.91, below the bound of 1, because the return rate is not the only limit. A
pair whose bucket is full waits for that bucket's compaction and stops the landing stage, so no
landing write marks another bucket meanwhile. When a marked compaction already waits for a free slot,
the pair's own compaction starts only after that slot and is taken in the next one. The pair then
lands 16 cycles or more later, too late to start a compaction for the slot after, and with no other
bucket marked that slot stays empty. This cost 8 of the 90 free slots in the windows. The bound above
leaves this wait out, and the floor's distance from 0.87 covers it.

Gain stage and results
^^^^^^^^^^^^^^^^^^^^^^

The candidate queue takes the reduced lanes of fresh and drain chunks, in lane order, and one marker
entry for each last piece and drain end. An end-of-batch chunk marks the batch's last fresh entry as
the end of its batch while that entry still waits behind the eight entries that the queue can release
next, so the end takes no lane. Otherwise, as for a batch without fresh entries, it is written as a
marker entry. The queue releases up to eight entries a cycle in order. A group stops after a marker or
the end of a batch, and before an entry whose slot differs from an earlier slot of the group in the
same bank, so every bank is read once per group.

Each gain lane reads the vertex entry {k, C, T'} for its candidate's slot from the buffer of its
parity, and computes p(c) and the stay penalty. ``vertex_best`` keeps the best candidate and w(C) of the
vertex in progress, and separately those of the spilled vertex being drained. It emits stay results for
the slots between vertices that have records, skips the slot of each spilled vertex at its last-piece
marker, and fills the batch up to N - 1 at the end of the batch. The spilled vertex's result leaves
at its drain-end marker. When the batch's buffer holds all N descriptors and no slot lies beyond the
results of the group that carries the end, the batch closes with that group. Otherwise the end waits
and fills the remaining slots in the cycles after. In both cases the next group starts at slot 0 in
the next cycle, and a group after a last piece starts past the spilled slot in the next cycle, so at
eight candidates a cycle a batch end costs the gain stage no cycle.

Every result goes through the result FIFO of the packer, which sends up to four a beat and never
waits for ``res_tready`` to send a beat that it has.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port, west edge
     - 714 ps
     - everything but the register file
   * - ``csr_clk``
     - kit clock gate on ``clk``, enabled by ``csr_clk_en`` registered without reset
     - 1,428 ps, edges 1 2 5 of ``clk``
     - AXI4-Lite slave and configuration registers
   * - ``clk`` in scan shift
     - same port
     - 10 ns
     - every scan flop, every clock gate open through ``scan_en``

The system clock controller drives ``csr_clk_en`` high in alternate cycles, also through both resets.
Both domains are timed together, and no path between them is asynchronous.

``rst_n`` resets the core domain and ``csr_rst_n`` the register domain. Both are synchronous and active
low, registered at the pin and distributed by ``reset_pipe``. The registered reset is ORed into every
clock-gate enable of its domain, so that it reaches every gated flop.

* While the core is in reset, ``rec_tready``, ``desc_tready``, ``res_tvalid`` and ``mbist_done`` are
  low. The register domain keeps its configuration, answers reads of the core counters with zero, and
  answers writes that set ``COUNT_CLEAR`` or ``BIST_START`` with SLVERR and no effect.
* While the register domain is in reset, its AXI4-Lite ready and valid outputs are low and
  ``csr_irq`` is low. The core keeps streaming, and takes the registers' reset values as its
  configuration.

The modes are ``func`` (``scan_en`` 0) and ``shift`` (``scan_en`` 1 by case analysis, 100 MHz). Scan
is full scan in 32 chains from ``scan_in[31:0]`` to ``scan_out[31:0]``, stitched by location after
global placement.

Clock gating
^^^^^^^^^^^^

Every pipeline register bank is behind a kit clock gate whose enable is its stage's valid, ORed with
the registered reset. Root gates for the sorter, reducer, gain stage and spill manager are enabled by
an early term of the ingress registers, one cycle ahead, ORed with the region's own occupancy and with
the reset. The sorter's occupancy includes the chunk builder's held records and an open spilled vertex
from its first piece to its drain end, so a flush, compaction or drain pass always finds the sorter
clocked after the input has stopped. The gain stage and result packer are enabled while the candidate queue, any gain stage or
the result FIFO holds data, never by ``res_tready``, which only stalls. Each SRAM wrapper holds
``ce_in`` low and its clock gated when the macro is idle.

Each macro's clock comes from its wrapper's clock gate, which the tree builder balances with the
registers, so the macros stay on the tree. In the first routed run their clocks arrived within -6 to
+15 ps of the registers' mean, while macros taken off the tree and hung on the register tree after it
arrived 51 to 82 ps late and needed about 1,100 more hold buffers.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - sorter ranks
     - 10
     - log2(16) x (log2(16) + 1) / 2
   * - sorter flops
     - about 13,600
     - 11 stages of 16 lanes x 76 bits, with the sideband
   * - candidate queue
     - 64 entries
     - the stall is registered, so after the condition arises one more chunk is written and one
       more leaves the reducer, 2 x 16 entries, on top of 32 in use
   * - landing FIFO
     - 8 chunks
     - 14 cycles from piece issue to landing at one piece every other cycle, plus one
   * - spill pool
     - 128 buckets of 16 pairs
     - 4 macros x 256 words x 2 pairs = 2,048 pairs
   * - vertex table
     - 2 buffers x 8 banks of 128 entries
     - 1,024 slots a batch, bank = slot[2:0], so eight consecutive slots read in one cycle
   * - weight sum
     - 26 bits
     - 1,024 records of a 16-bit weight
   * - gain and stay terms
     - 27 bits signed, UQ18.8 scale
     - a 26-bit sum less a 26-bit penalty

A sorter rank has 714 ps. Of these, 20 ps go to setup uncertainty, about 35 ps to the 5% derate and
about 80 ps to the flops' clock-to-output and setup time, which leaves about 580 ps. The 34-bit
look-ahead compare takes about 200 ps, the buffer tree that carries its select to 152 mux inputs about
90 ps, the mux about 30 ps, and the wire across the sorter 60 to 80 ps. So a rank has about 180 ps of
margin at the slow corner with LVT cells. SLVT is kept for the compare and select trees, under 25% of
the cells.

The requirements put the block at about 85,000 cells. That figure is an estimate, not a target. The
netlist that synthesis makes at W = 16 of the RTL of commit 3390163 has 181,310 cells, 51,245 of them
flops, besides the 20 macros, and the planned size is now this measured count. Sign-off's limits set
the planned count at 170,000 cells, twice the estimate, and reject a synthesized netlist of more than
1.5 times that, 255,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - sorter
     - 34,571
     - 13,633
   * - reducer
     - 11,836
     - 3,830
   * - candidate queue
     - 21,445
     - 5,936
   * - spill manager, landing FIFO aside
     - 17,168
     - 5,288
   * - landing FIFO
     - 14,197
     - 8,401
   * - vertex table, macros aside
     - 3,813
     - 233
   * - gain lanes (8)
     - 31,742
     - 5,592
   * - best candidate (``vertex_best``)
     - 12,524
     - 2,578
   * - result packer
     - 3,710
     - 1,383
   * - registers and counters
     - 2,004
     - 479
   * - memory BIST
     - 267
     - 56
   * - chunk builder
     - 6,132
     - 2,303
   * - record ingress
     - 1,422
     - 1,106
   * - descriptor ingress
     - 1,292
     - 416
   * - reset pipes and queue stall
     - 35
     - 11
   * - inverters on flop outputs
     - 19,071
     - 0
   * - other
     - 81
     - 0
   * - total
     - 181,310
     - 51,245

The counts come from ``python3 scripts/unit_sizes.py build/synth/sra.v --report
build/synth/sra.cells.txt``, which fails unless the rows add up to the cell, flop and macro totals
of the synthesis report. Flops, clock gates and macros are counted by their instance names. Every
other cell counts to the unit whose registers it feeds or, when it feeds registers of several units,
to the unit whose registers it reads. The landing FIFO's row includes its read multiplexer. The
sorter, reducer, spill manager and gain lane rows include their root clock gates (the gain lanes'
row also the end-of-batch stages beside them), the sorter and
reducer rows their occupancy counters, and the memory BIST row the ingress closing and idle logic at
the top level. The kit's only flop with a scan twin has an inverted output (QN), and synthesis keeps
every register's polarity, so 19,071 inverters sit directly on flop outputs. They are counted apart.
The other row holds the 32 scan-out buffers, a tie cell and 48 cells that read and
feed registers of several units, most of them between the chunk builder and the spill manager.

W stays at 16, the width that this specification plans for. A whole sign-off run at this size fits
the machine. The run at commit 8014458 took 2 h 48 min on 12 cores, and the first whole run of the
same layout, at commit 0c0d8ce, took as long and peaked at 39.6 GB of memory. At W = 8 synthesis gives
115,911 cells, still more than a third over the estimate, and the throughput target would cover only
vertices of degree 8 or less. Vertices of degree 9 to 16 would spill and leave the line-rate path.

Floorplan
---------

The outline is a 4:3 rectangle less its north-east corner, 40% of the width by 45% of the height,
where the gather engine sits. The L keeps 82% of the rectangle. The standard cells (about 15,000 um2)
and the macros (11,400 um2: 16 x 16.72 x 21.6 and 4 x 16.72 x 84.0) at a starting utilization of 56%
need about 47,000 um2 of core, which gives a first outline of about 277 x 208 um with a notch of
111 x 94 um. The full design at W = 16 came out at about twice that cell area, so the outline was
sized again from its synthesized cells and fixed at RTL freeze (commit 31bd0c4) at 1,014 rows of
0.27 um. The cells of the frozen RTL filled 55.9% of that core at the start of placement. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test. Two followed: the
BIST mismatch flags of the vertex-table wrappers clear in reset (the BIST simulation of the routed
netlist read mbist_fail unknown), and the gain lanes form their products by nibble (the routed design
missed 714 ps by 69 ps on the 26 x 8 bit products).

Together the two changes added about 2,300 cells, and the floorplan check then read a starting
utilization of 56.52%, outside the tolerance of 0.5 points. The outline was therefore changed after
freeze to 1,015 rows: 365.418 x 274.05 um with a notch of 146.178 x 123.39 um, an L-shaped die of
82,106 um2 and a core of 79,362 um2, which starts the cells at 56.42%. Sign-off's placement report
counts the die's rectangle, die_area_um2 = 100,143. An outline of 1,019 rows (55.98%) missed 714 ps
by 13.4 ps on the enable of a record-entry clock gate, and one of 1,016 rows left a gcell edge over
capacity at the inner corner of the notch, so 1,015 rows is the outline nearest to 56% that closes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - notch, horizontal inner edge
     - ``rec_*``
     - 587
   * - notch, vertical inner edge
     - ``desc_*``
     - 139
   * - south
     - ``res_*``, ``csr_*``
     - 398
   * - west
     - ``clk``, ``csr_clk_en``, ``rst_n``, ``csr_rst_n``, ``scan_*``, ``mbist_*``
     - 72

The records land at the inner corner, so the chunk builder sits under the records edge and the sorter
fills the region south and west of the corner as ten rank columns along the data flow. The reducer
and candidate queue sit south of the sorter, and the gain lanes and result packer along the south edge,
west of centre. The register file and BIST controller take the south-west corner between the
AXI4-Lite pins and the test pins.

Every macro stands upright, because its signal pins lie on one long edge on M4 and a turned macro is
wider than the arm. Macros go in mirrored pairs, MY beside R0, that share one pin channel of at least
6 um, so no pin faces the die edge or the back of another macro. The sixteen vertex-table macros fill
the north-west arm in two rows of four pairs, 8 x 16.72 + 4 x 6 = 158 um against an arm of about
166 um, with a routing channel between the rows. The descriptor ingress writes them from the arm's east
end. The four spill macros form two pairs in the south-east corner, flush with the east and south
edges, with their channels opening north towards the spill manager.

Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps up to M8, and an
M8 and M9 mesh fed from bumps at a 50 um pitch over the L only, none over the notch. The macros join the
grid through M5 straps over their M4 supply pins. Sign-off takes the bump positions as the supply's
sources. Static drop is linear in current, so 3% at 1.25 times full-load power is 2.4% at full-load
power, which is the limit that sign-off applies. Full load for these analyses is the peak draw, the
testbench's ``peak`` case (peak share of free chunk slots, above), whose standard cells draw about
1.26 times those of the line-rate ``workload`` case. The budgets of idle and quarter load are shares
of the ``workload`` case's power. For the IR analysis each 128x64 macro counts 2.5 mW
and each 256x128 macro 5 mW at full access. Both figures are estimates.
