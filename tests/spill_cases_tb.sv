`timescale 1ns/1ps

module spill_cases_tb;

  localparam int LANES = 16;
  localparam int WORDS = LANES / 2;
  localparam int BUCKETS = 128;
  localparam int CACHE_WAYS = 4;
  localparam int BUCKET_FULL = 15;
  localparam int LATENCY = 14;
  localparam int VERTEX_LIMIT = 5000;
  localparam logic [25:0] SUM_MAX = '1;

  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                scan_en = 1'b0;
  logic                hold = 1'b0;
  logic                spill_idle;
  logic                piece_ready;
  logic                hub_start = 1'b0;
  logic [9:0]          hub_slot = '0;
  logic                hub_parity = 1'b0;
  logic                piece_issued = 1'b0;
  logic                builder_busy = 1'b1;
  logic                spill_offer_valid;
  logic [21:0]         spill_offer_side;
  logic [LANES*76-1:0] spill_offer_lanes;
  logic                spill_offer_taken = 1'b0;
  logic                red_valid = 1'b0;
  logic [21:0]         red_side = '0;
  logic [LANES*76-1:0] red_lanes = '0;
  logic                landing_full;
  logic                spilled_event;
  logic                overflow_event;
  logic                bist_enable = 1'b0;
  logic                bist_access = 1'b0;
  logic                bist_write = 1'b0;
  logic [7:0]          bist_address = '0;
  logic                bist_data = 1'b0;
  logic                bist_check = 1'b0;
  logic                bist_data_expected = 1'b0;
  logic [3:0]          bist_mismatch;

  spill_manager #(.LANES(LANES)) dut (.*);

  always #0.357 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle++;

  task automatic error(string what);
    errors++;
    $display("spill_cases: FAIL at cycle %0d: %s", cycle, what);
  endtask

  // community numbers

  function automatic logic [6:0] bucket_of(logic [21:0] community);
    return community[6:0] ^ community[13:7] ^ community[20:14] ^ {6'd0, community[21]};
  endfunction

  // communities ascend with their number, so the order inside a piece is the order of the numbers
  function automatic logic [21:0] community_in(int number, int bucket);
    logic [13:0] high;
    high = 14'(number);
    return {1'b0, high, 7'(bucket) ^ high[6:0] ^ high[13:7]};
  endfunction

  function automatic logic [15:0] total_of(logic [21:0] community);
    return community[15:0] ^ 16'h3c5a;
  endfunction

  function automatic int weight_of(int index);
    int unsigned mixed;
    mixed = 32'(index + 1) * 32'd2654435761;
    return 1 + int'(mixed >> 20);
  endfunction

  function automatic int popcount(logic [WORDS-1:0] bits);
    popcount = 0;
    for (int i = 0; i < WORDS; i++)
      popcount += int'(bits[i]);
  endfunction

  // sorter and reducer, with each key summed into its last lane
  function automatic logic [LANES*76-1:0] reduced(logic [LANES*76-1:0] lanes);
    logic [75:0] lane [LANES];
    logic [75:0] swap;
    logic [26:0] sum;
    logic        last;
    logic [LANES*76-1:0] result;

    for (int l = 0; l < LANES; l++) begin
      lane[l] = lanes[76*l +: 76];
      if (lane[l][75] !== 1'b1)
        lane[l] = '0;
    end
    for (int i = 1; i < LANES; i++) begin
      for (int j = i; j > 0; j--) begin
        if (lane[j][75] && (!lane[j-1][75] || lane[j][74:42] < lane[j-1][74:42])) begin
          swap = lane[j];
          lane[j] = lane[j-1];
          lane[j-1] = swap;
        end
      end
    end

    result = '0;
    sum = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane[l][75]) begin
        sum = sum + {1'b0, lane[l][41:16]};
        if (sum[26])
          sum = {1'b0, SUM_MAX};
        last = (l == LANES - 1) || !lane[(l + 1) % LANES][75] || lane[(l + 1) % LANES][74:42] != lane[l][74:42];
        result[76*l +: 76] = {last, lane[l][74:42], last ? sum[25:0] : lane[l][41:16], lane[l][15:0]};
        if (last)
          sum = '0;
      end
    end
    return result;
  endfunction

  // the vertex under test

  logic [21:0] record_community [$];
  int          record_weight [$];
  int          piece_gap;
  int          block_from [$];
  int          block_to [$];

  int          vertex_start;
  bit          vertex_open;
  logic [9:0]  vertex_slot;
  logic        vertex_parity;

  longint      golden_sum [logic [21:0]];
  longint      drained_sum [logic [21:0]];
  logic [15:0] drained_total [logic [21:0]];
  bit          expect_overflow;
  int          drain_passes;
  int          drain_ends;
  bit          drain_overflow;
  int          overflow_events;
  int          overflow_cycle;

  task automatic new_vertex();
    record_community.delete();
    record_weight.delete();
    block_from.delete();
    block_to.delete();
    piece_gap = 1;
  endtask

  int records_made = 0;

  task automatic add(logic [21:0] community);
    record_weight.push_back(weight_of(records_made++));
    record_community.push_back(community);
  endtask

  task automatic block(int from, int to);
    block_from.push_back(from);
    block_to.push_back(to);
  endtask

  function automatic bit blocked(int at);
    foreach (block_from[i])
      if (at >= block_from[i] && at < block_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // overflow rule on the pair sequence after the landing cache
  function automatic bit overflow_rule();
    logic [21:0] cache [$];
    logic [21:0] piece [$];
    logic [21:0] writes [$];
    bit          stored [logic [21:0]];
    int          held [BUCKETS];
    int          found;

    for (int start = 0; start < record_community.size(); start += LANES) begin
      piece.delete();
      for (int i = start; i < start + LANES && i < record_community.size(); i++)
        piece.push_back(record_community[i]);
      piece.sort();
      foreach (piece[i]) begin
        if (i > 0 && piece[i] == piece[i-1])
          continue;
        found = -1;
        foreach (cache[j])
          if (cache[j] == piece[i])
            found = j;
        if (found >= 0) begin
          cache.delete(found);
        end else if (cache.size() == CACHE_WAYS) begin
          writes.push_back(cache.pop_front());
        end
        cache.push_back(piece[i]);
      end
    end
    foreach (cache[i])
      writes.push_back(cache[i]);

    foreach (held[b])
      held[b] = 0;
    foreach (writes[i]) begin
      if (held[bucket_of(writes[i])] >= BUCKET_FULL)
        return 1'b1;
      if (!stored.exists(writes[i])) begin
        stored[writes[i]] = 1'b1;
        held[bucket_of(writes[i])]++;
      end
    end
    return 1'b0;
  endfunction

  // chunk pipeline from the chunk builder to the reducer output

  logic                pipe_valid [LATENCY];
  logic [21:0]         pipe_side [LATENCY];
  logic [LANES*76-1:0] pipe_lanes [LATENCY];

  task automatic collect(logic [21:0] side, logic [LANES*76-1:0] lanes);
    logic [75:0] lane;

    if (side[21:20] != 2'd3)
      return;
    if (side[17] !== vertex_parity || (side[19] === 1'b0 && side[16:7] !== vertex_slot))
      error($sformatf("drain chunk %h of the wrong vertex", side));
    if (side[19]) begin
      drain_ends++;
      drain_overflow = side[18];
      return;
    end

    drain_passes++;
    for (int l = 0; l < LANES; l++) begin
      lane = lanes[76*l +: 76];
      if (!lane[75])
        continue;
      if (lane[74] !== vertex_parity || lane[73:64] !== vertex_slot)
        error($sformatf("drain lane of slot %0d parity %0d", lane[73:64], lane[74]));
      else if (bucket_of(lane[63:42]) != side[6:0])
        error($sformatf("community %h drained with bucket %0d", lane[63:42], side[6:0]));
      else if (drained_sum.exists(lane[63:42]))
        error($sformatf("community %h drained twice, the second time with %0d", lane[63:42], lane[41:16]));
      else begin
        drained_sum[lane[63:42]] = longint'(lane[41:16]);
        drained_total[lane[63:42]] = lane[15:0];
      end
    end
  endtask

  // one spilled vertex, from its first piece to its drain end
  task automatic run_vertex(string name, int slot);
    int pieces;
    int next_piece;
    int last_issue;
    int slot_index;
    bit issue;
    bit take;
    logic [LANES*76-1:0] lanes;
    logic [21:0] side;
    int count;
    int errors_before;

    errors_before = errors;
    vertex_slot = 10'(slot);
    vertex_parity = slot[0];
    golden_sum.delete();
    drained_sum.delete();
    drained_total.delete();
    foreach (record_community[i]) begin
      if (!golden_sum.exists(record_community[i]))
        golden_sum[record_community[i]] = 0;
      golden_sum[record_community[i]] += longint'(record_weight[i]);
    end
    expect_overflow = overflow_rule();
    drain_passes = 0;
    drain_ends = 0;
    drain_overflow = 1'b0;
    overflow_events = 0;
    pieces = (record_community.size() + LANES - 1) / LANES;
    next_piece = 0;
    last_issue = -1000;

    while (!spill_idle)
      @(posedge clk);
    @(posedge clk);
    #0.1;
    vertex_start = cycle;
    vertex_open = 1'b1;
    for (int k = 0; k < LATENCY; k++)
      pipe_valid[k] = 1'b0;

    while (drain_ends == 0) begin
      if (cycle - vertex_start > VERTEX_LIMIT) begin
        error($sformatf("vertex %s did not close within %0d cycles", name, VERTEX_LIMIT));
        break;
      end

      // the chunk slot of this cycle goes to a piece first, then to the spill manager's offer
      issue = next_piece < pieces && piece_ready && cycle - last_issue >= piece_gap && (next_piece > 0 || spill_idle);
      take = !issue && spill_offer_valid && !blocked(cycle - vertex_start);
      hub_start = issue && next_piece == 0;
      hub_slot = vertex_slot;
      hub_parity = vertex_parity;
      piece_issued = issue;
      spill_offer_taken = take;

      slot_index = cycle % LATENCY;
      red_valid = pipe_valid[slot_index];
      red_side = pipe_side[slot_index];
      red_lanes = pipe_lanes[slot_index];
      if (pipe_valid[slot_index])
        collect(pipe_side[slot_index], pipe_lanes[slot_index]);

      pipe_valid[slot_index] = issue || take;
      if (issue) begin
        lanes = '0;
        count = 0;
        for (int i = next_piece * LANES; i < (next_piece + 1) * LANES && i < record_community.size(); i++) begin
          lanes[76*count +: 76] = {1'b1, vertex_parity, vertex_slot, record_community[i], 26'(record_weight[i]),
                                   total_of(record_community[i])};
          count++;
        end
        side = {2'd1, next_piece == pieces - 1, 1'b0, vertex_parity, vertex_slot, 7'd0};
        pipe_side[slot_index] = side;
        pipe_lanes[slot_index] = reduced(lanes);
        next_piece++;
        last_issue = cycle;
      end else if (take) begin
        for (int l = 0; l < LANES; l++)
          if (spill_offer_lanes[76*l + 75] !== 1'b0 && $isunknown(spill_offer_lanes[76*l +: 76]))
            error($sformatf("unknown lane %0d in the offered chunk of bucket %0d", l, spill_offer_side[6:0]));
        pipe_side[slot_index] = spill_offer_side;
        pipe_lanes[slot_index] = reduced(spill_offer_lanes);
      end

      @(posedge clk);
      #0.1;
    end
    hub_start = 1'b0;
    piece_issued = 1'b0;
    spill_offer_taken = 1'b0;
    red_valid = 1'b0;
    vertex_open = 1'b0;

    // results
    if (drain_ends != 1)
      error($sformatf("%0d drain ends", drain_ends));
    if (drain_overflow !== expect_overflow)
      error($sformatf("overflow flag %b, %b expected", drain_overflow, expect_overflow));
    if (overflow_events != int'(expect_overflow))
      error($sformatf("%0d overflow events, %0d expected", overflow_events, int'(expect_overflow)));
    if (expect_overflow) begin
      if (drain_passes != 0)
        error($sformatf("%0d drain passes after an overflow", drain_passes));
    end else begin
      foreach (golden_sum[community]) begin
        if (!drained_sum.exists(community))
          error($sformatf("community %h with sum %0d was not drained", community, golden_sum[community]));
        else if (drained_sum[community] != golden_sum[community])
          error($sformatf("community %h drained with sum %0d, %0d expected", community, drained_sum[community],
                          golden_sum[community]));
        else if (drained_total[community] != total_of(community))
          error($sformatf("community %h drained with total %h, %h expected", community, drained_total[community],
                          total_of(community)));
      end
      foreach (drained_sum[community])
        if (!golden_sum.exists(community))
          error($sformatf("community %h was drained but never sent", community));
    end
    $display("spill_cases: vertex %s: %0d records, %0d communities, %0d drain passes, overflow %b, cycles %0d to %0d, %0d errors",
             name, record_community.size(), golden_sum.num(), drain_passes, drain_overflow, vertex_start, cycle,
             errors - errors_before);
    repeat (4) @(posedge clk);
  endtask

  // internal signals, sampled mid-cycle

  bit  written [logic [21:0]];
  int  distinct [BUCKETS];
  int  compactions [BUCKETS];
  int  landings [BUCKETS];
  int  started_words [BUCKETS];
  int  repeated [BUCKETS];
  int  kept [BUCKETS];
  int  since [BUCKETS];

  int  job_first_read = -1;
  int  job_last_read = -1;
  int  job_landing = -1;
  int  job_landing_word = -1;

  int  read_window_cycle = -1;
  int  read_window_first = -1;
  int  read_window_last = -1;
  int  read_window_bucket = -1;
  int  read_window_word = -1;

  int  marked_drain_cycle = -1;
  int  marked_drain_bucket = -1;
  int  held_drain_cycle = -1;
  int  held_drain_cycles = 0;
  int  held_drain_bucket = -1;

  int  partial_cycle = -1;
  int  partial_bucket = -1;
  int  partial_words = 0;
  int  partial_distinct = 0;
  int  partial_forced = -1;

  int  repeat_cycle = -1;
  int  repeat_bucket = -1;
  int  since_most;

  int  starved_run = 0;
  int  starved_longest = 0;
  int  starved_end = -1;
  int  starved_bucket = -1;

  task automatic clear_watch();
    written.delete();
    foreach (distinct[b]) begin
      distinct[b] = 0;
      compactions[b] = 0;
      landings[b] = 0;
      started_words[b] = 0;
      repeated[b] = 0;
      kept[b] = 0;
      since[b] = 0;
    end
    job_first_read = -1;
    job_landing = -1;
    read_window_cycle = -1;
    marked_drain_cycle = -1;
    held_drain_cycle = -1;
    held_drain_cycles = 0;
    partial_cycle = -1;
    partial_forced = -1;
    repeat_cycle = -1;
    since_most = 0;
    starved_run = 0;
    starved_longest = 0;
  endtask

  bit trace;

  always @(negedge clk) begin
    if (trace && !reset && vertex_open) begin
      if (dut.land_write)
        $display("trace %0d: land %h bucket %0d word %b", cycle, dut.head_pair[63:42], dut.head_bucket, dut.land_target);
      if (dut.start_job)
        $display("trace %0d: start %s bucket %0d words %b", cycle, dut.start_compaction ? "compaction" : "drain",
                 dut.start_bucket, dut.start_mask);
      if (dut.read_macro != 0)
        $display("trace %0d: read macros %b high %b bucket %0d", cycle, dut.read_macro, dut.read_high, dut.job_bucket_q);
      if (spill_offer_taken && spill_offer_valid)
        $display("trace %0d: taken %h", cycle, spill_offer_side);
      if (dut.arrive_result)
        $display("trace %0d: result bucket %0d, %0d pairs", cycle, red_side[6:0], dut.red_count);
      if (dut.wb_done)
        $display("trace %0d: write-back done bucket %0d", cycle, dut.comp_bucket_q[0]);
      if (dut.head_valid_q && !dut.land_write)
        $display("trace %0d: head %h bucket %0d waits, row %b busy %b", cycle, dut.head_pair[63:42], dut.head_bucket,
                 dut.head_row_q, dut.head_busy_q);
      if (dut.settle)
        $display("trace %0d: settle", cycle);
    end
  end

  always @(negedge clk) begin
    if (!reset && vertex_open) begin
      if (overflow_event) begin
        overflow_events++;
        overflow_cycle = cycle;
      end

      // landing writes stay outside the words of a compaction
      if (dut.land_write) begin
        if (dut.job_q && !dut.job_drain_q && dut.job_bucket_q == dut.head_bucket && (dut.land_target & dut.job_mask_q) != 0)
          error($sformatf("landing write to word %b of bucket %0d, which its compaction reads", dut.land_target,
                          dut.head_bucket));
        // the newest slot loads its words a cycle after its start, so the job's words stand in for them
        for (int s = 0; s < 2; s++)
          if (dut.comp_valid_q[s] && !(dut.comp_new_q && s == int'(dut.comp_valid_q[1]))
              && dut.comp_bucket_q[s] == dut.head_bucket && (dut.land_target & dut.comp_target_q[s]) != 0)
            error($sformatf("landing write to word %b of bucket %0d, which its compaction writes back", dut.land_target,
                            dut.head_bucket));
        landings[dut.head_bucket]++;
        since[dut.head_bucket]++;
        if (!written.exists(dut.head_pair[63:42])) begin
          written[dut.head_pair[63:42]] = 1'b1;
          distinct[dut.head_bucket]++;
        end
      end

      // drain after every started compaction
      if (dut.start_drain && (dut.comp_valid_q != 0 || (dut.job_q && !dut.job_drain_q)))
        error("a drain pass starts while a compaction is in progress");

      // compaction starts
      if (dut.start_compaction) begin
        if (kept[dut.start_bucket] >= 4) begin
          repeated[dut.start_bucket]++;
          if (since[dut.start_bucket] > since_most)
            since_most = since[dut.start_bucket];
          if (repeat_cycle < 0 && repeated[dut.start_bucket] >= 2) begin
            repeat_cycle = cycle;
            repeat_bucket = int'(dut.start_bucket);
          end
        end
        compactions[dut.start_bucket]++;
        started_words[dut.start_bucket] = popcount(dut.start_mask);
        job_first_read = -1;
        job_last_read = -1;
        job_landing = -1;
      end

      // c15, words kept and landings since
      if (dut.arrive_result) begin
        kept[red_side[6:0]] = (int'(dut.red_count) + 1) / 2;
        since[red_side[6:0]] = 0;
      end

      // c13, landing between the reads
      if (dut.job_q && !dut.job_drain_q && !dut.offer_q) begin
        if (dut.read_macro != 0) begin
          if (job_first_read < 0)
            job_first_read = cycle;
          job_last_read = cycle;
        end
        if (job_first_read >= 0 && job_landing < 0 && dut.land_write && dut.head_bucket == dut.job_bucket_q
            && (dut.pending_q & ~dut.read_clear) != 0) begin
          job_landing = cycle;
          job_landing_word = $clog2(dut.land_target);
        end
        if (job_landing >= 0 && read_window_cycle < 0 && (dut.pending_q & ~dut.read_clear) == 0) begin
          read_window_cycle = job_landing;
          read_window_first = job_first_read;
          read_window_last = job_last_read;
          read_window_bucket = int'(dut.job_bucket_q);
          read_window_word = job_landing_word;
        end
      end

      // c13, drain with a marked bucket
      if (dut.settle && dut.wish_q && marked_drain_cycle < 0) begin
        marked_drain_cycle = cycle;
        marked_drain_bucket = int'(dut.pick_q);
      end

      // c13, drain held by a started compaction
      if (dut.run && dut.last_seen_q && !dut.land_any && !dut.take_valid_q && dut.way_valid_q == 0 && !dut.next_valid
          && !dut.head_valid_q && dut.job_q && !dut.job_drain_q && dut.offer_q) begin
        if (held_drain_cycle < 0) begin
          held_drain_cycle = cycle;
          held_drain_bucket = int'(dut.job_bucket_q);
        end
        held_drain_cycles++;
      end

      // c14, pair waiting on a partial compaction
      if (dut.head_valid_q && (&dut.head_row_q) && dut.head_busy_q && started_words[dut.head_bucket] < WORDS
          && distinct[dut.head_bucket] >= 11 && distinct[dut.head_bucket] <= 14 && partial_cycle < 0) begin
        partial_cycle = cycle;
        partial_bucket = int'(dut.head_bucket);
        partial_words = started_words[dut.head_bucket];
        partial_distinct = distinct[dut.head_bucket];
      end
      if (partial_cycle >= 0 && partial_forced < 0 && dut.start_forced && int'(dut.head_bucket) == partial_bucket)
        partial_forced = cycle;

      // c18, reads held back by landing writes
      begin
        bit held_back;
        held_back = 1'b0;
        if (dut.job_q && !dut.job_drain_q && !dut.offer_q)
          for (int m = 0; m < 4; m++)
            if ((dut.pending_q[m] || dut.pending_q[m + 4]) && dut.land_macro[m] && !dut.wb_macro_q[m])
              held_back = 1'b1;
        if (held_back && dut.land_write) begin
          starved_run++;
          if (starved_run > starved_longest) begin
            starved_longest = starved_run;
            starved_end = cycle;
            starved_bucket = int'(dut.job_bucket_q);
          end
        end else begin
          starved_run = 0;
        end
      end

      if (dut.land_count_q > 4'd8)
        error($sformatf("landing FIFO holds %0d chunks", dut.land_count_q));
    end
  end

  // the cases

  int  fresh;
  int  partial_compactions;

  // a pair in a bucket of its own lands in word 0, which is in macro 0
  task automatic add_fresh(int number);
    add(community_in(number, 64 + fresh % 60));
    fresh++;
  endtask

  task automatic case_result(string name, bit reached, string how, int errors_before);
    if (!reached)
      error($sformatf("%s was not reached", name));
    else if (errors == errors_before)
      $display("spill_cases: %s reached at cycle %s, sums match", name, how);
  endtask

  initial begin
    int errors_before;
    int number;

    trace = $test$plusargs("trace");
    repeat (6) @(posedge clk);
    #0.1;
    reset = 1'b0;
    repeat (4) @(posedge clk);

    // c13, landing between the reads. the chunk builder holds the compaction of bucket 5, so the one of
    // bucket 9 starts late with six words. fresh pairs then keep macro 0 busy, and the last two pairs of
    // bucket 9 land while its reads of macro 0 wait.
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 100;
    for (int i = 0; i < 4; i++) add(community_in(number++, 5));
    for (int i = 0; i < 6; i++) add(community_in(number++, 9));
    for (int i = 0; i < 10; i++) add_fresh(number++);
    for (int i = 0; i < 2; i++) add(community_in(number++, 9));
    for (int i = 0; i < 6; i++) add_fresh(number++);
    for (int i = 0; i < 4; i++) add(community_in(number++, 5));
    block(0, 32);
    run_vertex("read_window", 1);
    case_result("C13", read_window_cycle >= 0,
                $sformatf("%0d (bucket %0d, reads from cycle %0d to %0d, landing in word %0d)", read_window_cycle,
                          read_window_bucket, read_window_first, read_window_last, read_window_word), errors_before);

    // c13, drain with a marked bucket. the last four pairs flushed fill four words of bucket 12.
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 400;
    for (int i = 0; i < 14; i++) add_fresh(number++);
    for (int i = 0; i < 4; i++) add(community_in(number++, 12));
    run_vertex("drain_marked", 2);
    case_result("C13", marked_drain_cycle >= 0,
                $sformatf("%0d (drain asked for with bucket %0d marked for compaction and its compaction not started)",
                          marked_drain_cycle, marked_drain_bucket), errors_before);

    // c13, drain held by a started compaction. the chunk builder holds the compaction of bucket 20 until
    // every pair has landed, and a second pair of its first community lands meanwhile.
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 700;
    for (int i = 0; i < 4; i++) add(community_in(number++, 20));
    for (int i = 0; i < 12; i++) add_fresh(number++);
    add(community_in(700, 20));
    for (int i = 0; i < 4; i++) add_fresh(number++);
    block(0, 90);
    run_vertex("drain_held", 3);
    case_result("C13", held_drain_cycle >= 0,
                $sformatf("%0d (drain held back for %0d cycles by the compaction of bucket %0d, started and not taken)",
                          held_drain_cycle, held_drain_cycles, held_drain_bucket), errors_before);

    // c14, the same 14 communities of bucket 33 in every piece
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 1000;
    for (int piece = 0; piece < 5; piece++) begin
      for (int i = 0; i < 14; i++) add(community_in(1000 + i, 33));
      for (int i = 0; i < 2; i++) add_fresh(1100 + number++);
    end
    run_vertex("partial", 4);
    partial_compactions = compactions[33];
    case_result("C14", partial_cycle >= 0,
                $sformatf("%0d (a pair of bucket %0d waits on a compaction of %0d words, the bucket holds %0d communities, then all 8 words compacted at cycle %0d)",
                          partial_cycle, partial_bucket, partial_words, partial_distinct, partial_forced), errors_before);

    // c14, the same pairs with the pieces far apart
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 1000;
    for (int piece = 0; piece < 5; piece++) begin
      for (int i = 0; i < 14; i++) add(community_in(1000 + i, 33));
      for (int i = 0; i < 2; i++) add_fresh(1100 + number++);
    end
    piece_gap = 90;
    run_vertex("partial_spaced", 5);
    if (errors == errors_before)
      $display("spill_cases: C14 with the pieces 90 cycles apart: %0d compactions of bucket 33 for %0d landing writes against %0d, no overflow, sums match",
               compactions[33], landings[33], partial_compactions);

    // c14, fifteen communities
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 1000;
    for (int piece = 0; piece < 3; piece++) begin
      for (int i = 0; i < 15; i++) add(community_in(1000 + i, 33));
      add_fresh(1100 + number++);
    end
    run_vertex("overflow", 6);
    if (!expect_overflow)
      error("the overflow vertex does not overflow by the rule");
    if (errors == errors_before)
      $display("spill_cases: C14 with 15 communities in bucket 33: overflow at cycle %0d, as the rule requires",
               overflow_cycle);

    // the same with the pieces far apart
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 1000;
    for (int piece = 0; piece < 3; piece++) begin
      for (int i = 0; i < 15; i++) add(community_in(1000 + i, 33));
      add_fresh(1100 + number++);
    end
    piece_gap = 90;
    run_vertex("overflow_spaced", 6);
    if (errors == errors_before)
      $display("spill_cases: C14 with 15 communities and the pieces 90 cycles apart: overflow at cycle %0d",
               overflow_cycle);

    // c15, seven communities of bucket 50 in every piece
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 2000;
    for (int piece = 0; piece < 4; piece++) begin
      for (int i = 0; i < 7; i++) add(community_in(2000 + i, 50));
      for (int i = 0; i < 9; i++) add_fresh(2100 + number++);
    end
    run_vertex("recompaction", 7);
    case_result("C15", repeat_cycle >= 0 && distinct[repeat_bucket] >= 7,
                $sformatf("%0d (bucket %0d of %0d communities compacted %0d times for %0d landing writes, %0d times after a write-back of 4 words or more and at most %0d landing writes later)",
                          repeat_cycle, repeat_bucket, distinct[repeat_bucket], compactions[repeat_bucket],
                          landings[repeat_bucket], repeated[repeat_bucket], since_most), errors_before);

    // c18, a compaction of bucket 3 behind 60 pairs of fresh buckets
    errors_before = errors;
    clear_watch();
    new_vertex();
    fresh = 0;
    number = 3000;
    for (int i = 0; i < 4; i++) add(community_in(number++, 3));
    for (int i = 0; i < 60; i++) add_fresh(number++);
    for (int i = 0; i < 4; i++) add(community_in(number++, 3));
    run_vertex("starved", 8);
    case_result("C18", starved_longest >= 32,
                $sformatf("%0d (the compaction of bucket %0d waited %0d cycles, with a landing write in every one)",
                          starved_end - starved_longest + 1, starved_bucket, starved_longest), errors_before);

    if (errors != 0) begin
      $display("spill_cases: FAIL, %0d errors", errors);
      $error("spill_cases: %0d errors", errors);
      $fatal(1, "spill_cases: failed");
    end
    $display("spill_cases: PASS");
    $finish;
  end

endmodule
