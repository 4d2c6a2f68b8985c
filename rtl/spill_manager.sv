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
  logic [2:0]          land_read_q;
  logic [2:0]          land_write_q;
  logic [LANES-1:0]    head_mask_q;
  logic [63:0]         land_pair [CHUNKS][LANES];
  logic [6:0]          land_bucket [CHUNKS][LANES];
  logic [LANES-1:0]    land_mask [CHUNKS];
  logic [LANES-1:0]    land_join [CHUNKS];

  logic                next_valid_q;
  logic [6:0]          next_bucket;
  logic                head_valid_q;
  logic [6:0]          head_bucket;
  logic [127:0]        head_word;
  logic [WORDS-1:0]    head_row_q;

  logic [1:0]          comp_valid_q;
  logic [1:0]          comp_result_q;
  logic [6:0]          comp_bucket_q [2];
  logic [WORDS-1:0]    comp_target_q [2];
  logic [LANES-1:0]    comp_left_q [2];
  logic [63:0]         result_pair [2][LANES];
  logic                result_write_q;
  logic                result_read_q;

  logic                wish_q;
  logic [6:0]          wish_bucket_q;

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
  logic [6:0]          drain_bucket_q;
  logic                drain_started_q;

  logic [WORDS-1:0]    used [BUCKETS];
  logic [127:0]        read_data [4];

  // reducer output
  logic                arrive;
  logic                arrive_piece;
  logic                arrive_result;
  logic [LANES-1:0]    red_present;
  logic [63:0]         red_pair [LANES];
  logic [6:0]          red_bucket [LANES];
  logic [LANES-1:0]    red_join;

  assign arrive = red_valid & ~hold & open_q;
  assign arrive_piece = arrive & (red_side[21:20] == 2'd1);
  assign arrive_result = arrive & (red_side[21:20] == 2'd2);

  for (genvar l = 0; l < LANES; l++) begin : g_red
    assign red_present[l] = red_lanes[76*l + 75];
    assign red_pair[l] = red_lanes[76*l +: 64];
    assign red_bucket[l] = bucket_of(red_lanes[76*l + 42 +: 22]);
  end

  // a pair shares a word with the next pair of its chunk when both fall in
  // one bucket; worked out on arrival, so the pop needs no compare
  logic [LANES-1:0]    scan_found [5];
  logic [6:0]          scan_bucket [5][LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      scan_found[0][l] = (l + 1 < LANES) ? red_present[(l + 1) % LANES] : 1'b0;
      scan_bucket[0][l] = red_bucket[(l + 1) % LANES];
    end
    for (int level = 0; level < 4; level++) begin
      for (int l = 0; l < LANES; l++) begin
        if (scan_found[level][l] | (l + (1 << level) >= LANES)) begin
          scan_found[level + 1][l] = scan_found[level][l];
          scan_bucket[level + 1][l] = scan_bucket[level][l];
        end else begin
          scan_found[level + 1][l] = scan_found[level][(l + (1 << level)) % LANES];
          scan_bucket[level + 1][l] = scan_bucket[level][(l + (1 << level)) % LANES];
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      red_join[l] = red_present[l] & scan_found[4][l] & (scan_bucket[4][l] == red_bucket[l]);
    end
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
  assign wb_done = wb_active & (wb_left_d == '0);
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

  // landing FIFO; the head chunk's remaining lanes sit in head_mask_q
  logic                land_any;
  logic [LANES-1:0]    pop_first;
  logic [LANES-1:0]    pop_second;
  logic                pop_join;
  logic                pop_pair;
  logic [LANES-1:0]    head_left;
  logic                head_done;
  logic                push_chunk;
  logic [63:0]         pop_pair_first;
  logic [63:0]         pop_pair_second;
  logic [6:0]          pop_bucket;
  logic                next_free;

  assign land_any = land_count_q != 4'd0;
  assign pop_first = lowest_lane(head_mask_q);
  assign pop_second = lowest_lane(head_mask_q & ~pop_first);
  assign pop_join = |(pop_first & land_join[land_read_q]);
  assign pop_pair = (|head_mask_q) & next_free & ~overflow_q;
  assign head_left = head_mask_q & ~({LANES{pop_pair}} & (pop_first | ({LANES{pop_join}} & pop_second)));
  assign head_done = land_any & (head_left == '0);
  assign push_chunk = arrive_piece & ~overflow_q;

  always_comb begin
    pop_pair_first = '0;
    pop_pair_second = '0;
    pop_bucket = '0;
    for (int l = 0; l < LANES; l++) begin
      pop_pair_first = pop_pair_first | ({64{pop_first[l]}} & land_pair[land_read_q][l]);
      pop_pair_second = pop_pair_second | ({64{pop_second[l]}} & land_pair[land_read_q][l]);
      pop_bucket = pop_bucket | ({7{pop_first[l]}} & land_bucket[land_read_q][l]);
    end
  end

  logic [3:0]          land_count_d;
  logic [LANES-1:0]    head_mask_d;
  logic [2:0]          after_read;

  assign after_read = land_read_q + 3'(head_done);
  assign land_count_d = overflow_q ? 4'd0 : land_count_q - {3'd0, head_done} + {3'd0, push_chunk};

  always_comb begin
    if (overflow_q) begin
      head_mask_d = '0;
    end else if (~land_any | (head_done & (land_count_q == 4'd1))) begin
      head_mask_d = push_chunk ? red_present : '0;
    end else if (head_done) begin
      head_mask_d = land_mask[after_read];
    end else begin
      head_mask_d = head_left;
    end
  end

  // pair queue: the next pair, then the head pair, whose bucket row is
  // looked up one cycle ahead and kept current
  logic [WORDS-1:0]    usable;
  logic [WORDS-1:0]    land_target;
  logic                land_write;
  logic [3:0]          land_macro;
  logic [7:0]          land_address;
  logic                head_busy;
  logic                forced;
  logic                reach;
  logic [3:0]          row_count;
  logic                advance;
  logic [WORDS-1:0]    next_row;
  logic [WORDS-1:0]    head_row_d;

  for (genvar j = 0; j < WORDS; j++) begin : g_usable
    assign usable[j] = ~head_row_q[j] & ~wb_macro_q[j % 4];
  end

  assign land_target = lowest_word(usable);
  assign land_write = head_valid_q & (|usable) & ~overflow_q;
  assign land_macro = {4{land_write}} & macro_of(land_target);
  assign land_address = address_of(head_bucket, land_target);
  assign head_busy = (comp_valid_q[0] & (comp_bucket_q[0] == head_bucket))
                   | (comp_valid_q[1] & (comp_bucket_q[1] == head_bucket));
  assign forced = head_valid_q & (&head_row_q) & ~head_busy & ~overflow_q;
  assign advance = next_valid_q & (~head_valid_q | land_write);
  assign next_free = ~next_valid_q | advance;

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
  assign settle = run & last_seen_q & ~land_any & ~next_valid_q & ~head_valid_q & ~|comp_valid_q & ~job_q;
  assign start_forced = run & ~job_q & ~comp_valid_q[1] & forced;
  assign start_wish = run & ~job_q & ~comp_valid_q[1] & wish_q & ~forced & ~settle;
  assign start_compaction = start_forced | start_wish;
  assign wish_set = run & reach & ~head_busy & ~wish_q;
  assign wish_d = run & (wish_set
                | (wish_q & ~start_wish & ~(start_forced & (head_bucket == wish_bucket_q))));
  assign taken = spill_offer_taken & offer_q;
  assign close = taken & job_mark_q;

  // drain: the lowest bucket in use, picked a cycle ahead; a drain job lasts
  // more than three cycles, so the pick never names the bucket just taken
  logic [BUCKETS-1:0]  in_use;
  logic [BUCKETS-1:0]  drain_pick;
  logic [6:0]          drain_bucket;
  logic [WORDS-1:0]    start_row;

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      in_use[b] = |used[b];
    end
  end

  assign drain_pick = in_use & (~in_use + 1'b1);

  always_comb begin
    drain_bucket = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      drain_bucket = drain_bucket | ({7{drain_pick[b]}} & 7'(b));
    end
  end

  // a drain pass or a compaction that was wished for takes every word that
  // its bucket holds when it starts
  assign start_row = used[draining_q ? drain_bucket_q : wish_bucket_q];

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
  logic [1:0]          comp_valid_d;
  logic [1:0]          comp_result_d;
  logic [6:0]          comp_bucket_d [2];
  logic [WORDS-1:0]    comp_target_d [2];
  logic [LANES-1:0]    comp_left_d [2];
  logic [6:0]          start_bucket;
  logic [WORDS-1:0]    compaction_mask;
  logic [WORDS-1:0]    start_mask;

  assign start_bucket = ({7{start_forced}} & head_bucket)
                      | ({7{start_wish}} & wish_bucket_q)
                      | ({7{start_drain}} & drain_bucket_q);
  assign compaction_mask = forced ? head_row_q : start_row;
  assign start_mask = ({WORDS{start_compaction}} & compaction_mask)
                    | ({WORDS{start_drain}} & start_row);

  always_comb begin
    if (pop_slot) begin
      after_valid = {1'b0, comp_valid_q[1]};
      after_result = {1'b0, comp_result_q[1]};
      after_bucket[0] = comp_bucket_q[1];
      after_target[0] = comp_target_q[1];
      after_left[0] = comp_left_q[1];
    end else begin
      after_valid = comp_valid_q;
      after_result = comp_result_q;
      after_bucket[0] = comp_bucket_q[0];
      after_target[0] = wb_active ? wb_target_d : comp_target_q[0];
      after_left[0] = wb_active ? wb_left_d : comp_left_q[0];
    end
    after_bucket[1] = comp_bucket_q[1];
    after_target[1] = comp_target_q[1];
    after_left[1] = comp_left_q[1];

    comp_valid_d = after_valid;
    comp_result_d = after_result;
    comp_bucket_d = after_bucket;
    comp_target_d = after_target;
    comp_left_d = after_left;

    if (arrive_result) begin
      if (after_valid[0] & ~after_result[0]) begin
        comp_result_d[0] = 1'b1;
        comp_left_d[0] = red_present;
      end else begin
        comp_result_d[1] = 1'b1;
        comp_left_d[1] = red_present;
      end
    end

    if (start_compaction) begin
      if (~after_valid[0]) begin
        comp_valid_d[0] = 1'b1;
        comp_result_d[0] = 1'b0;
        comp_bucket_d[0] = start_bucket;
        comp_target_d[0] = compaction_mask;
        comp_left_d[0] = '0;
      end else begin
        comp_valid_d[1] = 1'b1;
        comp_result_d[1] = 1'b0;
        comp_bucket_d[1] = start_bucket;
        comp_target_d[1] = compaction_mask;
        comp_left_d[1] = '0;
      end
    end
  end

  // credits: a piece is issued only when the landing FIFO has a chunk for it,
  // so a full landing FIFO never has to stall the sorter
  logic [4:0]          credit_base;
  logic                ready_d;

  assign credit_base = {1'b0, land_count_d} + {1'b0, flight_q} - {4'd0, arrive_piece};
  assign ready_d = piece_issued ? (credit_base < 5'(CHUNKS - 1)) : (credit_base < 5'(CHUNKS));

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
      land_read_q <= '0;
      land_write_q <= '0;
      head_mask_q <= '0;
      next_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_row_q <= '0;
      comp_valid_q <= '0;
      comp_result_q <= '0;
      result_write_q <= 1'b0;
      result_read_q <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        comp_bucket_q[s] <= '0;
        comp_target_q[s] <= '0;
        comp_left_q[s] <= '0;
      end
      wish_q <= 1'b0;
      wish_bucket_q <= '0;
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
      drain_bucket_q <= '0;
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
      land_read_q <= overflow_q ? land_write_q : after_read;
      land_write_q <= land_write_q + 3'(push_chunk);
      head_mask_q <= head_mask_d;
      next_valid_q <= ~overflow_q & (pop_pair | (next_valid_q & ~advance));
      head_valid_q <= ~overflow_q & (advance | (head_valid_q & ~land_write));
      head_row_q <= head_row_d;

      comp_valid_q <= comp_valid_d;
      comp_result_q <= comp_result_d;
      result_write_q <= result_write_q ^ arrive_result;
      result_read_q <= result_read_q ^ pop_slot;
      comp_bucket_q <= comp_bucket_d;
      comp_target_q <= comp_target_d;
      comp_left_q <= comp_left_d;

      wish_q <= wish_d;
      if (wish_set) begin
        wish_bucket_q <= head_bucket;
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
      drain_bucket_q <= drain_bucket;
      drain_started_q <= start_drain;
    end
  end

  // landing chunks, written once on arrival
  for (genvar k = 0; k < CHUNKS; k++) begin : g_land
    logic land_clk;
    logic [63:0] pair_q [LANES];
    logic [6:0]  bucket_q [LANES];
    logic [LANES-1:0] mask_q;
    logic [LANES-1:0] join_q;

    clock_gate u_land_gate (
      .clk      (clk),
      .enable   ((push_chunk & (land_write_q == 3'(k))) | reset),
      .scan_en  (scan_en),
      .gated_clk(land_clk)
    );

    always_ff @(posedge land_clk) begin
      pair_q <= red_pair;
      bucket_q <= red_bucket;
      mask_q <= red_present;
      join_q <= red_join;
    end

    assign land_pair[k] = pair_q;
    assign land_bucket[k] = bucket_q;
    assign land_mask[k] = mask_q;
    assign land_join[k] = join_q;
  end

  // pair queue words
  logic next_clk;
  logic head_clk;
  logic [127:0] next_word_q;
  logic [6:0]   next_bucket_q;
  logic [127:0] head_word_q;
  logic [6:0]   head_bucket_q;

  clock_gate u_next_gate (
    .clk      (clk),
    .enable   (pop_pair | reset),
    .scan_en  (scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_word_q <= {pop_join ? pop_pair_second : empty_partner(pop_pair_first), pop_pair_first};
    next_bucket_q <= pop_bucket;
  end

  clock_gate u_head_gate (
    .clk      (clk),
    .enable   (advance | reset),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_q <= next_word_q;
    head_bucket_q <= next_bucket_q;
  end

  assign next_bucket = next_bucket_q;
  assign head_word = head_word_q;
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
    assign write_data = wb_macro_q[m] ? wb_word_q : head_word;

    sram_256x128 u_sram (
      .clk               (clk),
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
