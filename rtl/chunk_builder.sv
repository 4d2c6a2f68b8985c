module chunk_builder #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   hold,

  input  logic                   beat_valid,
  input  logic [511:0]           beat_records,
  input  logic [7:0]             beat_keep,
  input  logic                   beat_last,
  input  logic                   beat_parity,
  output logic                   beat_take,

  output logic                   chunk_valid,
  output logic [21:0]            chunk_side,
  output logic [LANES*76-1:0]    chunk_lanes,

  input  logic                   spill_idle,
  input  logic                   piece_ready,
  output logic                   hub_start,
  output logic [9:0]             hub_slot,
  output logic                   hub_parity,
  output logic                   piece_issued,
  input  logic                   spill_offer_valid,
  input  logic [21:0]            spill_offer_side,
  input  logic [LANES*76-1:0]    spill_offer_lanes,
  output logic                   spill_offer_taken,

  output logic                   builder_busy,
  output logic                   free_chunk_event,
  output logic                   spill_chunk_event
);

  localparam int RING = 32;
  localparam int SETS = RING / LANES;

  // ring of records; the window is the LANES entries from the head
  logic [RING-1:0] window_q;
  logic [RING-1:0] occupied_q;
  logic [RING-1:0] known_q;
  logic [RING-1:0] vertex_end_q;
  logic [RING-1:0] batch_end_q;
  logic [64:0]     entry_q [RING];
  logic [RING-1:0] tail_window_q;
  logic [2:0]      shift_q;
  logic            open_record_q;
  logic [9:0]      last_slot_q;
  logic            eob_pending_q;
  logic            eob_parity_q;
  logic            hub_open_q;
  logic [9:0]      hub_slot_q;
  logic            hub_parity_q;
  logic            busy_q;
  logic            free_q;
  logic            taken_q;

  // window scan
  logic [RING-1:0] head;
  logic [RING-1:0] end_seen;
  logic [RING-1:0] batch_seen;
  logic [RING-1:0] settled;
  logic [RING-1:0] upto_last_end;
  logic [RING-1:0] upto_first_end;
  logic [RING-1:0] upto_batch_end;

  for (genvar e = 0; e < RING; e++) begin : g_scan
    assign head[e] = window_q[e] & ~window_q[(e + RING - 1) % RING];
    assign end_seen[e] = window_q[e] & occupied_q[e] & known_q[e] & vertex_end_q[e];
    assign batch_seen[e] = window_q[e] & occupied_q[e] & batch_end_q[e];
    assign settled[e] = ~window_q[e] | (occupied_q[e] & known_q[e]);
  end

  // entries of a window never lie more than LANES-1 apart, so "later in the
  // window" is the next LANES-1 entries and no head-relative priority is needed
  for (genvar e = 0; e < RING; e++) begin : g_cut
    logic end_later;
    logic end_earlier;
    logic batch_earlier;

    always_comb begin
      end_later = 1'b0;
      end_earlier = 1'b0;
      batch_earlier = 1'b0;
      for (int k = 1; k < LANES; k++) begin
        end_later = end_later | end_seen[(e + k) % RING];
        end_earlier = end_earlier | end_seen[(e + RING - k) % RING];
        batch_earlier = batch_earlier | batch_seen[(e + RING - k) % RING];
      end
    end

    assign upto_last_end[e] = window_q[e] & (end_seen[e] | end_later);
    assign upto_first_end[e] = window_q[e] & ~end_earlier;
    assign upto_batch_end[e] = window_q[e] & ~batch_earlier;
  end

  // issue decision
  logic window_full;
  logic any_end;
  logic any_batch_end;
  logic ring_empty;
  logic send_eob;
  logic normal;
  logic in_hub;
  logic fresh_batch_end;
  logic fresh_vertex_end;
  logic first_piece;
  logic middle_piece;
  logic last_piece;
  logic fresh;
  logic piece;
  logic issue;
  logic go;
  logic [RING-1:0] issued;
  logic [RING-1:0] freed;

  assign window_full = &settled;
  assign any_end = |end_seen;
  assign any_batch_end = |batch_seen;
  assign ring_empty = ~|occupied_q;

  // the choice is made without hold, which only gates the chunk's valid and
  // the state update, so the late hold never reaches the lanes
  assign send_eob = eob_pending_q;
  assign normal = ~eob_pending_q & ~hub_open_q;
  assign in_hub = ~eob_pending_q & hub_open_q;
  assign go = ~hold;
  assign fresh_batch_end = normal & any_batch_end;
  assign fresh_vertex_end = normal & ~any_batch_end & window_full & any_end;
  assign first_piece = normal & ~any_batch_end & window_full & ~any_end & spill_idle & piece_ready;
  assign middle_piece = in_hub & ~any_end & window_full & piece_ready;
  assign last_piece = in_hub & any_end & piece_ready;
  assign fresh = fresh_batch_end | fresh_vertex_end;
  assign piece = first_piece | middle_piece | last_piece;
  assign issue = send_eob | fresh | piece;

  assign issued = ({RING{fresh_batch_end}} & upto_batch_end)
                | ({RING{fresh_vertex_end}} & upto_last_end)
                | ({RING{last_piece}} & upto_first_end)
                | ({RING{first_piece | middle_piece}} & window_q);
  assign freed = {RING{go}} & issued;

  // ring lanes: window entry e goes to lane e mod LANES
  logic [LANES*76-1:0] ring_lanes;
  logic [9:0]          lane_slot;
  logic                head_parity;

  for (genvar l = 0; l < LANES; l++) begin : g_ring_lane
    always_comb begin
      ring_lanes[76*l +: 76] = '0;
      for (int s = 0; s < SETS; s++) begin
        if (issued[l + s*LANES]) begin
          ring_lanes[76*l +: 76] = ring_lanes[76*l +: 76]
                                 | {1'b1, entry_q[l + s*LANES][64:32], 10'd0, entry_q[l + s*LANES][31:0]};
        end
      end
    end
  end

  assign lane_slot = ring_lanes[73:64];

  always_comb begin
    head_parity = 1'b0;
    for (int e = 0; e < RING; e++) begin
      head_parity = head_parity | (head[e] & entry_q[e][64]);
    end
  end

  // chunk out
  logic offer_pick;
  logic take_offer;
  logic piece_parity;
  logic [9:0] piece_slot;

  assign offer_pick = ~issue & spill_offer_valid;
  assign take_offer = go & offer_pick;
  assign piece_parity = hub_open_q ? hub_parity_q : head_parity;
  assign piece_slot = hub_open_q ? hub_slot_q : lane_slot;

  assign chunk_valid = go & (issue | spill_offer_valid);
  assign chunk_side = ({22{offer_pick}} & spill_offer_side)
                    | ({22{send_eob}} & {2'd0, 1'b1, 1'b0, eob_parity_q, 10'd0, 7'd0})
                    | ({22{fresh}} & {2'd0, 1'b0, 1'b0, head_parity, 10'd0, 7'd0})
                    | ({22{piece}} & {2'd1, last_piece, 1'b0, piece_parity, piece_slot, 7'd0});

  for (genvar l = 0; l < LANES; l++) begin : g_out_lane
    logic lane_pick;
    assign lane_pick = offer_pick & spill_offer_lanes[76*l + 75];
    assign chunk_lanes[76*l +: 76] = ring_lanes[76*l +: 76]
                                   | ({76{lane_pick}} & spill_offer_lanes[76*l +: 76]);
  end

  assign spill_offer_taken = take_offer;
  assign hub_start = go & first_piece;
  assign hub_slot = lane_slot;
  assign hub_parity = head_parity;
  assign piece_issued = go & piece;

  // incoming beat
  logic [63:0] beat_record [8];
  logic [9:0]  beat_slot [8];
  logic [7:0]  follows;
  logic [7:0]  new_known;
  logic [7:0]  new_end;
  logic [7:0]  new_batch_end;
  logic [3:0]  beat_count;
  logic [9:0]  beat_last_slot;

  always_comb begin
    beat_count = '0;
    beat_last_slot = '0;
    for (int i = 0; i < 8; i++) begin
      beat_record[i] = beat_records[64*i +: 64];
      beat_slot[i] = beat_records[64*i + 54 +: 10];
      beat_count = beat_count + {3'd0, beat_keep[i]};
    end
    for (int i = 0; i < 8; i++) begin
      follows[i] = (i < 7) ? beat_keep[(i + 1) % 8] : 1'b0;
      new_known[i] = follows[i] | beat_last;
      new_end[i] = follows[i] ? (beat_slot[i] != beat_slot[(i + 1) % 8]) : beat_last;
      new_batch_end[i] = ~follows[i] & beat_last;
      if (beat_keep[i] & ~follows[i]) begin
        beat_last_slot = beat_last_slot | beat_slot[i];
      end
    end
  end

  // rotate the beat by tail mod 8 so that a partial last beat leaves no hole
  logic [67:0] rotate_in [8];
  logic [67:0] rotate_1 [8];
  logic [67:0] rotate_2 [8];
  logic [67:0] rotated [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rotate_in[i] = {beat_keep[i], new_known[i], new_end[i], new_batch_end[i], beat_record[i]};
    end
    for (int i = 0; i < 8; i++) begin
      rotate_1[i] = shift_q[0] ? rotate_in[(i + 7) % 8] : rotate_in[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotate_2[i] = shift_q[1] ? rotate_1[(i + 6) % 8] : rotate_1[i];
    end
    for (int i = 0; i < 8; i++) begin
      rotated[i] = shift_q[2] ? rotate_2[(i + 4) % 8] : rotate_2[i];
    end
  end

  // room for the beat: entry tail+7 free now or freed by this cycle's chunk;
  // the freeing test runs beside the issue mask, not behind it
  logic [RING-1:0] write_window;
  logic [RING-1:0] seventh;
  logic [RING-1:0] previous;
  logic            seventh_busy;
  logic            seventh_freed;
  logic            room;
  logic            has_records;
  logic            take_records;
  logic            take_empty;
  logic            empty_batch;
  logic            close_open;
  logic            close_end;

  for (genvar e = 0; e < RING; e++) begin : g_tail
    assign write_window[e] = tail_window_q[e] & rotated[e % 8][67];
    assign seventh[e] = tail_window_q[e] & ~tail_window_q[(e + 1) % RING];
    assign previous[e] = tail_window_q[(e + 1) % RING] & ~tail_window_q[e];
  end

  assign seventh_busy = |(seventh & occupied_q);
  assign seventh_freed = first_piece | middle_piece
                       | (fresh_batch_end & |(seventh & upto_batch_end))
                       | (fresh_vertex_end & |(seventh & upto_last_end))
                       | (last_piece & |(seventh & upto_first_end));
  assign room = ~seventh_busy | seventh_freed;
  assign has_records = beat_keep[0];
  assign take_records = beat_valid & ~hold & has_records & room;
  assign take_empty = beat_valid & ~hold & ~has_records
                    & (~beat_last | open_record_q | (ring_empty & ~eob_pending_q & ~hub_open_q));
  assign beat_take = take_records | take_empty;
  assign empty_batch = take_empty & beat_last & ~open_record_q;
  assign close_open = open_record_q & (take_records | (take_empty & beat_last));
  assign close_end = ~has_records | (last_slot_q != beat_slot[0]);

  // next state
  logic [RING-1:0] write;
  logic [RING-1:0] finish;
  logic [RING-1:0] window_d;
  logic [RING-1:0] occupied_d;
  logic [RING-1:0] known_d;
  logic [RING-1:0] vertex_end_d;
  logic [RING-1:0] batch_end_d;
  logic            eob_from_chunk;
  logic            eob_pending_d;
  logic            eob_parity_d;
  logic            hub_open_d;

  for (genvar e = 0; e < RING; e++) begin : g_next
    assign write[e] = take_records & write_window[e];
    assign finish[e] = close_open & previous[e];
    assign window_d[e] = (window_q[e] & ~freed[e]) | freed[(e + RING - LANES) % RING];
    assign occupied_d[e] = write[e] | (occupied_q[e] & ~freed[e]);
    assign known_d[e] = write[e] ? rotated[e % 8][66] : (known_q[e] | finish[e]);
    assign vertex_end_d[e] = write[e] ? rotated[e % 8][65] : (finish[e] ? close_end : vertex_end_q[e]);
    assign batch_end_d[e] = write[e] ? rotated[e % 8][64] : (finish[e] ? ~has_records : batch_end_q[e]);
  end

  assign eob_from_chunk = go & (fresh_batch_end | (last_piece & |(upto_first_end & batch_seen)));
  assign eob_pending_d = eob_from_chunk | empty_batch | (eob_pending_q & ~(go & send_eob));
  assign eob_parity_d = ~eob_from_chunk ? (empty_batch ? beat_parity : eob_parity_q)
                      : hub_open_q ? hub_parity_q
                      : head_parity;
  assign hub_open_d = (go & first_piece) | (hub_open_q & ~(go & last_piece));

  // the eight entries from the tail move on by the record count
  logic [RING-1:0] tail_window_d;
  logic [RING-1:0] tail_window_moved;

  always_comb begin
    tail_window_moved = '0;
    for (int n = 1; n <= 8; n++) begin
      if (beat_keep[n - 1] & ((n == 8) | ~beat_keep[n % 8])) begin
        tail_window_moved = tail_window_moved | (tail_window_q << n) | (tail_window_q >> (RING - n));
      end
    end
  end

  assign tail_window_d = take_records ? tail_window_moved : tail_window_q;

  // control bank
  logic control_clk;
  logic control_enable;

  assign control_enable = beat_valid | ~ring_empty | eob_pending_q | hub_open_q | busy_q | reset;

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (control_enable),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      window_q <= RING'((64'd1 << LANES) - 64'd1);
      occupied_q <= '0;
      known_q <= '0;
      vertex_end_q <= '0;
      batch_end_q <= '0;
      tail_window_q <= 32'h0000_00ff;
      shift_q <= '0;
      open_record_q <= 1'b0;
      last_slot_q <= '0;
      eob_pending_q <= 1'b0;
      eob_parity_q <= 1'b0;
      hub_open_q <= 1'b0;
      hub_slot_q <= '0;
      hub_parity_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      window_q <= window_d;
      occupied_q <= occupied_d;
      known_q <= known_d;
      vertex_end_q <= vertex_end_d;
      batch_end_q <= batch_end_d;
      if (take_records) begin
        shift_q <= shift_q + 3'(beat_count);
        last_slot_q <= beat_last_slot;
      end
      if (take_records) begin
        open_record_q <= ~beat_last;
      end else if (take_empty & beat_last) begin
        open_record_q <= 1'b0;
      end
      eob_pending_q <= eob_pending_d;
      eob_parity_q <= eob_parity_d;
      hub_open_q <= hub_open_d;
      if (go & first_piece) begin
        hub_slot_q <= lane_slot;
        hub_parity_q <= head_parity;
      end
      tail_window_q <= tail_window_d;
      busy_q <= ~ring_empty | beat_valid | eob_pending_q | hub_open_q;
    end
  end

  // record entries, one gate each
  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (write[e] | reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [64:0] value_q;

    always_ff @(posedge entry_clk) begin
      value_q <= {beat_parity, rotated[e % 8][63:0]};
    end

    assign entry_q[e] = value_q;
  end

  // events
  logic event_clk;
  logic free_now;

  assign free_now = go & ~issue;

  clock_gate u_event_gate (
    .clk      (clk),
    .enable   (free_now | free_q | taken_q | reset),
    .scan_en  (scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      free_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      free_q <= free_now;
      taken_q <= take_offer;
    end
  end

  assign builder_busy = busy_q;
  assign free_chunk_event = free_q;
  assign spill_chunk_event = taken_q;

endmodule
