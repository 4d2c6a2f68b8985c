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

  // products on the high and the low byte of each total, summed in the next stage; the low one
  // loses its low byte here, which no bit above 2^16 depends on
  logic [33:0] penalty_high_product;
  logic [25:0] penalty_low_product;
  logic [33:0] stay_high_product;
  logic [25:0] stay_low_product;

  assign penalty_high_product = 34'(degree) * 34'(total[15:8]);
  assign penalty_low_product = 26'((34'(degree) * 34'(total[7:0])) >> 8);
  assign stay_high_product = 34'(stay_degree) * 34'(stay_total[15:8]);
  assign stay_low_product = 26'((34'(stay_degree) * 34'(stay_total[7:0])) >> 8);

  // penalty stage
  logic        penalty_valid;
  logic [35:0] penalty_fields;
  logic [25:0] penalty_weight;
  logic        penalty_own;
  logic [33:0] penalty_high;
  logic [25:0] penalty_low;
  logic [33:0] stay_high;
  logic [25:0] stay_low;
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
    penalty_high <= penalty_high_product;
    penalty_low <= penalty_low_product;
    stay_high <= stay_high_product;
    stay_low <= stay_low_product;
  end

  // w - floor((high + low) / 2^8) is formed as floor((2^8 w + 2^8 - 1 - high - low) / 2^8), so
  // that the three terms meet in one adder
  logic [34:0] gain_sum;
  logic [34:0] stay_sum;
  logic [25:0] own_weight;

  assign own_weight = penalty_own ? penalty_weight : 26'd0;
  assign gain_sum = {1'b0, penalty_weight, 8'hff} - {1'b0, penalty_high} - {9'd0, penalty_low};
  assign stay_sum = {1'b0, own_weight, 8'hff} - {1'b0, stay_high} - {9'd0, stay_low};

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
    out_gain <= 27'(gain_sum >> 8);
    out_stay <= 27'(stay_sum >> 8);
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
