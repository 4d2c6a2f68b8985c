Line rate with mixed degrees, and the new layout
================================================

Record input at line rate with mixed degrees
--------------------------------------------

With every record towards a community of its own, candidates reach the candidate queue at eight a
cycle, the rate of the gain lanes, so a cycle in which the gain stage takes fewer than eight is never
made up. The new testbench case ``line_mixed`` (24 batches of 64 to 263 vertices, slot 2i of degree d
from 1 to 15 and slot 2i + 1 of degree 16 - d, every record towards a community of its own; model
``gen_cases.py``) runs in ``throughput`` with the descriptors two batches ahead and with both streams
started together, and fails on any refused record beat from the third batch on.

.. list-table:: testbench ``throughput``, case ``line_mixed``, records per cycle from the third batch on
   :header-rows: 1

   * - RTL
     - descriptors two batches ahead
     - both streams started together
   * - commit d3dd3ab
     - 7.9811 (9 of 3,806 cycles refused; the run stops there)
     - not reached
   * - trial 1: candidate queue threshold from held entries
     - 8.0000
     - 7.9916 (4 of 3,801 cycles refused)
   * - trial 2: two write registers, one for even and one for odd slots
     - 8.0000
     - 7.9979 (1 of 3,798 cycles refused)
   * - as committed: two write registers taken in turn
     - 8.0000
     - 8.0000

Two causes were found, each from a trace of the refused cycles in a copy of the testbench that
prints the block's internal state.

1. The candidate queue stalled the sorter when ``count + written_before`` exceeded 32 of its 64
   entries. ``count`` takes writes and releases a cycle late, and the term added back the late
   writes but not the late releases, so up to eight entries that had already left the queue still
   counted. With chunks of 2 to 16 entries the fill swings by about 16 entries, and a swing on top of
   such an overstatement stalled the input. The queue now stalls when the entries it holds after the
   last cycle's writes and releases (``held``, already formed for the end-of-batch flag) exceed 32.
   The stall is registered, so after the decision two more chunks of 16 can land, which the 32 free
   entries take. This mended every refusal with the descriptors ahead.
2. With both streams started together the descriptors of a batch are written while the gain stage
   reads the same table buffer. A read of a bank wins over a descriptor write to it, and the single
   write register then wrote one descriptor a cycle at most, so each lost write cycle stayed lost
   while the descriptor port took a beat every cycle. ``table_count`` fell behind the descriptors
   taken, and a record beat that needs the descriptor of the slot one beyond its own index (a vertex
   of degree below 8 followed by its partner) waited. Ten lost write cycles over the run gave four
   refused record beats. The descriptor ingress now has two write registers, taken in turn, and writes
   both in one cycle when neither bank is read, in order: the younger only with the older or after
   it. Trial 2 tied each register to slots of one parity, which spares the data multiplexer at the
   macros, but at a batch end whose last slot is even the next batch's slot 0 waits for the same
   register, and one refusal remained.

Other stall thresholds read for the same fault: the result packer's ``result_ready`` is formed from
the exact next count; the spill manager's write queue (``room_q``) and landing credits subtract the
cycle's departures before the compare. Neither counts entries that have left.

Twelve further draws of the traffic, from a copy of the case generator (six of ``line_mixed``'s
traffic with other seeds, six with the communities drawn at random over 22 bits and a tenth of the
records towards the vertex's own community), ran ``throughput`` with the committed RTL: every
record beat from the third batch on was taken in all 24 runs, and the last result left 28 to 31
cycles after the batch's last record beat (30 at most in the random-community draws).

The specification's figure for the last result was 28 to 30 cycles and is now at most 31, measured:
the seven runs of ``throughput`` give 28 to 31, and the run fails above 31. With the bound set to 30
in a copy of the testbench the run failed as it should:

.. code-block:: text

   BENCH FAIL throughput cycle 28842: a batch's last result left 31 cycles after its last record beat, the specification gives at most 30

Mutant of the write order
-------------------------

The sign-off mutant check on the new RTL, before the case below, left three survivors of 20 in
control logic, among them a new one, 91: ``write_turn == 1'(side)`` inverted in ``write_go`` of the
descriptor ingress, which lets the younger write register go while the older waits. The status then
counts the older's slot before it is written, by one slot, since the next beat waits for the older's
register. A record of that slot is taken, but a chunk is issued only when the window holds W records
whose last-of-vertex flags are known, or when the batch's last record is in the ring (specification,
section "Chunk builder"), and the record that makes the flag known waits until the older is written.
So no case read the slot early. The exception is a batch whose last descriptor is the younger: the batch then
reads complete, its last record beat is taken, and the batch end closes the vertex in the older's
slot.

The new case ``bank_stall`` (16 batches of 250 to 257 vertices; in each batch only the slots of one
table bank have records, eight a vertex, the last of them in the batch's last slot but one) runs as a
third part of the ``random`` run, both streams together without gaps and the result sink ready in one
cycle of ten. Every group of the gain stage then reads the one bank, the stalled gain stage holds
that read, and the descriptor of the last vertex with records waits behind it. On a copy of the RTL
with mutant 91 the run fails:

.. code-block:: text

   BENCH FAIL bank_stall cycle 18640: result lane 2 differs: got 043fa2e847c0018f (batch 4 slot 254 moved 1 overflow 0 community 762143 gain 399), expected 043fa2e847c001a4 (batch 4 slot 254 moved 1 overflow 0 community 762143 gain 420)

and it passes on the committed RTL. Two earlier forms of the case (result stalls of 40 in 97 and of
150 in 400 cycles, 256 vertices a batch) passed on the mutant, for the reason above.

Layout
------

The new netlist (181,906 cells besides the 20 macros, 51,244 flops; the floorplan check starts the cells at 56.49%)
went through placement and the clock tree, but the route gate stopped the first run after global
routing: one M2 gcell edge at x 110, y 178 um, just above the mouth of the pin channel between the
vertex-table macros of bank 6, stayed a track over capacity after 17 extra congestion iterations.
The netlist adds a second write register whose data reaches every vertex-table macro through a
multiplexer, so the pin channels' mouths carry more wires. The soft placement blockage at each open
end of a pin channel reached 4 um out; two runs side by side, at 4 threads each, tried 6 and 8 um.

.. list-table:: layout flow, slack in ps at SS unless named
   :header-rows: 1

   * - Mouth
     - Placed
     - After the tree
     - Global route, before its repair
     - Final setup
     - Final hold SS / FF
     - Global routing
   * - 4 um
     - +15.2
     - +0.5
     - -12.7
     - not reached
     - not reached
     - one edge a track over, route gate stops
   * - 6 um
     - -0.4
     - -29.6
     - -68.1
     - +10.7
     - +29.7 / +12.0
     - no edge over its tracks; 0 router violations
   * - 8 um
     - 0.0
     - -7.6
     - -33.9
     - +3.5
     - +27.7 / +12.1
     - no edge over its tracks; 0 router violations

The mouth is now 6 um (flow/macros.tcl), the smaller change with the better final slack.
