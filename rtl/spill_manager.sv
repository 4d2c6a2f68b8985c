module spill_manager #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   hold,

  output logic                   spill_idle,
  output logic                   piece_ready,
  input  logic                   hub_start,
  input  logic [9:0]             hub_slot,
  input  logic                   hub_parity,
  input  logic                   piece_issued,
  input  logic                   builder_busy,
  output logic                   spill_offer_valid,
  output logic [21:0]            spill_offer_side,
  output logic [LANES*76-1:0]    spill_offer_lanes,
  input  logic                   spill_offer_taken,

  input  logic                   red_valid,
  input  logic [21:0]            red_side,
  input  logic [LANES*76-1:0]    red_lanes,
  output logic                   landing_full,

  output logic                   spilled_event,
  output logic                   overflow_event,

  input  logic                   bist_enable,
  input  logic                   bist_access,
  input  logic                   bist_write,
  input  logic [7:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_check,
  input  logic                   bist_data_expected,
  output logic [3:0]             bist_mismatch
);

  localparam int WORDS = LANES / 2;
  localparam int ROWS = WORDS / 4;
  localparam int BUCKETS = 128;
  localparam int GROUP = 4;
  localparam int CHUNKS = 8;
  localparam int REACH = WORDS / 2;
  localparam int WAYS = 4;
  localparam int QUEUE = 4;
  localparam logic [25:0] SUM_MAX = '1;

  function automatic logic [6:0] bucket_of(input logic [21:0] community);
    return community[6:0] ^ community[13:7] ^ community[20:14] ^ {6'd0, community[21]};
  endfunction

  // an empty half holds its partner with a zero weight sum, which the
  // reducer merges away, so no per-half valid bit is kept
  function automatic logic [63:0] empty_partner(input logic [63:0] pair);
    return pair & {{22{1'b1}}, 26'd0, {16{1'b1}}};
  endfunction

  function automatic logic [LANES-1:0] lowest_lane(input logic [LANES-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lowest_lane[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
  endfunction

  // saturating sum of two weight sums, with the carries written out as a
  // prefix tree; synthesis built a plain sum here as a ripple chain, since
  // the way registers sit behind their own clock gates
  function automatic logic [25:0] saturated_sum(input logic [25:0] a, input logic [25:0] b);
    logic [25:0] half;
    logic [25:0] carry;
    logic [25:0] chain;
    half = a ^ b;
    carry = a & b;
    chain = half;
    for (int step = 1; step < 26; step = step * 2) begin
      for (int i = 25; i >= step; i--) begin
        carry[i] = carry[i] | (chain[i] & carry[i - step]);
        chain[i] = chain[i] & chain[i - step];
      end
    end
    if (carry[25]) begin
      return SUM_MAX;
    end
    return half ^ {carry[24:0], 1'b0};
  endfunction

  function automatic logic [4:0] count_of(input logic [LANES-1:0] bits);
    count_of = '0;
    for (int i = 0; i < LANES; i++) begin
      count_of = count_of + {4'd0, bits[i]};
    end
  endfunction

  function automatic int pair_bit(input int i, input int j);
    return i * (2 * WAYS - i - 1) / 2 + j - i - 1;
  endfunction

  // way i was used before way j
  function automatic logic used_before(input logic [5:0] order, input int i, input int j);
    if (i < j) begin
      return order[pair_bit(i, j)];
    end
    return ~order[pair_bit(j, i)];
  endfunction

  function automatic logic [WORDS-1:0] lowest_word(input logic [WORDS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      lowest_word[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
  endfunction

  function automatic logic [3:0] macro_of(input logic [WORDS-1:0] word);
    macro_of = '0;
    for (int i = 0; i < WORDS; i++) begin
      macro_of[i % 4] = macro_of[i % 4] | word[i];
    end
  endfunction

  function automatic logic [7:0] address_of(input logic [6:0] bucket, input logic [WORDS-1:0] word);
    logic high;
    high = |(word >> 4);
    return 8'({1'b0, bucket} * ROWS) + {7'd0, high};
  endfunction

  // vertex and control state
  logic                open_q;
  logic                overflow_q;
  logic                last_seen_q;
  logic                draining_q;
  logic                close_q;
  logic [9:0]          slot_q;
  logic                parity_q;
  logic [3:0]          flight_q;
  logic                ready_q;
  logic                spilled_q;
  logic                overflow_event_q;

  logic [3:0]          land_count_q;
  logic [CHUNKS-1:0]   read_at_q;
  logic [CHUNKS-1:0]   write_at_q;
  logic [LANES-1:0]    head_mask_q;
  logic [4:0]          head_count_q;
  logic [63:0]         land_pair [CHUNKS][LANES];
  logic [LANES-1:0]    land_mask [CHUNKS];
  logic [4:0]          land_number [CHUNKS];

  logic                take_valid_q;
  logic                take_second_q;
  logic [63:0]         take_pair [2];

  logic [WAYS-1:0]     way_valid_q;
  logic [WAYS-1:0]     way_valid_d;
  logic [WAYS-1:0]     way_pending_q;
  logic [5:0]          order_q;
  logic [63:0]         way_pair [WAYS];
  logic [6:0]          way_bucket [WAYS];

  logic [2:0]          queue_count_q;
  logic                room_q;
  logic [63:0]         queue_pair [QUEUE];
  logic [6:0]          queue_bucket [QUEUE];

  logic                next_valid;
  logic [6:0]          next_bucket;
  logic                head_valid_q;
  logic [6:0]          head_bucket;
  logic [63:0]         head_pair;
  logic [WORDS-1:0]    head_row_q;

  logic [1:0]          comp_valid_q;
  logic [1:0]          comp_result_q;
  logic [6:0]          comp_bucket_q [2];
  logic [WORDS-1:0]    comp_target_q [2];
  logic [LANES-1:0]    comp_left_q [2];
  logic [4:0]          comp_count_q [2];
  logic [63:0]         result_pair [2][LANES];
  logic                result_write_q;
  logic                result_read_q;

  logic                comp_new_q;
  logic                wish_q;
  logic [6:0]          pick_q;

  logic                job_q;
  logic                offer_q;
  logic                job_drain_q;
  logic                job_mark_q;
  logic [6:0]          job_bucket_q;
  logic [WORDS-1:0]    job_mask_q;
  logic [WORDS-1:0]    pending_q;
  logic [3:0]          capture_q;
  logic [3:0]          capture_high_q;
  logic [127:0]        stage_word [WORDS];

  logic                in_use_q;
  logic                drain_started_q;

  logic [WORDS-1:0]    used [BUCKETS];
  logic [127:0]        read_data [4];

  // reducer output
  logic                arrive;
  logic                arrive_piece;
  logic                arrive_result;
  logic [LANES-1:0]    red_present;
  logic [63:0]         red_pair [LANES];

  assign arrive = red_valid & ~hold & open_q;
  assign arrive_piece = arrive & (red_side[21:20] == 2'd1);
  assign arrive_result = arrive & (red_side[21:20] == 2'd2);

  for (genvar l = 0; l < LANES; l++) begin : g_red
    assign red_present[l] = red_lanes[76*l + 75];
    assign red_pair[l] = red_lanes[76*l +: 64];
  end

  // a compaction that hands back LANES-1 or more pairs while the head word
  // waits for its bucket means the bucket holds that many communities
  logic [LANES-1:0]    red_missing;
  logic                result_full;
  logic                overflow_now;

  assign red_missing = ~red_present;
  assign result_full = (red_missing & (red_missing - 1'b1)) == '0;
  assign overflow_now = arrive_result & ~overflow_q & result_full & head_valid_q
                      & (head_bucket == red_side[6:0]);

  // write-back of the oldest compaction, one word a cycle; each word is
  // packed a cycle ahead of its write
  logic                wb_active;
  logic                wb_write;
  logic                wb_done;
  logic                pop_slot;
  logic [LANES-1:0]    wb_first;
  logic [LANES-1:0]    wb_second;
  logic [LANES-1:0]    wb_left_d;
  logic [63:0]         wb_pair_first;
  logic [63:0]         wb_pair_second;
  logic [127:0]        wb_word;
  logic [WORDS-1:0]    wb_target;
  logic [WORDS-1:0]    wb_target_d;
  logic [3:0]          wb_macro;
  logic [7:0]          wb_address;

  assign wb_active = comp_valid_q[0] & comp_result_q[0] & ~overflow_q;
  assign wb_first = lowest_lane(comp_left_q[0]);
  assign wb_second = lowest_lane(comp_left_q[0] & ~wb_first);

  always_comb begin
    wb_pair_first = '0;
    wb_pair_second = '0;
    for (int l = 0; l < LANES; l++) begin
      wb_pair_first = wb_pair_first | ({64{wb_first[l]}} & result_pair[result_read_q][l]);
      wb_pair_second = wb_pair_second | ({64{wb_second[l]}} & result_pair[result_read_q][l]);
    end
  end

  assign wb_word = {(|wb_second) ? wb_pair_second : empty_partner(wb_pair_first), wb_pair_first};
  assign wb_target = lowest_word(comp_target_q[0]);
  assign wb_write = wb_active & |comp_left_q[0];
  assign wb_left_d = comp_left_q[0] & ~wb_first & ~wb_second;
  assign wb_target_d = comp_target_q[0] & ~({WORDS{wb_write}} & wb_target);
  assign wb_done = wb_active & (comp_count_q[0] <= 5'd2);
  assign wb_macro = {4{wb_write}} & macro_of(wb_target);
  assign wb_address = address_of(comp_bucket_q[0], wb_target);

  logic         write_back_clk;
  logic [127:0] wb_word_q;
  logic [3:0]   wb_macro_q;
  logic [7:0]   wb_address_q;

  clock_gate u_write_back_gate (
    .clk      (clk),
    .enable   (wb_write | (|wb_macro_q) | reset),
    .scan_en  (scan_en),
    .gated_clk(write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    if (reset) begin
      wb_macro_q <= '0;
    end else begin
      wb_macro_q <= wb_macro;
    end
    wb_word_q <= wb_word;
    wb_address_q <= wb_address;
  end
  assign pop_slot = wb_done | (comp_valid_q[0] & comp_result_q[0] & overflow_q);

  // landing FIFO; the head chunk's remaining lanes and their number sit in
  // head_mask_q and head_count_q, and its two lowest pairs are taken a cycle
  logic                land_any;
  logic [LANES-1:0]    pop_first;
  logic [LANES-1:0]    pop_second;
  logic                pop_pair;
  logic                head_done;
  logic                push_chunk;
  logic [63:0]         pop_pair_first;
  logic [63:0]         pop_pair_second;
  logic                cache_go;
  logic                take_free;
  logic [4:0]          red_count;

  assign land_any = land_count_q != 4'd0;
  assign pop_first = lowest_lane(head_mask_q);
  assign pop_second = lowest_lane(head_mask_q & ~pop_first);
  assign cache_go = take_valid_q & room_q;
  assign take_free = ~take_valid_q | room_q;
  assign pop_pair = (head_count_q != 5'd0) & take_free & ~overflow_q;
  assign head_done = land_any & ((pop_pair & (head_count_q <= 5'd2)) | (head_count_q == 5'd0));
  assign push_chunk = arrive_piece & ~overflow_q;
  assign red_count = count_of(red_present);

  // the head chunk is picked once for both pairs
  logic [63:0]         head_lane [LANES];

  always_comb begin
    pop_pair_first = '0;
    pop_pair_second = '0;
    for (int l = 0; l < LANES; l++) begin
      head_lane[l] = '0;
      for (int k = 0; k < CHUNKS; k++) begin
        head_lane[l] = head_lane[l] | ({64{read_at_q[k]}} & land_pair[k][l]);
      end
      pop_pair_first = pop_pair_first | ({64{pop_first[l]}} & head_lane[l]);
      pop_pair_second = pop_pair_second | ({64{pop_second[l]}} & head_lane[l]);
    end
  end

  logic [CHUNKS-1:0]   read_next;
  logic [LANES-1:0]    next_mask;
  logic [4:0]          next_count;
  logic [3:0]          land_count_d;
  logic [LANES-1:0]    head_mask_d;
  logic [4:0]          head_count_d;

  assign read_next = {read_at_q[CHUNKS-2:0], read_at_q[CHUNKS-1]};
  assign land_count_d = overflow_q ? 4'd0 : land_count_q - {3'd0, head_done} + {3'd0, push_chunk};

  always_comb begin
    next_mask = '0;
    next_count = '0;
    for (int k = 0; k < CHUNKS; k++) begin
      next_mask = next_mask | ({LANES{read_next[k]}} & land_mask[k]);
      next_count = next_count | ({5{read_next[k]}} & land_number[k]);
    end
  end

  always_comb begin
    if (overflow_q) begin
      head_mask_d = '0;
      head_count_d = '0;
    end else if (~land_any | (head_done & (land_count_q == 4'd1))) begin
      head_mask_d = push_chunk ? red_present : '0;
      head_count_d = push_chunk ? red_count : '0;
    end else if (head_done) begin
      head_mask_d = next_mask;
      head_count_d = next_count;
    end else if (pop_pair) begin
      head_mask_d = head_mask_q & ~pop_first & ~pop_second;
      head_count_d = head_count_q - 5'd2;
    end else begin
      head_mask_d = head_mask_q;
      head_count_d = head_count_q;
    end
  end

  // landing cache of the open vertex. Bit p(i, j) of order_q is set when
  // way i was used before way j. Empty ways are always the oldest, so a miss
  // takes the oldest way and evicts it only when it is valid. The two taken
  // pairs come from one chunk, so they never share a community.
  logic [WAYS-1:0]     oldest;
  logic [WAYS-1:0]     older;
  logic [WAYS-1:0]     same_first;
  logic [WAYS-1:0]     same_second;
  logic [WAYS-1:0]     hit_first;
  logic                miss_first;
  logic [WAYS-1:0]     touch_first;
  logic                first_on_oldest;
  logic [WAYS-1:0]     hit_second;
  logic [WAYS-1:0]     victim_second;
  logic                miss_second;
  logic [WAYS-1:0]     touch_second;
  logic                evict_first;
  logic                evict_second;
  logic [WAYS-1:0]     insert;
  logic [WAYS-1:0]     insert_first;
  logic [63:0]         oldest_pair;
  logic [63:0]         older_pair;
  logic [6:0]          oldest_bucket;
  logic [6:0]          older_bucket;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      logic [2:0] later;
      later = '0;
      for (int j = 0; j < WAYS; j++) begin
        if (j != i) begin
          later = later + {2'd0, used_before(order_q, i, j)};
        end
      end
      oldest[i] = later == 3'(WAYS - 1);
      older[i] = later == 3'(WAYS - 2);
    end
  end

  for (genvar i = 0; i < WAYS; i++) begin : g_compare
    assign same_first[i] = way_valid_q[i] & (way_pair[i][63:42] == take_pair[0][63:42]);
    assign same_second[i] = way_valid_q[i] & (way_pair[i][63:42] == take_pair[1][63:42]);
  end

  assign hit_first = {WAYS{take_valid_q}} & same_first;
  assign miss_first = take_valid_q & ~|same_first;
  assign touch_first = hit_first | ({WAYS{miss_first}} & oldest);
  assign first_on_oldest = |(touch_first & oldest);
  assign hit_second = {WAYS{take_second_q}} & same_second & ~({WAYS{miss_first}} & oldest);
  assign victim_second = first_on_oldest ? older : oldest;
  assign miss_second = take_second_q & ~|hit_second;
  assign touch_second = hit_second | ({WAYS{miss_second}} & victim_second);
  assign evict_first = miss_first & |(oldest & way_valid_q);
  assign evict_second = miss_second & |(victim_second & way_valid_q);
  assign insert_first = {WAYS{miss_first}} & oldest;
  assign insert = {WAYS{cache_go}} & (insert_first | ({WAYS{miss_second}} & victim_second));

  always_comb begin
    oldest_pair = '0;
    older_pair = '0;
    oldest_bucket = '0;
    older_bucket = '0;
    for (int i = 0; i < WAYS; i++) begin
      oldest_pair = oldest_pair | ({64{oldest[i]}} & way_pair[i]);
      older_pair = older_pair | ({64{older[i]}} & way_pair[i]);
      oldest_bucket = oldest_bucket | ({7{oldest[i]}} & way_bucket[i]);
      older_bucket = older_bucket | ({7{older[i]}} & way_bucket[i]);
    end
  end

  // the second pair is used after the first
  logic [5:0]          order_d;

  always_comb begin
    order_d = order_q;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        if (touch_second[i]) begin
          order_d[pair_bit(i, j)] = 1'b0;
        end else if (touch_second[j]) begin
          order_d[pair_bit(i, j)] = 1'b1;
        end else if (touch_first[i]) begin
          order_d[pair_bit(i, j)] = 1'b0;
        end else if (touch_first[j]) begin
          order_d[pair_bit(i, j)] = 1'b1;
        end
      end
    end
  end

  // flush, oldest valid way first, once the last piece has passed the cache
  // and every sum is complete
  logic                flush;
  logic [WAYS-1:0]     flush_way;
  logic [63:0]         flush_pair;
  logic [6:0]          flush_bucket;

  always_comb begin
    flush_pair = '0;
    flush_bucket = '0;
    for (int i = 0; i < WAYS; i++) begin
      logic ahead;
      ahead = 1'b0;
      for (int j = 0; j < WAYS; j++) begin
        if (j != i) begin
          ahead = ahead | (way_valid_q[j] & used_before(order_q, j, i));
        end
      end
      flush_way[i] = way_valid_q[i] & ~ahead;
      flush_pair = flush_pair | ({64{flush_way[i]}} & way_pair[i]);
      flush_bucket = flush_bucket | ({7{flush_way[i]}} & way_bucket[i]);
    end
  end

  assign flush = open_q & ~draining_q & ~overflow_q & last_seen_q & ~land_any & ~take_valid_q
               & (|way_valid_q) & ~|way_pending_q & room_q;

  always_comb begin
    if (overflow_q | hub_start) begin
      way_valid_d = '0;
    end else if (flush) begin
      way_valid_d = way_valid_q & ~flush_way;
    end else if (cache_go) begin
      way_valid_d = way_valid_q | touch_first | touch_second;
    end else begin
      way_valid_d = way_valid_q;
    end
  end

  // write queue of evicted and flushed pairs, one word each; slot 0 is the
  // next word. It takes two pairs while it holds two or fewer, which room_q
  // tells a cycle ahead. The first free slots are written in every cycle, so
  // only the count waits for the compare.
  logic                advance;
  logic                push_first;
  logic                push_second;
  logic                second_first;
  logic [63:0]         push_pair;
  logic [6:0]          push_bucket;
  logic [2:0]          queue_base;
  logic [2:0]          queue_count_d;
  logic                room_d;

  assign push_first = (cache_go & (evict_first | evict_second)) | flush;
  assign push_second = cache_go & evict_first & evict_second;
  assign second_first = first_on_oldest & ~evict_first;
  assign push_pair = ~take_valid_q ? flush_pair : second_first ? older_pair : oldest_pair;
  assign push_bucket = ~take_valid_q ? flush_bucket : second_first ? older_bucket : oldest_bucket;
  assign queue_base = queue_count_q - 3'(advance);
  assign next_valid = queue_count_q != 3'd0;

  always_comb begin
    if (overflow_q) begin
      queue_count_d = 3'd0;
      room_d = 1'b1;
    end else if (push_second) begin
      queue_count_d = queue_base + 3'd2;
      room_d = queue_base == 3'd0;
    end else if (push_first) begin
      queue_count_d = queue_base + 3'd1;
      room_d = queue_base <= 3'(QUEUE - 3);
    end else begin
      queue_count_d = queue_base;
      room_d = queue_base <= 3'(QUEUE - 2);
    end
  end

  // the head pair, whose bucket row is looked up one cycle ahead and kept
  // current
  logic [WORDS-1:0]    usable;
  logic [WORDS-1:0]    land_target;
  logic                land_write;
  logic [3:0]          land_macro;
  logic [7:0]          land_address;
  logic                head_busy_q;
  logic                forced;
  logic                reach;
  logic [3:0]          row_count;
  logic [WORDS-1:0]    next_row;
  logic [WORDS-1:0]    head_row_d;

  for (genvar j = 0; j < WORDS; j++) begin : g_usable
    assign usable[j] = ~head_row_q[j] & ~wb_macro_q[j % 4];
  end

  assign land_target = lowest_word(usable);
  assign land_write = head_valid_q & (|usable) & ~overflow_q;
  assign land_macro = {4{land_write}} & macro_of(land_target);
  assign land_address = address_of(head_bucket, land_target);
  assign forced = head_valid_q & (&head_row_q) & ~head_busy_q & ~overflow_q;
  assign advance = next_valid & (~head_valid_q | land_write);

  always_comb begin
    row_count = '0;
    for (int j = 0; j < WORDS; j++) begin
      row_count = row_count + {3'd0, head_row_q[j]};
    end
  end

  assign reach = land_write & (row_count >= 4'(REACH - 1));

  always_comb begin
    next_row = used[next_bucket];
    if (land_write & (head_bucket == next_bucket)) begin
      next_row = next_row | land_target;
    end
    if (wb_done & (comp_bucket_q[0] == next_bucket)) begin
      next_row = next_row & ~wb_target_d;
    end
    head_row_d = head_row_q;
    if (wb_done & (comp_bucket_q[0] == head_bucket)) begin
      head_row_d = head_row_q & ~wb_target_d;
    end
    if (advance) begin
      head_row_d = next_row;
    end
  end

  // compaction and drain requests
  logic                run;
  logic                job_free;
  logic                settle;
  logic                start_forced;
  logic                start_wish;
  logic                start_compaction;
  logic                start_drain;
  logic                start_end;
  logic                start_job;
  logic                wish_set;
  logic                wish_d;
  logic                taken;
  logic                close;

  assign run = open_q & ~draining_q & ~overflow_q;
  // a drain pass may follow the one taken in the same cycle; a compaction
  // waits a cycle, which keeps the late taken off the slot registers
  assign job_free = ~job_q | (taken & ~job_mark_q);
  assign settle = run & last_seen_q & ~land_any & ~take_valid_q & ~|way_valid_q & ~next_valid & ~head_valid_q
                & ~|comp_valid_q & ~job_q;
  assign start_forced = run & ~job_q & ~comp_valid_q[1] & forced;
  assign start_wish = run & ~job_q & ~comp_valid_q[1] & wish_q & ~forced & ~settle;
  assign start_compaction = start_forced | start_wish;
  assign wish_set = run & reach & ~head_busy_q & ~wish_q;
  assign wish_d = run & (wish_set
                | (wish_q & ~start_wish & ~(start_forced & (head_bucket == pick_q))));
  assign taken = spill_offer_taken & offer_q;
  assign close = taken & job_mark_q;

  // drain: the lowest bucket in use, picked a cycle ahead; a drain job lasts
  // more than three cycles, so the pick never names the bucket just taken.
  // The pick is made in groups of eight buckets.
  logic [BUCKETS-1:0]  in_use;
  logic [15:0]         group_in_use;
  logic [15:0]         group_pick;
  logic [2:0]          group_low [16];
  logic [6:0]          drain_bucket;
  logic [WORDS-1:0]    start_row;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      in_use[b] = |used[b];
    end
    for (int g = 0; g < 16; g++) begin
      group_in_use[g] = |in_use[8*g +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (in_use[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
  end

  assign group_pick = group_in_use & (~group_in_use + 1'b1);

  always_comb begin
    drain_bucket = '0;
    for (int g = 0; g < 16; g++) begin
      drain_bucket = drain_bucket | ({7{group_pick[g]}} & {4'(g), group_low[g]});
    end
  end

  // a drain pass or a compaction that was wished for takes every word that
  // its bucket holds when it starts. pick_q holds the wished bucket, and the
  // drain pick while the vertex drains, when no wish is left.
  assign start_row = used[pick_q];

  assign start_drain = draining_q & job_free & in_use_q;
  assign start_end = job_free & ((draining_q & ~in_use_q)
                   | (open_q & overflow_q & last_seen_q & ~|comp_valid_q));
  assign start_job = start_compaction | start_drain | start_end;

  // bucket reads into the staging words, below the two writes in priority
  logic [3:0]          read_macro;
  logic [3:0]          read_high;
  logic [7:0]          read_address [4];
  logic [WORDS-1:0]    read_clear;

  always_comb begin
    read_clear = '0;
    for (int m = 0; m < 4; m++) begin
      logic low_wanted;
      logic high_wanted;
      low_wanted = pending_q[m];
      high_wanted = (ROWS > 1) ? pending_q[(m + 4) % WORDS] : 1'b0;
      read_high[m] = ~low_wanted;
      read_macro[m] = job_q & ~offer_q & (low_wanted | high_wanted) & ~wb_macro_q[m] & ~land_macro[m];
      read_address[m] = 8'({1'b0, job_bucket_q} * ROWS) + {7'd0, read_high[m]};
      if (read_macro[m]) begin
        read_clear[(m + 4 * (read_high[m] ? 1 : 0)) % WORDS] = 1'b1;
      end
    end
  end

  // compaction slots, slot 0 the oldest; results return in the order sent
  logic [1:0]          after_valid;
  logic [1:0]          after_result;
  logic [6:0]          after_bucket [2];
  logic [WORDS-1:0]    after_target [2];
  logic [LANES-1:0]    after_left [2];
  logic [4:0]          after_count [2];
  logic [1:0]          comp_valid_d;
  logic [1:0]          comp_result_d;
  logic [6:0]          comp_bucket_d [2];
  logic [WORDS-1:0]    comp_target_d [2];
  logic [LANES-1:0]    comp_left_d [2];
  logic [4:0]          comp_count_d [2];
  logic [6:0]          start_bucket;
  logic [WORDS-1:0]    start_mask;

  // the bucket and words of whatever job starts, chosen without the start
  // terms. An empty compaction slot takes the bucket in every cycle, and a
  // new compaction takes its words from job_mask_q a cycle after its start,
  // long before its result returns.
  assign start_bucket = forced ? head_bucket : pick_q;
  assign start_mask = overflow_q ? '0 : forced ? head_row_q : start_row;

  always_comb begin
    if (pop_slot) begin
      after_valid = {1'b0, comp_valid_q[1]};
      after_result = {1'b0, comp_result_q[1]};
      after_bucket[0] = comp_bucket_q[1];
      after_target[0] = comp_target_q[1];
      after_left[0] = comp_left_q[1];
      after_count[0] = comp_count_q[1];
    end else begin
      after_valid = comp_valid_q;
      after_result = comp_result_q;
      after_bucket[0] = comp_bucket_q[0];
      after_target[0] = wb_active ? wb_target_d : comp_target_q[0];
      after_left[0] = wb_active ? wb_left_d : comp_left_q[0];
      after_count[0] = wb_active ? comp_count_q[0] - 5'd2 : comp_count_q[0];
    end
    after_bucket[1] = comp_bucket_q[1];
    after_target[1] = comp_target_q[1];
    after_left[1] = comp_left_q[1];
    after_count[1] = comp_count_q[1];

    comp_valid_d = after_valid;
    comp_result_d = after_result;
    comp_bucket_d = after_bucket;
    comp_target_d = after_target;
    comp_left_d = after_left;
    comp_count_d = after_count;

    if (arrive_result) begin
      if (after_valid[0] & ~after_result[0]) begin
        comp_result_d[0] = 1'b1;
        comp_left_d[0] = red_present;
        comp_count_d[0] = red_count;
      end else begin
        comp_result_d[1] = 1'b1;
        comp_left_d[1] = red_present;
        comp_count_d[1] = red_count;
      end
    end

    for (int s = 0; s < 2; s++) begin
      if (~after_valid[s]) begin
        comp_bucket_d[s] = start_bucket;
      end
    end

    if (comp_new_q) begin
      if (after_valid[1]) begin
        comp_target_d[1] = job_mask_q;
      end else begin
        comp_target_d[0] = job_mask_q;
      end
    end

    if (start_compaction) begin
      if (~after_valid[0]) begin
        comp_valid_d[0] = 1'b1;
        comp_result_d[0] = 1'b0;
      end else begin
        comp_valid_d[1] = 1'b1;
        comp_result_d[1] = 1'b0;
      end
    end
  end

  // a compaction in flight on the head pair's bucket, kept a cycle ahead to
  // take the bucket compare off the start of a forced compaction
  logic [6:0]          head_bucket_d;
  logic                same_slot [2];
  logic                same_start;
  logic                head_busy_d;

  assign head_bucket_d = advance ? next_bucket : head_bucket;
  assign same_slot[0] = comp_bucket_q[0] == head_bucket_d;
  assign same_slot[1] = comp_bucket_q[1] == head_bucket_d;
  assign same_start = start_bucket == head_bucket_d;
  assign head_busy_d = (pop_slot ? (comp_valid_q[1] & same_slot[1])
                                 : ((comp_valid_q[0] & same_slot[0]) | (comp_valid_q[1] & same_slot[1])))
                     | (start_compaction & same_start);

  // credits: a piece is issued only when the landing FIFO has a chunk for it,
  // so a full landing FIFO never has to stall the sorter. A landed piece
  // moves from flight_q to land_count_q, so their sum changes only by the
  // issue and the chunk given back; after an overflow it overstates for a
  // cycle. A head chunk that is sure to finish next cycle is given back a
  // cycle early, which keeps chunks of three or four pairs at one piece every
  // other cycle, and a piece issued on it lands 14 cycles later at the
  // earliest.
  logic                head_ending;
  logic                give_back;
  logic [4:0]          credit_base;
  logic                ready_d;

  assign head_ending = pop_pair & (head_count_q >= 5'd3) & (head_count_q <= 5'd4) & (queue_count_q == 3'd0);
  assign give_back = head_done | head_ending;
  assign credit_base = {1'b0, land_count_q} + {1'b0, flight_q};

  always_comb begin
    case ({give_back, piece_issued})
      2'b00: ready_d = credit_base <= 5'(CHUNKS - 1);
      2'b01: ready_d = credit_base <= 5'(CHUNKS - 2);
      2'b10: ready_d = credit_base <= 5'(CHUNKS);
      default: ready_d = credit_base <= 5'(CHUNKS - 1);
    endcase
  end

  // control bank
  logic                control_clk;

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (open_q | builder_busy | close_q | reset),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      open_q <= 1'b0;
      overflow_q <= 1'b0;
      last_seen_q <= 1'b0;
      draining_q <= 1'b0;
      close_q <= 1'b0;
      slot_q <= '0;
      parity_q <= 1'b0;
      flight_q <= '0;
      ready_q <= 1'b1;
      spilled_q <= 1'b0;
      overflow_event_q <= 1'b0;
      land_count_q <= '0;
      read_at_q <= CHUNKS'(1);
      write_at_q <= CHUNKS'(1);
      head_mask_q <= '0;
      head_count_q <= '0;
      take_valid_q <= 1'b0;
      take_second_q <= 1'b0;
      way_valid_q <= '0;
      way_pending_q <= '0;
      order_q <= '1;
      queue_count_q <= '0;
      room_q <= 1'b1;
      head_valid_q <= 1'b0;
      head_busy_q <= 1'b0;
      head_row_q <= '0;
      comp_valid_q <= '0;
      comp_result_q <= '0;
      result_write_q <= 1'b0;
      result_read_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        comp_bucket_q[s] <= '0;
        comp_target_q[s] <= '0;
        comp_left_q[s] <= '0;
        comp_count_q[s] <= '0;
      end
      comp_new_q <= 1'b0;
      wish_q <= 1'b0;
      pick_q <= '0;
      job_q <= 1'b0;
      offer_q <= 1'b0;
      job_drain_q <= 1'b0;
      job_mark_q <= 1'b0;
      job_bucket_q <= '0;
      job_mask_q <= '0;
      pending_q <= '0;
      capture_q <= '0;
      capture_high_q <= '0;
      in_use_q <= 1'b0;
      drain_started_q <= 1'b0;
    end else begin
      spilled_q <= hub_start;
      overflow_event_q <= overflow_now;
      flight_q <= flight_q + {3'd0, piece_issued} - {3'd0, arrive_piece};
      ready_q <= ready_d;
      close_q <= close;

      if (hub_start) begin
        open_q <= 1'b1;
        slot_q <= hub_slot;
        parity_q <= hub_parity;
      end else if (close) begin
        open_q <= 1'b0;
      end

      if (close | hub_start) begin
        overflow_q <= 1'b0;
        last_seen_q <= 1'b0;
        draining_q <= 1'b0;
      end else begin
        if (overflow_now) begin
          overflow_q <= 1'b1;
        end
        if (arrive_piece & red_side[19]) begin
          last_seen_q <= 1'b1;
        end
        if (settle) begin
          draining_q <= 1'b1;
        end
      end

      land_count_q <= land_count_d;
      if (overflow_q) begin
        read_at_q <= write_at_q;
      end else if (head_done) begin
        read_at_q <= read_next;
      end
      if (push_chunk) begin
        write_at_q <= {write_at_q[CHUNKS-2:0], write_at_q[CHUNKS-1]};
      end
      head_mask_q <= head_mask_d;
      head_count_q <= head_count_d;
      if (pop_pair) begin
        take_valid_q <= 1'b1;
        take_second_q <= |pop_second;
      end else if (cache_go | overflow_q) begin
        take_valid_q <= 1'b0;
        take_second_q <= 1'b0;
      end
      way_valid_q <= way_valid_d;
      way_pending_q <= {WAYS{cache_go}} & (hit_first | hit_second);
      if (cache_go) begin
        order_q <= order_d;
      end
      queue_count_q <= queue_count_d;
      room_q <= room_d;
      head_valid_q <= ~overflow_q & (advance | (head_valid_q & ~land_write));
      head_busy_q <= head_busy_d;
      head_row_q <= head_row_d;

      comp_valid_q <= comp_valid_d;
      comp_result_q <= comp_result_d;
      result_write_q <= result_write_q ^ arrive_result;
      result_read_q <= result_read_q ^ pop_slot;
      comp_bucket_q <= comp_bucket_d;
      comp_target_q <= comp_target_d;
      comp_left_q <= comp_left_d;
      comp_count_q <= comp_count_d;

      comp_new_q <= start_compaction;
      wish_q <= wish_d;
      if (draining_q | settle) begin
        pick_q <= drain_bucket;
      end else if (wish_set) begin
        pick_q <= head_bucket;
      end

      if (start_job) begin
        job_q <= 1'b1;
        offer_q <= 1'b0;
        job_drain_q <= start_drain | start_end;
        job_mark_q <= start_end;
        job_bucket_q <= start_bucket;
        job_mask_q <= start_mask;
        pending_q <= start_mask;
      end else begin
        if (taken) begin
          job_q <= 1'b0;
          offer_q <= 1'b0;
        end else if (job_q & (pending_q == '0)) begin
          offer_q <= 1'b1;
        end
        pending_q <= pending_q & ~read_clear;
      end
      capture_q <= read_macro;
      capture_high_q <= read_high;

      in_use_q <= |in_use;
      drain_started_q <= start_drain;
    end
  end

  // landing chunks, written once on arrival
  for (genvar k = 0; k < CHUNKS; k++) begin : g_land
    logic land_clk;
    logic [63:0] pair_q [LANES];
    logic [LANES-1:0] mask_q;
    logic [4:0] number_q;

    clock_gate u_land_gate (
      .clk      (clk),
      .enable   ((push_chunk & write_at_q[k]) | reset),
      .scan_en  (scan_en),
      .gated_clk(land_clk)
    );

    always_ff @(posedge land_clk) begin
      pair_q <= red_pair;
      mask_q <= red_present;
      number_q <= red_count;
    end

    assign land_pair[k] = pair_q;
    assign land_mask[k] = mask_q;
    assign land_number[k] = number_q;
  end

  // the two pairs taken from the landing FIFO
  logic take_clk;
  logic [63:0] take_pair_q [2];

  clock_gate u_take_gate (
    .clk      (clk),
    .enable   (pop_pair | reset),
    .scan_en  (scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_pair_q[0] <= pop_pair_first;
    take_pair_q[1] <= pop_pair_second;
  end

  assign take_pair = take_pair_q;

  // cache ways; a miss replaces the pair, and a hit parks its sum in add_q,
  // which is added in the next cycle to keep the compare and the adder in
  // separate cycles. A way that was hit last cycle is one of the two most
  // recent, so an evicted way always holds its whole sum, and the flush
  // waits until no add is pending.
  for (genvar i = 0; i < WAYS; i++) begin : g_way
    logic name_clk;
    logic sum_clk;
    logic add_clk;
    logic [21:0] community_q;
    logic [6:0]  bucket_q;
    logic [15:0] total_q;
    logic [25:0] sum_q;
    logic [25:0] add_q;

    clock_gate u_name_gate (
      .clk      (clk),
      .enable   (insert[i] | reset),
      .scan_en  (scan_en),
      .gated_clk(name_clk)
    );

    always_ff @(posedge name_clk) begin
      community_q <= insert_first[i] ? take_pair[0][63:42] : take_pair[1][63:42];
      bucket_q <= insert_first[i] ? bucket_of(take_pair[0][63:42]) : bucket_of(take_pair[1][63:42]);
      total_q <= insert_first[i] ? take_pair[0][15:0] : take_pair[1][15:0];
    end

    clock_gate u_sum_gate (
      .clk      (clk),
      .enable   (insert[i] | way_pending_q[i] | reset),
      .scan_en  (scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (insert[i]) begin
        sum_q <= insert_first[i] ? take_pair[0][41:16] : take_pair[1][41:16];
      end else begin
        sum_q <= saturated_sum(sum_q, add_q);
      end
    end

    clock_gate u_add_gate (
      .clk      (clk),
      .enable   ((cache_go & (hit_first[i] | hit_second[i])) | reset),
      .scan_en  (scan_en),
      .gated_clk(add_clk)
    );

    always_ff @(posedge add_clk) begin
      add_q <= hit_first[i] ? take_pair[0][41:16] : take_pair[1][41:16];
    end

    assign way_pair[i] = {community_q, sum_q, total_q};
    assign way_bucket[i] = bucket_q;
  end

  // write queue slots
  logic queue_clk;
  logic [63:0] queue_pair_q [QUEUE];
  logic [6:0]  queue_bucket_q [QUEUE];

  clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (cache_go | flush | advance | reset),
    .scan_en  (scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (queue_base == 3'(k)) begin
        queue_pair_q[k] <= push_pair;
        queue_bucket_q[k] <= push_bucket;
      end else if (queue_base + 3'd1 == 3'(k)) begin
        queue_pair_q[k] <= older_pair;
        queue_bucket_q[k] <= older_bucket;
      end else if (advance & (k + 1 < QUEUE)) begin
        queue_pair_q[k] <= queue_pair_q[(k + 1) % QUEUE];
        queue_bucket_q[k] <= queue_bucket_q[(k + 1) % QUEUE];
      end
    end
  end

  assign queue_pair = queue_pair_q;
  assign queue_bucket = queue_bucket_q;

  // head pair
  logic head_clk;
  logic [63:0] head_pair_q;
  logic [6:0]  head_bucket_q;

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (advance | reset),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_pair_q <= queue_pair[0];
    head_bucket_q <= queue_bucket[0];
  end

  assign next_bucket = queue_bucket[0];
  assign head_pair = head_pair_q;
  assign head_bucket = head_bucket_q;

  // compaction results, in the order they return
  for (genvar s = 0; s < 2; s++) begin : g_result
    logic result_clk;
    logic [63:0] pair_q [LANES];

    clock_gate u_result_gate (
      .clk      (clk),
      .enable   ((arrive_result & (result_write_q == 1'(s))) | reset),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      pair_q <= red_pair;
    end

    assign result_pair[s] = pair_q;
  end

  // staging words of the offered chunk
  for (genvar j = 0; j < WORDS; j++) begin : g_stage
    logic stage_clk;
    logic [127:0] word_q;
    logic capture;

    assign capture = capture_q[j % 4] & (capture_high_q[j % 4] == (j >= 4));

    clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (capture | reset),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word_q <= read_data[j % 4];
    end

    assign stage_word[j] = word_q;
  end

  // word-valid bitmap, one gate per group of buckets; a drained bucket is
  // wiped in the cycle after its pass starts, and all of them in the cycle
  // after the vertex closes, long before the next one lands a pair
  for (genvar g = 0; g < BUCKETS / GROUP; g++) begin : g_used
    logic used_clk;
    logic enable;
    logic [WORDS-1:0] row_q [GROUP];

    assign enable = reset | close_q
                  | (land_write & (head_bucket[6:2] == 5'(g)))
                  | (wb_done & (comp_bucket_q[0][6:2] == 5'(g)))
                  | (drain_started_q & (job_bucket_q[6:2] == 5'(g)));

    clock_gate u_used_gate (
      .clk      (clk),
      .enable   (enable),
      .scan_en  (scan_en),
      .gated_clk(used_clk)
    );

    for (genvar i = 0; i < GROUP; i++) begin : g_row
      localparam int B = g * GROUP + i;
      logic [WORDS-1:0] set_bits;
      logic [WORDS-1:0] clear_bits;
      logic             wipe;

      assign set_bits = {WORDS{land_write & (head_bucket == 7'(B))}} & land_target;
      assign clear_bits = {WORDS{wb_done & (comp_bucket_q[0] == 7'(B))}} & wb_target_d;
      assign wipe = reset | close_q | (drain_started_q & (job_bucket_q == 7'(B)));

      always_ff @(posedge used_clk) begin
        if (wipe) begin
          row_q[i] <= '0;
        end else begin
          row_q[i] <= (row_q[i] | set_bits) & ~clear_bits;
        end
      end

      assign used[B] = row_q[i];
    end
  end

  // macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic         access;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign access = wb_macro_q[m] | land_macro[m] | read_macro[m];
    assign write = wb_macro_q[m] | land_macro[m];
    assign address = wb_macro_q[m] ? wb_address_q : land_macro[m] ? land_address : read_address[m];
    assign write_data = wb_macro_q[m] ? wb_word_q : {empty_partner(head_pair), head_pair};

    sram_256x128 u_sram (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .access            (access),
      .write             (write),
      .address           (address),
      .write_data        (write_data),
      .read_data         (read_data[m]),
      .bist_enable       (bist_enable),
      .bist_access       (bist_access),
      .bist_write        (bist_write),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_check        (bist_check),
      .bist_data_expected(bist_data_expected),
      .bist_mismatch     (bist_mismatch[m])
    );
  end

  // offered chunk
  assign spill_offer_valid = offer_q;
  assign spill_offer_side = {job_drain_q ? 2'd3 : 2'd2, job_mark_q, job_mark_q & overflow_q,
                             parity_q, slot_q, job_bucket_q};

  for (genvar j = 0; j < WORDS; j++) begin : g_offer
    assign spill_offer_lanes[76*(2*j) +: 76] = {job_mask_q[j], parity_q, slot_q, stage_word[j][63:0]};
    assign spill_offer_lanes[76*(2*j+1) +: 76] = {job_mask_q[j], parity_q, slot_q, stage_word[j][127:64]};
  end

  assign spill_idle = ~open_q;
  assign piece_ready = ready_q;
  assign landing_full = 1'b0;
  assign spilled_event = spilled_q;
  assign overflow_event = overflow_event_q;

endmodule
