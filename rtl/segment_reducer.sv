module segment_reducer #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 sorted_valid,
  input  logic [21:0]          sorted_side,
  input  logic [LANES*76-1:0]  sorted_lanes,
  output logic                 red_valid,
  output logic [21:0]          red_side,
  output logic [LANES*76-1:0]  red_lanes,
  output logic [LANES-1:0]     red_vertex_last
);

  // the segmented prefix sum runs in two radix-WINDOW steps, stage 2 over up
  // to WINDOW neighbouring lanes and stage 3 over up to BLOCKS of those
  // window sums spaced WINDOW lanes apart
  localparam int LANE_LEVELS = $clog2(LANES);
  localparam int WINDOW      = 1 << ((LANE_LEVELS + 1) / 2);
  localparam int BLOCKS      = LANES / WINDOW;
  localparam int WINDOW_BITS = 26 + $clog2(WINDOW);
  localparam int BLOCK_BITS  = 26 + $clog2(BLOCKS);

  // adjacent compare
  logic [LANES-1:0] lane_valid;
  logic [32:0]      lane_key [LANES];
  logic [LANES-2:0] same_key;
  logic [LANES-2:0] same_vertex;
  logic [LANES-1:0] key_end;
  logic [LANES-2:0] vertex_end;

  for (genvar lane = 0; lane < LANES; lane++) begin : fields
    assign lane_valid[lane] = sorted_lanes[lane*76+75];
    assign lane_key[lane] = sorted_lanes[lane*76+42 +: 33];
  end

  for (genvar lane = 0; lane + 1 < LANES; lane++) begin : neighbours
    assign same_key[lane] = lane_valid[lane] & lane_valid[lane+1] & (lane_key[lane] == lane_key[lane+1]);
    assign same_vertex[lane] = lane_valid[lane+1] & (lane_key[lane][32:22] == lane_key[lane+1][32:22]);
  end

  // the last lane ends its vertex whenever it ends its key
  assign key_end = lane_valid & ~{1'b0, same_key};
  assign vertex_end = key_end[LANES-2:0] & ~same_vertex;

  // stage 1
  logic                first_valid;
  logic [21:0]         first_side;
  logic [LANES*76-1:0] first_lanes;
  logic [LANES-2:0]    first_vertex_end;
  logic                first_data_clock;
  logic                first_valid_clock;

  clock_gate u_first_data_gate (
    .clk      (clk),
    .enable   ((sorted_valid & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(first_data_clock)
  );

  clock_gate u_first_valid_gate (
    .clk      (clk),
    .enable   (((sorted_valid | first_valid) & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(first_valid_clock)
  );

  always_ff @(posedge first_valid_clock)
    first_valid <= sorted_valid & ~reset;

  // the lane valid becomes the key end from here on
  always_ff @(posedge first_data_clock) begin
    first_side <= sorted_side;
    first_vertex_end <= vertex_end;
    for (int lane = 0; lane < LANES; lane++)
      first_lanes[lane*76 +: 76] <= {key_end[lane], sorted_lanes[lane*76 +: 75]};
  end

  // each stage adds its terms exactly and saturates once at its register.
  // the terms are never negative, so this equals saturating every addition,
  // and each stage needs one carry-propagate adder per lane. the terms that
  // select the addends are formed a stage early and registered, so that the
  // adders see them straight from flops
  logic [25:0]      window_sum [LANES];
  logic [LANES-2:0] first_same_key;

  assign window_sum[0] = first_lanes[16 +: 26];

  for (genvar lane = 1; lane < LANES; lane++) begin : window_lanes
    localparam int TERMS = lane < WINDOW ? lane : WINDOW - 1;

    // lane takes lane-k when lanes lane-k to lane hold one key
    logic [TERMS:1]         take;
    logic [TERMS:1]         take_q;
    logic [WINDOW_BITS-1:0] sum;

    always_comb begin
      logic run;
      run = 1'b1;
      for (int back = 1; back <= TERMS; back++) begin
        run = run & same_key[lane-back];
        take[back] = run;
      end
    end

    always_ff @(posedge first_data_clock)
      take_q <= take;

    assign first_same_key[lane-1] = take_q[1];

    always_comb begin
      sum = WINDOW_BITS'(first_lanes[lane*76+16 +: 26]);
      for (int back = 1; back <= TERMS; back++)
        sum = sum + (take_q[back] ? WINDOW_BITS'(first_lanes[(lane-back)*76+16 +: 26]) : '0);
    end

    assign window_sum[lane] = sum[WINDOW_BITS-1:26] != '0 ? '1 : sum[25:0];
  end

  // stage 2
  logic                second_valid;
  logic [21:0]         second_side;
  logic [LANES*76-1:0] second_lanes;
  logic [LANES-2:0]    second_vertex_end;
  logic                second_data_clock;
  logic                second_valid_clock;

  clock_gate u_second_data_gate (
    .clk      (clk),
    .enable   ((first_valid & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(second_data_clock)
  );

  clock_gate u_second_valid_gate (
    .clk      (clk),
    .enable   (((first_valid | second_valid) & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(second_valid_clock)
  );

  always_ff @(posedge second_valid_clock)
    second_valid <= first_valid & ~reset;

  always_ff @(posedge second_data_clock) begin
    second_side <= first_side;
    second_vertex_end <= first_vertex_end;
    for (int lane = 0; lane < LANES; lane++)
      second_lanes[lane*76 +: 76] <= {first_lanes[lane*76+42 +: 34], window_sum[lane], first_lanes[lane*76 +: 16]};
  end

  // block sums
  logic [25:0] key_sum [LANES];

  for (genvar lane = 0; lane < WINDOW; lane++) begin : first_block
    assign key_sum[lane] = second_lanes[lane*76+16 +: 26];
  end

  for (genvar lane = WINDOW; lane < LANES; lane++) begin : block_lanes
    localparam int TERMS = lane / WINDOW;

    // lane takes the window sum of lane-kW when lanes lane-kW to lane hold one key
    logic [TERMS:1]        take;
    logic [TERMS:1]        take_q;
    logic [BLOCK_BITS-1:0] sum;

    always_comb begin
      logic run;
      run = 1'b1;
      for (int back = 1; back <= TERMS; back++) begin
        for (int step = (back - 1) * WINDOW + 1; step <= back * WINDOW; step++)
          run = run & first_same_key[lane-step];
        take[back] = run;
      end
    end

    always_ff @(posedge second_data_clock)
      take_q <= take;

    always_comb begin
      sum = BLOCK_BITS'(second_lanes[lane*76+16 +: 26]);
      for (int back = 1; back <= TERMS; back++)
        sum = sum + (take_q[back] ? BLOCK_BITS'(second_lanes[(lane-back*WINDOW)*76+16 +: 26]) : '0);
    end

    assign key_sum[lane] = sum[BLOCK_BITS-1:26] != '0 ? '1 : sum[25:0];
  end

  // stage 3
  logic [LANES-2:0] red_vertex_end;
  logic             red_data_clock;
  logic             red_valid_clock;

  clock_gate u_red_data_gate (
    .clk      (clk),
    .enable   ((second_valid & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(red_data_clock)
  );

  clock_gate u_red_valid_gate (
    .clk      (clk),
    .enable   (((second_valid | red_valid) & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(red_valid_clock)
  );

  always_ff @(posedge red_valid_clock)
    red_valid <= second_valid & ~reset;

  always_ff @(posedge red_data_clock) begin
    red_side <= second_side;
    red_vertex_end <= second_vertex_end;
    for (int lane = 0; lane < LANES; lane++)
      red_lanes[lane*76 +: 76] <= {second_lanes[lane*76+42 +: 34], key_sum[lane], second_lanes[lane*76 +: 16]};
  end

  assign red_vertex_last = {red_lanes[LANES*76-1], red_vertex_end};

endmodule
