module result_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   result_valid,
  input  logic [255:0] result_data,
  input  logic [3:0]   result_last,
  output logic         result_ready,
  output logic [255:0] res_tdata,
  output logic [31:0]  res_tkeep,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  output logic         batch_sent,
  output logic         batch_sent_parity,
  output logic [2:0]   results_sent,
  output logic         busy
);

  localparam int BANKS      = 4;
  localparam int ROWS       = 4;
  localparam int DEPTH      = BANKS * ROWS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // {last, result}
  localparam int ENTRY_BITS = 65;

  function automatic logic [BANKS-1:0] rotate(input logic [BANKS-1:0] ring, input logic [2:0] amount);
    return (ring << amount) | (ring >> (BANKS - int'(amount)));
  endfunction

  // results arrive in lanes 0 upwards
  logic [2:0] arriving;

  assign arriving = 3'($countones(result_valid));

  // FIFO banked by index mod 4, a write port and a read port a bank
  logic [BANKS-1:0]           tail_bank;
  logic [BANKS-1:0][ROWS-1:0] write_row;
  logic [BANKS-1:0]           head_bank;
  logic [BANKS-1:0][ROWS-1:0] read_row;
  logic [COUNT_BITS-1:0]      count;

  logic [BANKS-1:0]                       bank_written;
  logic [BANKS-1:0][ROWS-1:0][ENTRY_BITS-1:0] stored_entry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : write_banks
    logic                  valid;
    logic [ENTRY_BITS-1:0] entry;

    always_comb begin
      valid = 1'b0;
      entry = '0;
      for (int lane = 0; lane < BANKS; lane++) begin
        valid = valid | (tail_bank[(bank - lane + BANKS) % BANKS] & result_valid[lane]);
        entry = entry | ({ENTRY_BITS{tail_bank[(bank - lane + BANKS) % BANKS]}} & {result_last[lane], result_data[lane*64 +: 64]});
      end
    end

    assign bank_written[bank] = valid;

    for (genvar row = 0; row < ROWS; row++) begin : rows
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] stored;

      clock_gate u_entry_gate (
        .clk      (clk),
        .enable   ((valid & write_row[bank][row]) | reset),
        .scan_en  (scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock)
        stored <= entry;

      assign stored_entry[bank][row] = stored;
    end
  end

  // next beat: up to four results from the head, ending after a batch's last
  logic [BANKS-1:0][ENTRY_BITS-1:0] head_entry;
  logic [BANKS-1:0][ENTRY_BITS-1:0] window;
  logic [BANKS-1:0]                 window_last;
  logic [BANKS-1:0]                 take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : heads
    always_comb begin
      head_entry[bank] = '0;
      for (int row = 0; row < ROWS; row++)
        head_entry[bank] = head_entry[bank] | ({ENTRY_BITS{read_row[bank][row]}} & stored_entry[bank][row]);
    end
  end

  for (genvar lane = 0; lane < BANKS; lane++) begin : lanes
    always_comb begin
      window[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++)
        window[lane] = window[lane] | ({ENTRY_BITS{head_bank[bank]}} & head_entry[(bank + lane) % BANKS]);
    end

    assign window_last[lane] = window[lane][64];

    if (lane == 0) begin : first
      assign take[lane] = count != '0;
    end else begin : rest
      assign take[lane] = count > COUNT_BITS'(lane) & ~|window_last[lane-1:0];
    end
  end

  logic [2:0]       leaving;
  logic [BANKS-1:0] bank_taken;
  logic             load;
  logic             pop;

  assign leaving = 3'($countones(take));
  assign load = ~res_tvalid | res_tready;
  assign pop = load & count != '0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : taken
    always_comb begin
      bank_taken[bank] = 1'b0;
      for (int lane = 0; lane < BANKS; lane++)
        bank_taken[bank] = bank_taken[bank] | (head_bank[(bank - lane + BANKS) % BANKS] & take[lane]);
    end
  end

  // room for the four results in the gain stage's register and four more, registered
  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(arriving) - (pop ? COUNT_BITS'(leaving) : '0);

  logic control_clock;

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   ((|result_valid) | pop | reset),
    .scan_en  (scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      tail_bank <= BANKS'(1);
      head_bank <= BANKS'(1);
      write_row <= {BANKS{ROWS'(1)}};
      read_row <= {BANKS{ROWS'(1)}};
      count <= '0;
      result_ready <= 1'b1;
    end else begin
      tail_bank <= rotate(tail_bank, arriving);
      head_bank <= pop ? rotate(head_bank, leaving) : head_bank;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_row[bank] <= rotate(write_row[bank], 3'(bank_written[bank]));
        read_row[bank] <= rotate(read_row[bank], 3'(pop & bank_taken[bank]));
      end
      count <= count_next;
      result_ready <= count_next <= COUNT_BITS'(DEPTH - 8);
    end
  end


  // output beat
  logic beat_clock;
  logic data_clock;

  clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (load | reset),
    .scan_en  (scan_en),
    .gated_clk(beat_clock)
  );

  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (pop | reset),
    .scan_en  (scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge beat_clock)
    res_tvalid <= pop & ~reset;

  logic last_parity;

  always_ff @(posedge data_clock) begin
    for (int lane = 0; lane < BANKS; lane++) begin
      res_tdata[lane*64 +: 64] <= {64{take[lane]}} & window[lane][63:0];
      res_tkeep[lane*8 +: 8] <= {8{take[lane]}};
    end
    res_tlast <= |(take & window_last);
    last_parity <= |(take & window_last & {window[3][56], window[2][56], window[1][56], window[0][56]});
  end

  // events of the beats sent
  logic event_clock;
  logic sent;

  assign sent = res_tvalid & res_tready;

  clock_gate u_event_gate (
    .clk      (clk),
    .enable   (sent | batch_sent | (|results_sent) | reset),
    .scan_en  (scan_en),
    .gated_clk(event_clock)
  );

  always_ff @(posedge event_clock) begin
    batch_sent <= sent & res_tlast & ~reset;
    batch_sent_parity <= last_parity;
    results_sent <= sent & ~reset ? 3'($countones({res_tkeep[24], res_tkeep[16], res_tkeep[8], res_tkeep[0]})) : 3'd0;
  end

  // activity
  logic busy_clock;
  logic busy_next;

  assign busy_next = ~reset & ((|result_valid) | count != '0 | res_tvalid);

  clock_gate u_busy_gate (
    .clk      (clk),
    .enable   (busy_next | busy | reset),
    .scan_en  (scan_en),
    .gated_clk(busy_clock)
  );

  always_ff @(posedge busy_clock)
    busy <= busy_next;

endmodule
