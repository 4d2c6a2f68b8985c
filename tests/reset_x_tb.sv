`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int IDLE_CYCLES = 600;
  localparam int OUTPUTS = 13;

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

  // the system clock controller's pattern, also through both resets
  always @(negedge clk)
    csr_clk_en <= ~csr_clk_en;

  // control outputs
  string    names [OUTPUTS] = '{"rec_tready", "desc_tready", "res_tvalid", "res_tlast", "res_tkeep",
                                "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid",
                                "csr_irq", "mbist_done", "mbist_fail"};
  bit       unknown [OUTPUTS];
  int       first_cycle [OUTPUTS];
  int       bad_samples = 0;
  int       cycles_checked = 0;
  bit       checking = 1'b0;
  int       cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      unknown[0] = $isunknown(rec_tready);
      unknown[1] = $isunknown(desc_tready);
      unknown[2] = $isunknown(res_tvalid);
      unknown[3] = $isunknown(res_tlast);
      unknown[4] = $isunknown(res_tkeep);
      unknown[5] = $isunknown(csr_awready);
      unknown[6] = $isunknown(csr_wready);
      unknown[7] = $isunknown(csr_bvalid);
      unknown[8] = $isunknown(csr_arready);
      unknown[9] = $isunknown(csr_rvalid);
      unknown[10] = $isunknown(csr_irq);
      unknown[11] = $isunknown(mbist_done);
      unknown[12] = $isunknown(mbist_fail);
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          bad_samples++;
          if (first_cycle[i] < 0) begin
            first_cycle[i] = cycle;
            $display("reset_x: %s is X or Z at cycle %0d", names[i], cycle);
          end
        end
      end
      cycles_checked++;
    end
  end

  initial begin
    foreach (first_cycle[i]) first_cycle[i] = -1;

    // both resets, checked once they have had time to act
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++)
      if (first_cycle[i] >= 0)
        $display("reset_x: unknown output %s, first at cycle %0d", names[i], first_cycle[i]);
    $display("reset_x: %0d cycles checked, %0d outputs, %0d unknown samples", cycles_checked, OUTPUTS, bad_samples);
    if (bad_samples != 0)
      $fatal(1, "reset_x: control outputs are unknown after reset");
    $finish;
  end

endmodule
