`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int LONGEST = 4096;
  localparam int COMPARED = 256;

  logic         clk = 1'b0;
  logic         csr_clk_en = 1'b0;
  logic         rst_n = 1'b1;
  logic         csr_rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  sra dut (.*);

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // expected length in bits 15:0 and inversion in bit 16, one line a chain
  logic [19:0] chain_info [CHAINS];
  int          length [CHAINS];
  bit          inverts [CHAINS];
  bit          pattern [CHAINS][LONGEST + COMPARED + 1];
  logic [31:0] state [CHAINS];
  int          mismatches [CHAINS];
  int          compared [CHAINS];
  int          longest = 0;
  int          shortest = LONGEST;
  int          failed_chains = 0;
  int          fewest_compared;
  string       info_file;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", info_file))
      $fatal(1, "scan_shift: no +chains=FILE given");
    foreach (chain_info[i]) chain_info[i] = 'x;
    $readmemh(info_file, chain_info);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]) || chain_info[chain][15:0] == 0 || chain_info[chain][15:0] > LONGEST)
        $fatal(1, "scan_shift: no usable length for chain %0d in %s", chain, info_file);
      length[chain] = chain_info[chain][15:0];
      inverts[chain] = chain_info[chain][16];
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < shortest) shortest = length[chain];
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    // value k is applied before rising edge k, and the chain's output after edge k holds value k - length + 1
    for (int k = 1; k <= longest + COMPARED; k++) begin
      @(negedge clk);
      if (k > 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int source;
          source = k - 1 - length[chain] + 1;
          if (source >= 1) begin
            compared[chain]++;
            if (scan_out[chain] !== (pattern[chain][source] ^ inverts[chain])) begin
              if (mismatches[chain] == 0)
                $display("scan_shift: chain %0d first differs after edge %0d: %b, %b expected", chain, k - 1,
                         scan_out[chain], pattern[chain][source] ^ inverts[chain]);
              mismatches[chain]++;
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain][k] = state[chain][31];
        scan_in[chain] = pattern[chain][k];
      end
      csr_clk_en = ~csr_clk_en;
    end

    fewest_compared = compared[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < fewest_compared) fewest_compared = compared[chain];
      if (mismatches[chain] != 0 || compared[chain] < COMPARED) begin
        failed_chains++;
        $display("scan_shift: chain %0d, length %0d, %0d of %0d bits differ", chain, length[chain],
                 mismatches[chain], compared[chain]);
      end
    end
    $display("scan_shift: %0d chains of %0d to %0d flops, at least %0d bits compared on each, %0d chains differ",
             CHAINS, shortest, longest, fewest_compared, failed_chains);
    if (failed_chains != 0)
      $fatal(1, "scan_shift: %0d chains differ", failed_chains);
    $finish;
  end

endmodule
