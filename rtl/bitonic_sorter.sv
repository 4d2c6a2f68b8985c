module bitonic_sorter #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 chunk_valid,
  input  logic [21:0]          chunk_side,
  input  logic [LANES*76-1:0]  chunk_lanes,
  output logic                 sorted_valid,
  output logic [21:0]          sorted_side,
  output logic [LANES*76-1:0]  sorted_lanes
);

  localparam int LANE_LEVELS = $clog2(LANES);
  localparam int RANKS       = LANE_LEVELS * (LANE_LEVELS + 1) / 2;

  // stage registers, index 0 is the input register
  logic [RANKS:0]      stage_valid;
  logic [21:0]         stage_side  [RANKS+1];
  logic [LANES*76-1:0] stage_lanes [RANKS+1];

  // input register
  logic input_data_clock;
  logic input_valid_clock;

  clock_gate u_input_data_gate (
    .clk      (clk),
    .enable   ((chunk_valid & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(input_data_clock)
  );

  clock_gate u_input_valid_gate (
    .clk      (clk),
    .enable   (((chunk_valid | stage_valid[0]) & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(input_valid_clock)
  );

  always_ff @(posedge input_valid_clock)
    stage_valid[0] <= chunk_valid & ~reset;

  always_ff @(posedge input_data_clock) begin
    stage_side[0] <= chunk_side;
    stage_lanes[0] <= chunk_lanes;
  end

  // one rank per stage
  for (genvar rank = 0; rank < RANKS; rank++) begin : ranks
    sort_rank #(
      .LANES(LANES),
      .RANK (rank)
    ) u_rank (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .hold     (hold),
      .valid_in (stage_valid[rank]),
      .side_in  (stage_side[rank]),
      .lanes_in (stage_lanes[rank]),
      .valid_out(stage_valid[rank+1]),
      .side_out (stage_side[rank+1]),
      .lanes_out(stage_lanes[rank+1])
    );
  end

  assign sorted_valid = stage_valid[RANKS];
  assign sorted_side = stage_side[RANKS];
  assign sorted_lanes = stage_lanes[RANKS];

  // a chunk moves one rank in every cycle without hold and stays put under
  // hold, so it leaves exactly RANKS cycles after the input register
  logic [LANES-1:0] stage_lane_valid [RANKS+1];

  for (genvar stage = 0; stage <= RANKS; stage++) begin : stage_lanes_valid
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_valid
      assign stage_lane_valid[stage][lane] = stage_lanes[stage][lane*76+75];
    end
  end

  for (genvar rank = 0; rank < RANKS; rank++) begin : progress
    advance : assert property (@(posedge clk) disable iff (reset) !$past(reset) && !$past(hold) |-> stage_valid[rank+1] == $past(stage_valid[rank]));

    stay : assert property (@(posedge clk) disable iff (reset) !$past(reset) && $past(hold) |-> stage_valid[rank+1] == $past(stage_valid[rank+1]) && stage_lanes[rank+1] == $past(stage_lanes[rank+1]));

    lane_count : assert property (@(posedge clk) disable iff (reset) !$past(reset) && !$past(hold) && $past(stage_valid[rank]) |-> $countones(stage_lane_valid[rank+1]) == $past($countones(stage_lane_valid[rank])));
  end

  // output order
  for (genvar lane = 0; lane + 1 < LANES; lane++) begin : order
    ascending : assert property (@(posedge clk) disable iff (reset) sorted_valid |-> {~sorted_lanes[lane*76+75], sorted_lanes[lane*76+42 +: 33]} <= {~sorted_lanes[(lane+1)*76+75], sorted_lanes[(lane+1)*76+42 +: 33]});
  end

endmodule
