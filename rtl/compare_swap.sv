module compare_swap #(
  parameter bit DESCENDING = 1'b0
) (
  input  logic [75:0] lower_in,
  input  logic [75:0] upper_in,
  output logic [75:0] lower_out,
  output logic [75:0] upper_out
);

  // sort key {~valid, key}, so empty lanes go last
  logic [33:0] lower_key;
  logic [33:0] upper_key;

  assign lower_key = {~lower_in[75], lower_in[74:42]};
  assign upper_key = {~upper_in[75], upper_in[74:42]};

  logic swap;

  if (DESCENDING) begin : descending
    key_compare #(.WIDTH(34)) u_compare (
      .left (lower_key),
      .right(upper_key),
      .less (swap)
    );
  end else begin : ascending
    key_compare #(.WIDTH(34)) u_compare (
      .left (upper_key),
      .right(lower_key),
      .less (swap)
    );
  end

  assign lower_out = swap ? upper_in : lower_in;
  assign upper_out = swap ? lower_in : upper_in;

endmodule
