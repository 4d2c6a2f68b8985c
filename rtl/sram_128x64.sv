module sram_128x64 (
  input  logic        clk,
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

  // the macro sees no clock edge while idle, so read_data holds
  logic macro_enable;
  logic macro_clock;

  assign macro_enable = access | bist_access;

  clock_gate u_macro_gate (
    .clk      (clk),
    .enable   (macro_enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clock)
  );

  // memory BIST owns the macro while bist_enable is high
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_data;

  assign macro_write = bist_enable ? bist_write : write;
  assign macro_address = bist_enable ? bist_address : address;
  assign macro_data = bist_enable ? {64{bist_data}} : write_data;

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
    .enable   (bist_check | bist_mismatch),
    .scan_en  (scan_en),
    .gated_clk(check_clock)
  );

  always_ff @(posedge check_clock)
    bist_mismatch <= bist_check & (read_data != {64{bist_data_expected}});

endmodule
