module csr_counters (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         count_clear_request,
  input  logic         bist_start_request,
  input  logic [4:0]   status_clear_request,
  output logic         bist_start,

  input  logic [3:0]   records_accepted,
  input  logic [2:0]   results_sent,
  input  logic         vertex_spilled,
  input  logic         vertex_overflowed,
  input  logic         record_beat_discarded,
  input  logic         descriptor_beat_discarded,
  input  logic         stall,
  input  logic         batch_sent,
  input  logic         free_chunk,
  input  logic         spill_chunk,
  input  logic         bist_end,
  input  logic         bist_failed,
  input  logic [19:0]  bist_fail_flags,

  output logic [4:0]   status,
  output logic [19:0]  bist_result,
  output logic [319:0] counters
);

  localparam int COUNTERS = 10;

  // commands from the register domain
  // a request lasts one csr_clk cycle, which is two core cycles, and only its first core cycle makes a pulse.
  // the last-value register has no reset and follows the request through both resets, so no reset makes a pulse.
  logic [6:0] request;
  logic [6:0] request_seen_q;
  logic [6:0] request_pulse;

  assign request = {bist_start_request, count_clear_request, status_clear_request};

  always_ff @(posedge clk)
    request_seen_q <= request;

  assign request_pulse = request & ~request_seen_q;

  // the counter clear reaches some 330 flops, so it gets a register of its own and acts a cycle later
  logic       count_clear;
  logic [4:0] status_clear;

  always_ff @(posedge clk)
    count_clear <= ~reset & request_pulse[5];

  assign status_clear = request_pulse[4:0];
  assign bist_start = request_pulse[6];

  // events are registered, and a clear drops those of its own cycle
  logic [3:0] records_q;
  logic [2:0] results_q;
  logic [7:0] single_q;

  always_ff @(posedge clk) begin
    if (reset | count_clear) begin
      records_q <= '0;
      results_q <= '0;
      single_q <= '0;
    end else begin
      records_q <= records_accepted;
      results_q <= results_sent;
      single_q <= {spill_chunk, free_chunk, batch_sent, stall, descriptor_beat_discarded, record_beat_discarded,
                   vertex_overflowed, vertex_spilled};
    end
  end

  // counters in register order
  logic [3:0] increment [COUNTERS];

  assign increment[0] = records_q;
  assign increment[1] = {1'b0, results_q};
  assign increment[2] = {3'b0, single_q[0]};
  assign increment[3] = {3'b0, single_q[1]};
  assign increment[4] = {3'b0, single_q[2]};
  assign increment[5] = {3'b0, single_q[3]};
  assign increment[6] = {3'b0, single_q[4]};
  assign increment[7] = {3'b0, single_q[5]};
  assign increment[8] = {3'b0, single_q[6]};
  assign increment[9] = {3'b0, single_q[7]};

  // carry select in three parts, so that no carry runs the whole word in one cycle. the increments of
  // the upper parts come from the registers alone, an increment of at most eight carries at most once
  // out of the low three bits, and a register remembers that the middle part is all ones.
  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    logic        count_clock;
    logic [31:0] count_q;
    logic        middle_full_q;
    logic [3:0]  low_sum;
    logic [12:0] middle_plus;
    logic [15:0] high_plus;
    logic        middle_carry;
    logic        high_carry;

    assign low_sum = {1'b0, count_q[2:0]} + increment[index];
    assign middle_plus = count_q[15:3] + 13'd1;
    assign high_plus = count_q[31:16] + 16'd1;
    assign middle_carry = low_sum[3];
    assign high_carry = middle_carry & middle_full_q;

    clock_gate u_count_gate (
      .clk      (clk),
      .enable   ((increment[index] != 4'b0) | count_clear | reset),
      .scan_en  (scan_en),
      .gated_clk(count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (reset | count_clear) begin
        count_q <= '0;
        middle_full_q <= 1'b0;
      end else begin
        count_q[2:0] <= low_sum[2:0];
        if (middle_carry) begin
          count_q[15:3] <= middle_plus;
          middle_full_q <= count_q[15:3] == 13'h1FFE;
        end
        if (high_carry)
          count_q[31:16] <= high_plus;
      end
    end

    assign counters[index*32 +: 32] = count_q;
  end

  // sticky status, where a set wins over a clear in the same cycle
  logic [4:0] status_set;
  logic       status_clock;

  assign status_set = {bist_end & bist_failed, bist_end, descriptor_beat_discarded, record_beat_discarded,
                       vertex_overflowed};

  clock_gate u_status_gate (
    .clk      (clk),
    .enable   ((|status_set) | (|status_clear) | reset),
    .scan_en  (scan_en),
    .gated_clk(status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (reset)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // per-macro result of the last completed run
  logic bist_result_clock;

  clock_gate u_bist_result_gate (
    .clk      (clk),
    .enable   (bist_end | reset),
    .scan_en  (scan_en),
    .gated_clk(bist_result_clock)
  );

  always_ff @(posedge bist_result_clock)
    bist_result <= reset ? 20'b0 : bist_fail_flags;

endmodule
