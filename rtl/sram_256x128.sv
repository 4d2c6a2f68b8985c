module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_data_expected,
  output logic         bist_mismatch
);

  // the macro sees no clock edge while idle, so read_data holds
  logic         macro_clk;
  logic         enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_data;

  assign enable = access | bist_access;
  assign macro_write = bist_enable ? bist_write : write;
  assign macro_address = bist_enable ? bist_address : address;
  assign macro_data = bist_enable ? {128{bist_data}} : write_data;

  clock_gate u_macro_gate (
    .clk      (clk),
    .enable   (enable),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out (read_data),
    .addr_in(macro_address),
    .we_in  (macro_write),
    .wd_in  (macro_data),
    .clk    (macro_clk),
    .ce_in  (enable)
  );

  // compare of the word read in the previous cycle
  logic check_clk;

  clock_gate u_check_gate (
    .clk      (clk),
    .enable   (bist_check | bist_mismatch | reset),
    .scan_en  (scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    bist_mismatch <= bist_check & ~reset & (read_data != {128{bist_data_expected}});
  end

endmodule
