Interface
=========

This manual gives what is seen at the ports and registers of ``sra``, fully enough to verify the block
from it. Record, descriptor and result formats, the gain arithmetic and the batch rules are given in
the specification (the plan), sections "Data formats", "Gain arithmetic" and "Batches".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 714 ps
   * - ``csr_clk_en``
     - in
     - 1
     - ``clk``
     - west
     - high in alternate cycles, makes ``csr_clk`` from ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, synchronous, active low
   * - ``csr_rst_n``
     - in
     - 1
     - ``csr_clk``
     - west
     - register reset, synchronous, active low
   * - ``rec_tdata``, ``rec_tkeep``, ``rec_tuser``, ``rec_tvalid``, ``rec_tlast``
     - in
     - 512, 64, 8, 1, 1
     - ``clk``
     - notch, horizontal
     - record stream, eight records a beat, batch number in ``tuser``
   * - ``rec_tready``
     - out
     - 1
     - ``clk``
     - notch, horizontal
     -
   * - ``desc_tdata``, ``desc_tuser``, ``desc_tvalid``, ``desc_tlast``
     - in
     - 128, 8, 1, 1
     - ``clk``
     - notch, vertical
     - descriptor stream, one descriptor a beat
   * - ``desc_tready``
     - out
     - 1
     - ``clk``
     - notch, vertical
     -
   * - ``res_tdata``, ``res_tkeep``, ``res_tvalid``, ``res_tlast``
     - out
     - 256, 32, 1, 1
     - ``clk``
     - south
     - result stream, four results a beat
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - south
     -
   * - ``csr_aw*``, ``csr_w*``, ``csr_b*``, ``csr_ar*``, ``csr_r*``
     -
     - 12-bit address, 32-bit data
     - ``csr_clk``
     - south
     - AXI4-Lite slave without ``prot``
   * - ``csr_irq``
     - out
     - 1
     - ``csr_clk``
     - south
     - level interrupt
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 32
     - ``clk``
     - west
     - scan enable and chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk``
     - west
     - chain outputs, low in functional mode before stitching
   * - ``mbist_start``
     - in
     - 1
     - ``clk``
     - west
     - a rising edge requests a memory BIST run
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - ``clk``
     - west
     - ``mbist_done`` rises when a run ends and stays high until the next request. ``mbist_fail`` is
       valid while ``mbist_done`` is high.

``csr_clk`` has a rising edge at every rising edge of ``clk`` that follows one at which ``csr_clk_en``
was sampled high. With ``csr_clk_en`` high in alternate cycles, ``csr_clk`` runs at half the core
rate, and the AXI4-Lite inputs are sampled and its outputs change only at those edges.

Every stream follows AXI4-Stream: a beat transfers in a cycle with ``tvalid`` and ``tready`` both
high, and a source never withdraws a beat that it offered. ``res_tkeep`` is all ones for each result
lane that holds a result, and results fill lanes 0 upwards. The AXI4-Lite slave takes one read and one
write at a time. A write needs address and data, which may come in either order, and answers on
``bresp``. It acts at the ``csr_clk`` edge after its address and data are both taken, and not at all
if the register reset is in effect by then.

Registers
---------

All registers are 32 bits wide at word addresses. A read of an address not listed returns zero with
OKAY, and a write to one is ignored with OKAY. Addresses whose two low bits are not zero are not
listed. Bits not named read as zero. Writes to them, and to registers that are RO without W1C, are
ignored with OKAY. ``wstrb`` is ignored, and every write is a full word.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x5352_0010
     - block identity, low byte W
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``COUNT_CLEAR`` clears every counter, bit 1 ``BIST_START`` requests a BIST run. Both are
       pulses and read back as zero.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - sticky bits, cleared by writing ones: bit 0 ``OVERFLOW`` (a spilled vertex overflowed),
       bit 1 ``REC_DISCARD`` and bit 2 ``DESC_DISCARD`` (a discarded beat left the ingress register),
       bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL``.
       Bit 8 ``CORE_RESET`` is read only and shows that the core is in reset.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0 enable the matching ``STATUS`` bits onto ``csr_irq``
   * - 0x010
     - ``RESTART_BATCH``
     - RW
     - 0
     - bits 7:0, the expected batch number of both streams after a core reset
   * - 0x014
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 15:0 fail flags of the vertex-table macros (buffer x 8 + bank), bits 19:16 those of the
       spill macros
   * - 0x020
     - ``RECORDS``
     - RO
     - 0
     - records of beats that left the record ingress register, discarded ones excluded
   * - 0x024
     - ``RESULTS``
     - RO
     - 0
     - results sent
   * - 0x028
     - ``SPILLED``
     - RO
     - 0
     - vertices of degree above W
   * - 0x02C
     - ``OVERFLOWS``
     - RO
     - 0
     - spilled vertices that overflowed
   * - 0x030
     - ``REC_DISCARDED``
     - RO
     - 0
     - record beats discarded, counted as they leave the ingress register
   * - 0x034
     - ``DESC_DISCARDED``
     - RO
     - 0
     - descriptor beats discarded, counted as they leave the ingress register; beats that a memory
       BIST run drops are not counted
   * - 0x038
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles in which the candidate queue's stall held the sorter
   * - 0x03C
     - ``BATCHES``
     - RO
     - 0
     - batches whose last result was sent
   * - 0x040
     - ``FREE_CHUNKS``
     - RO
     - 0
     - cycles in which the sorter is not stalled and takes no fresh chunk (the end-of-batch chunk
       counts as one) and no piece, idle cycles included
   * - 0x044
     - ``SPILL_CHUNKS``
     - RO
     - 0
     - compaction passes, drain passes and drain-end chunks sent through such cycles

``csr_irq`` is high while any ``STATUS`` bit 4:0 and its ``IRQ_ENABLE`` bit are both set. The counters
count core clock events and wrap at 2^32. The counters, the ``STATUS`` sticky bits and ``BIST_RESULT``
belong to the core domain: a core reset clears them, and a register reset leaves them. ``ID``,
``CTRL``, ``IRQ_ENABLE`` and ``RESTART_BATCH`` belong to the register domain.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - Register domain
   * - ``rst_n`` low
     - ``rec_tready``, ``desc_tready``, ``res_tvalid``, ``mbist_done`` and ``mbist_fail`` low. The
       pipeline, the tables, counters and sticky core state are cleared. After the reset both expected
       batch numbers are ``RESTART_BATCH``, and both table buffers are free.
     - Keeps its configuration. ``STATUS.CORE_RESET`` reads 1. Counters read as zero. A write that
       sets ``COUNT_CLEAR`` or ``BIST_START`` answers SLVERR and has no effect.
   * - ``csr_rst_n`` low
     - Keeps streaming. Takes ``RESTART_BATCH`` as zero if a core reset ends meanwhile.
     - ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid``, ``csr_rvalid`` and ``csr_irq``
       low. ``IRQ_ENABLE`` and ``RESTART_BATCH`` return to zero. Outstanding requests are dropped
       without a response.

Each reset is registered at the pin. Edges are counted here from the edge of the domain's clock that
samples the pin, which is edge 0. After ``rst_n`` is sampled low, no record or descriptor transfer
takes place from edge 3 on, and no result transfer from edge 4 on. After it is sampled high, all three
streams may transfer from edge 3 on, and such a transfer is processed normally. The AXI4-Lite slave
does the same in ``csr_clk`` edges. No request or response transfers from edge 3 after ``csr_rst_n``
is sampled low, and transfers may resume from edge 3 after it is sampled high.

``mbist_start`` is sampled on ``clk``. The sample at edge 3 after ``rst_n`` is sampled high only sets
the edge detector, so a pin held high through a reset starts no run. A rise seen at edge 4 or later
requests a run. Each command from the register domain (a counter clear, a BIST start, a ``STATUS``
clear) acts in exactly one core cycle, although a ``csr_clk`` cycle spans two.

Order and conflicts
-------------------

Where two requests meet on one resource, the outcome is as below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - candidate queue
     - candidates of a reduced chunk and a release to the gain lanes in one cycle
     - both happen. The queue stalls the sorter when fewer than 32 entries are free, counted after
       the releases of the cycle before, so it never overflows.
   * - vertex-table bank
     - two candidates of different slots in one bank
     - the second goes in the next group. Candidates of one slot share a read.
   * - vertex-table buffer
     - descriptors of batch b + 2 while batch b is in flight
     - the beat waits in the input's ingress register, which takes two beats before ``desc_tready``
       falls. It leaves once every result of batch b has left.
   * - vertex-table macro
     - a descriptor write and a gain-lane read in one cycle
     - the read goes first, and the write waits in one of the descriptor ingress's two write
       registers. The next beat goes to the other, and the two are written in one cycle once
       neither bank is read, so the table keeps up with one descriptor a cycle.
   * - vertex-table buffer
     - records of the expected batch before their descriptors
     - the beat waits in the input's ingress register, which takes two beats before ``rec_tready``
       falls. It leaves once the descriptors of every slot of the beat are written.
   * - spill pool
     - a second vertex of degree above W while one is open
     - its first piece waits until the open vertex's drain has ended, and input stalls meanwhile.
   * - spill bucket
     - a pair for a bucket under compaction
     - the pair takes a free word of the bucket, or waits for the compaction.
   * - spill macros
     - write-back of a compaction, a landing write and a bucket read in one cycle
     - one access per macro per cycle, in that order of priority.
   * - AXI4-Lite
     - a read and a write to one register in the same cycle
     - the write takes effect first, and the read returns the new value.
   * - ``STATUS``
     - a write of one to a bit and the core setting it in the same cycle
     - the bit stays set.
   * - counters
     - ``COUNT_CLEAR`` and an event in the same cycle
     - the counter reads zero after the clear, and the event is lost.
   * - memory BIST
     - ``BIST_START`` or ``mbist_start`` while traffic flows
     - from the request on, each stream input closes at the end of its current batch, and the
       descriptor input takes at most one beat in two while it waits for that end. The descriptor
       input also stays open while the record input has begun a batch whose descriptors are still to
       come. The record input begins no batch after the request, so the run keeps the batches that it
       has begun and drops every later one, however far the descriptors run ahead. From the second
       cycle after the request, a descriptor beat of a dropped batch, whether it waits in the
       descriptor ingress register or is taken before the input's batch end, is dropped and never
       written, so the descriptor input reaches that end without a table buffer. Dropped beats are
       not counted in ``DESC_DISCARDED`` and do not set ``STATUS.DESC_DISCARD``. Beats of a dropped
       batch written before then go with the table contents. The run starts once both inputs are
       closed and no result of a kept batch is outstanding. The host sends the dropped batches
       again from ``RESTART_BATCH``, which may name one of them. The run destroys the table
       contents, so afterwards both buffers are free, and both expected batch numbers are loaded
       from ``RESTART_BATCH`` at the edge at which ``mbist_done`` rises, as after a core reset. The
       beat that each input was offered when it closed is taken after the run like any other, and is
       discarded and counted unless it is of the ``RESTART_BATCH`` batch. A request while a run is
       pending or running is ignored and leaves ``mbist_done`` as it is. A core reset cancels a
       pending request.
   * - result stream
     - ``res_tready`` low
     - results wait in the result FIFO. When the FIFO cannot take a group, the gain stage and then the
       queue stall.
