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

  // a counter is cut above its low three bits into parts of at most eight bits
  localparam int PARTS = 4;
  localparam int PART_LOW [PARTS+1] = '{3, 11, 19, 27, 32};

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

  // carry select by parts, so that no carry runs far in one cycle. an increment of at most eight carries
  // at most once out of the low three bits, each part below the top has a register that remembers that
  // it is all ones, and a part counts on when the carry reaches it through those registers alone.
  for (genvar index = 0; index < COUNTERS; index++) begin : counter
    logic             count_clock;
    logic [2:0]       low_q;
    logic [3:0]       low_sum;
    logic [PARTS-1:0] carry;

    assign low_sum = {1'b0, low_q} + increment[index];
    assign carry[0] = low_sum[3];

    clock_gate u_count_gate (
      .clk      (clk),
      .enable   ((increment[index] != 4'b0) | count_clear | reset),
      .scan_en  (scan_en),
      .gated_clk(count_clock)
    );

    always_ff @(posedge count_clock)
      low_q <= reset | count_clear ? 3'd0 : low_sum[2:0];

    assign counters[index*32 +: 3] = low_q;

    for (genvar part = 0; part < PARTS; part++) begin : parts
      localparam int LOW = PART_LOW[part];
      localparam int WIDTH = PART_LOW[part+1] - PART_LOW[part];

      logic [WIDTH-1:0] part_q;

      always_ff @(posedge count_clock) begin
        if (reset | count_clear)
          part_q <= '0;
        else if (carry[part])
          part_q <= part_q + WIDTH'(1);
      end

      assign counters[index*32+LOW +: WIDTH] = part_q;

      if (part < PARTS - 1) begin : carries
        logic full_q;

        always_ff @(posedge count_clock) begin
          if (reset | count_clear)
            full_q <= 1'b0;
          else if (carry[part])
            full_q <= part_q == {{(WIDTH-1){1'b1}}, 1'b0};
        end

        assign carry[part+1] = carry[part] & full_q;
      end
    end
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
