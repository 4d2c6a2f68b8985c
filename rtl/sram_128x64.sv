module sram_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_data_expected,
  output logic        bist_mismatch
);

  // the BIST controls are registered beside the macro, because one controller drives them into
  // every macro of the block; the controller waits a cycle more at the end of a run for this
  logic       bist_clock;
  logic       enable_q;
  logic       access_q;
  logic       write_q;
  logic [6:0] address_q;
  logic       data_q;
  logic       check_q;
  logic       expected_q;

  clock_gate u_bist_gate (
    .clk      (clk),
    .enable   (bist_enable | enable_q | reset),
    .scan_en  (scan_en),
    .gated_clk(bist_clock)
  );

  always_ff @(posedge bist_clock) begin
    enable_q <= bist_enable & ~reset;
    access_q <= bist_access & ~reset;
    check_q <= bist_check & ~reset;
    write_q <= bist_write;
    address_q <= bist_address;
    data_q <= bist_data;
    expected_q <= bist_data_expected;
  end

  // the macro sees no clock edge while idle, so read_data holds
  logic macro_enable;
  logic macro_clock;

  assign macro_enable = access | access_q;

  clock_gate u_macro_gate (
    .clk      (clk),
    .enable   (macro_enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clock)
  );

  // memory BIST owns the macro while enable_q is high
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_data;

  assign macro_write = enable_q ? write_q : write;
  assign macro_address = enable_q ? address_q : address;
  assign macro_data = enable_q ? {64{data_q}} : write_data;

  fakeram7_128x64 u_macro (
    .rd_out (read_data),
    .addr_in(macro_address),
    .we_in  (macro_write),
    .wd_in  (macro_data),
    .clk    (macro_clock),
    .ce_in  (macro_enable)
  );

  // compare of the word read in the previous cycle
  logic check_clock;

  clock_gate u_check_gate (
    .clk      (clk),
    .enable   (check_q | bist_mismatch | reset),
    .scan_en  (scan_en),
    .gated_clk(check_clock)
  );

  always_ff @(posedge check_clock)
    bist_mismatch <= check_q & ~reset & (read_data != {64{expected_q}});

endmodule
