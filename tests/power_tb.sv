`timescale 1ns/1ps

module power_tb;

  localparam int DESC_BEATS = 16384;
  localparam int REC_BEATS = 32768;
  localparam int RESULT_LINES = 32768;
  localparam int RESET_CYCLES = 16;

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
  logic         res_tready = 1'b1;
  logic         res_tlast;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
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

  // rising edges at 357 + 714 k ps, so cycle n ends on the falling edge at 714 n ps
  always #0.357 clk = ~clk;

  // run settings
  string load = "";
  string case_dir = "tests/cases/workload";
  int    start = 0;
  int    cycles = 0;
  int    spacing = 0;
  longint cycle = 0;

  // case data, in the layout of the bench's case files
  logic [31:0]  meta [8];
  logic [139:0] desc_mem [DESC_BEATS];
  logic [587:0] rec_mem [REC_BEATS];
  logic [67:0]  expect_mem [RESULT_LINES];
  int desc_total = 0, rec_total = 0, expect_total = 0;
  int expect_index [int];
  int desc_end [int];

  // stream state
  int  rec_sent = 0, desc_sent = 0;
  bit  rec_taken = 1'b0, desc_taken = 1'b0;
  bit  traffic = 1'b0;
  bit  in_window = 1'b0;

  // counts, over the run and inside the window
  int  rec_beats = 0, desc_beats = 0, results = 0;
  int  window_rec_beats = 0, window_records = 0, window_desc_beats = 0, window_result_beats = 0;
  int  window_rec_offered = 0, window_results = 0;
  int  wrong_results = 0, unknown_results = 0;

  task automatic load_case();
    for (int i = 0; i < 8; i++) meta[i] = '1;
    $readmemh({case_dir, "/meta.hex"}, meta);
    if (meta[4] != 32'd1) $fatal(1, "power_tb: %s/meta.hex: format version %0h, expected 1", case_dir, meta[4]);
    desc_total = int'(meta[0]);
    rec_total = int'(meta[1]);
    expect_total = int'(meta[2]);
    if (desc_total < 1 || desc_total >= DESC_BEATS || rec_total < 1 || rec_total >= REC_BEATS || expect_total < 1
        || expect_total >= RESULT_LINES)
      $fatal(1, "power_tb: %s/meta.hex: counts %0d %0d %0d are beyond what the testbench holds", case_dir, desc_total,
             rec_total, expect_total);
    $readmemh({case_dir, "/desc.hex"}, desc_mem, 0, desc_total - 1);
    $readmemh({case_dir, "/rec.hex"}, rec_mem, 0, rec_total - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_mem, 0, expect_total - 1);

    // descriptors of a batch go in before its records, as in the bench
    for (int i = 0; i < desc_total; i++)
      if (desc_mem[i][128]) desc_end[int'(desc_mem[i][139:132])] = i + 1;
    for (int i = 0; i < expect_total; i++)
      expect_index[int'(expect_mem[i][63:56]) * 1024 + int'(expect_mem[i][55:46])] = i;
  endtask

  function automatic bit rec_ready_to_send();
    int batch;
    batch = int'(rec_mem[rec_sent][587:580]);
    return !desc_end.exists(batch) || desc_sent >= desc_end[batch];
  endfunction

  // a new beat starts only in cycles of the load's spacing, and an offered beat is held until it is taken
  function automatic bit slot(int phase);
    return spacing == 1 || cycle % spacing == phase;
  endfunction

  always @(negedge clk) begin
    csr_clk_en = ~csr_clk_en;
    if (rec_taken) rec_tvalid = 1'b0;
    if (desc_taken) desc_tvalid = 1'b0;
    rec_taken = 1'b0;
    desc_taken = 1'b0;
    if (traffic) begin
      if (!rec_tvalid && rec_sent < rec_total && slot(0) && rec_ready_to_send()) begin
        {rec_tuser, rec_tlast, rec_tkeep, rec_tdata} = {rec_mem[rec_sent][587:580], rec_mem[rec_sent][576],
                                                        rec_mem[rec_sent][575:0]};
        rec_tvalid = 1'b1;
      end
      if (!desc_tvalid && desc_sent < desc_total && slot(spacing / 2)) begin
        {desc_tuser, desc_tlast, desc_tdata} = {desc_mem[desc_sent][139:132], desc_mem[desc_sent][128],
                                                desc_mem[desc_sent][127:0]};
        desc_tvalid = 1'b1;
      end
    end
  end

  // outputs are sampled at the rising edge, before the design updates
  always @(posedge clk) begin
    cycle++;
    if (in_window && rec_tvalid) window_rec_offered++;
    if (rec_tvalid && rec_tready === 1'b1) begin
      rec_beats++;
      if (in_window) begin
        window_rec_beats++;
        for (int lane = 0; lane < 8; lane++) window_records += int'(rec_tkeep[8 * lane]);
      end
      rec_sent++;
      rec_taken = 1'b1;
    end
    if (desc_tvalid && desc_tready === 1'b1) begin
      desc_beats++;
      if (in_window) window_desc_beats++;
      desc_sent++;
      desc_taken = 1'b1;
    end
    if (res_tvalid === 1'b1 && res_tready) take_results();
  end

  task automatic take_results();
    logic [63:0] result;
    int key;
    if (in_window) window_result_beats++;
    for (int lane = 0; lane < 4; lane++) begin
      if (res_tkeep[8 * lane +: 8] !== 8'hff) continue;
      result = res_tdata[64 * lane +: 64];
      results++;
      if (in_window) window_results++;
      if ($isunknown(result)) begin
        unknown_results++;
        continue;
      end
      key = int'(result[63:56]) * 1024 + int'(result[55:46]);
      if (!expect_index.exists(key) || expect_mem[expect_index[key]][63:0] != result) begin
        if (wrong_results == 0) $display("power_tb: result %016h at cycle %0d is not in the case", result, cycle);
        wrong_results++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("load=%s", load) || !(load inside {"idle", "quarter", "full"}))
      $fatal(1, "power_tb: +load must be idle, quarter or full");
    if (!$value$plusargs("start=%d", start) || !$value$plusargs("cycles=%d", cycles) || cycles < 1)
      $fatal(1, "power_tb: +start and +cycles give the window in cycles");
    void'($value$plusargs("cases=%s", case_dir));
    spacing = load == "quarter" ? 4 : 1;
    load_case();
    if (start < RESET_CYCLES + 8) $fatal(1, "power_tb: the window starts during reset");

    // both resets
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;

    // warm-up, then the window
    repeat (4) @(negedge clk);
    traffic = load != "idle";
    while (cycle < start) @(negedge clk);
    in_window = 1'b1;
    $display("power_tb: %s window opens at %0d ps", load, longint'($realtime * 1000.0));
    repeat (cycles) @(negedge clk);
    in_window = 1'b0;

    $display("power_tb: %s window closes at %0d ps after %0d cycles", load, longint'($realtime * 1000.0), cycles);
    $display("power_tb: window: %0d record beats (%0d offered), %0d records, %0d descriptor beats, %0d result beats, %0d results",
             window_rec_beats, window_rec_offered, window_records, window_desc_beats, window_result_beats, window_results);
    $display("power_tb: window: %.3f records per cycle", real'(window_records) / real'(cycles));
    $display("power_tb: run: %0d record beats, %0d descriptor beats, %0d results, %0d wrong, %0d unknown", rec_beats,
             desc_beats, results, wrong_results, unknown_results);
    $finish;
  end

endmodule
