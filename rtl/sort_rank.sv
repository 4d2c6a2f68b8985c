module sort_rank #(
  parameter int LANES = 16,
  parameter int RANK  = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 hold,
  input  logic                 valid_in,
  input  logic [21:0]          side_in,
  input  logic [LANES*76-1:0]  lanes_in,
  output logic                 valid_out,
  output logic [21:0]          side_out,
  output logic [LANES*76-1:0]  lanes_out
);

  localparam int LANE_LEVELS = $clog2(LANES);

  // rank r belongs to merge m (blocks of 2^(m+1) lanes) and compares lanes
  // 2^d apart, with d running from m down to 0 within the merge
  function automatic int merge_of(input int rank);
    int remaining;
    remaining = rank;
    for (int merge = 0; merge < LANE_LEVELS; merge++) begin
      if (remaining <= merge)
        return merge;
      remaining -= merge + 1;
    end
    return LANE_LEVELS - 1;
  endfunction

  function automatic int distance_of(input int rank);
    int remaining;
    remaining = rank;
    for (int merge = 0; merge < LANE_LEVELS; merge++) begin
      if (remaining <= merge)
        return merge - remaining;
      remaining -= merge + 1;
    end
    return 0;
  endfunction

  localparam int MERGE    = merge_of(RANK);
  localparam int DISTANCE = distance_of(RANK);

  // compare and swap
  logic [LANES*76-1:0] swapped;

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : network
    localparam int LOWER = ((pair >> DISTANCE) << (DISTANCE + 1)) | (pair & ((1 << DISTANCE) - 1));
    localparam int UPPER = LOWER + (1 << DISTANCE);

    compare_swap #(.DESCENDING(((LOWER >> (MERGE + 1)) & 1) == 1)) u_compare_swap (
      .lower_in (lanes_in[LOWER*76 +: 76]),
      .upper_in (lanes_in[UPPER*76 +: 76]),
      .lower_out(swapped[LOWER*76 +: 76]),
      .upper_out(swapped[UPPER*76 +: 76])
    );
  end

  // rank register
  logic data_clock;
  logic valid_clock;

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   ((valid_in & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(data_clock)
  );

  clock_gate u_valid_gate (
    .clk      (clk),
    .enable   (((valid_in | valid_out) & ~hold) | reset),
    .scan_en  (scan_en),
    .gated_clk(valid_clock)
  );

  always_ff @(posedge valid_clock)
    valid_out <= valid_in & ~reset;

  always_ff @(posedge data_clock) begin
    side_out <= side_in;
    lanes_out <= swapped;
  end

endmodule
