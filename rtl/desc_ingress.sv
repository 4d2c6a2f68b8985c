module desc_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] desc_tdata,
  input  logic [7:0]   desc_tuser,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic         desc_tlast,
  input  logic [7:0]   restart_batch,
  input  logic         bist_hold,
  input  logic         bist_clear,
  output logic         write_valid,
  output logic         write_parity,
  output logic [9:0]   write_slot,
  output logic [63:0]  write_entry,
  input  logic         write_ready,
  output logic [15:0]  table_batch,
  output logic [1:0]   table_busy,
  output logic [21:0]  table_count,
  output logic [1:0]   table_complete,
  input  logic         batch_done,
  input  logic         batch_done_parity,
  output logic         desc_discard,
  output logic         early,
  output logic         busy
);

  // beat as stored: {tuser, tlast, k, C, T'}
  localparam int BEAT_BITS = 73;

  logic                 accept;
  logic [BEAT_BITS-1:0] beat_in;
  logic [15:0]          total;
  logic [15:0]          degree_share;
  logic [15:0]          stay_total;

  assign accept = desc_tvalid & desc_tready;
  assign total = desc_tdata[79:64];
  assign degree_share = desc_tdata[63:48];
  assign stay_total = degree_share > total ? 16'd0 : total - degree_share;
  assign beat_in = {desc_tuser, desc_tlast, desc_tdata[105:80], desc_tdata[127:106], stay_total};

  // two-entry buffer with the ready from a flop; an entry loads on accept alone, so the
  // table's write grant, which follows the gain-stage reads late in the cycle, reaches
  // register inputs only and no clock gate.
  logic [1:0]                held;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0][BEAT_BITS-1:0] held_beat;

  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic                 entry_clock;
    logic [BEAT_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   ((accept & write_pointer == 1'(entry)) | reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= beat_in;

    assign held_beat[entry] = stored;
  end

  // the beat at the head
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic [7:0]           head_user;
  logic                 head_last;

  assign head_valid = held[read_pointer];
  assign head_beat = held_beat[read_pointer];
  assign head_user = head_beat[72:65];
  assign head_last = head_beat[64];

  // table write of the head beat
  logic        expected_parity;
  logic [7:0]  expected;
  logic        in_sequence;
  logic        buffer_open;
  logic        write_go;
  logic        discard;
  logic        consume;
  logic [7:0]  batch_of_parity;
  logic [9:0]  slot_of_parity;

  assign expected_parity = expected[0];
  assign in_sequence = head_user == expected;
  assign batch_of_parity = expected_parity ? table_batch[15:8] : table_batch[7:0];
  assign slot_of_parity = expected_parity ? table_count[20:11] : table_count[9:0];
  assign buffer_open = ~table_busy[expected_parity] | (batch_of_parity == expected & ~table_complete[expected_parity]);

  assign write_valid = head_valid & in_sequence & buffer_open;
  assign write_parity = expected_parity;
  assign write_slot = slot_of_parity;
  assign write_entry = head_beat[63:0];

  assign write_go = write_valid & write_ready;
  assign discard = head_valid & ~in_sequence;
  assign consume = write_go | discard;

  // the port's own count of batches, ahead of the buffer, decides where a batch ends, and
  // bist_hold closes the port once it is between batches
  logic [7:0] port_next;
  logic       in_batch;
  logic       port_match;
  logic       in_batch_next;
  logic [1:0] held_next;

  assign port_match = accept & desc_tuser == port_next;
  assign in_batch_next = port_match ? ~desc_tlast : in_batch;

  for (genvar entry = 0; entry < 2; entry++) begin : helds
    assign held_next[entry] = (held[entry] & ~(consume & read_pointer == 1'(entry)))
                            | (accept & write_pointer == 1'(entry));
  end

  logic control_clock;
  logic ready_q;
  logic control_active;

  assign control_active = desc_tvalid | (|held) | ~ready_q | bist_hold | bist_clear | early | desc_discard;

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_active | reset),
    .scan_en  (scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      held <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b1;
      early <= 1'b0;
      desc_discard <= 1'b0;
    end else begin
      held <= held_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ consume;
      ready_q <= ~(&held_next) & ~(bist_hold & ~in_batch_next);
      early <= accept;
      desc_discard <= discard;
    end
  end

  // a memory BIST run ends like a reset, with the restart batch expected
  always_ff @(posedge control_clock) begin
    if (reset | bist_clear) begin
      in_batch <= 1'b0;
      expected <= restart_batch;
      port_next <= restart_batch;
    end else begin
      in_batch <= in_batch_next;
      expected <= expected + 8'(write_go & head_last);
      port_next <= port_next + 8'(port_match & desc_tlast);
    end
  end

  // the ready flop stays high through the reset, so the first beat after it is taken
  assign desc_tready = ready_q & ~reset;

  // table status per buffer; the gate opens on a write request, the grant picks the update
  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
    logic        requested;
    logic        written;
    logic        freed;
    logic        status_clock;
    logic        busy_here;
    logic [10:0] count_here;
    logic        complete_here;
    logic [7:0]  batch_here;

    assign requested = write_valid & expected_parity == 1'(buffer);
    assign written = write_go & expected_parity == 1'(buffer);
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
        count_here <= count_here + 11'd1;
        complete_here <= head_last;
      end
    end

    always_ff @(posedge status_clock)
      if (written)
        batch_here <= expected;

    assign table_busy[buffer] = busy_here;
    assign table_count[buffer*11 +: 11] = count_here;
    assign table_complete[buffer] = complete_here;
    assign table_batch[buffer*8 +: 8] = batch_here;
  end

  // activity
  logic busy_clock;

  clock_gate u_busy_gate (
    .clk      (clk),
    .enable   ((|held) | accept | busy | reset),
    .scan_en  (scan_en),
    .gated_clk(busy_clock)
  );

  always_ff @(posedge busy_clock)
    busy <= ~reset & (|held_next);

endmodule
