module rec_ingress (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [511:0]      rec_tdata,
  input  logic [63:0]       rec_tkeep,
  input  logic [7:0]        rec_tuser,
  input  logic              rec_tvalid,
  output logic              rec_tready,
  input  logic              rec_tlast,

  input  logic [7:0]        restart_batch,
  input  logic              bist_hold,
  input  logic              bist_clear,
  input  logic [1:0][7:0]   table_batch,
  input  logic [1:0]        table_busy,
  input  logic [1:0][10:0]  table_count,
  input  logic [1:0]        table_complete,

  output logic              beat_valid,
  output logic [511:0]      beat_records,
  output logic [7:0]        beat_keep,
  output logic              beat_last,
  output logic              beat_parity,
  input  logic              beat_take,

  output logic              rec_active,
  output logic              rec_open,
  output logic [7:0]        rec_expected,
  output logic [3:0]        records_event,
  output logic              discard_event
);

  // two-entry skid buffer, so that rec_tready is a register
  logic [511:0] data_q [2];
  logic [7:0]   keep_q [2];
  logic [7:0]   user_q [2];
  logic [9:0]   top_slot_q [2];
  logic [1:0]   last_q;
  logic         write_q;
  logic         read_q;
  logic [1:0]   count_q;
  logic         ready_q;
  logic         open_q;
  logic [7:0]   port_next_q;
  logic [7:0]   expected_q;
  logic         active_q;
  logic [3:0]   records_q;
  logic         discard_q;

  logic       push;
  logic [7:0] port_keep;
  logic [9:0] port_top_slot;

  // ready is forced high through the reset and masked at the port, so that
  // the first cycle after the reset can already take a beat
  assign rec_tready = ready_q & ~reset;
  assign push = rec_tvalid & rec_tready;

  // records come in slot order, so the last one present holds the largest
  // slot; it is picked on arrival to keep the table check short
  always_comb begin
    port_top_slot = '0;
    for (int i = 0; i < 8; i++) begin
      port_keep[i] = |rec_tkeep[8*i +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      if (port_keep[i] & ((i == 7) | ~port_keep[(i + 1) % 8])) begin
        port_top_slot = port_top_slot | rec_tdata[64*i + 54 +: 10];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   ((push & (write_q == 1'(i))) | reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0] data_entry_q;
    logic [7:0]   keep_entry_q;
    logic [7:0]   user_entry_q;
    logic         last_entry_q;
    logic [9:0]   top_entry_q;

    always_ff @(posedge entry_clk) begin
      data_entry_q <= rec_tdata;
      keep_entry_q <= port_keep;
      user_entry_q <= rec_tuser;
      last_entry_q <= rec_tlast;
      top_entry_q <= port_top_slot;
    end

    assign data_q[i] = data_entry_q;
    assign keep_q[i] = keep_entry_q;
    assign user_q[i] = user_entry_q;
    assign last_q[i] = last_entry_q;
    assign top_slot_q[i] = top_entry_q;
  end

  // batch check on the held beat
  logic         held;
  logic [7:0]   head_user;
  logic         match;
  logic         parity;
  logic         slots_written;
  logic         table_ready;
  logic         discard;
  logic         pop;

  assign held = count_q != 2'd0;
  assign beat_records = data_q[read_q];
  assign beat_keep = keep_q[read_q];
  assign beat_last = last_q[read_q];
  assign head_user = user_q[read_q];
  assign parity = expected_q[0];
  assign beat_parity = parity;
  assign match = head_user == expected_q;

  assign slots_written = {1'b0, top_slot_q[read_q]} < table_count[parity];

  // the last beat also waits for the whole table, so that the end-of-batch
  // marker never overtakes the batch's last descriptor
  assign table_ready = (table_batch[parity] == expected_q) & table_busy[parity]
                     & (table_complete[parity] | (~beat_last & slots_written));
  assign beat_valid = held & match & table_ready;
  assign discard = held & ~match;
  assign pop = discard | beat_take;

  // a batch is open at the port from its first beat to its last; only beats
  // of the batch that the port expects next count, as in the ingress check
  logic       control_clk;
  logic [1:0] count_d;
  logic       port_match;
  logic       open_d;
  logic [3:0] records_taken;

  assign count_d = count_q + {1'b0, push} - {1'b0, pop};
  assign port_match = push & (rec_tuser == port_next_q);
  assign open_d = port_match ? ~rec_tlast : open_q;

  always_comb begin
    records_taken = '0;
    for (int i = 0; i < 8; i++) begin
      records_taken = records_taken + {3'd0, beat_keep[i]};
    end
  end

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (rec_tvalid | held | bist_hold | bist_clear | ~ready_q | active_q | discard_q | (|records_q) | reset),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      count_q <= '0;
      ready_q <= 1'b1;
      open_q <= 1'b0;
      port_next_q <= restart_batch;
      expected_q <= restart_batch;
      active_q <= 1'b0;
      records_q <= '0;
      discard_q <= 1'b0;
    end else begin
      write_q <= write_q ^ push;
      read_q <= read_q ^ pop;
      count_q <= count_d;
      ready_q <= (count_d != 2'd2) & ~(bist_hold & ~open_d);
      open_q <= open_d;
      if (bist_clear) begin
        port_next_q <= restart_batch;
      end else if (port_match & rec_tlast) begin
        port_next_q <= port_next_q + 8'd1;
      end
      if (bist_clear) begin
        expected_q <= restart_batch;
      end else if (beat_take & beat_last) begin
        expected_q <= expected_q + 8'd1;
      end
      active_q <= rec_tvalid | (count_d != 2'd0);
      records_q <= beat_take ? records_taken : 4'd0;
      discard_q <= discard;
    end
  end

  assign rec_active = active_q;
  assign rec_open = open_q | held;
  assign rec_expected = expected_q;
  assign records_event = records_q;
  assign discard_event = discard_q;

endmodule
