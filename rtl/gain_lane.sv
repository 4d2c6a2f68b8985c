module gain_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         in_valid,
  input  logic [77:0]  in_entry,
  input  logic [511:0] read_entry,
  output logic         out_valid,
  output logic         out_marker,
  output logic         out_drain,
  output logic         out_vertex_last,
  output logic         out_parity,
  output logic [9:0]   out_slot,
  output logic [21:0]  out_community,
  output logic         out_own,
  output logic [26:0]  out_gain,
  output logic [26:0]  out_stay,
  output logic         busy
);

  logic advance;

  assign advance = ~stall;

  // read stage, the table entry arrives in the next cycle
  logic        read_valid;
  logic [77:0] read_candidate;
  logic        entry_due;
  logic        read_clock;
  logic        due_clock;

  clock_gate u_read_gate (
    .clk      (clk),
    .enable   ((in_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock)
    read_candidate <= in_entry;

  clock_gate u_due_gate (
    .clk      (clk),
    .enable   ((in_valid & advance) | entry_due | reset),
    .scan_en  (scan_en),
    .gated_clk(due_clock)
  );

  always_ff @(posedge due_clock)
    entry_due <= in_valid & advance & ~reset;

  // the bank of the slot selects the table entry
  logic [2:0]  bank;
  logic [63:0] bank_entry;

  assign bank = read_candidate[68:66];
  assign bank_entry = read_entry[bank*64 +: 64];

  // the entry is caught here when the stage is stalled as it arrives, because the
  // macro output is not held once the group behind reads again
  logic [63:0] held_entry;
  logic        held_clock;

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   ((entry_due & stall) | reset),
    .scan_en  (scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock)
    held_entry <= bank_entry;

  logic [63:0] table_entry;

  assign table_entry = entry_due ? bank_entry : held_entry;

  // product stage
  logic        product_valid;
  logic [77:0] product_candidate;
  logic [63:0] product_table;
  logic [25:0] stay_degree;
  logic        product_clock;

  clock_gate u_product_gate (
    .clk      (clk),
    .enable   ((read_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(product_clock)
  );

  // k is held twice, once for each pair of products, because every bit of it reaches dozens of
  // partial products
  always_ff @(posedge product_clock) begin
    product_candidate <= read_candidate;
    product_table <= table_entry;
    stay_degree <= table_entry[63:38];
  end

  logic [25:0] degree;
  logic [21:0] own_community;
  logic [15:0] stay_total;
  logic [21:0] community;
  logic [25:0] weight;
  logic [15:0] total;
  logic        own;

  assign degree = product_table[63:38];
  assign own_community = product_table[37:16];
  assign stay_total = product_table[15:0];
  assign community = product_candidate[65:44];
  assign weight = product_candidate[43:18];
  assign total = product_candidate[17:2];
  assign own = ~product_candidate[77] & community == own_community;

  // products of the degree with each nibble of the total, summed in the next stage, because a 26 x 8
  // bit product does not fit a cycle at the slow corner
  logic [29:0] penalty_products [4];
  logic [29:0] stay_products [4];

  for (genvar nibble = 0; nibble < 4; nibble++) begin : g_nibble
    assign penalty_products[nibble] = 30'(degree) * 30'(total[4*nibble +: 4]);
    assign stay_products[nibble] = 30'(stay_degree) * 30'(stay_total[4*nibble +: 4]);
  end

  // penalty stage
  logic        penalty_valid;
  logic [35:0] penalty_fields;
  logic [25:0] penalty_weight;
  logic        penalty_own;
  logic [29:0] penalty_parts [4];
  logic [29:0] stay_parts [4];
  logic        penalty_clock;

  clock_gate u_penalty_gate (
    .clk      (clk),
    .enable   ((product_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(penalty_clock)
  );

  // {marker, parity, slot, community, vertex_last, drain}
  always_ff @(posedge penalty_clock) begin
    penalty_fields <= {product_candidate[77:44], product_candidate[1:0]};
    penalty_weight <= weight;
    penalty_own <= own;
    penalty_parts <= penalty_products;
    stay_parts <= stay_products;
  end

  // w - floor(k x t / 2^16) is formed as floor((2^16 w + 2^16 - 1 - k x t) / 2^16), so that the
  // partial products and the weight meet in one adder
  logic [42:0] gain_sum;
  logic [42:0] stay_sum;
  logic [25:0] own_weight;

  assign own_weight = penalty_own ? penalty_weight : 26'd0;
  assign gain_sum = {1'b0, penalty_weight, 16'hffff} - (43'(penalty_parts[3]) << 12) - (43'(penalty_parts[2]) << 8) -
                    (43'(penalty_parts[1]) << 4) - 43'(penalty_parts[0]);
  assign stay_sum = {1'b0, own_weight, 16'hffff} - (43'(stay_parts[3]) << 12) - (43'(stay_parts[2]) << 8) -
                    (43'(stay_parts[1]) << 4) - 43'(stay_parts[0]);

  // gain stage, the outputs
  logic out_clock;

  clock_gate u_out_gate (
    .clk      (clk),
    .enable   ((penalty_valid & advance) | reset),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_marker <= penalty_fields[35];
    out_parity <= penalty_fields[34];
    out_slot <= penalty_fields[33:24];
    out_community <= penalty_fields[23:2];
    out_vertex_last <= penalty_fields[1];
    out_drain <= penalty_fields[0];
    out_own <= penalty_own;
    out_gain <= 27'(gain_sum >> 16);
    out_stay <= 27'(stay_sum >> 16);
  end

  // stage valids
  logic valid_clock;
  logic valid_active;

  assign valid_active = (in_valid | read_valid | product_valid | penalty_valid | out_valid) & advance;

  clock_gate u_valid_gate (
    .clk      (clk),
    .enable   (valid_active | reset),
    .scan_en  (scan_en),
    .gated_clk(valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    read_valid <= in_valid & ~reset;
    product_valid <= read_valid & ~reset;
    penalty_valid <= product_valid & ~reset;
    out_valid <= penalty_valid & ~reset;
    busy <= (in_valid | read_valid | product_valid | penalty_valid) & ~reset;
  end

endmodule
