module vertex_best (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [7:0]   lane_valid,
  input  logic [7:0]   lane_marker,
  input  logic         batch_end,
  input  logic [7:0]   lane_drain,
  input  logic [7:0]   lane_vertex_last,
  input  logic         first_parity,
  input  logic [79:0]  lane_slot,
  input  logic [175:0] lane_community,
  input  logic [7:0]   lane_own,
  input  logic [215:0] lane_gain,
  input  logic [215:0] lane_stay,
  output logic         stall,
  input  logic [15:0]  table_batch,
  input  logic [1:0]   table_busy,
  input  logic [21:0]  table_count,
  input  logic [1:0]   table_complete,
  output logic         batch_done,
  output logic         batch_done_parity,
  input  logic         result_ready,
  input  logic         batch_sent,
  input  logic         batch_sent_parity,
  output logic [3:0]   result_valid,
  output logic [255:0] result_data,
  output logic [3:0]   result_last,
  output logic         busy
);

  // best candidate and stay term of a run of lanes; key = {gain with its sign
  // inverted, inverted community}, so the larger key wins and equal gains go to the
  // smaller community
  typedef struct packed {
    logic        best;
    logic        seen;
    logic        own;
    logic [48:0] key;
    logic [26:0] stay;
  } run_t;

  function automatic logic [26:0] gain_of(input logic [26:0] key_high);
    return {~key_high[26], key_high[25:0]};
  endfunction

  // bit of the pair of lanes early < late in a triangle of compares
  function automatic int pair(input int early, input int late);
    return late * (late - 1) / 2 + early;
  endfunction

  // {moved, overflow, community, gain} from the best candidate, g(best), s and whether g(best) > s,
  // which a compare beside the difference decides
  function automatic logic [45:0] outcome(input logic best, input logic [21:0] community, input logic [26:0] gain,
                                          input logic [26:0] stay, input logic above);
    logic        moved;
    logic [26:0] margin;
    logic [21:0] capped;
    moved = best & above;
    margin = gain - stay;
    capped = |margin[26:22] ? 22'h3f_ffff : margin[21:0];
    return {moved, 1'b0, moved ? community : 22'd0, moved ? capped : 22'd0};
  endfunction

  // a signed term with its sign bit inverted, which orders as unsigned
  function automatic logic [26:0] ordered(input logic [26:0] term);
    return {~term[26], term[25:0]};
  endfunction

  function automatic logic [10:0] count_of(input logic [21:0] counts, input logic parity);
    return parity ? counts[21:11] : counts[10:0];
  endfunction

  function automatic logic [7:0] batch_of(input logic [15:0] batches, input logic parity);
    return parity ? batches[15:8] : batches[7:0];
  endfunction

  // lane kinds; a fresh vertex ends at its vertex_last lane, the drained vertex at its drain-end marker
  logic [7:0]       candidate;
  logic [7:0]       segment_end;
  logic [7:0]       fresh_end;
  logic [7:0]       marker_lane;
  logic [7:0][48:0] lane_key;

  assign candidate = lane_valid & ~lane_marker;
  assign segment_end = lane_valid & ((lane_marker & lane_drain) | (~lane_marker & ~lane_drain & lane_vertex_last));
  assign fresh_end = candidate & ~lane_drain & lane_vertex_last;
  assign marker_lane = lane_valid & lane_marker;

  for (genvar lane = 0; lane < 8; lane++) begin : keys
    logic [26:0] gain;

    assign gain = lane_gain[lane*27 +: 27];
    assign lane_key[lane] = {~gain[26], gain[25:0], ~lane_community[lane*22 +: 22]};
  end

  // the marker closes its group, so a group holds one at most; it carries its
  // overflow bit in the community field
  logic [9:0] marker_slot;
  logic [7:0] overflow_bits;
  logic [5:0] group_info;

  always_comb begin
    marker_slot = '0;
    for (int lane = 0; lane < 8; lane++)
      marker_slot = marker_slot | ({10{marker_lane[lane]}} & lane_slot[lane*10 +: 10]);
  end

  for (genvar lane = 0; lane < 8; lane++) begin : overflows
    assign overflow_bits[lane] = lane_community[lane*22];
  end

  // {drain, parity, last piece, end of batch, drain end, overflow}
  assign group_info = {lane_drain[0],
                       first_parity,
                       |(marker_lane & ~lane_drain & lane_vertex_last),
                       |(marker_lane & ~lane_drain & ~lane_vertex_last) | batch_end,
                       |(marker_lane & lane_drain),
                       |(marker_lane & lane_drain & overflow_bits)};

  // every pair of lanes compared at once: set when the later lane's key is larger
  logic [27:0] larger;

  for (genvar late_lane = 1; late_lane < 8; late_lane++) begin : rows
    for (genvar early_lane = 0; early_lane < late_lane; early_lane++) begin : pairs
      key_compare #(
        .WIDTH(49)
      ) u_compare (
        .left (lane_key[early_lane]),
        .right(lane_key[late_lane]),
        .less (larger[pair(early_lane, late_lane)])
      );
    end
  end

  logic advance;

  assign advance = ~stall;

  // compare stage
  logic             compare_valid;
  logic [7:0]       compare_best;
  logic [7:0]       compare_seen;
  logic [7:0]       compare_own;
  logic [7:0][48:0] compare_key;
  logic [215:0]     compare_stay;
  logic [27:0]      compare_larger;
  logic [7:0]       compare_segment_end;
  logic [7:0]       compare_fresh_end;
  logic [79:0]      compare_slot;
  logic [9:0]       compare_marker_slot;
  logic [5:0]       compare_info;
  logic             compare_clock;

  clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (((|lane_valid) & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_best <= candidate & ~lane_own;
    compare_seen <= candidate;
    compare_own <= candidate & lane_own;
    compare_key <= lane_key;
    compare_stay <= lane_stay;
    compare_larger <= larger;
    compare_segment_end <= segment_end;
    compare_fresh_end <= fresh_end;
    compare_slot <= lane_slot;
    compare_marker_slot <= marker_slot;
    compare_info <= group_info;
  end

  // each lane's run, from the start of its vertex in the group up to the lane
  run_t [7:0] lane_run;

  for (genvar last = 0; last < 8; last++) begin : runs
    logic [7:0] member;
    logic [7:0] winner;
    logic [7:0] stay_lane;
    logic [7:0] own_lane;
    logic [7:0] seen_lane;

    // lanes of the same vertex up to this one
    for (genvar lane = 0; lane < 8; lane++) begin : members
      if (lane > last) begin : beyond
        assign member[lane] = 1'b0;
      end else if (lane == last) begin : self
        assign member[lane] = 1'b1;
      end else begin : below
        assign member[lane] = ~|compare_segment_end[last-1:lane];
      end
    end

    assign own_lane = member & compare_own;
    assign seen_lane = member & compare_seen;

    // the winner beats every other member; ties go to the earlier lane
    for (genvar lane = 0; lane < 8; lane++) begin : winners
      logic [7:0] beaten;

      for (genvar other = 0; other < 8; other++) begin : others
        if (other == lane) begin : self
          assign beaten[other] = 1'b1;
        end else if (other < lane) begin : earlier
          assign beaten[other] = ~member[other] | ~compare_best[other] | compare_larger[pair(other, lane)];
        end else begin : later
          assign beaten[other] = ~member[other] | ~compare_best[other] | ~compare_larger[pair(lane, other)];
        end
      end

      assign winner[lane] = member[lane] & compare_best[lane] & (&beaten);
    end

    // the stay term of the own lane, else of the first candidate
    for (genvar lane = 0; lane < 8; lane++) begin : stays
      if (lane == 0) begin : first
        assign stay_lane[lane] = |own_lane ? own_lane[lane] : seen_lane[lane];
      end else begin : rest
        assign stay_lane[lane] = |own_lane ? own_lane[lane] : seen_lane[lane] & ~|seen_lane[lane-1:0];
      end
    end

    always_comb begin
      lane_run[last].best = |(member & compare_best);
      lane_run[last].seen = |seen_lane;
      lane_run[last].own = |own_lane;
      lane_run[last].key = '0;
      lane_run[last].stay = '0;
      for (int lane = 0; lane < 8; lane++) begin
        lane_run[last].key = lane_run[last].key | ({49{winner[lane]}} & compare_key[lane]);
        lane_run[last].stay = lane_run[last].stay | ({27{stay_lane[lane]}} & compare_stay[lane*27 +: 27]);
      end
    end

  end

  // the first vertex of the group may continue one from earlier groups
  logic [7:0] first_end;
  run_t       first_run;

  for (genvar lane = 0; lane < 8; lane++) begin : first_ends
    if (lane == 0) begin : lowest
      assign first_end[lane] = compare_segment_end[lane];
    end else begin : higher
      assign first_end[lane] = compare_segment_end[lane] & ~|compare_segment_end[lane-1:0];
    end
  end

  always_comb begin
    first_run = |compare_segment_end ? '0 : lane_run[7];
    for (int lane = 0; lane < 8; lane++)
      first_run = first_run | ({$bits(run_t){first_end[lane]}} & lane_run[lane]);
  end

  // one past the slot of the last fresh result, or the slot of a last piece, where the in-order
  // results of the group stop
  logic [10:0] result_limit;
  logic [10:0] group_stop;

  always_comb begin
    result_limit = '0;
    for (int lane = 0; lane < 8; lane++)
      if (compare_fresh_end[lane])
        result_limit = {1'b0, compare_slot[lane*10 +: 10]} + 11'd1;
  end

  assign group_stop = compare_info[3] ? {1'b0, compare_marker_slot} : result_limit;

  // merge stage
  logic        merge_valid;
  run_t [7:0]  merge_run;
  run_t        merge_first;
  logic [7:0]  merge_first_end;
  logic [7:0]  merge_segment_end;
  logic [7:0]  merge_fresh_end;
  logic [79:0] merge_slot;
  logic [9:0]  merge_marker_slot;
  logic [10:0] merge_limit;
  logic [5:0]  merge_info;
  logic        merge_clock;

  clock_gate u_merge_gate (
    .clk      (clk),
    .enable   ((compare_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_run <= lane_run;
    merge_first <= first_run;
    merge_first_end <= first_end;
    merge_segment_end <= compare_segment_end;
    merge_fresh_end <= compare_fresh_end;
    merge_slot <= compare_slot;
    merge_marker_slot <= compare_marker_slot;
    merge_limit <= group_stop;
    merge_info <= compare_info;
  end

  // the vertex in progress and the spilled vertex being drained each carry a run
  // both carried keys are compared, so that the kind of the group only picks a result
  logic merge_drain;
  run_t open_run;
  run_t drain_run;
  run_t carried;
  run_t joined;
  logic first_above_open;
  logic first_above_drain;
  logic first_wins;
  logic first_stay;

  assign merge_drain = merge_info[5];
  assign carried = merge_drain ? drain_run : open_run;

  key_compare #(
    .WIDTH(49)
  ) u_open_compare (
    .left (open_run.key),
    .right(merge_first.key),
    .less (first_above_open)
  );

  key_compare #(
    .WIDTH(49)
  ) u_drain_compare (
    .left (drain_run.key),
    .right(merge_first.key),
    .less (first_above_drain)
  );

  assign first_wins = merge_first.best & (~carried.best | (merge_drain ? first_above_drain : first_above_open));
  assign first_stay = merge_first.own | ~carried.seen;

  assign joined.best = merge_first.best | carried.best;
  assign joined.seen = merge_first.seen | carried.seen;
  assign joined.own = merge_first.own | carried.own;
  assign joined.key = first_wins ? merge_first.key : carried.key;
  assign joined.stay = first_stay ? merge_first.stay : carried.stay;

  // the outcome of either winner is formed beside the compare, which only picks one
  logic        first_moves;
  logic        carried_moves;
  logic [45:0] first_outcome;
  logic [45:0] carried_outcome;
  logic [45:0] joined_outcome;

  key_compare #(
    .WIDTH(27)
  ) u_first_move (
    .left (ordered(joined.stay)),
    .right(merge_first.key[48:22]),
    .less (first_moves)
  );

  key_compare #(
    .WIDTH(27)
  ) u_carried_move (
    .left (ordered(joined.stay)),
    .right(carried.key[48:22]),
    .less (carried_moves)
  );

  assign first_outcome = outcome(joined.best, ~merge_first.key[21:0], gain_of(merge_first.key[48:22]), joined.stay,
                                 first_moves);
  assign carried_outcome = outcome(joined.best, ~carried.key[21:0], gain_of(carried.key[48:22]), joined.stay,
                                   carried_moves);
  assign joined_outcome = first_wins ? first_outcome : carried_outcome;

  run_t carry_next;

  assign carry_next = merge_segment_end[7] ? '0 : |merge_segment_end ? merge_run[7] : joined;

  logic carry_clock;

  clock_gate u_carry_gate (
    .clk      (clk),
    .enable   ((merge_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    if (reset) begin
      open_run <= '0;
      drain_run <= '0;
    end else if (merge_drain) begin
      drain_run <= carry_next;
    end else begin
      open_run <= carry_next;
    end
  end

  logic [7:0][45:0] lane_outcome;

  for (genvar lane = 0; lane < 8; lane++) begin : outcomes
    logic moves;

    key_compare #(
      .WIDTH(27)
    ) u_move (
      .left (ordered(merge_run[lane].stay)),
      .right(merge_run[lane].key[48:22]),
      .less (moves)
    );

    assign lane_outcome[lane] = merge_first_end[lane] ? joined_outcome
                                                      : outcome(merge_run[lane].best, ~merge_run[lane].key[21:0],
                                                                gain_of(merge_run[lane].key[48:22]), merge_run[lane].stay, moves);
  end

  logic [45:0] spill_outcome;

  assign spill_outcome = merge_info[0] ? {2'b01, 44'd0} : joined_outcome;

  // emission group
  logic             group_valid;
  logic             group_drain;
  logic             group_parity;
  logic             group_piece;
  logic             group_end;
  logic             group_spill;
  logic [9:0]       group_marker_slot;
  logic [10:0]      group_limit;
  logic [7:0]       group_result;
  logic [79:0]      group_slot;
  logic [7:0][45:0] group_outcome;
  logic [45:0]      group_spill_outcome;
  logic             group_clock;

  clock_gate u_group_gate (
    .clk      (clk),
    .enable   ((merge_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(group_clock)
  );

  // a last piece ends the in-order run before its slot
  always_ff @(posedge group_clock) begin
    group_drain <= merge_info[5];
    group_parity <= merge_info[4];
    group_piece <= merge_info[3];
    group_end <= merge_info[2];
    group_spill <= merge_info[5] & merge_info[1];
    group_marker_slot <= merge_marker_slot;
    group_limit <= merge_limit;
    group_result <= merge_info[5] ? 8'd0 : merge_fresh_end;
    group_slot <= merge_slot;
    group_outcome <= lane_outcome;
    group_spill_outcome <= spill_outcome;
  end

  // state of the batches
  logic [10:0] next_slot;
  logic        end_pending;
  logic        end_parity;
  logic        spill_open;
  logic        spill_parity;
  logic [1:0]  closing;
  logic [1:0]  sent;
  logic [1:0]  in_order_done;

  // an end of batch waits, without holding the groups behind it, until the buffer holds
  // the whole batch, and drain groups pass it meanwhile; the wait and the fit of the group
  // are registered a cycle ahead, so that the stall leaves early. An end whose buffer is ready
  // and whose slots are all taken by its own group closes with that group.
  logic end_ready;
  logic group_fits;
  logic group_empty;
  logic group_closes;

  // in-order run of this cycle: the pending end of batch first, else a fresh group
  logic [2:0]  group_remaining;
  logic [10:0] end_count;
  logic [10:0] end_remaining;
  logic        end_fits;
  logic        fresh_run;
  logic        run;
  logic        run_parity;
  logic [2:0]  run_remaining;
  logic        run_fits;
  logic [2:0]  run_count;
  logic        end_done;
  logic        end_closed;
  logic        end_through;
  logic        piece_done;
  logic        fresh_done;
  logic        drain_done;
  logic        spill_emit;

  assign group_remaining = group_empty ? 3'd0 : 3'(group_limit - next_slot);
  assign end_count = count_of(table_count, end_parity);
  assign end_remaining = end_count > next_slot ? end_count - next_slot : 11'd0;
  assign end_fits = end_remaining <= 11'd4;

  assign fresh_run = group_valid & ~group_drain & ~end_pending;
  assign run = end_ready | fresh_run;
  assign run_parity = end_ready ? end_parity : group_parity;
  assign run_remaining = end_ready ? end_remaining[2:0] : group_remaining;
  assign run_fits = end_ready ? end_fits : group_fits;
  assign run_count = ~result_ready ? 3'd0 : run_fits ? run_remaining : 3'd4;
  assign end_done = end_ready & end_fits & (result_ready | end_remaining == 11'd0);
  assign fresh_done = fresh_run & group_fits & (result_ready | group_empty);
  assign end_closed = fresh_done & group_end & group_closes;
  assign end_through = end_done | end_closed;
  assign piece_done = fresh_done & group_piece;
  assign drain_done = group_valid & group_drain & ~end_ready & (~group_spill | result_ready);
  assign spill_emit = drain_done & group_spill;

  assign stall = group_valid & ~fresh_done & ~drain_done;

  // results of the cycle
  logic [3:0]       emit_valid;
  logic [3:0][63:0] emit_data;
  logic [3:0]       emit_last;
  logic [3:0]       emit_final_slot;
  logic [10:0]      run_count_of;
  logic             spill_pending;

  assign run_count_of = count_of(table_count, run_parity);
  assign spill_pending = spill_open & spill_parity == run_parity;

  for (genvar position = 0; position < 4; position++) begin : emits
    logic [10:0] slot;
    logic [45:0] found;

    assign slot = next_slot + 11'(position);
    assign emit_final_slot[position] = slot + 11'd1 == run_count_of;

    always_comb begin
      found = '0;
      for (int lane = 0; lane < 8; lane++)
        if (~end_ready & group_result[lane] & {1'b0, group_slot[lane*10 +: 10]} == slot)
          found = found | group_outcome[lane];
    end

    if (position == 0) begin : spill
      assign emit_valid[position] = spill_emit | (run & run_count > 3'(position));
      assign emit_data[position] = spill_emit ? {batch_of(table_batch, group_parity), group_marker_slot, group_spill_outcome}
                                              : {batch_of(table_batch, run_parity), slot[9:0], found};
      assign emit_last[position] = spill_emit ? in_order_done[group_parity]
                                              : table_complete[run_parity] & emit_final_slot[position] & ~spill_pending;
    end else begin : in_order
      assign emit_valid[position] = run & run_count > 3'(position);
      assign emit_data[position] = {batch_of(table_batch, run_parity), slot[9:0], found};
      assign emit_last[position] = table_complete[run_parity] & emit_final_slot[position] & ~spill_pending;
    end
  end

  // the in-order part of a batch is through once its last slot is emitted or skipped
  logic [3:0] in_order_emit;
  logic       last_slot_passed;

  assign in_order_emit = emit_valid & ~{3'b000, spill_emit};
  assign last_slot_passed = table_complete[run_parity]
                          & (|(in_order_emit & emit_final_slot) | end_through
                             | (piece_done & {1'b0, group_marker_slot} + 11'd1 == run_count_of));

  // a batch is freed once its end is through, its spilled vertex has ended and its last result has left
  logic [1:0] free_ready;
  logic [1:0] freed;

  for (genvar parity = 0; parity < 2; parity++) begin : frees
    assign free_ready[parity] = closing[parity] & sent[parity] & ~(spill_open & spill_parity == 1'(parity));
  end

  assign freed = {free_ready[1] & ~free_ready[0], free_ready[0]};

  // next state
  logic [10:0] slot_next;
  logic        pending_next;
  logic        parity_next;
  logic [1:0]  closing_next;
  logic [1:0]  sent_next;
  logic [1:0]  done_next;

  assign slot_next = end_through ? 11'd0 : piece_done ? {1'b0, group_marker_slot} + 11'd1
                   : run ? next_slot + 11'(run_count) : next_slot;
  assign pending_next = ~end_done & (end_pending | (fresh_done & group_end & ~group_closes));
  assign parity_next = fresh_done & group_end ? group_parity : end_parity;

  for (genvar parity = 0; parity < 2; parity++) begin : flags
    assign closing_next[parity] = ~freed[parity] & (closing[parity] | (end_done & end_parity == 1'(parity))
                                                    | (end_closed & group_parity == 1'(parity)));
    assign sent_next[parity] = ~freed[parity] & (sent[parity] | (batch_sent & batch_sent_parity == 1'(parity)));
    assign done_next[parity] = ~freed[parity] & (in_order_done[parity] | (run & run_parity == 1'(parity) & last_slot_passed));
  end

  // fit of next cycle's group, and whether its end of batch may run; after an end of batch
  // or a last piece the next slot jumps to zero or past the piece, and the fit from that
  // slot is formed beside the others; the table status is a cycle old here, so a buffer
  // freed now or a cycle ago does not count.
  logic [10:0] limit_next;
  logic [2:0]  fresh_count;
  logic [10:0] start_next;
  logic [10:0] remaining_next;
  logic [10:0] piece_start;
  logic [10:0] piece_remaining;
  logic        fits_next;
  logic        empty_next;
  logic        ready_next;

  assign limit_next = advance ? merge_limit : group_limit;
  assign fresh_count = ~result_ready ? 3'd0 : group_fits ? group_remaining : 3'd4;
  assign start_next = fresh_run ? next_slot + 11'(fresh_count) : next_slot;
  assign remaining_next = limit_next > start_next ? limit_next - start_next : 11'd0;
  assign piece_start = {1'b0, group_marker_slot} + 11'd1;
  assign piece_remaining = limit_next > piece_start ? limit_next - piece_start : 11'd0;
  assign fits_next = end_through ? limit_next <= 11'd4 : piece_done ? piece_remaining <= 11'd4 : remaining_next <= 11'd4;
  assign empty_next = end_through ? limit_next == 11'd0 : piece_done ? piece_remaining == 11'd0 : remaining_next == 11'd0;
  assign ready_next = pending_next & table_busy[parity_next] & table_complete[parity_next] & ~closing_next[parity_next]
                    & ~freed[parity_next] & ~(batch_done & batch_done_parity == parity_next);

  // the end carried by next cycle's group closes with it when its buffer is ready and no slot
  // of the batch lies beyond that group's results
  logic        parity_ahead;
  logic [10:0] count_ahead;
  logic        closes_next;

  assign parity_ahead = advance ? merge_info[4] : group_parity;
  assign count_ahead = count_of(table_count, parity_ahead);
  assign closes_next = table_busy[parity_ahead] & table_complete[parity_ahead] & ~closing_next[parity_ahead]
                     & ~freed[parity_ahead] & ~(batch_done & batch_done_parity == parity_ahead)
                     & (count_ahead <= limit_next | (end_through ? count_ahead == 11'd0
                                                     : piece_done ? count_ahead <= piece_start : count_ahead <= start_next));

  logic state_clock;
  logic state_active;

  assign state_active = merge_valid | group_valid | end_pending | (|free_ready) | batch_done | batch_sent;

  clock_gate u_state_gate (
    .clk      (clk),
    .enable   (state_active | reset),
    .scan_en  (scan_en),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (reset) begin
      next_slot <= '0;
      end_pending <= 1'b0;
      end_parity <= 1'b0;
      end_ready <= 1'b0;
      group_fits <= 1'b0;
      group_empty <= 1'b0;
      group_closes <= 1'b0;
      spill_open <= 1'b0;
      spill_parity <= 1'b0;
      closing <= '0;
      sent <= '0;
      in_order_done <= '0;
      batch_done <= 1'b0;
      batch_done_parity <= 1'b0;
    end else begin
      next_slot <= slot_next;
      end_pending <= pending_next;
      end_parity <= parity_next;
      end_ready <= ready_next;
      group_fits <= fits_next;
      group_empty <= empty_next;
      group_closes <= closes_next;

      if (piece_done)
        spill_open <= 1'b1;
      else if (spill_emit)
        spill_open <= 1'b0;

      if (piece_done)
        spill_parity <= group_parity;

      closing <= closing_next;
      sent <= sent_next;
      in_order_done <= done_next;
      batch_done <= |free_ready;
      batch_done_parity <= ~free_ready[0];
    end
  end

  // result registers
  logic result_clock;
  logic data_clock;

  clock_gate u_result_gate (
    .clk      (clk),
    .enable   ((|emit_valid) | (|result_valid) | reset),
    .scan_en  (scan_en),
    .gated_clk(result_clock)
  );

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   ((|emit_valid) | reset),
    .scan_en  (scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge result_clock)
    result_valid <= emit_valid & ~{4{reset}};

  always_ff @(posedge data_clock) begin
    result_data <= emit_data;
    result_last <= emit_last;
  end

  // stage valids
  logic valid_clock;

  clock_gate u_valid_gate (
    .clk      (clk),
    .enable   ((((|lane_valid) | compare_valid | merge_valid | group_valid) & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    compare_valid <= (|lane_valid) & ~reset;
    merge_valid <= compare_valid & ~reset;
    group_valid <= merge_valid & ~reset;
  end

  // activity
  logic busy_clock;
  logic busy_next;

  assign busy_next = ~reset & ((|lane_valid) | compare_valid | merge_valid | group_valid | (|emit_valid) | end_pending
                             | (|free_ready) | batch_done | batch_sent);

  clock_gate u_busy_gate (
    .clk      (clk),
    .enable   (busy_next | busy | reset),
    .scan_en  (scan_en),
    .gated_clk(busy_clock)
  );

  always_ff @(posedge busy_clock)
    busy <= busy_next;

endmodule
