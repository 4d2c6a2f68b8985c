module vertex_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   write_valid,
  input  logic [1:0]   write_parity,
  input  logic [19:0]  write_slot,
  input  logic [127:0] write_entry,
  output logic [1:0]   write_ready,
  input  logic [7:0]   read_enable,
  input  logic [7:0]   read_parity,
  input  logic [55:0]  read_address,
  output logic [511:0] read_entry,
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_data_expected,
  output logic [15:0]  bist_mismatch,
  output logic         busy
);

  // a read of the same macro wins, and the write waits. Each of the two write registers may hold any
  // slot; a write goes wherever its macro is not read, also ahead of the older register's, since no
  // read reaches a slot before the status counts it. The two hold consecutive slots of one buffer,
  // which lie in different banks, or slots of different buffers, so never one macro.
  for (genvar side = 0; side < 2; side++) begin : grants
    logic [2:0] write_bank;

    assign write_bank = write_slot[side*10 +: 3];
    assign write_ready[side] = ~(read_enable[write_bank] & read_parity[write_bank] == write_parity[side]);
  end

  logic [1:0][7:0][63:0] macro_data;

  for (genvar parity = 0; parity < 2; parity++) begin : buffers
    for (genvar bank = 0; bank < 8; bank++) begin : banks
      logic       read_here;
      logic       write_here;
      logic [1:0] write_side;

      assign read_here = read_enable[bank] & read_parity[bank] == 1'(parity);

      for (genvar side = 0; side < 2; side++) begin : sides
        assign write_side[side] = write_valid[side] & write_parity[side] == 1'(parity) & write_slot[side*10 +: 3] == 3'(bank);
      end

      assign write_here = |write_side;

      sram_128x64 u_sram (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .access            (read_here | write_here),
        .write             (~read_here),
        .address           (read_here ? read_address[bank*7 +: 7] : write_side[1] ? write_slot[13 +: 7] : write_slot[3 +: 7]),
        .write_data        (write_side[1] ? write_entry[64 +: 64] : write_entry[0 +: 64]),
        .read_data         (macro_data[parity][bank]),
        .bist_enable       (bist_enable),
        .bist_access       (bist_access),
        .bist_write        (bist_write),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .bist_check        (bist_check),
        .bist_data_expected(bist_data_expected),
        .bist_mismatch     (bist_mismatch[parity*8+bank])
      );
    end
  end

  // buffer of the last read of each bank
  logic       parity_clock;
  logic [7:0] last_parity;

  clock_gate u_parity_gate (
    .clk      (clk),
    .enable   ((|read_enable) | reset),
    .scan_en  (scan_en),
    .gated_clk(parity_clock)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : parities
    always_ff @(posedge parity_clock)
      if (read_enable[bank])
        last_parity[bank] <= read_parity[bank];

    assign read_entry[bank*64 +: 64] = last_parity[bank] ? macro_data[1][bank] : macro_data[0][bank];
  end

  // activity
  logic busy_clock;
  logic access_any;

  assign access_any = (|read_enable) | (|write_valid);

  clock_gate u_busy_gate (
    .clk      (clk),
    .enable   (access_any | busy | reset),
    .scan_en  (scan_en),
    .gated_clk(busy_clock)
  );

  always_ff @(posedge busy_clock)
    busy <= access_any & ~reset;

endmodule
