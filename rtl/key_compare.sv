module key_compare #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  output logic             less
);

  localparam int LEVELS = $clog2(WIDTH);

  function automatic int groups(input int level);
    int count;
    count = WIDTH;
    for (int step = 0; step < level; step++)
      count = (count + 1) / 2;
    return count;
  endfunction

  // group 0 of every level only ever sits in the low half of a merge, so its
  // equal term is never formed
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    logic [groups(level)-1:0] less_group;
    logic [groups(level)-1:1] equal_group;

    if (level == 0) begin : leaf
      assign less_group = ~left & right;
      assign equal_group = ~(left[WIDTH-1:1] ^ right[WIDTH-1:1]);
    end else begin : merge
      for (genvar group = 0; group < groups(level); group++) begin : node
        if (2 * group + 1 < groups(level - 1)) begin : pair
          assign less_group[group] = tree[level-1].less_group[2*group+1] | (tree[level-1].equal_group[2*group+1] & tree[level-1].less_group[2*group]);
          if (group > 0) begin : both_equal
            assign equal_group[group] = tree[level-1].equal_group[2*group+1] & tree[level-1].equal_group[2*group];
          end
        end else begin : single
          assign less_group[group] = tree[level-1].less_group[2*group];
          assign equal_group[group] = tree[level-1].equal_group[2*group];
        end
      end
    end
  end

  // top merge
  assign less = tree[LEVELS-1].less_group[1] | (tree[LEVELS-1].equal_group[1] & tree[LEVELS-1].less_group[0]);

endmodule
