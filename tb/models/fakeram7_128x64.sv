module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // the BIST_RESULT bit of this macro, for fault injection by the bench (sram_fault)
  int fault_index;
  initial fault_index = sram_fault::macro_index($sformatf("%m"));

  // a write replaces the word, and the read port returns the word held before the edge; an injected
  // fault inverts bit 0 of the word read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in] ^ {63'b0, fault_index >= 0 && sram_fault::mask[fault_index]};
    end
  end

endmodule
