module mbist_ctrl #(
  parameter int TABLE_MACROS = 16,
  parameter int SPILL_MACROS = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    reset_early,
  input  logic                    scan_en,

  input  logic                    mbist_start,
  input  logic                    bist_start,
  input  logic                    block_idle,
  output logic                    bist_hold,
  output logic                    bist_clear,
  output logic                    bist_end,
  output logic                    mbist_done,
  output logic                    mbist_fail,
  output logic [TABLE_MACROS+SPILL_MACROS-1:0] fail_flags,

  output logic                    bist_enable,
  output logic                    bist_write,
  output logic [7:0]              bist_address,
  output logic                    bist_data,
  output logic                    bist_data_expected,
  output logic                    table_access,
  output logic                    table_check,
  output logic                    spill_access,
  output logic                    spill_check,
  input  logic [TABLE_MACROS-1:0] table_mismatch,
  input  logic [SPILL_MACROS-1:0] spill_mismatch
);

  // March C- elements, in order
  localparam logic [2:0] UP_W0    = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DN_R0_W1 = 3'd3;
  localparam logic [2:0] DN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0    = 3'd5;

  // requests
  // the pin's history register follows the pin through the reset, and the armed flag drops the first
  // sample after a core reset, so a pin held high through a reset starts no run
  logic start_history_q;
  logic start_armed_q;

  always_ff @(posedge clk) begin
    start_history_q <= mbist_start;
    start_armed_q <= ~reset;
  end

  logic request;

  assign request = (start_armed_q & mbist_start & ~start_history_q) | bist_start;

  // control
  logic       waiting_q;
  logic       running_q;
  logic       enable_q;
  logic [2:0] drain_q;

  logic run_start;
  logic last_operation;
  logic finish;

  assign run_start = waiting_q & block_idle;
  assign finish = drain_q == 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_q <= 1'b0;
      running_q <= 1'b0;
      enable_q <= 1'b0;
      drain_q <= '0;
    end else begin
      if (request & ~waiting_q & ~enable_q) begin
        waiting_q <= 1'b1;
      end else if (run_start) begin
        waiting_q <= 1'b0;
      end

      if (run_start) begin
        running_q <= 1'b1;
        enable_q <= 1'b1;
      end else if (running_q & last_operation) begin
        running_q <= 1'b0;
      end

      // last read, the wrapper's register of the controls, the compare and the registered mismatch
      if (running_q & last_operation)
        drain_q <= 3'd4;
      else if (drain_q != 3'd0)
        drain_q <= drain_q - 3'd1;

      if (finish)
        enable_q <= 1'b0;
    end
  end

  // port flops, which take the reset a cycle early, so that they are low from its first cycle
  always_ff @(posedge clk) begin
    if (reset | reset_early) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (request & ~waiting_q & ~enable_q) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (finish) begin
      mbist_done <= 1'b1;
      mbist_fail <= |fail_flags;
    end
  end

  assign bist_hold = waiting_q | enable_q;
  assign bist_enable = enable_q;
  assign bist_end = finish;
  assign bist_clear = finish;

  // sequencer
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       second_q;

  logic two_operations;
  logic descending;
  logic last_address;

  assign two_operations = (element_q == UP_R0_W1) | (element_q == UP_R1_W0) | descending;
  assign descending = (element_q == DN_R0_W1) | (element_q == DN_R1_W0);
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign last_operation = (element_q == UP_R0) & last_address;

  logic sequencer_clock;

  clock_gate u_sequencer_gate (
    .clk      (clk),
    .enable   (running_q | run_start),
    .scan_en  (scan_en),
    .gated_clk(sequencer_clock)
  );

  always_ff @(posedge sequencer_clock) begin
    if (run_start) begin
      element_q <= UP_W0;
      address_q <= 8'd0;
      second_q <= 1'b0;
    end else if (two_operations & ~second_q) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      if (last_address) begin
        element_q <= element_q + 3'd1;
        address_q <= (element_q == UP_R1_W0 || element_q == DN_R0_W1) ? 8'd255 : 8'd0;
      end else if (descending) begin
        address_q <= address_q - 8'd1;
      end else begin
        address_q <= address_q + 8'd1;
      end
    end
  end

  // operation of this cycle, where an element writes the opposite of what it reads
  assign bist_address = address_q;
  assign bist_write = running_q & ((element_q == UP_W0) | second_q);
  assign bist_data = element_q[0];
  assign spill_access = running_q;
  assign table_access = running_q & ~address_q[7];

  // compare in the cycle after a read
  always_ff @(posedge clk) begin
    if (reset) begin
      table_check <= 1'b0;
      spill_check <= 1'b0;
    end else begin
      table_check <= table_access & ~bist_write;
      spill_check <= spill_access & ~bist_write;
    end
  end

  always_ff @(posedge sequencer_clock)
    bist_data_expected <= ~element_q[0];

  // fail flags, sticky for the run
  logic [TABLE_MACROS+SPILL_MACROS-1:0] mismatch;
  logic                                 flag_clock;

  assign mismatch = {spill_mismatch, table_mismatch};

  clock_gate u_flag_gate (
    .clk      (clk),
    .enable   ((|mismatch) | run_start | reset),
    .scan_en  (scan_en),
    .gated_clk(flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    if (reset | run_start)
      fail_flags <= '0;
    else
      fail_flags <= fail_flags | mismatch;
  end

endmodule
