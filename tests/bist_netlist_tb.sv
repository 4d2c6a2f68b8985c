`timescale 1ns/1ps

package macro_access;

  localparam int MACROS = 20;

  int    registered = 0;
  string names [MACROS];
  int    words [MACROS];
  int    reads [MACROS];
  int    writes [MACROS];
  int    faults_claimed = 0;

  function automatic int register(string name, int depth);
    int index;
    index = registered++;
    if (index < MACROS) begin
      names[index] = name;
      words[index] = depth;
      reads[index] = 0;
      writes[index] = 0;
    end
    return index;
  endfunction

  // the faulty model asks once per instance, and only the first one gets the stuck bit
  function automatic bit claim_fault();
    return faults_claimed++ == 0;
  endfunction

endpackage

module macro_access_counter #(
  parameter int WORDS = 128
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int index;

  initial index = macro_access::register($sformatf("%m"), WORDS);

  always @(posedge clk)
    if (ce_in === 1'b1 && index < macro_access::MACROS) begin
      if (we_in === 1'b1)
        macro_access::writes[index]++;
      else
        macro_access::reads[index]++;
    end

endmodule

bind fakeram7_128x64 macro_access_counter #(.WORDS(128)) u_access (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128 macro_access_counter #(.WORDS(256)) u_access (.clk(clk), .ce_in(ce_in), .we_in(we_in));

module bist_netlist_tb;

  localparam int RUN_LIMIT = 20000;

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
  logic         csr_bready = 1'b1;
  logic [11:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b1;
  logic         csr_irq;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  sra dut (.*);

  always #0.357 clk = ~clk;

  always @(negedge clk)
    csr_clk_en <= ~csr_clk_en;

  int  errors = 0;
  int  cycles = 0;
  bit  expect_fail;
  bit  fail_seen;

  task automatic error(string what);
    errors++;
    $display("bist: %s", what);
  endtask

  initial begin
    expect_fail = $test$plusargs("expect_fail");

    // reset, then a few idle cycles so that the start pin's edge detector is armed
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    repeat (16) @(negedge clk);
    if (mbist_done !== 1'b0)
      error($sformatf("mbist_done is %b before the request", mbist_done));

    mbist_start = 1'b1;
    repeat (4) @(negedge clk);
    mbist_start = 1'b0;

    while (mbist_done !== 1'b1 && cycles < RUN_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (mbist_done !== 1'b1)
      error($sformatf("mbist_done did not rise within %0d cycles", RUN_LIMIT));
    fail_seen = mbist_fail === 1'b1;
    if (mbist_fail !== expect_fail)
      error($sformatf("mbist_fail is %b, %b expected", mbist_fail, expect_fail));
    $display("bist: mbist_done after %0d cycles, mbist_fail %b", cycles, mbist_fail);

    // accesses seen at every macro
    if (macro_access::registered != macro_access::MACROS)
      error($sformatf("%0d macros counted, %0d expected", macro_access::registered, macro_access::MACROS));
    for (int i = 0; i < macro_access::registered && i < macro_access::MACROS; i++) begin
      $display("bist: macro %s writes %0d reads %0d", macro_access::names[i], macro_access::writes[i],
               macro_access::reads[i]);
      if (macro_access::writes[i] < macro_access::words[i] || macro_access::reads[i] < macro_access::words[i])
        error($sformatf("macro %s saw fewer accesses than its %0d words", macro_access::names[i],
                        macro_access::words[i]));
    end

    $display("bist: %0d macros, %0d errors", macro_access::registered, errors);
    if (errors != 0)
      $fatal(1, "bist: run failed");
    $finish;
  end

endmodule
