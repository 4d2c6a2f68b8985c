module desc_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         scan_en,
  input  logic [127:0] desc_tdata,
  input  logic [7:0]   desc_tuser,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic         desc_tlast,
  input  logic [7:0]   restart_batch,
  input  logic         bist_hold,
  input  logic         record_waiting,
  input  logic         drop_expected,
  input  logic         bist_clear,
  output logic [1:0]   write_valid,
  output logic [1:0]   write_parity,
  output logic [19:0]  write_slot,
  output logic [127:0] write_entry,
  input  logic [1:0]   write_ready,
  output logic [15:0]  table_batch,
  output logic [1:0]   table_busy,
  output logic [21:0]  table_count,
  output logic [1:0]   table_complete,
  input  logic         batch_done,
  input  logic         batch_done_parity,
  output logic         desc_discard,
  output logic         early,
  output logic [7:0]   port_next,
  output logic         port_end,
  output logic         port_in_batch,
  output logic [7:0]   expected_batch,
  output logic         busy
);

  // beat as stored: {tuser, tlast, k, C, T, k/2m}
  localparam int BEAT_BITS = 89;

  logic                 accept;
  logic [BEAT_BITS-1:0] beat_in;

  assign accept = desc_tvalid & desc_tready;
  assign beat_in = {desc_tuser, desc_tlast, desc_tdata[105:80], desc_tdata[127:106], desc_tdata[79:64], desc_tdata[63:48]};

  // two-entry buffer with the ready from a flop
  // the pins meet no logic: the free entry that the next beat would take loads in every cycle
  // the port is ready, and held records whether a beat was taken.
  logic [1:0]                held;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0][BEAT_BITS-1:0] held_beat;

  // the batch compare and T' = T - k/2m, floored at zero, are formed in each entry ahead of the
  // head select, because read_pointer has many loads
  logic [7:0]       expected;
  logic [1:0]       entry_in_sequence;
  logic [1:0][15:0] entry_stay_total;

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic                 entry_clock;
    logic [BEAT_BITS-1:0] stored;
    logic [15:0]          total;
    logic [15:0]          degree_share;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   ((desc_tready & write_pointer == 1'(entry)) | reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= beat_in;

    assign held_beat[entry] = stored;
    assign total = stored[31:16];
    assign degree_share = stored[15:0];
    assign entry_in_sequence[entry] = stored[88:81] == expected;
    assign entry_stay_total[entry] = degree_share > total ? 16'd0 : total - degree_share;
  end

  // the beat at the head
  logic        head_valid;
  logic        head_last;
  logic [47:0] head_vertex;
  logic [15:0] stay_total;

  assign head_valid = held[read_pointer];
  assign head_last = held_beat[read_pointer][80];
  assign head_vertex = held_beat[read_pointer][79:32];
  assign stay_total = entry_stay_total[read_pointer];

  // the head moves into the write register when its buffer is open
  logic        expected_parity;
  logic        in_sequence;
  logic        buffer_open;
  logic        request;
  logic        issue;
  logic        discard;
  logic        drop;
  logic        consume;
  logic [7:0]  batch_of_parity;
  logic [9:0]  slot_of_parity;
  logic [9:0]  slot;

  assign expected_parity = expected[0];
  assign in_sequence = entry_in_sequence[read_pointer];
  assign batch_of_parity = expected_parity ? table_batch[15:8] : table_batch[7:0];
  assign slot_of_parity = expected_parity ? table_count[20:11] : table_count[9:0];
  assign buffer_open = ~table_busy[expected_parity] | (batch_of_parity == expected & ~table_complete[expected_parity]);

  // two write registers, taken in turn, so that with both full the next one to take a beat holds the
  // older; they are written in order: the younger goes only with the older or after it. A write that
  // a gain-stage read of its bank holds back is made up when both registers go in one cycle.
  logic [1:0]      write_go;
  logic [1:0]      write_free;
  logic            write_turn;
  logic [1:0]      pending;

  for (genvar side = 0; side < 2; side++) begin : goes
    assign write_go[side] = write_valid[side] & write_ready[side]
                          & (~write_valid[1-side] | write_turn == 1'(side) | write_ready[1-side]);
    assign write_free[side] = ~write_valid[side] | write_go[side];
    assign pending[side] = write_valid[side] & write_parity[side] == expected_parity;
  end

  // a beat still in a write register is counted in the status only once it is written
  assign slot = slot_of_parity + 10'(pending[0]) + 10'(pending[1]);

  // a beat of the expected batch is dropped, not written, once the memory BIST run is known to drop
  // that batch (drop_expected), so that it never waits for a buffer that only a dropped batch holds.
  // it counts as taken in sequence, not as a discarded beat.
  assign request = head_valid & in_sequence & buffer_open;
  assign drop = head_valid & in_sequence & drop_expected;
  assign issue = request & ~drop_expected & write_free[write_turn];
  assign discard = head_valid & ~in_sequence;
  assign consume = issue | discard | drop;

  // the table's write grant follows the gain-stage reads late in the cycle, so it selects
  // at the register inputs and the gates open on the request alone
  logic [1:0]      write_last;
  logic [1:0][7:0] write_batch;

  for (genvar side = 0; side < 2; side++) begin : write_registers
    logic        write_clock;
    logic        parity_here;
    logic [9:0]  slot_here;
    logic [63:0] entry_here;
    logic        last_here;
    logic [7:0]  batch_here;

    clock_gate u_write_gate (
      .clk      (clk),
      .enable   ((request & write_turn == 1'(side)) | reset),
      .scan_en  (scan_en),
      .gated_clk(write_clock)
    );

    always_ff @(posedge write_clock)
      if (issue & write_turn == 1'(side)) begin
        parity_here <= expected_parity;
        slot_here <= slot;
        entry_here <= {head_vertex, stay_total};
        last_here <= head_last;
        batch_here <= expected;
      end

    assign write_parity[side] = parity_here;
    assign write_slot[side*10 +: 10] = slot_here;
    assign write_entry[side*64 +: 64] = entry_here;
    assign write_last[side] = last_here;
    assign write_batch[side] = batch_here;
  end

  // batch count at the port
  // under bist_hold the port closes once it is between batches. a taken beat counts in the
  // next cycle, from the entry it went to, so the port pauses for a cycle after each beat
  // while bist_hold is high.
  logic [7:0] arrived_user;
  logic       arrived_last;
  logic       arrived_match;
  logic       in_batch;

  assign arrived_user = held_beat[~write_pointer][88:81];
  assign arrived_last = held_beat[~write_pointer][80];
  assign arrived_match = early & arrived_user == port_next;
  assign port_end = arrived_match & arrived_last;
  assign port_in_batch = arrived_match ? ~arrived_last : in_batch;

  // control
  logic [1:0] held_next;
  logic [1:0] write_valid_next;
  logic       ready_next;

  for (genvar entry = 0; entry < 2; entry++) begin : helds
    assign held_next[entry] = (held[entry] & ~(consume & read_pointer == 1'(entry)))
                            | (accept & write_pointer == 1'(entry));
  end

  for (genvar side = 0; side < 2; side++) begin : write_valids
    assign write_valid_next[side] = (issue & write_turn == 1'(side)) | (write_valid[side] & ~write_go[side]);
  end

  assign ready_next = ~(&held_next) & ~(bist_hold & accept) & ~(bist_hold & ~record_waiting & ~port_in_batch);

  logic control_clock;
  logic control_active;

  assign control_active = desc_tvalid | (|held) | ~desc_tready | (|write_valid) | bist_hold | bist_clear | early
                        | desc_discard;

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_active | reset | reset_early),
    .scan_en  (scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      held <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      write_valid <= '0;
      write_turn <= 1'b0;
      early <= 1'b0;
      desc_discard <= 1'b0;
    end else begin
      held <= held_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ consume;
      write_valid <= write_valid_next;
      write_turn <= write_turn ^ issue;
      early <= accept;
      desc_discard <= discard;
    end
  end

  // the port's ready is a flop of its own, low while the reset is; it takes the reset a cycle
  // ahead, so the first beat after the reset is taken
  always_ff @(posedge control_clock)
    desc_tready <= ~reset_early & (reset | ready_next);

  // a memory BIST run ends like a reset, with the restart batch expected
  always_ff @(posedge control_clock) begin
    if (reset | bist_clear) begin
      in_batch <= 1'b0;
      expected <= restart_batch;
      port_next <= restart_batch;
    end else begin
      in_batch <= port_in_batch;
      expected <= expected + 8'((issue | drop) & head_last);
      port_next <= port_next + 8'(port_end);
    end
  end

  assign expected_batch = expected;

  // table status per buffer; the gate opens while a write register holds a beat of the
  // buffer, the grants pick the update. Two beats written together in one buffer are of one batch.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
    logic        requested;
    logic [1:0]  written_side;
    logic        written;
    logic        freed;
    logic        status_clock;
    logic        busy_here;
    logic [10:0] count_here;
    logic        complete_here;
    logic [7:0]  batch_here;

    assign requested = |(write_valid & ~(write_parity ^ {2{1'(buffer)}}));
    assign written_side = write_go & ~(write_parity ^ {2{1'(buffer)}});
    assign written = |written_side;
    assign freed = bist_clear | (batch_done & batch_done_parity == 1'(buffer));

    clock_gate u_status_gate (
      .clk      (clk),
      .enable   (requested | freed | reset),
      .scan_en  (scan_en),
      .gated_clk(status_clock)
    );

    always_ff @(posedge status_clock) begin
      if (reset | freed) begin
        busy_here <= 1'b0;
        count_here <= 11'd0;
        complete_here <= 1'b0;
      end else if (written) begin
        busy_here <= 1'b1;
        count_here <= count_here + 11'(written_side[0]) + 11'(written_side[1]);
        complete_here <= |(written_side & write_last);
      end
    end

    always_ff @(posedge status_clock)
      if (written)
        batch_here <= written_side[0] ? write_batch[0] : write_batch[1];

    assign table_busy[buffer] = busy_here;
    assign table_count[buffer*11 +: 11] = count_here;
    assign table_complete[buffer] = complete_here;
    assign table_batch[buffer*8 +: 8] = batch_here;
  end

  // activity
  logic busy_clock;

  clock_gate u_busy_gate (
    .clk      (clk),
    .enable   ((|held) | accept | (|write_valid) | busy | reset),
    .scan_en  (scan_en),
    .gated_clk(busy_clock)
  );

  always_ff @(posedge busy_clock)
    busy <= ~reset & ((|held_next) | (|write_valid_next));

endmodule
