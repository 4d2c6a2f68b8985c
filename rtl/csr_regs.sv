module csr_regs #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,

  input  logic [11:0]  awaddr,
  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   wdata,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [11:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,
  output logic         rvalid,
  input  logic         rready,
  output logic         irq,

  input  logic         core_in_reset,
  input  logic [4:0]   status,
  input  logic [19:0]  bist_result,
  input  logic [319:0] counters,

  output logic [7:0]   restart_batch,
  output logic         count_clear_request,
  output logic         bist_start_request,
  output logic [4:0]   status_clear_request
);

  localparam logic [31:0] IDENTITY = {24'h53_5200, 8'(LANES)};

  // word addresses
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] CTRL_WORD          = 10'h001;
  localparam logic [9:0] STATUS_WORD        = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_WORD    = 10'h003;
  localparam logic [9:0] RESTART_BATCH_WORD = 10'h004;
  localparam logic [9:0] BIST_RESULT_WORD   = 10'h005;
  localparam logic [9:0] FIRST_COUNTER_WORD = 10'h008;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // write address and data, taken in either order
  logic       address_held_q;
  logic       data_held_q;
  logic [3:0] write_select_q;
  logic [7:0] write_data_q;
  logic       slverr_q;

  logic address_taken;
  logic data_taken;

  assign address_taken = awvalid & awready;
  assign data_taken = wvalid & wready;

  logic [3:0] write_select;

  always_comb begin
    write_select = '0;
    if (awaddr[1:0] == 2'b00) begin
      write_select[0] = awaddr[11:2] == CTRL_WORD;
      write_select[1] = awaddr[11:2] == STATUS_WORD;
      write_select[2] = awaddr[11:2] == IRQ_ENABLE_WORD;
      write_select[3] = awaddr[11:2] == RESTART_BATCH_WORD;
    end
  end

  logic write_address_clock;
  logic write_data_clock;

  clock_gate u_write_address_gate (
    .clk      (clk),
    .enable   (address_taken),
    .scan_en  (scan_en),
    .gated_clk(write_address_clock)
  );

  clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (data_taken),
    .scan_en  (scan_en),
    .gated_clk(write_data_clock)
  );

  always_ff @(posedge write_address_clock)
    write_select_q <= write_select;

  always_ff @(posedge write_data_clock)
    write_data_q <= wdata;

  // write execution, one cycle after both halves are held
  logic write_fire;
  logic ctrl_write;
  logic ctrl_refused;

  assign write_fire = address_held_q & data_held_q;
  assign ctrl_write = write_fire & write_select_q[0];
  assign ctrl_refused = core_in_reset & (write_data_q[0] | write_data_q[1]);

  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;

  assign address_held_next = ~write_fire & (address_held_q | address_taken);
  assign data_held_next = ~write_fire & (data_held_q | data_taken);
  assign bvalid_next = write_fire | (bvalid & ~bready);

  always_ff @(posedge clk) begin
    if (reset) begin
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      slverr_q <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q <= data_held_next;
      if (write_fire)
        slverr_q <= ctrl_write & ctrl_refused;
    end
  end

  // the port flops take the reset a cycle ahead, so that they are low exactly while it is high
  always_ff @(posedge clk) begin
    if (reset_early) begin
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin
      awready <= reset | (~address_held_next & ~bvalid_next);
      wready <= reset | (~data_held_next & ~bvalid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | reset_early)
      bvalid <= 1'b0;
    else
      bvalid <= bvalid_next;
  end

  assign bresp = slverr_q ? SLVERR : OKAY;

  // commands to the core domain, held for one cycle of this clock
  always_ff @(posedge clk) begin
    if (reset) begin
      count_clear_request <= 1'b0;
      bist_start_request <= 1'b0;
      status_clear_request <= '0;
    end else begin
      count_clear_request <= ctrl_write & ~core_in_reset & write_data_q[0];
      bist_start_request <= ctrl_write & ~core_in_reset & write_data_q[1];
      status_clear_request <= (write_fire & write_select_q[1]) ? write_data_q[4:0] : 5'b0;
    end
  end

  // configuration
  logic [4:0] irq_enable;
  logic       irq_enable_clock;
  logic       restart_batch_clock;

  clock_gate u_irq_enable_gate (
    .clk      (clk),
    .enable   ((write_fire & write_select_q[2]) | reset),
    .scan_en  (scan_en),
    .gated_clk(irq_enable_clock)
  );

  clock_gate u_restart_batch_gate (
    .clk      (clk),
    .enable   ((write_fire & write_select_q[3]) | reset),
    .scan_en  (scan_en),
    .gated_clk(restart_batch_clock)
  );

  always_ff @(posedge irq_enable_clock)
    irq_enable <= reset ? 5'b0 : write_data_q[4:0];

  always_ff @(posedge restart_batch_clock)
    restart_batch <= reset ? 8'b0 : write_data_q[7:0];

  // read address
  logic       read_held_q;
  logic [4:0] read_word_q;
  logic       read_listed_q;

  logic read_taken;
  logic read_address_clock;

  assign read_taken = arvalid & arready;

  clock_gate u_read_address_gate (
    .clk      (clk),
    .enable   (read_taken),
    .scan_en  (scan_en),
    .gated_clk(read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_word_q <= araddr[6:2];
    read_listed_q <= (araddr[11:7] == 5'b0) & (araddr[1:0] == 2'b00);
  end

  // a read waits while a write executes, so that a read and a write taken together see the write
  logic read_fire;

  assign read_fire = read_held_q & ~write_fire;

  logic read_held_next;
  logic rvalid_next;

  assign read_held_next = ~read_fire & (read_held_q | read_taken);
  assign rvalid_next = read_fire | (rvalid & ~rready);

  always_ff @(posedge clk) begin
    if (reset)
      read_held_q <= 1'b0;
    else
      read_held_q <= read_held_next;
  end

  always_ff @(posedge clk) begin
    if (reset_early)
      arready <= 1'b0;
    else
      arready <= reset | (~read_held_next & ~rvalid_next);
  end

  always_ff @(posedge clk) begin
    if (reset | reset_early)
      rvalid <= 1'b0;
    else
      rvalid <= rvalid_next;
  end

  // read data
  logic [31:0] register_value;
  logic [31:0] core_value;

  always_comb begin
    register_value = '0;
    core_value = '0;
    case ({5'b0, read_word_q})
      ID_WORD:            register_value = IDENTITY;
      STATUS_WORD:        register_value = {23'b0, core_in_reset, 8'b0};
      IRQ_ENABLE_WORD:    register_value = {27'b0, irq_enable};
      RESTART_BATCH_WORD: register_value = {24'b0, restart_batch};
      default:            register_value = '0;
    endcase
    if ({5'b0, read_word_q} == STATUS_WORD)
      core_value = {27'b0, status};
    if ({5'b0, read_word_q} == BIST_RESULT_WORD)
      core_value = {12'b0, bist_result};
    for (int index = 0; index < 10; index++)
      if ({5'b0, read_word_q} == FIRST_COUNTER_WORD + 10'(index))
        core_value = counters[index*32 +: 32];
  end

  // core registers read as zero while the core is in reset
  logic [31:0] read_value;

  assign read_value = read_listed_q ? (register_value | (core_in_reset ? 32'b0 : core_value)) : 32'b0;

  logic read_data_clock;

  clock_gate u_read_data_gate (
    .clk      (clk),
    .enable   (read_fire | reset),
    .scan_en  (scan_en),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock)
    rdata <= reset ? 32'b0 : read_value;

  assign rresp = OKAY;

  // interrupt
  always_ff @(posedge clk) begin
    if (reset | reset_early)
      irq <= 1'b0;
    else
      irq <= |(status & irq_enable);
  end

endmodule
