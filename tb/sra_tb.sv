`timescale 1ns/1ps

module sra_tb;

  // sizes of the case memories
  localparam int DESC_BEATS = 16384;
  localparam int REC_BEATS = 32768;
  localparam int RESULT_LINES = 32768;
  localparam int COUNTERS = 10;
  localparam int KEYS = 1 << 18;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] RESTART_BATCH = 12'h010;
  localparam logic [11:0] BIST_RESULT = 12'h014;
  localparam logic [11:0] RECORDS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5352_0010;
  localparam logic [31:0] COUNT_CLEAR = 32'h1;
  localparam logic [31:0] BIST_START = 32'h2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // counter positions from RECORDS on
  localparam int C_RECORDS = 0, C_RESULTS = 1, C_SPILLED = 2, C_OVERFLOWS = 3, C_REC_DISCARDED = 4;
  localparam int C_DESC_DISCARDED = 5, C_STALL = 6, C_BATCHES = 7, C_FREE = 8, C_SPILL_CHUNKS = 9;

  // ports
  logic         clk = 1'b0;
  logic         csr_clk_en = 1'b1;
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic [511:0] rec_tdata = '0;
  logic [63:0]  rec_tkeep = '0;
  logic [7:0]   rec_tuser = '0;
  logic         rec_tvalid = 1'b0;
  logic         rec_tready;
  logic         rec_tlast = 1'b0;
  logic [127:0] desc_tdata = '0;
  logic [7:0]   desc_tuser = '0;
  logic         desc_tvalid = 1'b0;
  logic         desc_tready;
  logic         desc_tlast = 1'b0;
  logic [255:0] res_tdata;
  logic [31:0]  res_tkeep;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic         res_tlast;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = 4'hf;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b0;
  logic [11:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b0;
  logic         csr_irq;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  sra dut (.*);

  // run settings
  string test_name = "";
  string case_dir = "";
  string cases_root = "";
  int    seed = 1;
  real   period_ns = 0.714;
  real   quarter_ns = 0.1785;
  bit    failed = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  longint quiet_limit = 20000;
  longint last_progress = 0;
  bit    long_wait = 1'b0;

  function automatic void fail(string what);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, what);
    $finish;
  endfunction

  // case data
  logic [31:0]  meta [8];
  logic [139:0] desc_mem [DESC_BEATS];
  logic [587:0] rec_mem [REC_BEATS];
  logic [67:0]  expect_mem [RESULT_LINES];
  logic [35:0]  counter_mem [COUNTERS];
  int desc_total = 0, rec_total = 0, expect_total = 0, batch_total = 0;
  int case_copies = 1;

  // batches in host order, the same on both streams
  int   batch_count = 0;
  logic [7:0] batch_number [1024];
  int   desc_start [1024], desc_end [1024], rec_start [1024], rec_end [1024];
  int   rec_need_desc [REC_BEATS];

  // expected results
  int   expect_index [KEYS];
  bit   result_seen [RESULT_LINES];
  int   order_position [RESULT_LINES];
  int   lower_in_order [RESULT_LINES];
  int   in_order_list [256][1024];
  int   in_order_count [256];
  int   in_order_next [256];
  int   left_in_batch [256];
  bit   batch_listed [256];
  bit   batch_optional [256];
  bit   batch_closed [256];

  // own event counts since the last core reset or clear
  int own [COUNTERS];
  int results_total = 0;

  // counters against counters.hex, less what was cleared and plus what the bench added
  logic [31:0] cleared [COUNTERS];
  int added [COUNTERS];
  logic [31:0] final_counters [COUNTERS];

  // stimulus settings
  bit   gate_records = 1'b1;
  int   rec_hold_desc = 0;
  int   rec_gap_percent = 0, desc_gap_percent = 0, pause_longest = 1;
  int   ready_mode = 0;              // 0 always, 1 random, 2 late
  int   ready_percent = 100;
  int   late_ready = 0;
  int   axi_ready_delay = 0;
  int   long_stall_every = 0, long_stall_cycles = 0, stall_left = 0;
  int   rec_limit = 0, desc_limit = 0;
  int   settle_from = -1, settle_gap = 0, settle_seen = -1;
  longint settle_since = 0;
  bit   streams_frozen = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] scene_state = 32'h8765_4321;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // source state, written by the drivers
  int   rec_offer_serial = -1, desc_offer_serial = -1;
  bit   rec_offer_case = 1'b0, desc_offer_case = 1'b0;
  int   rec_pause = 0, desc_pause = 0;
  int   rec_inject = 0, desc_inject = 0;
  logic [587:0] rec_inject_beat = '0;
  logic [139:0] desc_inject_beat = '0;

  // transfer state, written by the monitor
  int   rec_taken = 0, desc_taken = 0;
  int   rec_sent = 0, desc_sent = 0;
  int   rec_inject_taken = 0, desc_inject_taken = 0;
  longint rec_beats_counted = 0, rec_valid_cycles = 0;
  int   line_from = -1, line_first_refused = 0;
  longint rec_last_at [256];
  longint rec_first_offered [256];
  int   rec_first_serial = -1;
  int   batch_records [256];
  longint last_result_min = -1, last_result_max = -1;
  longint line_cycles = 0, line_taken = 0, line_refused = 0;
  int   res_age = 0;
  int   res_beats = 0;

  // a host that sends again from RESTART_BATCH after a memory BIST run: once the beat that it offered
  // before the run is taken, each stream goes on from the beat given (-1: no jump pending)
  int   rec_jump_at = -1, rec_jump_to = 0, desc_jump_at = -1, desc_jump_to = 0;

  // from a BIST request to mbist_done, each input may take beats of one batch only (-1: none)
  bit   bist_closing = 1'b0;
  int   bist_rec_batch = -1, bist_desc_batch = -1;

  // expected batch number of each stream, as the block keeps it
  logic [7:0] restart_value = 8'd0;
  logic [7:0] rec_expected = 8'd0, desc_expected = 8'd0;

  // reset and special checks
  bit   checks_on = 1'b0;
  bit   csr_checks_on = 1'b0;
  bit   core_reset_check = 1'b0;
  bit   csr_reset_check = 1'b0;
  bit   inputs_closed = 1'b0;
  bit   done_must_stay_low = 1'b0;
  bit   mbist_done_seen = 1'b0;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) period_ns = 0.714;
    quarter_ns = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Outputs are sampled at the rising edge, before the design updates. All transfer accounting is done here.

  // csr_clk as the design makes it
  bit   csr_enable_seen = 1'b0;
  bit   csr_edge = 1'b0;
  bit   csr_edge_before = 1'b0;
  longint csr_edges = 0;

  // AXI4-Lite handshakes at the latest csr_clk edge
  bit   aw_hs = 1'b0, w_hs = 1'b0, b_hs = 1'b0, ar_hs = 1'b0, r_hs = 1'b0;
  longint aw_edge = 0, w_edge = 0, ar_edge = 0;
  logic [1:0]  b_resp = '0, r_resp = '0;
  logic [31:0] r_data = '0;
  int   aw_count = 0, w_count = 0, b_count = 0, ar_count = 0, r_count = 0;
  bit   b_waiting = 1'b0, r_waiting = 1'b0;
  logic [1:0]  b_resp_held = '0, r_resp_held = '0;
  logic [31:0] r_data_held = '0;
  logic [41:0] csr_outputs_before = '0;
  bit   irq_seen = 1'b0;

  // result stream
  bit   res_stalled = 1'b0;
  logic [288:0] res_held = '0;

  function automatic string result_text(logic [63:0] r);
    return $sformatf("%016h (batch %0d slot %0d moved %0d overflow %0d community %0d gain %0d)",
                     r, r[63:56], r[55:46], r[45], r[44], r[43:22], r[21:0]);
  endfunction

  function automatic bit take_result(logic [63:0] r, int lane, int last_lane);
    int b, slot, key, index;
    b = int'(r[63:56]);
    slot = int'(r[55:46]);
    key = b * 1024 + slot;
    index = expect_index[key];
    if (index < 0) begin
      fail($sformatf("result lane %0d is not in the case: %s", lane, result_text(r)));
      return 1'b0;
    end
    if (batch_closed[b]) begin
      fail($sformatf("result of batch %0d, which a core reset cut or a memory BIST run dropped: %s", b, result_text(r)));
      return 1'b0;
    end
    if (result_seen[index]) begin
      fail($sformatf("second result for batch %0d slot %0d: %s", b, slot, result_text(r)));
      return 1'b0;
    end
    if (r != expect_mem[index][63:0]) begin
      fail($sformatf("result lane %0d differs: got %s, expected %s", lane, result_text(r), result_text(expect_mem[index][63:0])));
      return 1'b0;
    end
    if (expect_mem[index][64]) begin
      if (order_position[index] != in_order_next[b]) begin
        fail($sformatf("batch %0d out of order: got slot %0d, expected slot %0d next", b, slot,
                       expect_mem[in_order_list[b][in_order_next[b]]][55:46]));
        return 1'b0;
      end
      in_order_next[b]++;
    end else if (in_order_next[b] < lower_in_order[index]) begin
      fail($sformatf("spilled vertex batch %0d slot %0d left before the results of lower slots (slot %0d not yet seen)", b, slot,
                     expect_mem[in_order_list[b][in_order_next[b]]][55:46]));
      return 1'b0;
    end
    result_seen[index] = 1'b1;
    results_total++;
    own[C_RESULTS]++;
    if (expect_mem[index][65]) own[C_SPILLED]++;
    if (r[44]) own[C_OVERFLOWS]++;
    left_in_batch[b]--;
    if (left_in_batch[b] == 0) begin
      own[C_BATCHES]++;
      if (lane != last_lane) begin
        fail($sformatf("batch %0d ends at lane %0d, but the beat holds %0d results", b, lane, last_lane + 1));
        return 1'b0;
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // cycles from a batch's last record beat to its last result
  function automatic void note_last_result(int b);
    longint wait_cycles;
    wait_cycles = cycle - rec_last_at[b];
    if (last_result_min < 0 || wait_cycles < last_result_min) last_result_min = wait_cycles;
    if (wait_cycles > last_result_max) last_result_max = wait_cycles;
  endfunction

  task automatic take_result_beat();
    int lanes;
    bit ends;
    lanes = 0;
    while (lanes < 4 && res_tkeep[lanes * 8 +: 8] == 8'hff) lanes++;
    if (lanes == 0 || res_tkeep != 32'(({32'b0, 32'hffff_ffff} >> (32 - 8 * lanes)))) begin
      fail($sformatf("res_tkeep %08h: lanes must be whole bytes of ones from lane 0", res_tkeep));
      return;
    end
    ends = 1'b0;
    for (int lane = 0; lane < lanes && !failed; lane++) ends = take_result(res_tdata[lane * 64 +: 64], lane, lanes - 1);
    if (failed) return;
    if (res_tlast && ends) note_last_result(int'(res_tdata[(lanes - 1) * 64 + 56 +: 8]));
    if (res_tlast && !ends) begin
      fail($sformatf("res_tlast on a beat whose last lane does not complete a batch: %s", result_text(res_tdata[(lanes - 1) * 64 +: 64])));
      return;
    end
    if (!res_tlast && ends) begin
      fail($sformatf("res_tlast low on a beat whose last lane completes a batch: %s", result_text(res_tdata[(lanes - 1) * 64 +: 64])));
      return;
    end
    res_beats++;
  endtask

  // one beat of either input stream, against the block's batch rule
  function automatic void count_rec_beat(logic [587:0] beat);
    if (beat[587:580] != rec_expected) own[C_REC_DISCARDED]++;
    else begin
      for (int i = 0; i < 8; i++) if (beat[512 + 8 * i]) own[C_RECORDS]++;
      if (beat[576]) rec_expected++;
    end
  endfunction

  function automatic void count_desc_beat(logic [139:0] beat);
    if (beat[139:132] != desc_expected) own[C_DESC_DISCARDED]++;
    else if (beat[128]) desc_expected++;
  endfunction

  always @(posedge clk) begin
    cycle++;
    csr_edge_before = csr_edge;
    csr_edge = csr_enable_seen;
    csr_enable_seen = csr_clk_en;

    // a BIST run ends with both expected batch numbers at RESTART_BATCH, as after a core reset
    if (mbist_done && !mbist_done_seen) begin
      rec_expected = restart_value;
      desc_expected = restart_value;
    end

    // record stream
    if (rec_tvalid) rec_valid_cycles++;
    if (rec_tvalid && rec_offer_case && rec_sent != rec_first_serial && (rec_sent == 0 || rec_mem[rec_sent - 1][576])) begin
      rec_first_serial = rec_sent;
      rec_first_offered[rec_mem[rec_sent][587:580]] = cycle;
    end
    if (rec_tvalid && rec_offer_case && line_from >= 0 && rec_sent >= line_from) begin
      line_cycles++;
      if (rec_tready) line_taken++;
      else begin
        if (line_refused == 0) line_first_refused = rec_sent;
        line_refused++;
      end
    end
    if (rec_tvalid && rec_tready) begin
      if (inputs_closed && !mbist_done) fail("a record beat was accepted between a BIST request on an idle block and mbist_done");
      if (core_reset_check) fail("a record beat was accepted while the core was in reset");
      rec_taken++;
      rec_beats_counted++;
      last_progress = cycle;
      if (rec_offer_case) begin
        count_rec_beat(rec_mem[rec_sent]);
        for (int i = 0; i < 8; i++) if (rec_mem[rec_sent][512 + 8 * i]) batch_records[rec_mem[rec_sent][587:580]]++;
        if (rec_mem[rec_sent][576]) rec_last_at[rec_mem[rec_sent][587:580]] = cycle;
        if (bist_closing && !mbist_done && int'(rec_mem[rec_sent][587:580]) != bist_rec_batch)
          fail($sformatf("the record input took a beat of batch %0d after the BIST request", rec_mem[rec_sent][587:580]));
        rec_sent++;
        if (rec_sent == rec_jump_at) begin
          rec_sent = rec_jump_to;
          rec_jump_at = -1;
        end
      end else begin
        count_rec_beat(rec_inject_beat);
        rec_inject_taken++;
      end
    end

    // descriptor stream
    if (desc_tvalid && desc_tready) begin
      if (inputs_closed && !mbist_done) fail("a descriptor beat was accepted between a BIST request on an idle block and mbist_done");
      if (core_reset_check) fail("a descriptor beat was accepted while the core was in reset");
      desc_taken++;
      last_progress = cycle;
      if (desc_offer_case) begin
        count_desc_beat(desc_mem[desc_sent]);
        if (bist_closing && !mbist_done && int'(desc_mem[desc_sent][139:132]) != bist_desc_batch)
          fail($sformatf("the descriptor input took a beat of batch %0d after the BIST request", desc_mem[desc_sent][139:132]));
        desc_sent++;
        if (desc_sent == desc_jump_at) begin
          desc_sent = desc_jump_to;
          desc_jump_at = -1;
        end
      end else begin
        count_desc_beat(desc_inject_beat);
        desc_inject_taken++;
      end
    end

    // result stream
    if (!rst_n) res_stalled = 1'b0;
    if (checks_on) begin
      if (res_stalled) begin
        if (!res_tvalid) fail("res_tvalid fell before the beat was taken");
        else if ({res_tdata, res_tkeep, res_tlast} != res_held)
          fail($sformatf("result beat changed while stalled: lane 0 %016h was %016h, tkeep %08h was %08h, tlast %0d was %0d",
                         res_tdata[63:0], res_held[288:225], res_tkeep, res_held[32:1], res_tlast, res_held[0]));
      end
      if (res_tvalid && res_tready) begin
        last_progress = cycle;
        take_result_beat();
      end
      res_stalled = res_tvalid && !res_tready;
      res_held = {res_tdata, res_tkeep, res_tlast};
    end
    if (res_tvalid && res_tready) res_age = 0;
    else if (res_tvalid) res_age++;
    else res_age = 0;

    // core reset
    if (core_reset_check && (rec_tready || desc_tready || res_tvalid || mbist_done || mbist_fail))
      fail($sformatf("core in reset, but rec_tready %0d desc_tready %0d res_tvalid %0d mbist_done %0d mbist_fail %0d",
                     rec_tready, desc_tready, res_tvalid, mbist_done, mbist_fail));

    // memory BIST
    if (done_must_stay_low && mbist_done && !mbist_done_seen)
      fail("mbist_done rose while results of the batch in flight were still outstanding");
    mbist_done_seen = mbist_done;

    // register slave, every clk edge
    if (csr_checks_on) begin
      if ({csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rresp, csr_rdata, csr_irq}
          != csr_outputs_before && !csr_edge_before)
        fail("an AXI4-Lite output or csr_irq changed after a clk edge that was not a csr_clk edge");
    end
    csr_outputs_before = {csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rresp, csr_rdata, csr_irq};
    if (csr_reset_check && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid || csr_irq))
      fail($sformatf("register domain in reset, but awready %0d wready %0d bvalid %0d arready %0d rvalid %0d irq %0d",
                     csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq));

    // register slave, at csr_clk edges
    if (csr_edge) begin
      csr_edges++;
      aw_hs = csr_awvalid && csr_awready;
      w_hs = csr_wvalid && csr_wready;
      ar_hs = csr_arvalid && csr_arready;
      b_hs = csr_bvalid && csr_bready;
      r_hs = csr_rvalid && csr_rready;
      irq_seen = csr_irq;
      if (csr_checks_on) begin
        if (b_waiting && (!csr_bvalid || csr_bresp != b_resp_held)) fail("csr_bvalid fell or csr_bresp changed before csr_bready");
        if (r_waiting && (!csr_rvalid || csr_rresp != r_resp_held || csr_rdata != r_data_held))
          fail("csr_rvalid fell or csr_rdata/csr_rresp changed before csr_rready");
        if (csr_bvalid && (aw_count <= b_count || w_count <= b_count)) fail("csr_bvalid without an accepted write address and data");
        if (csr_rvalid && ar_count <= r_count) fail("csr_rvalid without an accepted read address");
        if (aw_hs && aw_count > b_count + int'(b_hs)) fail("a write address was taken while an earlier write was unanswered");
        if (w_hs && w_count > b_count + int'(b_hs)) fail("write data were taken while an earlier write was unanswered");
        if (ar_hs && ar_count > r_count + int'(r_hs)) fail("a read address was taken while an earlier read was unanswered");
      end
      if (aw_hs) begin aw_count++; aw_edge = csr_edges; last_progress = cycle; end
      if (w_hs) begin w_count++; w_edge = csr_edges; end
      if (ar_hs) begin ar_count++; ar_edge = csr_edges; last_progress = cycle; end
      if (b_hs) begin b_count++; b_resp = csr_bresp; end
      if (r_hs) begin r_count++; r_resp = csr_rresp; r_data = csr_rdata; end
      b_waiting = csr_bvalid && !csr_bready;
      r_waiting = csr_rvalid && !csr_rready;
      b_resp_held = csr_bresp;
      r_resp_held = csr_rresp;
      r_data_held = csr_rdata;
    end

    // watchdogs
    if (cycle > cycle_limit) fail($sformatf("watchdog: over %0d cycles; %s", cycle_limit, progress_text()));
    if (!long_wait && cycle - last_progress > quiet_limit)
      fail($sformatf("watchdog: no transfer for %0d cycles; %s", quiet_limit, progress_text()));
  end

  function automatic string progress_text();
    string text;
    text = $sformatf("records %0d/%0d, descriptors %0d/%0d, results %0d/%0d, rec_tready %0d desc_tready %0d res_tvalid %0d",
                     rec_sent, rec_total, desc_sent, desc_total, results_total, expect_total, rec_tready, desc_tready, res_tvalid);
    for (int i = 0; i < expect_total; i++)
      if (!result_seen[i] && !batch_optional[expect_mem[i][63:56]])
        return {text, $sformatf(", first missing batch %0d slot %0d", expect_mem[i][63:56], expect_mem[i][55:46])};
    return text;
  endfunction

  // stream drivers, at the falling edge

  function automatic bit paced(inout int pause, input int gap_percent);
    if (pause > 0) begin
      pause--;
      return 1'b0;
    end
    if (gap_percent > 0 && int'(next_random(random_state) % 100) < gap_percent) begin
      pause = int'(next_random(random_state) % pause_longest);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // from settle_from on, record beats go two at a time, one piece, and settle_gap cycles apart
  function automatic bit pieces_apart();
    if (rec_sent != settle_seen) begin
      settle_seen = rec_sent;
      settle_since = cycle;
    end
    if (settle_from < 0 || rec_sent <= settle_from || (rec_sent - settle_from) % 2 != 0) return 1'b1;
    return cycle - settle_since >= longint'(settle_gap);
  endfunction

  always @(negedge clk) begin
    csr_clk_en = ~csr_clk_en;

    // records
    if (!(rec_tvalid && rec_taken == rec_offer_serial && !streams_frozen)) begin
      rec_tvalid = 1'b0;
      if (!streams_frozen) begin
        if (rec_inject > rec_inject_taken) begin
          {rec_tuser, rec_tlast, rec_tkeep, rec_tdata} = {rec_inject_beat[587:580], rec_inject_beat[576], rec_inject_beat[575:0]};
          rec_tvalid = 1'b1;
          rec_offer_case = 1'b0;
        end else if (rec_sent < rec_limit && (!gate_records || desc_sent >= rec_need_desc[rec_sent]) && desc_sent >= rec_hold_desc
                     && paced(rec_pause, rec_gap_percent) && pieces_apart()) begin
          {rec_tuser, rec_tlast, rec_tkeep, rec_tdata} = {rec_mem[rec_sent][587:580], rec_mem[rec_sent][576], rec_mem[rec_sent][575:0]};
          rec_tvalid = 1'b1;
          rec_offer_case = 1'b1;
        end
        rec_offer_serial = rec_taken;
      end
    end

    // descriptors
    if (!(desc_tvalid && desc_taken == desc_offer_serial && !streams_frozen)) begin
      desc_tvalid = 1'b0;
      if (!streams_frozen) begin
        if (desc_inject > desc_inject_taken) begin
          {desc_tuser, desc_tlast, desc_tdata} = {desc_inject_beat[139:132], desc_inject_beat[128], desc_inject_beat[127:0]};
          desc_tvalid = 1'b1;
          desc_offer_case = 1'b0;
        end else if (desc_sent < desc_limit && paced(desc_pause, desc_gap_percent)) begin
          {desc_tuser, desc_tlast, desc_tdata} = {desc_mem[desc_sent][139:132], desc_mem[desc_sent][128], desc_mem[desc_sent][127:0]};
          desc_tvalid = 1'b1;
          desc_offer_case = 1'b1;
        end
        desc_offer_serial = desc_taken;
      end
    end

    // result sink
    case (ready_mode)
      0: res_tready = 1'b1;
      1: res_tready = int'(next_random(random_state) % 100) < ready_percent;
      default: begin
        if (res_age == 0) late_ready = 1 + int'(next_random(random_state) % 3);
        res_tready = res_age >= late_ready;
      end
    endcase
    if (long_stall_every > 0 && cycle % long_stall_every == long_stall_every / 2) stall_left = long_stall_cycles;
    if (stall_left > 0) begin
      stall_left--;
      res_tready = 1'b0;
    end
  end

  // case files

  task automatic load_case(input int copies);
    int b, slot, key, last_batch;
    for (int i = 0; i < 8; i++) meta[i] = '1;
    for (int i = 0; i < DESC_BEATS; i++) desc_mem[i] = {8'h0, 4'hf, 128'h0};
    for (int i = 0; i < REC_BEATS; i++) rec_mem[i] = {8'h0, 4'hf, 576'h0};
    for (int i = 0; i < RESULT_LINES; i++) begin
      expect_mem[i] = {4'hf, 64'h0};
      result_seen[i] = 1'b0;
      order_position[i] = -1;
      lower_in_order[i] = 0;
    end
    for (int i = 0; i < COUNTERS; i++) counter_mem[i] = {4'hf, 32'h0};
    for (int i = 0; i < KEYS; i++) expect_index[i] = -1;
    for (int i = 0; i < 256; i++) begin
      in_order_count[i] = 0;
      rec_last_at[i] = 0;
      rec_first_offered[i] = 0;
      batch_records[i] = 0;
      in_order_next[i] = 0;
      left_in_batch[i] = 0;
      batch_listed[i] = 1'b0;
      batch_optional[i] = 1'b0;
      batch_closed[i] = 1'b0;
    end
    for (int i = 0; i < COUNTERS; i++) own[i] = 0;

    $readmemh({case_dir, "/meta.hex"}, meta);
    if (meta[4] != 32'd1) begin
      fail($sformatf("%s/meta.hex: format version %0h, expected 1", case_dir, meta[4]));
      return;
    end
    desc_total = int'(meta[0]);
    rec_total = int'(meta[1]);
    expect_total = int'(meta[2]);
    batch_total = int'(meta[3]);
    if (desc_total < 1 || desc_total >= DESC_BEATS || rec_total >= REC_BEATS || expect_total < 1 || expect_total >= RESULT_LINES
        || batch_total < 1 || batch_total > 1024) begin
      fail($sformatf("%s/meta.hex: counts %0d %0d %0d %0d are beyond what the bench holds", case_dir, desc_total, rec_total,
                     expect_total, batch_total));
      return;
    end
    $readmemh({case_dir, "/desc.hex"}, desc_mem);
    $readmemh({case_dir, "/rec.hex"}, rec_mem);
    $readmemh({case_dir, "/expect.hex"}, expect_mem);
    $readmemh({case_dir, "/counters.hex"}, counter_mem);

    // every file holds exactly the lines that meta.hex gives
    for (int i = 0; i <= desc_total; i++)
      if ((desc_mem[i][131:128] == 4'hf) != (i == desc_total) || desc_mem[i][131:129] != 3'b0 && i < desc_total) begin
        fail($sformatf("%s/desc.hex does not hold %0d well-formed lines (line %0d)", case_dir, desc_total, i + 1));
        return;
      end
    for (int i = 0; i <= rec_total; i++)
      if ((rec_mem[i][579:576] == 4'hf) != (i == rec_total) || rec_mem[i][579:577] != 3'b0 && i < rec_total) begin
        fail($sformatf("%s/rec.hex does not hold %0d well-formed lines (line %0d)", case_dir, rec_total, i + 1));
        return;
      end
    for (int i = 0; i <= expect_total; i++)
      if ((expect_mem[i][67:64] == 4'hf) != (i == expect_total) || i < expect_total && expect_mem[i][67:64] != 4'h1
          && expect_mem[i][67:64] != 4'h2) begin
        fail($sformatf("%s/expect.hex does not hold %0d well-formed lines (line %0d)", case_dir, expect_total, i + 1));
        return;
      end
    for (int i = 0; i < COUNTERS; i++)
      if (counter_mem[i][35:32] != 4'h0) begin
        fail($sformatf("%s/counters.hex holds fewer than %0d lines", case_dir, COUNTERS));
        return;
      end

    // the case again under the following batch numbers, which changes no result but its batch field
    if (copies > 1) begin
      if (desc_total * copies >= DESC_BEATS || rec_total * copies >= REC_BEATS || expect_total * copies >= RESULT_LINES
          || batch_total * copies > 256) begin
        fail($sformatf("%s: %0d copies of the case exceed what the bench holds", case_dir, copies));
        return;
      end
      for (int copy = 1; copy < copies; copy++) begin
        for (int i = 0; i <= desc_total; i++) begin
          desc_mem[copy * desc_total + i] = desc_mem[i];
          desc_mem[copy * desc_total + i][139:132] = desc_mem[i][139:132] + 8'(copy * batch_total);
        end
        for (int i = 0; i <= rec_total; i++) begin
          rec_mem[copy * rec_total + i] = rec_mem[i];
          rec_mem[copy * rec_total + i][587:580] = rec_mem[i][587:580] + 8'(copy * batch_total);
        end
        for (int i = 0; i <= expect_total; i++) begin
          expect_mem[copy * expect_total + i] = expect_mem[i];
          expect_mem[copy * expect_total + i][63:56] = expect_mem[i][63:56] + 8'(copy * batch_total);
        end
      end
      desc_total *= copies;
      rec_total *= copies;
      expect_total *= copies;
      batch_total *= copies;
    end
    case_copies = copies;

    // batches in the order of expect.hex; beats of other numbers are strays
    batch_count = 0;
    for (int i = 0; i < expect_total; i++)
      if (i == 0 || expect_mem[i][63:56] != expect_mem[i - 1][63:56]) begin
        if (batch_count >= batch_total) begin
          fail($sformatf("%s/expect.hex lists more batches than the %0d of meta.hex", case_dir, batch_total));
          return;
        end
        batch_number[batch_count] = expect_mem[i][63:56];
        desc_start[batch_count] = -1;
        rec_start[batch_count] = -1;
        batch_count++;
      end
    if (batch_count != batch_total) begin
      fail($sformatf("%s/expect.hex lists %0d batches, meta.hex gives %0d", case_dir, batch_count, batch_total));
      return;
    end
    b = 0;
    for (int i = 0; i < desc_total; i++)
      if (b < batch_count && desc_mem[i][139:132] == batch_number[b]) begin
        if (desc_start[b] < 0) desc_start[b] = i;
        if (desc_mem[i][128]) desc_end[b++] = i + 1;
      end
    if (b != batch_count) begin
      fail($sformatf("%s/desc.hex ends inside batch %0d", case_dir, batch_number[b]));
      return;
    end
    b = 0;
    for (int i = 0; i < rec_total; i++) begin
      rec_need_desc[i] = b < batch_count ? desc_end[b] : desc_total;
      if (b < batch_count && rec_mem[i][587:580] == batch_number[b]) begin
        if (rec_start[b] < 0) rec_start[b] = i;
        if (rec_mem[i][576]) rec_end[b++] = i + 1;
      end
    end
    if (b != batch_count) begin
      fail($sformatf("%s/rec.hex ends inside batch %0d", case_dir, batch_number[b]));
      return;
    end

    // expected results
    last_batch = -1;
    for (int i = 0; i < expect_total; i++) begin
      b = int'(expect_mem[i][63:56]);
      slot = int'(expect_mem[i][55:46]);
      key = b * 1024 + slot;
      if (expect_index[key] >= 0 || (b != last_batch && batch_listed[b])) begin
        fail($sformatf("%s/expect.hex line %0d: batch %0d slot %0d repeats, so results cannot be told apart", case_dir, i + 1, b, slot));
        return;
      end
      expect_index[key] = i;
      batch_listed[b] = 1'b1;
      last_batch = b;
      left_in_batch[b]++;
      if (expect_mem[i][64]) begin
        order_position[i] = in_order_count[b];
        in_order_list[b][in_order_count[b]] = i;
        in_order_count[b]++;
      end else lower_in_order[i] = in_order_count[b];
    end
  endtask

  // The scenario acts a quarter period after each rising edge, so that it never races the monitor or the drivers.

  task automatic tick();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic csr_cycle();
    do tick(); while (!csr_edge);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response, input int order = 0);
    bit aw_done, w_done;
    int delay, waited;
    csr_cycle();
    aw_done = 1'b0;
    w_done = 1'b0;
    if (order != 2) begin
      csr_wdata = data;
      csr_wvalid = 1'b1;
    end
    if (order != 1) begin
      csr_awaddr = address;
      csr_awvalid = 1'b1;
    end
    delay = axi_ready_delay > 0 ? int'(next_random(scene_state) % (axi_ready_delay + 1)) : 0;
    csr_bready = delay == 0;
    waited = 0;
    forever begin
      csr_cycle();
      if (failed) return;
      if (csr_awvalid && aw_hs) begin
        aw_done = 1'b1;
        csr_awvalid = 1'b0;
      end
      if (csr_wvalid && w_hs) begin
        w_done = 1'b1;
        csr_wvalid = 1'b0;
      end
      if (b_hs && csr_bready) begin
        response = b_resp;
        csr_bready = 1'b0;
        return;
      end
      if (order == 1 && w_done && !aw_done && !csr_awvalid) begin
        csr_awaddr = address;
        csr_awvalid = 1'b1;
      end
      if (order == 2 && aw_done && !w_done && !csr_wvalid) begin
        csr_wdata = data;
        csr_wvalid = 1'b1;
      end
      if (delay > 0) delay--;
      csr_bready = delay == 0;
      if (++waited > 1000) begin
        fail($sformatf("AXI4-Lite write of %08h to %03h got no response (address taken %0d, data taken %0d)", data, address,
                       aw_done, w_done));
        return;
      end
    end
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int delay, waited;
    csr_cycle();
    csr_araddr = address;
    csr_arvalid = 1'b1;
    delay = axi_ready_delay > 0 ? int'(next_random(scene_state) % (axi_ready_delay + 1)) : 0;
    csr_rready = delay == 0;
    waited = 0;
    forever begin
      csr_cycle();
      if (failed) return;
      if (csr_arvalid && ar_hs) csr_arvalid = 1'b0;
      if (r_hs && csr_rready) begin
        data = r_data;
        response = r_resp;
        csr_rready = 1'b0;
        return;
      end
      if (delay > 0) delay--;
      csr_rready = delay == 0;
      if (++waited > 1000) begin
        fail($sformatf("AXI4-Lite read of %03h got no response", address));
        return;
      end
    end
  endtask

  // two writes back to back; the leading half of each write is offered as soon as the previous one is taken,
  // the other half only after lag csr_clk cycles (order 1 data first, 2 address first)
  task automatic write_pair(input logic [11:0] address [2], input logic [31:0] data [2], input int order, input int lag,
                            input string what);
    int addresses, words, answers, delay, waited;
    csr_cycle();
    addresses = 0;
    words = 0;
    answers = 0;
    delay = lag;
    waited = 0;
    csr_bready = 1'b1;
    if (order == 2) begin
      csr_awaddr = address[0];
      csr_awvalid = 1'b1;
    end else begin
      csr_wdata = data[0];
      csr_wvalid = 1'b1;
    end
    while (!failed && answers < 2) begin
      csr_cycle();
      if (failed) return;
      if (csr_awvalid && aw_hs) begin
        addresses++;
        csr_awvalid = 1'b0;
      end
      if (csr_wvalid && w_hs) begin
        words++;
        csr_wvalid = 1'b0;
      end
      if (b_hs) begin
        answers++;
        if (b_resp != OKAY) fail($sformatf("%s: write %0d of a back-to-back pair answered %0d", what, answers, b_resp));
      end
      if (delay > 0) delay--;
      if (!csr_awvalid && addresses < 2 && (order == 2 || delay == 0)) begin
        csr_awaddr = address[addresses];
        csr_awvalid = 1'b1;
      end
      if (!csr_wvalid && words < 2 && (order == 1 || delay == 0)) begin
        csr_wdata = data[words];
        csr_wvalid = 1'b1;
      end
      if (++waited > 1000) fail($sformatf("%s: back-to-back writes got %0d of 2 responses", what, answers));
    end
    csr_bready = 1'b0;
  endtask

  // two reads back to back, the second address offered as soon as the first is taken, rready low for lag cycles
  task automatic read_pair(input logic [11:0] address [2], input logic [31:0] mask [2], input logic [31:0] value [2], input int lag,
                           input string what);
    int addresses, answers, delay, waited;
    csr_cycle();
    csr_araddr = address[0];
    csr_arvalid = 1'b1;
    csr_rready = 1'b0;
    addresses = 0;
    answers = 0;
    delay = lag;
    waited = 0;
    while (!failed && answers < 2) begin
      csr_cycle();
      if (failed) return;
      if (csr_arvalid && ar_hs) begin
        addresses++;
        csr_arvalid = 1'b0;
      end
      if (r_hs) begin
        if (r_resp != OKAY || (r_data & mask[answers]) != (value[answers] & mask[answers]))
          fail($sformatf("%s: read %0d of a back-to-back pair, of %03h, gave %08h response %0d, expected %08h under mask %08h", what,
                         answers + 1, address[answers], r_data, r_resp, value[answers], mask[answers]));
        answers++;
      end
      if (delay > 0) delay--;
      csr_rready = delay == 0;
      if (!csr_arvalid && addresses < 2) begin
        csr_araddr = address[addresses];
        csr_arvalid = 1'b1;
      end
      if (++waited > 1000) fail($sformatf("%s: back-to-back reads got %0d of 2 responses", what, answers));
    end
    csr_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0] response;
    csr_read(address, data, response);
    if (failed) return;
    if (response != OKAY) fail($sformatf("%s: read of %03h answered %0d, expected OKAY", what, address, response));
    else if ((data & mask) != (value & mask))
      fail($sformatf("%s: read of %03h gave %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic [1:0] wanted, input string what,
                              input int order = 0);
    logic [1:0] response;
    csr_write(address, value, response, order);
    if (failed) return;
    if (response != wanted) fail($sformatf("%s: write of %08h to %03h answered %0d, expected %0d", what, value, address, response, wanted));
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    logic [1:0] response;
    for (int i = 0; i < COUNTERS && !failed; i++) begin
      csr_read(RECORDS + 12'(4 * i), values[i], response);
      if (!failed && response != OKAY) fail($sformatf("read of counter %03h answered %0d", RECORDS + 12'(4 * i), response));
    end
  endtask

  task automatic expect_irq(input bit level, input string what);
    repeat (3) csr_cycle();
    if (irq_seen != level) fail($sformatf("%s: csr_irq is %0d, expected %0d", what, irq_seen, level));
  endtask

  function automatic string counter_name(int i);
    case (i)
      C_RECORDS: return "RECORDS";
      C_RESULTS: return "RESULTS";
      C_SPILLED: return "SPILLED";
      C_OVERFLOWS: return "OVERFLOWS";
      C_REC_DISCARDED: return "REC_DISCARDED";
      C_DESC_DISCARDED: return "DESC_DISCARDED";
      C_STALL: return "STALL_CYCLES";
      C_BATCHES: return "BATCHES";
      C_FREE: return "FREE_CHUNKS";
      default: return "SPILL_CHUNKS";
    endcase
  endfunction

  // every listed result of every batch that must complete has been seen
  task automatic check_all_results();
    int missing, first;
    missing = 0;
    first = -1;
    for (int i = 0; i < expect_total; i++)
      if (!result_seen[i] && !batch_optional[expect_mem[i][63:56]]) begin
        if (first < 0) first = i;
        missing++;
      end
    if (missing > 0) fail($sformatf("%0d results never arrived, the first %s", missing, result_text(expect_mem[first][63:0])));
  endtask

  function automatic bit inputs_done();
    return rec_sent >= rec_limit && desc_sent >= desc_limit && rec_inject == rec_inject_taken && desc_inject == desc_inject_taken;
  endfunction

  function automatic bit batches_done(int first, int last);
    for (int i = first; i <= last; i++)
      if (left_in_batch[batch_number[i]] != 0) return 1'b0;
    return 1'b1;
  endfunction

  // send up to and including batch last, and wait for all its results
  task automatic run_until(int last);
    rec_limit = rec_end[last];
    desc_limit = desc_end[last];
    while (!failed && !(inputs_done() && batches_done(0, last))) tick();
  endtask

  task automatic wait_mbist_done(input string what);
    int waited;
    long_wait = 1'b1;
    waited = 0;
    while (!failed && !mbist_done_seen) begin
      tick();
      if (++waited > 200000) fail($sformatf("%s: mbist_done did not rise within %0d cycles", what, waited));
    end
    long_wait = 1'b0;
    last_progress = cycle;
    if (!failed && mbist_fail) fail($sformatf("%s: mbist_fail is high", what));
  endtask

  // beats of a wrong batch number, which the block takes and discards
  task automatic offer_discards(input int records, input int descriptors);
    rec_inject_beat = {rec_expected + 8'd128, 4'h0, 64'hffff_ffff_ffff_ffff, 512'h0};
    desc_inject_beat = {desc_expected + 8'd128, 4'h0, 128'h0};
    rec_inject += records;
    desc_inject += descriptors;
    added[C_REC_DISCARDED] += records;
    added[C_DESC_DISCARDED] += descriptors;
  endtask

  task automatic inject_discards(input int records, input int descriptors);
    offer_discards(records, descriptors);
    while (!failed && !(rec_inject == rec_inject_taken && desc_inject == desc_inject_taken)) tick();
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    ticks(16);
    csr_cycle();
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    rec_expected = restart_value;
    desc_expected = restart_value;
    tick();
    checks_on = 1'b1;
    csr_checks_on = 1'b1;
  endtask

  // cycles from a batch's last record beat to its last result, res_tready high and no spilled vertex
  localparam int LAST_RESULT_BOUND = 31;

  real records_per_cycle = 0.0;
  string line_cases [3] = '{"line_64", "line_1024", "line_mixed"};

  function automatic real measured_rate();
    return rec_valid_cycles == 0 ? 0.0 : 8.0 * real'(rec_beats_counted) / real'(rec_valid_cycles);
  endfunction

  task automatic finish_run(input bit check_status);
    logic [31:0] wanted;
    ticks(64);
    if (failed) return;
    check_all_results();
    if (failed) return;
    read_counters(final_counters);
    for (int i = 0; i < COUNTERS && !failed; i++) begin
      if (counter_mem[i][31:0] != 32'hffff_ffff) begin
        wanted = counter_mem[i][31:0] * 32'(case_copies) - cleared[i] + 32'(added[i]);
        if (final_counters[i] != wanted)
          fail($sformatf("%s reads %0d, the case gives %0d", counter_name(i), final_counters[i], wanted));
      end
      if (i != C_STALL && i != C_FREE && i != C_SPILL_CHUNKS && final_counters[i] != 32'(own[i]))
        fail($sformatf("%s reads %0d, the bench counted %0d", counter_name(i), final_counters[i], own[i]));
    end
    if (failed) return;
    if (check_status) begin
      wanted = {27'b0, 1'b0, 1'b0, own[C_DESC_DISCARDED] != 0, own[C_REC_DISCARDED] != 0, own[C_OVERFLOWS] != 0};
      expect_read(STATUS, 32'h11f, wanted, "STATUS at the end");
    end
  endtask

  task automatic pass();
    if (failed) return;
    $display("results %0d in %0d beats, record beats %0d, %0d cycles", results_total, res_beats, rec_beats_counted, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  task automatic stream_run();
    rec_limit = rec_total;
    desc_limit = desc_total;
    while (!failed && !(inputs_done() && batches_done(0, batch_count - 1))) tick();
  endtask

  task automatic throughput_figures(input string name, input bit bounded);
    records_per_cycle = measured_rate();
    $display("FIGURE %s %.4f", name, records_per_cycle);
    if (bounded && records_per_cycle < 7.99)
      fail($sformatf("%.4f records per cycle at line rate, at least 7.99 needed (%0d record beats in %0d cycles with rec_tvalid high)",
                     records_per_cycle, rec_beats_counted, rec_valid_cycles));
  endtask

  // from the third batch on, every record beat offered must be taken in the cycle it is offered
  task automatic line_rate_figures(input string name);
    real rate;
    rate = line_cycles == 0 ? 0.0 : 8.0 * real'(line_taken) / real'(line_cycles);
    $display("FIGURE %s %.4f", name, rate);
    if (line_cycles == 0)
      fail($sformatf("%s: no record beat was offered from the third batch on", name));
    else if (line_refused != 0)
      fail($sformatf("%s: %0d of %0d cycles with rec_tvalid high from the third batch on refused the beat, first at beat %0d (%.4f records per cycle)",
                     name, line_refused, line_cycles, line_first_refused, rate));
  endtask

  // a further case after a reset of both domains; ahead sends the descriptors of the first two batches
  // before any record, otherwise both streams start together. A rated run must take every record beat
  // offered from the third batch on.
  task automatic line_run(input string folder, input bit ahead, input bit rated);
    rec_limit = 0;
    desc_limit = 0;
    ticks(4);
    case_dir = {cases_root, "/", folder};
    load_case(1);
    if (failed) return;
    if (batch_count < 3) begin
      fail($sformatf("%s: line-rate runs need three batches or more, the case has %0d", folder, batch_count));
      return;
    end
    rec_sent = 0;
    desc_sent = 0;
    rec_taken = 0;
    desc_taken = 0;
    rec_offer_serial = -1;
    desc_offer_serial = -1;
    rec_beats_counted = 0;
    rec_valid_cycles = 0;
    results_total = 0;
    res_beats = 0;
    line_cycles = 0;
    line_taken = 0;
    line_refused = 0;
    cycle_limit += 64 * longint'(rec_total + desc_total + expect_total);
    apply_reset();
    gate_records = 1'b0;
    rec_hold_desc = ahead ? desc_end[1] : 0;
    line_from = rated ? rec_start[2] : -1;
    stream_run();
    finish_run(1'b1);
    line_from = -1;
    rec_hold_desc = 0;
    if (!failed && rated) line_rate_figures({folder, ahead ? string'("_ahead") : string'("_together"), "_records_per_cycle"});
  endtask

  task automatic throughput_run();
    line_from = batch_count > 2 ? rec_start[2] : 0;
    stream_run();
    finish_run(1'b1);
    line_from = -1;
    if (failed) return;
    line_rate_figures("throughput_records_per_cycle");
    foreach (line_cases[i]) begin
      if (!failed) line_run(line_cases[i], 1'b1, 1'b1);
      if (!failed) line_run(line_cases[i], 1'b0, 1'b1);
    end
    if (failed) return;
    $display("FIGURE last_result_cycles_min %0d", last_result_min);
    $display("FIGURE last_result_cycles_max %0d", last_result_max);
    if (last_result_max > LAST_RESULT_BOUND)
      fail($sformatf("a batch's last result left %0d cycles after its last record beat, the specification gives at most %0d",
                     last_result_max, LAST_RESULT_BOUND));
  endtask

  // records of each batch after the first over the cycles from its first offered beat to its last taken one
  task automatic batch_rate_figures(input string name);
    real rate, lowest, highest;
    lowest = 9.0;
    highest = 0.0;
    for (int b = 1; b < batch_count; b++) begin
      rate = real'(batch_records[batch_number[b]]) / real'(rec_last_at[batch_number[b]] - rec_first_offered[batch_number[b]] + 1);
      if (rate < lowest) lowest = rate;
      if (rate > highest) highest = rate;
    end
    $display("FIGURE %s_min %.3f", name, lowest);
    $display("FIGURE %s_max %.3f", name, highest);
  endtask

  task automatic workload_run();
    real share;
    stream_run();
    finish_run(1'b1);
    if (failed) return;
    // the spilled vertices' partial sums take only the slots that fresh input leaves free, so the
    // workload keeps the line rate (design review C16)
    throughput_figures("records_per_cycle", 1'b1);
    if (final_counters[C_FREE] == 0) fail("FREE_CHUNKS reads zero, so free_slot_share has no value");
    else begin
      share = real'(final_counters[C_SPILL_CHUNKS]) / real'(final_counters[C_FREE]);
      $display("FIGURE free_slot_share %.4f", share);
    end
  endtask

  // record beats that carry the last record of a spilled vertex, in stream order
  int spill_records [KEYS];
  int spill_ends [1024];
  int spill_count = 0;

  task automatic find_spilled_vertices();
    int key;
    for (int i = 0; i < KEYS; i++) spill_records[i] = 0;
    for (int i = 0; i < rec_total; i++)
      for (int lane = 0; lane < 8; lane++)
        if (rec_mem[i][512 + 8 * lane]) begin
          key = int'(rec_mem[i][587:580]) * 1024 + int'(rec_mem[i][64 * lane + 54 +: 10]);
          spill_records[key]++;
        end
    spill_count = 0;
    for (int i = 0; i < rec_total && spill_count < 1024; i++)
      for (int lane = 0; lane < 8; lane++)
        if (rec_mem[i][512 + 8 * lane]) begin
          key = int'(rec_mem[i][587:580]) * 1024 + int'(rec_mem[i][64 * lane + 54 +: 10]);
          if (spill_records[key] > 16) spill_records[key] = -spill_records[key];
          if (spill_records[key] < 0) begin
            spill_records[key]++;
            if (spill_records[key] == 0) spill_ends[spill_count++] = i;
          end
        end
  endtask

  task automatic read_counter(input int index, output logic [31:0] value);
    logic [1:0] response;
    csr_read(RECORDS + 12'(4 * index), value, response);
    if (!failed && response != OKAY) fail($sformatf("read of %s answered %0d", counter_name(index), response));
  endtask

  // One window per spilled vertex, from 64 to 320 cycles after the beat with its last record was taken,
  // while its compactions run and the fillers stream. The floor sits midway between the shares that
  // two and one compactions in flight allow.
  localparam int PEAK_OPEN = 64;
  localparam int PEAK_CLOSE = 320;
  localparam real PEAK_SHARE_FLOOR = 0.75;

  task automatic peak_run();
    logic [31:0] free_start, spill_start, free_end, spill_end;
    longint last_taken;
    int free_total, spill_total;
    real share, from_ns, to_ns;

    find_spilled_vertices();
    if (spill_count < 2) begin
      fail($sformatf("peak needs two spilled vertices or more, the case has %0d", spill_count));
      return;
    end
    rec_limit = rec_total;
    desc_limit = desc_total;
    free_total = 0;
    spill_total = 0;

    for (int k = 0; k < spill_count && !failed; k++) begin
      while (!failed && rec_sent <= spill_ends[k]) tick();
      if (rec_sent > spill_ends[k] + 1) begin
        fail($sformatf("window %0d: the last record beat of the spilled vertex went by unseen", k));
        return;
      end
      last_taken = cycle;
      while (!failed && cycle < last_taken + PEAK_OPEN) tick();
      if (k == 0) from_ns = $realtime;
      read_counter(C_FREE, free_start);
      read_counter(C_SPILL_CHUNKS, spill_start);
      while (!failed && cycle < last_taken + PEAK_CLOSE) tick();
      read_counter(C_FREE, free_end);
      read_counter(C_SPILL_CHUNKS, spill_end);
      to_ns = $realtime;
      free_total += int'(free_end - free_start);
      spill_total += int'(spill_end - spill_start);
    end
    if (failed) return;

    while (!failed && !(inputs_done() && batches_done(0, batch_count - 1))) tick();
    finish_run(1'b1);
    if (failed) return;
    throughput_figures("peak_records_per_cycle", 1'b0);
    batch_rate_figures("peak_batch_records_per_cycle");
    $display("peak windows: %0d of %0d cycles, %0d free chunk cycles, %0d spill chunks", spill_count,
             PEAK_CLOSE - PEAK_OPEN, free_total, spill_total);
    if (free_total == 0) begin
      fail("FREE_CHUNKS did not move in the windows, so peak_free_slot_share has no value");
      return;
    end
    share = real'(spill_total) / real'(free_total);
    $display("FIGURE peak_free_slot_share %.4f", share);
    // the span of the windows gives the activity for power
    $display("FIGURE peak_from_ns %.3f", from_ns);
    $display("FIGURE peak_to_ns %.3f", to_ns);
    if (share < PEAK_SHARE_FLOOR)
      fail($sformatf("peak_free_slot_share %.4f is below the floor of %.2f (%0d spill chunks in %0d free chunk cycles)",
                     share, PEAK_SHARE_FLOOR, spill_total, free_total));
  endtask

  // random_1 with seed 1, then random_2 with seed 2 and long result stalls, then bank_stall, each from a
  // reset of both domains
  task automatic random_run();
    stream_run();
    finish_run(1'b1);
    if (failed) return;

    // the streams are idle here, so the source and sink state can start over
    checks_on = 1'b0;
    csr_checks_on = 1'b0;
    rec_limit = 0;
    desc_limit = 0;
    rec_sent = 0;
    desc_sent = 0;
    rec_taken = 0;
    desc_taken = 0;
    rec_offer_serial = -1;
    desc_offer_serial = -1;
    for (int i = 0; i < COUNTERS; i++) begin
      cleared[i] = 0;
      added[i] = 0;
    end
    seed = 2;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    scene_state = random_state ^ 32'h5555_aaaa;
    long_stall_every = 1500;
    long_stall_cycles = 400;
    test_name = "random_2";
    case_dir = {cases_root, "/random_2"};
    load_case(1);
    if (failed) return;
    cycle_limit = cycle + 300000 + 64 * longint'(rec_total + desc_total + expect_total);
    last_progress = cycle;
    apply_reset();
    stream_run();
    finish_run(1'b1);
    if (failed) return;

    // bank_stall, both streams together without gaps and the result sink ready in one cycle of ten, so
    // that the gain stage always holds a group: descriptors are written to the table while the stalled
    // gain stage reads the same bank
    checks_on = 1'b0;
    csr_checks_on = 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      cleared[i] = 0;
      added[i] = 0;
    end
    rec_gap_percent = 0;
    desc_gap_percent = 0;
    ready_mode = 1;
    ready_percent = 10;
    long_stall_every = 0;
    long_stall_cycles = 0;
    stall_left = 0;
    test_name = "bank_stall";
    line_run("bank_stall", 1'b0, 1'b0);
  endtask

  // the last batch of spill_capacity holds overflowing spilled vertices whose pieces each write one
  // pair to bucket 0. with the pieces 96 cycles apart every landing write finds no compaction in
  // flight, so writes 4 and 6 to 15 start one compaction each, and the result of the fifteenth's
  // overflows the vertex. with its drain-end chunk each vertex sends exactly 12 spill chunks.
  localparam int SETTLED_CHUNKS = 12;
  localparam int SETTLED_GAP = 96;

  task automatic spill_capacity_run();
    logic [31:0] chunks_before;
    int last, vertices;
    logic [1:0] response;
    last = batch_count - 1;
    run_until(last - 1);
    ticks(64);
    if (failed) return;
    csr_read(RECORDS + 12'(4 * C_SPILL_CHUNKS), chunks_before, response);
    if (!failed && response != OKAY) fail($sformatf("read of SPILL_CHUNKS answered %0d", response));
    if (failed) return;

    vertices = 0;
    for (int i = 0; i < expect_total; i++)
      if (expect_mem[i][63:56] == batch_number[last] && expect_mem[i][65] && expect_mem[i][44]) vertices++;
    if (vertices == 0) begin
      fail($sformatf("batch %0d holds no overflowing spilled vertex", batch_number[last]));
      return;
    end

    settle_from = rec_start[last];
    settle_gap = SETTLED_GAP;
    stream_run();
    finish_run(1'b1);
    if (!failed && final_counters[C_SPILL_CHUNKS] - chunks_before != 32'(SETTLED_CHUNKS * vertices))
      fail($sformatf("SPILL_CHUNKS rose by %0d over batch %0d, expected %0d for %0d vertices with pieces %0d cycles apart",
                     final_counters[C_SPILL_CHUNKS] - chunks_before, batch_number[last], SETTLED_CHUNKS * vertices,
                     vertices, SETTLED_GAP));
  endtask

  task automatic reset_core_run();
    logic [31:0] values [COUNTERS];
    int rec_after, desc_after, desc_cut;

    if (batch_count < 4) begin
      fail("reset_core needs four batches: two before the reset and two after");
      return;
    end

    // a BIST run first, so that mbist_done is high going into the reset
    expect_write(CTRL, BIST_START, OKAY, "BIST_START");
    wait_mbist_done("BIST before the core reset");
    expect_write(RESTART_BATCH, {24'b0, batch_number[2]}, OKAY, "RESTART_BATCH");
    expect_read(RESTART_BATCH, 32'hff, {24'b0, batch_number[2]}, "RESTART_BATCH");
    if (failed) return;

    // batch 0 whole and batch 1 in part
    gate_records = 1'b0;
    rec_limit = rec_end[1];
    desc_limit = desc_end[1];
    desc_cut = desc_start[1] + (desc_end[1] - desc_start[1]) / 2;
    while (!failed && !(rec_sent > rec_start[1] && (desc_sent >= desc_cut || desc_sent >= desc_end[1]))) begin
      tick();
      if (rec_sent >= rec_end[1]) fail("batch 1 was sent whole before the core reset could cut it");
    end
    if (failed) return;

    // core reset in mid-batch
    for (int i = 0; i < 2; i++) batch_optional[batch_number[i]] = 1'b1;
    streams_frozen = 1'b1;
    rst_n = 1'b0;
    ticks(4);
    core_reset_check = 1'b1;
    expect_read(STATUS, 32'h100, 32'h100, "STATUS.CORE_RESET in core reset");
    expect_read(RESTART_BATCH, 32'hff, {24'b0, batch_number[2]}, "RESTART_BATCH in core reset");
    read_counters(values);
    for (int i = 0; i < COUNTERS && !failed; i++)
      if (values[i] != 0) fail($sformatf("%s reads %0d in core reset, expected zero", counter_name(i), values[i]));
    expect_write(CTRL, COUNT_CLEAR, SLVERR, "COUNT_CLEAR in core reset");
    expect_write(CTRL, BIST_START, SLVERR, "BIST_START in core reset");
    ticks(8);
    if (failed) return;

    // the first cycle after the reset offers a beat on both streams
    core_reset_check = 1'b0;
    for (int i = 0; i < 2; i++) batch_closed[batch_number[i]] = 1'b1;
    for (int i = 0; i < COUNTERS; i++) own[i] = 0;
    rec_expected = batch_number[2];
    desc_expected = batch_number[2];
    rec_after = rec_sent;
    desc_after = desc_sent;
    rst_n = 1'b1;
    streams_frozen = 1'b0;
    rec_limit = rec_total;
    desc_limit = desc_total;
    while (!failed && !(inputs_done() && batches_done(2, batch_count - 1))) tick();
    if (failed) return;

    finish_run(1'b1);
    if (failed) return;
    if (final_counters[C_REC_DISCARDED] != 32'(rec_end[1] - rec_after))
      fail($sformatf("REC_DISCARDED reads %0d, %0d record beats of the cut batch followed the reset", final_counters[C_REC_DISCARDED],
                     rec_end[1] - rec_after));
    else if (final_counters[C_DESC_DISCARDED] != 32'(desc_end[1] - desc_after))
      fail($sformatf("DESC_DISCARDED reads %0d, %0d descriptor beats of the cut batch followed the reset",
                     final_counters[C_DESC_DISCARDED], desc_end[1] - desc_after));
    else if (mbist_done_seen) fail("mbist_done is high after the core reset, though BIST_START was refused");
  endtask

  task automatic reset_csr_run();
    int waited;

    // a discarded beat sets STATUS.REC_DISCARD, so that csr_irq is high before the reset
    inject_discards(1, 0);
    expect_write(IRQ_ENABLE, 32'h1f, OKAY, "IRQ_ENABLE");
    expect_write(RESTART_BATCH, 32'h5a, OKAY, "RESTART_BATCH");
    expect_read(RESTART_BATCH, 32'hff, 32'h5a, "RESTART_BATCH");
    expect_irq(1'b1, "REC_DISCARD enabled");
    if (failed) return;

    rec_limit = rec_total;
    desc_limit = desc_total;
    while (!failed && rec_sent < rec_total / 2) tick();

    // register reset alone, in mid-traffic
    csr_cycle();
    csr_rst_n = 1'b0;
    repeat (4) csr_cycle();
    csr_reset_check = 1'b1;
    repeat (24) csr_cycle();
    if (failed) return;
    if (rec_sent >= rec_total) begin
      fail("the records were all sent before the register reset ended, so it was not in mid-traffic");
      return;
    end

    // a read in the first csr_clk cycle after the reset
    csr_reset_check = 1'b0;
    csr_rst_n = 1'b1;
    csr_araddr = RESTART_BATCH;
    csr_arvalid = 1'b1;
    csr_rready = 1'b1;
    waited = 0;
    forever begin
      csr_cycle();
      if (failed) return;
      if (csr_arvalid && ar_hs) csr_arvalid = 1'b0;
      if (r_hs) break;
      if (++waited > 1000) begin
        fail("the read issued in the first cycle after the register reset got no response");
        return;
      end
    end
    csr_rready = 1'b0;
    if (r_resp != OKAY || r_data[7:0] != 8'h00)
      fail($sformatf("RESTART_BATCH read right after the register reset: %08h response %0d, expected zero and OKAY", r_data, r_resp));
    expect_read(IRQ_ENABLE, 32'h1f, 32'h0, "IRQ_ENABLE after the register reset");
    expect_irq(1'b0, "after the register reset");
    expect_write(RESTART_BATCH, 32'h21, OKAY, "RESTART_BATCH after the register reset");
    expect_read(RESTART_BATCH, 32'hff, 32'h21, "RESTART_BATCH after the register reset");
    expect_read(ID, 32'hffff_ffff, ID_VALUE, "ID after the register reset");
    if (failed) return;

    while (!failed && !(inputs_done() && batches_done(0, batch_count - 1))) tick();
    finish_run(1'b1);
  endtask

  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] value);
    bit read_done, write_done;
    int waited;
    csr_cycle();
    csr_awaddr = address;
    csr_wdata = value;
    csr_araddr = address;
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_arvalid = 1'b1;
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    read_done = 1'b0;
    write_done = 1'b0;
    waited = 0;
    while (!failed && !(read_done && write_done)) begin
      csr_cycle();
      if (csr_awvalid && aw_hs) csr_awvalid = 1'b0;
      if (csr_wvalid && w_hs) csr_wvalid = 1'b0;
      if (csr_arvalid && ar_hs) csr_arvalid = 1'b0;
      if (b_hs && !write_done) begin
        write_done = 1'b1;
        csr_bready = 1'b0;
        if (b_resp != OKAY) fail($sformatf("write in the same cycle as a read answered %0d", b_resp));
      end
      if (r_hs && !read_done) begin
        read_done = 1'b1;
        csr_rready = 1'b0;
        if (r_resp != OKAY) fail($sformatf("read in the same cycle as a write answered %0d", r_resp));
      end
      if (++waited > 1000) fail("a read and a write in the same cycle got no response");
    end
    if (failed) return;
    if (ar_edge < aw_edge || ar_edge < w_edge)
      fail($sformatf("the read was taken at csr_clk edge %0d, before the write (address %0d, data %0d), so the same-cycle order was not tested",
                     ar_edge, aw_edge, w_edge));
    else if (r_data[7:0] != value[7:0])
      fail($sformatf("read in the same cycle as a write of %02h returned %02h; the write must take effect first", value[7:0], r_data[7:0]));
  endtask

  task automatic register_checks();
    // identity and reset values
    expect_read(ID, 32'hffff_ffff, ID_VALUE, "ID");
    expect_read(CTRL, 32'h3, 32'h0, "CTRL reset value");
    expect_read(STATUS, 32'h11f, 32'h0, "STATUS reset value");
    expect_read(IRQ_ENABLE, 32'h1f, 32'h0, "IRQ_ENABLE reset value");
    expect_read(RESTART_BATCH, 32'hff, 32'h0, "RESTART_BATCH reset value");
    expect_read(BIST_RESULT, 32'hf_ffff, 32'h0, "BIST_RESULT reset value");
    for (int i = 0; i < COUNTERS; i++)
      if (i != C_FREE) expect_read(RECORDS + 12'(4 * i), 32'hffff_ffff, 32'h0, {counter_name(i), " reset value"});
    expect_read(12'h018, 32'hffff_ffff, 32'h0, "unlisted address 018");
    expect_read(12'h048, 32'hffff_ffff, 32'h0, "unlisted address 048");
    expect_read(12'hffc, 32'hffff_ffff, 32'h0, "unlisted address ffc");
    if (failed) return;

    // read and write, both orders of address and data
    expect_write(IRQ_ENABLE, 32'h15, OKAY, "IRQ_ENABLE");
    expect_read(IRQ_ENABLE, 32'h1f, 32'h15, "IRQ_ENABLE");
    expect_write(IRQ_ENABLE, 32'h0a, OKAY, "IRQ_ENABLE, data first", 1);
    expect_read(IRQ_ENABLE, 32'h1f, 32'h0a, "IRQ_ENABLE");
    expect_write(IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE, address first", 2);
    expect_read(IRQ_ENABLE, 32'h1f, 32'h0, "IRQ_ENABLE");
    expect_write(RESTART_BATCH, 32'ha5, OKAY, "RESTART_BATCH");
    expect_read(RESTART_BATCH, 32'hff, 32'ha5, "RESTART_BATCH");
    expect_write(RESTART_BATCH, 32'h5a, OKAY, "RESTART_BATCH, data first", 1);
    expect_read(RESTART_BATCH, 32'hff, 32'h5a, "RESTART_BATCH");
    same_cycle_access(RESTART_BATCH, 32'h3c);
    expect_read(RESTART_BATCH, 32'hff, 32'h3c, "RESTART_BATCH after the same-cycle write");

    // back to back, one write and one read at a time
    write_pair('{IRQ_ENABLE, RESTART_BATCH}, '{32'h15, 32'h6b}, 2, 3, "address first");
    expect_read(IRQ_ENABLE, 32'h1f, 32'h15, "IRQ_ENABLE after back-to-back writes, address first");
    expect_read(RESTART_BATCH, 32'hff, 32'h6b, "RESTART_BATCH after back-to-back writes, address first");
    write_pair('{RESTART_BATCH, IRQ_ENABLE}, '{32'h96, 32'h0a}, 1, 3, "data first");
    expect_read(RESTART_BATCH, 32'hff, 32'h96, "RESTART_BATCH after back-to-back writes, data first");
    expect_read(IRQ_ENABLE, 32'h1f, 32'h0a, "IRQ_ENABLE after back-to-back writes, data first");
    read_pair('{ID, RESTART_BATCH}, '{32'hffff_ffff, 32'hff}, '{ID_VALUE, 32'h96}, 3, "ID then RESTART_BATCH");
    expect_write(IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");
    expect_read(IRQ_ENABLE, 32'h1f, 32'h0, "IRQ_ENABLE");
    expect_write(RESTART_BATCH, 32'h0, OKAY, "RESTART_BATCH");
    expect_read(RESTART_BATCH, 32'hff, 32'h0, "RESTART_BATCH");

    // read-only and unlisted addresses ignore writes
    expect_write(ID, 32'h0, OKAY, "ID write");
    expect_read(ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    expect_write(12'h018, 32'hffff_ffff, OKAY, "write to unlisted address 018");
    expect_read(12'h018, 32'hffff_ffff, 32'h0, "unlisted address 018 after a write");
    expect_write(12'h048, 32'hffff_ffff, OKAY, "write to unlisted address 048", 2);
    expect_read(12'h048, 32'hffff_ffff, 32'h0, "unlisted address 048 after a write");
    expect_read(IRQ_ENABLE, 32'h1f, 32'h0, "IRQ_ENABLE after unlisted writes");
    expect_read(RESTART_BATCH, 32'hff, 32'h0, "RESTART_BATCH after unlisted writes");
    expect_read(CTRL, 32'h3, 32'h0, "CTRL");
  endtask

  task automatic set_restart_batch(input logic [7:0] value, input string what);
    expect_write(RESTART_BATCH, {24'b0, value}, OKAY, {what, ": RESTART_BATCH"});
    expect_read(RESTART_BATCH, 32'hff, {24'b0, value}, {what, ": RESTART_BATCH"});
    restart_value = value;
  endtask

  task automatic bist_results(input string what);
    expect_read(STATUS, 32'h18, 32'h08, {what, ": STATUS.BIST_DONE set, BIST_FAIL clear"});
    expect_read(BIST_RESULT, 32'hf_ffff, 32'h0, {what, ": BIST_RESULT"});
  endtask

  task automatic csr_bist_run();
    logic [31:0] values [COUNTERS];
    logic [31:0] rec_discarded_before, desc_discarded_before;
    logic [1:0] response;
    int records_first, results_first, spilled_first, overflows_first, waited;

    if (batch_count < 3) begin
      fail("csr_bist needs three batches: a small one, one in flight during a BIST request, and one after");
      return;
    end
    register_checks();
    if (failed) return;

    // counters after a small batch, then COUNT_CLEAR
    run_until(0);
    ticks(16);
    read_counters(values);
    records_first = 0;
    for (int i = rec_start[0]; i < rec_end[0]; i++)
      for (int lane = 0; lane < 8; lane++) if (rec_mem[i][512 + 8 * lane]) records_first++;
    results_first = 0;
    spilled_first = 0;
    overflows_first = 0;
    for (int i = 0; i < expect_total; i++)
      if (expect_mem[i][63:56] == batch_number[0]) begin
        results_first++;
        if (expect_mem[i][65]) spilled_first++;
        if (expect_mem[i][44]) overflows_first++;
      end
    if (values[C_RECORDS] != 32'(records_first) || values[C_RESULTS] != 32'(results_first) || values[C_BATCHES] != 1
        || values[C_SPILLED] != 32'(spilled_first) || values[C_OVERFLOWS] != 32'(overflows_first)
        || values[C_REC_DISCARDED] != 0 || values[C_DESC_DISCARDED] != 0)
      fail($sformatf("counters after the first batch: records %0d results %0d batches %0d spilled %0d overflows %0d discards %0d/%0d, expected %0d %0d 1 %0d %0d 0/0",
                     values[C_RECORDS], values[C_RESULTS], values[C_BATCHES], values[C_SPILLED], values[C_OVERFLOWS],
                     values[C_REC_DISCARDED], values[C_DESC_DISCARDED], records_first, results_first, spilled_first, overflows_first));
    if (failed) return;
    cleared = values;
    expect_write(CTRL, COUNT_CLEAR, OKAY, "COUNT_CLEAR");
    for (int i = 0; i < COUNTERS; i++) own[i] = 0;
    for (int i = 0; i < COUNTERS; i++)
      if (i != C_FREE) expect_read(RECORDS + 12'(4 * i), 32'hffff_ffff, 32'h0, {counter_name(i), " after COUNT_CLEAR"});
    if (failed) return;

    // sticky bits, W1C and the interrupt
    inject_discards(1, 1);
    expect_read(STATUS, 32'h11f, 32'h006, "STATUS after discarded beats");
    expect_irq(1'b0, "status set, nothing enabled");
    expect_write(IRQ_ENABLE, 32'h02, OKAY, "IRQ_ENABLE REC_DISCARD");
    expect_irq(1'b1, "REC_DISCARD enabled");
    expect_write(STATUS, 32'h02, OKAY, "W1C REC_DISCARD");
    expect_read(STATUS, 32'h11f, 32'h004, "STATUS after W1C of REC_DISCARD");
    expect_irq(1'b0, "REC_DISCARD cleared");
    expect_write(IRQ_ENABLE, 32'h04, OKAY, "IRQ_ENABLE DESC_DISCARD");
    expect_irq(1'b1, "DESC_DISCARD enabled");
    expect_write(STATUS, 32'h1b, OKAY, "W1C of bits that are clear");
    expect_read(STATUS, 32'h11f, 32'h004, "STATUS after W1C of clear bits");
    expect_write(STATUS, 32'h04, OKAY, "W1C DESC_DISCARD");
    expect_read(STATUS, 32'h11f, 32'h000, "STATUS after W1C of DESC_DISCARD");
    expect_irq(1'b0, "DESC_DISCARD cleared");
    if (failed) return;

    // BIST from the register
    set_restart_batch(batch_number[1], "before BIST_START");
    expect_write(IRQ_ENABLE, 32'h08, OKAY, "IRQ_ENABLE BIST_DONE");
    expect_write(CTRL, BIST_START, OKAY, "BIST_START");
    ticks(32);
    inputs_closed = 1'b1;
    offer_discards(1, 1);
    wait_mbist_done("BIST from BIST_START");
    inputs_closed = 1'b0;
    bist_results("BIST from BIST_START");
    expect_irq(1'b1, "BIST_DONE enabled");
    expect_write(STATUS, 32'h08, OKAY, "W1C BIST_DONE");
    expect_irq(1'b0, "BIST_DONE cleared");
    expect_read(CTRL, 32'h3, 32'h0, "CTRL after BIST_START");
    if (failed) return;

    // BIST from a rising edge of mbist_start
    set_restart_batch(batch_number[1], "before mbist_start");
    if (failed) return;
    mbist_start = 1'b1;
    waited = 0;
    while (!failed && mbist_done_seen) begin
      tick();
      if (++waited > 64) fail("mbist_done stayed high after a rising edge of mbist_start");
    end
    ticks(4);
    mbist_start = 1'b0;
    ticks(28);
    inputs_closed = 1'b1;
    offer_discards(1, 1);
    wait_mbist_done("BIST from mbist_start");
    inputs_closed = 1'b0;
    bist_results("BIST from mbist_start");
    expect_write(STATUS, 32'h08, OKAY, "W1C BIST_DONE");
    expect_write(IRQ_ENABLE, 32'h00, OKAY, "IRQ_ENABLE");
    if (failed) return;

    // a BIST request while the second batch is in flight must wait for it
    set_restart_batch(batch_number[2], "before the BIST with a batch in flight");
    if (failed) return;
    rec_limit = rec_end[1];
    desc_limit = desc_end[1];
    while (!failed && rec_sent < rec_start[1] + (rec_end[1] - rec_start[1]) / 2 + 1 && !inputs_done()) tick();
    if (inputs_done()) begin
      fail("the second batch was sent whole before the BIST request");
      return;
    end
    done_must_stay_low = 1'b1;
    expect_write(CTRL, BIST_START, OKAY, "BIST_START with a batch in flight");
    waited = 0;
    while (!failed && mbist_done_seen) begin
      tick();
      if (++waited > 64) fail("mbist_done stayed high after BIST_START");
    end
    while (!failed && !(inputs_done() && batches_done(0, 1))) tick();
    done_must_stay_low = 1'b0;
    if (failed) return;

    // the inputs stay closed until the run ends; offer a stray beat on each stream and the next batch to see it
    csr_read(RECORDS + 12'(4 * C_REC_DISCARDED), rec_discarded_before, response);
    if (!failed && response != OKAY) fail($sformatf("read of REC_DISCARDED answered %0d", response));
    csr_read(RECORDS + 12'(4 * C_DESC_DISCARDED), desc_discarded_before, response);
    if (!failed && response != OKAY) fail($sformatf("read of DESC_DISCARDED answered %0d", response));
    if (failed) return;
    ticks(32);
    inputs_closed = 1'b1;
    offer_discards(1, 1);
    gate_records = 1'b0;
    rec_limit = rec_total;
    desc_limit = desc_total;
    wait_mbist_done("BIST requested with a batch in flight");
    inputs_closed = 1'b0;
    gate_records = 1'b1;
    bist_results("BIST requested with a batch in flight");
    expect_write(STATUS, 32'h08, OKAY, "W1C BIST_DONE");
    if (failed) return;

    // the stray beats are discarded, and none of the restart batch is
    while (!failed && !(rec_inject == rec_inject_taken && desc_inject == desc_inject_taken)) tick();
    ticks(16);
    expect_read(RECORDS + 12'(4 * C_REC_DISCARDED), 32'hffff_ffff, rec_discarded_before + 1,
                "REC_DISCARDED after a stray record beat that followed the BIST");
    expect_read(RECORDS + 12'(4 * C_DESC_DISCARDED), 32'hffff_ffff, desc_discarded_before + 1,
                "DESC_DISCARDED after a stray descriptor beat that followed the BIST");
    if (failed) return;

    // traffic after the BIST runs
    while (!failed && !(inputs_done() && batches_done(0, batch_count - 1))) tick();
    finish_run(1'b0);
    bist_fault_runs();
    if (!failed) bist_drop_run();
  endtask

  // Memory BIST requests while the descriptor input runs ahead of the records. The run drops every
  // batch that the record input has not begun, so it must start once the record input's batch has
  // drained, and afterwards both streams take batches whole from RESTART_BATCH. Scene "ahead": the
  // descriptors of batches 0 and 1 are written and those of batches 2 and 3 wait in the descriptor
  // ingress register while the records are early in batch 0, which runs at one beat in twenty until
  // the request and at line rate after it. Scene "between": batch 0 is done, the descriptors of
  // batches 1 and 2 are written and two of batch 3 wait, and no record of batch 1 has been offered.
  localparam int BIST_START_BOUND = 3000;

  int bist_wait_max = 0;

  task automatic bist_drop_scene(input string folder, input bit between, input bit by_pin, input logic [7:0] restart);
    int waited, kept, restart_index, quiet;
    longint drained_at;
    string what;

    what = $sformatf("%s, request by %s, RESTART_BATCH %0d", between ? "descriptors ahead between batches" :
                     "descriptors two batches ahead", by_pin ? "mbist_start" : "BIST_START", restart);

    // both domains from reset, with RESTART_BATCH 0 and IRQ_ENABLE 0
    checks_on = 1'b0;
    csr_checks_on = 1'b0;
    rec_limit = 0;
    desc_limit = 0;
    ticks(4);
    case_dir = {cases_root, "/", folder};
    load_case(1);
    if (failed) return;
    if (batch_count != 6 || batch_number[3] != 8'd3 || batch_number[4] != 8'd10) begin
      fail($sformatf("%s: the case must hold batches 0 to 3, 10 and 11", folder));
      return;
    end
    rec_sent = 0;
    desc_sent = 0;
    rec_taken = 0;
    desc_taken = 0;
    rec_offer_serial = -1;
    desc_offer_serial = -1;
    rec_jump_at = -1;
    desc_jump_at = -1;
    results_total = 0;
    res_beats = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      cleared[i] = 0;
      added[i] = 0;
    end
    restart_value = 8'd0;
    ready_mode = 0;
    gate_records = 1'b0;
    desc_gap_percent = 0;
    pause_longest = 1;
    cycle_limit = cycle + 300000;
    last_progress = cycle;
    apply_reset();
    if (failed) return;

    // batches 1 to 3 are dropped, and so are 10 and 11 when the host sends batch 3 again
    restart_index = restart == 8'd3 ? 3 : 4;
    for (int b = 1; b < batch_count; b++)
      if (b < restart_index || (restart == 8'd3 && b >= 4)) begin
        batch_closed[batch_number[b]] = 1'b1;
        batch_optional[batch_number[b]] = 1'b1;
      end

    if (!between) begin
      rec_gap_percent = 95;
      rec_limit = rec_total;
      desc_limit = desc_total;
      waited = 0;
      while (!failed && !(desc_sent == desc_start[3] + 1 && !desc_tready)) begin
        tick();
        if (++waited > 2000) fail($sformatf("%s: batch 3's first descriptor was not taken with desc_tready low after it", what));
      end
      if (failed) return;
      ticks(25);
      if (desc_sent != desc_start[3] + 1 || desc_tready || rec_sent >= rec_end[0] || rec_sent < rec_start[0] + 4) begin
        fail($sformatf("%s: at the request the bench needs batch 3 begun at the descriptor input and batch 0 at the records (descriptors %0d, records %0d)",
                       what, desc_sent, rec_sent));
        return;
      end
      kept = 0;
    end else begin
      rec_gap_percent = 0;
      rec_limit = rec_end[0];
      desc_limit = desc_end[0];
      while (!failed && !(inputs_done() && batches_done(0, 0))) tick();
      desc_limit = desc_total;
      quiet = 0;
      waited = 0;
      while (!failed && quiet < 32) begin
        tick();
        quiet = desc_tready ? 0 : quiet + 1;
        if (++waited > 2000) fail($sformatf("%s: the descriptor input did not stop", what));
      end
      if (failed) return;
      if (desc_sent != desc_start[3] + 2) begin
        fail($sformatf("%s: the descriptor input stopped after beat %0d, the scene needs two of batch 3 taken (beat %0d)", what,
                       desc_sent, desc_start[3] + 2));
        return;
      end
      kept = -1;
    end

    // the request; from it on, each input may finish only the batch that it is in
    set_restart_batch(restart, what);
    if (failed) return;
    bist_rec_batch = kept;
    bist_desc_batch = 3;
    bist_closing = 1'b1;
    done_must_stay_low = !between;
    if (by_pin) begin
      mbist_start = 1'b1;
      ticks(4);
      mbist_start = 1'b0;
    end else expect_write(CTRL, BIST_START, OKAY, {what, ": BIST_START"});
    rec_gap_percent = 0;
    rec_pause = 0;
    rec_limit = rec_total;
    if (failed) return;

    // the run starts once batch 0's results have left
    if (!between) while (!failed && !batches_done(0, 0)) tick();
    done_must_stay_low = 1'b0;
    drained_at = cycle;
    long_wait = 1'b1;
    waited = 0;
    while (!failed && !mbist_done_seen) begin
      tick();
      if (++waited > BIST_START_BOUND)
        fail($sformatf("%s: mbist_done did not rise within %0d cycles of %s", what, BIST_START_BOUND,
                       between ? "the request" : "batch 0's last result"));
    end
    long_wait = 1'b0;
    last_progress = cycle;
    if (failed) return;
    if (mbist_fail) fail($sformatf("%s: mbist_fail is high", what));
    $display("bist_drop: %s: mbist_done rose %0d cycles after %s", what, cycle - drained_at,
             between ? "the request" : "batch 0's last result");
    if (cycle - drained_at > bist_wait_max) bist_wait_max = int'(cycle - drained_at);
    bist_closing = 1'b0;

    // the host sends again from RESTART_BATCH, after the beat that it offers is taken
    if (rec_tvalid && rec_offer_case && rec_sent != rec_start[restart_index]) begin
      rec_jump_at = rec_sent + 1;
      rec_jump_to = rec_start[restart_index];
    end else if (!(rec_tvalid && rec_offer_case)) rec_sent = rec_start[restart_index];
    if (desc_tvalid && desc_offer_case && desc_sent != desc_start[restart_index]) begin
      desc_jump_at = desc_sent + 1;
      desc_jump_to = desc_start[restart_index];
    end else if (!(desc_tvalid && desc_offer_case)) desc_sent = desc_start[restart_index];
    if (restart == 8'd3) begin
      rec_limit = rec_end[3];
      desc_limit = desc_end[3];
    end
    bist_results(what);
    expect_write(STATUS, 32'h08, OKAY, {what, ": W1C BIST_DONE"});
    if (failed) return;

    while (!failed && !(inputs_done() && rec_jump_at < 0 && desc_jump_at < 0
                        && batches_done(restart_index, restart == 8'd3 ? 3 : batch_count - 1))) tick();
    finish_run(1'b1);
  endtask

  // the five scenes in turn, or only the one that +bist_scene=1..5 names; the csr_bist run ends with
  // them, and +test=bist_drop runs them alone
  task automatic bist_drop_run();
    int only;
    if (!$value$plusargs("bist_scene=%d", only)) only = 0;
    if (!failed && only inside {0, 1}) bist_drop_scene("bist_ahead", 1'b0, 1'b0, 8'd10);
    if (!failed && only inside {0, 2}) bist_drop_scene("bist_ahead", 1'b0, 1'b1, 8'd10);
    if (!failed && only inside {0, 3}) bist_drop_scene("bist_between", 1'b1, 1'b0, 8'd10);
    if (!failed && only inside {0, 4}) bist_drop_scene("bist_between", 1'b1, 1'b1, 8'd10);
    if (!failed && only inside {0, 5}) bist_drop_scene("bist_ahead", 1'b0, 1'b0, 8'd3);
    if (!failed) $display("FIGURE bist_drop_wait_cycles_max %0d", bist_wait_max);
  endtask

  // BIST runs on the idle block with faults injected into the macro models (sram_fault). In run k,
  // macro m is faulty when bit k of m + 1 is set, so that over five runs each macro fails in a pattern
  // of its own and a flag that lands on the wrong bit, or two flags that are joined, shows. A sixth
  // run without faults must pass and clear BIST_RESULT.
  task automatic bist_fault_runs();
    logic [19:0] mask;
    int waited;
    for (int run = 0; run <= 5 && !failed; run++) begin
      mask = '0;
      if (run < 5)
        for (int m = 0; m < 20; m++) mask[m] = ((m + 1) >> run) & 1;
      sram_fault::mask = mask;
      expect_write(CTRL, BIST_START, OKAY, $sformatf("BIST_START of fault run %0d", run));
      waited = 0;
      while (!failed && mbist_done_seen) begin
        tick();
        if (++waited > 64) fail($sformatf("fault run %0d: mbist_done stayed high after BIST_START", run));
      end
      long_wait = 1'b1;
      waited = 0;
      while (!failed && !mbist_done_seen) begin
        tick();
        if (++waited > 200000) fail($sformatf("fault run %0d: mbist_done did not rise within %0d cycles", run, waited));
      end
      long_wait = 1'b0;
      last_progress = cycle;
      if (failed) break;
      if (mbist_fail !== (mask != 0))
        fail($sformatf("fault run %0d with macros %05h faulty: mbist_fail is %b", run, mask, mbist_fail));
      expect_read(STATUS, 32'h18, mask != 0 ? 32'h18 : 32'h08, $sformatf("STATUS after fault run %0d", run));
      expect_read(BIST_RESULT, 32'hf_ffff, {12'b0, mask}, $sformatf("BIST_RESULT after fault run %0d", run));
      expect_write(STATUS, 32'h18, OKAY, $sformatf("W1C BIST_DONE and BIST_FAIL after fault run %0d", run));
      expect_read(STATUS, 32'h18, 32'h00, $sformatf("STATUS after W1C of fault run %0d", run));
    end
    sram_fault::mask = '0;
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 32'h1;
    scene_state = random_state ^ 32'h5555_aaaa;
    for (int i = 0; i < COUNTERS; i++) begin
      cleared[i] = 0;
      added[i] = 0;
    end
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    case_dir = {cases_root, "/", test_name == "random" ? "random_1" : test_name == "bist_drop" ? "bist_ahead" : test_name};

    if (!(test_name inside {"workload", "throughput", "spill_few", "spill_capacity", "parity_stay", "spill_distinct", "drain_stop",
                            "reset_core", "reset_csr", "csr_bist", "bist_drop", "random", "random_1", "random_2", "peak"})) begin
      fail($sformatf("unknown run '+test=%s'", test_name));
    end

    // pacing of each run
    if (test_name inside {"random", "random_1", "random_2"}) begin
      gate_records = 1'b0;
      rec_gap_percent = 30;
      desc_gap_percent = 30;
      pause_longest = 24;
      ready_mode = 1;
      ready_percent = 60;
      axi_ready_delay = 3;
      if (test_name == "random_2") begin
        long_stall_every = 1500;
        long_stall_cycles = 400;
      end
    end else if (test_name == "drain_stop") ready_mode = 2;
    else if (test_name == "csr_bist" || test_name == "reset_csr") axi_ready_delay = 2;

    @(negedge clk);
    load_case(test_name == "csr_bist" ? 3 : 1);
    cycle_limit = 300000 + 64 * longint'(rec_total + desc_total + expect_total);
    if (test_name == "reset_core" || test_name == "csr_bist") cycle_limit += 600000;
    void'($value$plusargs("watchdog=%d", cycle_limit));
    last_progress = cycle;
    apply_reset();

    if (!failed) begin
      if (test_name == "workload") workload_run();
      else if (test_name == "throughput") throughput_run();
      else if (test_name == "spill_distinct") begin
        stream_run();
        finish_run(1'b1);
        if (!failed) throughput_figures("spill_distinct_records_per_cycle", 1'b0);
      end else if (test_name == "reset_core") reset_core_run();
      else if (test_name == "reset_csr") reset_csr_run();
      else if (test_name == "csr_bist") csr_bist_run();
      else if (test_name == "bist_drop") bist_drop_run();
      else if (test_name == "spill_capacity") spill_capacity_run();
      else if (test_name == "peak") peak_run();
      else if (test_name == "random") random_run();
      else begin
        stream_run();
        finish_run(1'b1);
      end
    end
    pass();
  end

endmodule
