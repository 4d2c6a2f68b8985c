module reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // stage 0 samples the pin, the rest distribute the reset
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk)
    stage_q <= {stage_q[STAGES-2:0], ~reset_n_in};

  assign reset = stage_q[STAGES-1];

endmodule
