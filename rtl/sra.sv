module sra (
  input  logic         clk,
  input  logic         csr_clk_en,
  input  logic         rst_n,
  input  logic         csr_rst_n,

  input  logic [511:0] rec_tdata,
  input  logic [63:0]  rec_tkeep,
  input  logic [7:0]   rec_tuser,
  input  logic         rec_tvalid,
  output logic         rec_tready,
  input  logic         rec_tlast,

  input  logic [127:0] desc_tdata,
  input  logic [7:0]   desc_tuser,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic         desc_tlast,

  output logic [255:0] res_tdata,
  output logic [31:0]  res_tkeep,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,

  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         csr_irq,

  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int LANES = 16;
  localparam int GAIN_LANES = 8;

  // core clock and reset
  logic core_reset;
  logic core_reset_early;

  reset_pipe u_core_reset (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (core_reset)
  );

  // the reset a cycle ahead, for the flops that drive output ports, so that a port is low exactly
  // while core_reset is high and no logic stands behind the flop
  reset_pipe #(
    .STAGES(2)
  ) u_core_reset_early (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (core_reset_early)
  );

  // register clock
  // csr_clk_en is sampled without reset, so that csr_clk runs through both resets
  logic csr_clk_en_q;
  logic csr_clk;
  logic csr_reset;

  always_ff @(posedge clk)
    csr_clk_en_q <= csr_clk_en;

  clock_gate u_csr_clock (
    .clk      (clk),
    .enable   (csr_clk_en_q),
    .scan_en  (scan_en),
    .gated_clk(csr_clk)
  );

  reset_pipe u_csr_reset (
    .clk       (csr_clk),
    .reset_n_in(csr_rst_n),
    .reset     (csr_reset)
  );

  // register reset a cycle ahead, for the port flops
  logic csr_reset_early;

  reset_pipe #(
    .STAGES(2)
  ) u_csr_reset_early (
    .clk       (csr_clk),
    .reset_n_in(csr_rst_n),
    .reset     (csr_reset_early)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // unit nets
  logic [7:0]             restart_batch;
  logic                   bist_hold;
  logic                   bist_clear;
  logic                   stall_q;

  logic                   record_waiting;

  logic                   beat_valid;
  logic [511:0]           beat_records;
  logic [7:0]             beat_keep;
  logic                   beat_last;
  logic                   beat_parity;
  logic                   beat_take;
  logic                   record_active;
  logic                   record_open;
  logic [7:0]             record_expected;
  logic [3:0]             records_event;
  logic                   record_discard_event;

  logic [1:0]             write_valid;
  logic [1:0]             write_parity;
  logic [19:0]            write_slot;
  logic [127:0]           write_entry;
  logic [1:0]             write_ready;
  logic [15:0]            table_batch;
  logic [1:0]             table_busy;
  logic [21:0]            table_count;
  logic [1:0]             table_complete;
  logic                   batch_done;
  logic                   batch_done_parity;
  logic                   descriptor_discard_event;
  logic                   descriptor_early;
  logic [7:0]             descriptor_next;
  logic                   descriptor_end;
  logic                   descriptor_in_batch;
  logic [7:0]             descriptor_expected;
  logic                   descriptor_drop;
  logic                   descriptor_busy;

  logic                   chunk_valid;
  logic [21:0]            chunk_side;
  logic [LANES*76-1:0]    chunk_lanes;
  logic                   spill_idle;
  logic                   piece_ready;
  logic                   hub_start;
  logic [9:0]             hub_slot;
  logic                   hub_parity;
  logic                   piece_issued;
  logic                   spill_offer_valid;
  logic [21:0]            spill_offer_side;
  logic [LANES*76-1:0]    spill_offer_lanes;
  logic                   spill_offer_taken;
  logic                   builder_busy;
  logic                   free_chunk_event;
  logic                   spill_chunk_event;

  logic                   sorted_valid;
  logic [21:0]            sorted_side;
  logic [LANES*76-1:0]    sorted_lanes;

  logic                   red_valid;
  logic [21:0]            red_side;
  logic [LANES*76-1:0]    red_lanes;
  logic [LANES-1:0]       red_vertex_last;

  logic                   landing_full;
  logic                   spilled_event;
  logic                   overflow_event;

  logic                   queue_full;
  logic [GAIN_LANES-1:0]  group_valid;
  logic [GAIN_LANES*78-1:0] group_entry;
  logic                   group_batch_end;
  logic [7:0]             read_enable;
  logic [7:0]             read_parity;
  logic [55:0]            read_address;
  logic [511:0]           read_entry;
  logic                   queue_busy;
  logic                   table_write_busy;

  logic                   gain_stall;
  logic [GAIN_LANES-1:0]  lane_valid;
  logic [GAIN_LANES-1:0]  lane_marker;
  logic [3:0]             batch_end_stages;
  logic [GAIN_LANES-1:0]  lane_drain;
  logic [GAIN_LANES-1:0]  lane_vertex_last;
  logic [GAIN_LANES-1:0]  lane_parity;
  logic [GAIN_LANES*10-1:0] lane_slot;
  logic [GAIN_LANES*22-1:0] lane_community;
  logic [GAIN_LANES-1:0]  lane_own;
  logic [GAIN_LANES*27-1:0] lane_gain;
  logic [GAIN_LANES*27-1:0] lane_stay;
  logic [GAIN_LANES-1:0]  lane_busy;
  logic                   best_busy;

  logic                   result_ready;
  logic [3:0]             result_valid;
  logic [255:0]           result_data;
  logic [3:0]             result_last;
  logic                   batch_sent;
  logic                   batch_sent_parity;
  logic [2:0]             results_sent;
  logic                   packer_busy;

  logic                   bist_enable;
  logic                   bist_write;
  logic [7:0]             bist_address;
  logic                   bist_data;
  logic                   bist_data_expected;
  logic                   table_bist_access;
  logic                   table_bist_check;
  logic                   spill_bist_access;
  logic                   spill_bist_check;
  logic [15:0]            table_mismatch;
  logic [3:0]             spill_mismatch;
  logic                   bist_start;
  logic                   bist_end;
  logic [19:0]            bist_fail_flags;

  logic                   count_clear_request;
  logic                   bist_start_request;
  logic [4:0]             status_clear_request;
  logic [4:0]             status;
  logic [19:0]            bist_result;
  logic [319:0]           counters;

  // occupancy of the sorter and reducer pipelines
  // every stage of both moves together whenever hold is low and its clock runs, so a chunk count per
  // region is exact. a chunk counts in when the sorter's input register takes it, and out when the
  // region's last stage is overwritten.
  logic       sorter_enable;
  logic       reducer_enable;
  logic [3:0] sorter_count_q;
  logic [1:0] reducer_count_q;
  logic       sorter_occupied;
  logic       reducer_occupied;
  logic       sorter_in;
  logic       sorter_out;
  logic       reducer_out;

  assign sorter_occupied = sorter_count_q != 4'd0;
  assign reducer_occupied = reducer_count_q != 2'd0;
  assign sorter_in = chunk_valid & ~stall_q & sorter_enable;
  assign sorter_out = sorted_valid & ~stall_q & sorter_enable;
  assign reducer_out = red_valid & ~stall_q & reducer_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sorter_count_q <= '0;
      reducer_count_q <= '0;
    end else begin
      sorter_count_q <= sorter_count_q + 4'(sorter_in) - 4'(sorter_out);
      reducer_count_q <= reducer_count_q + 2'(sorter_out) - 2'(reducer_out);
    end
  end

  // a spilled vertex keeps the spill region and the sorter clocked from its first piece to its drain end
  logic spill_active;

  assign spill_active = ~spill_idle | spill_offer_valid;

  // root clock gates
  logic sorter_clk;
  logic reducer_clk;
  logic spill_clk;
  logic gain_clk;

  assign sorter_enable = record_active | builder_busy | spill_active | sorter_occupied | core_reset;
  assign reducer_enable = record_active | sorter_occupied | reducer_occupied | core_reset;

  clock_gate u_sorter_clock (
    .clk      (clk),
    .enable   (sorter_enable),
    .scan_en  (scan_en),
    .gated_clk(sorter_clk)
  );

  clock_gate u_reducer_clock (
    .clk      (clk),
    .enable   (reducer_enable),
    .scan_en  (scan_en),
    .gated_clk(reducer_clk)
  );

  // the memory BIST reaches the spill macros through this gate too
  clock_gate u_spill_clock (
    .clk      (clk),
    .enable   (record_active | builder_busy | reducer_occupied | spill_active | bist_enable | core_reset),
    .scan_en  (scan_en),
    .gated_clk(spill_clk)
  );

  // res_tready only stalls the gain stage, it never opens its clock
  clock_gate u_gain_clock (
    .clk      (clk),
    .enable   (descriptor_early | queue_busy | (|lane_busy) | best_busy | packer_busy | core_reset),
    .scan_en  (scan_en),
    .gated_clk(gain_clk)
  );

  // queue stall, registered
  always_ff @(posedge clk)
    stall_q <= ~core_reset & queue_full;

  // ingress
  rec_ingress u_rec_ingress (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .rec_tdata     (rec_tdata),
    .rec_tkeep     (rec_tkeep),
    .rec_tuser     (rec_tuser),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tlast     (rec_tlast),
    .restart_batch (restart_batch),
    .bist_hold     (bist_hold),
    .bist_clear    (bist_clear),
    .table_batch   (table_batch),
    .table_busy    (table_busy),
    .table_count   (table_count),
    .table_complete(table_complete),
    .beat_valid    (beat_valid),
    .beat_records  (beat_records),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_parity   (beat_parity),
    .beat_take     (beat_take),
    .rec_active    (record_active),
    .rec_open      (record_open),
    .rec_expected  (record_expected),
    .records_event (records_event),
    .discard_event (record_discard_event)
  );

  desc_ingress u_desc_ingress (
    .clk              (clk),
    .reset            (core_reset),
    .reset_early      (core_reset_early),
    .scan_en          (scan_en),
    .desc_tdata       (desc_tdata),
    .desc_tuser       (desc_tuser),
    .desc_tvalid      (desc_tvalid),
    .desc_tready      (desc_tready),
    .desc_tlast       (desc_tlast),
    .restart_batch    (restart_batch),
    .bist_hold        (bist_hold),
    .record_waiting   (record_waiting),
    .drop_expected    (descriptor_drop),
    .bist_clear       (bist_clear),
    .write_valid      (write_valid),
    .write_parity     (write_parity),
    .write_slot       (write_slot),
    .write_entry      (write_entry),
    .write_ready      (write_ready),
    .table_batch      (table_batch),
    .table_busy       (table_busy),
    .table_count      (table_count),
    .table_complete   (table_complete),
    .batch_done       (batch_done),
    .batch_done_parity(batch_done_parity),
    .desc_discard     (descriptor_discard_event),
    .early            (descriptor_early),
    .port_next        (descriptor_next),
    .port_end         (descriptor_end),
    .port_in_batch    (descriptor_in_batch),
    .expected_batch   (descriptor_expected),
    .busy             (descriptor_busy)
  );

  vertex_table u_vertex_table (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_parity      (write_parity),
    .write_slot        (write_slot),
    .write_entry       (write_entry),
    .write_ready       (write_ready),
    .read_enable       (read_enable),
    .read_parity       (read_parity),
    .read_address      (read_address),
    .read_entry        (read_entry),
    .bist_enable       (bist_enable),
    .bist_access       (table_bist_access),
    .bist_write        (bist_write),
    .bist_address      (bist_address[6:0]),
    .bist_data         (bist_data),
    .bist_check        (table_bist_check),
    .bist_data_expected(bist_data_expected),
    .bist_mismatch     (table_mismatch),
    .busy              (table_write_busy)
  );

  // chunk path
  chunk_builder #(
    .LANES(LANES)
  ) u_chunk_builder (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .hold             (stall_q),
    .beat_valid       (beat_valid),
    .beat_records     (beat_records),
    .beat_keep        (beat_keep),
    .beat_last        (beat_last),
    .beat_parity      (beat_parity),
    .beat_take        (beat_take),
    .chunk_valid      (chunk_valid),
    .chunk_side       (chunk_side),
    .chunk_lanes      (chunk_lanes),
    .spill_idle       (spill_idle),
    .piece_ready      (piece_ready),
    .hub_start        (hub_start),
    .hub_slot         (hub_slot),
    .hub_parity       (hub_parity),
    .piece_issued     (piece_issued),
    .spill_offer_valid(spill_offer_valid),
    .spill_offer_side (spill_offer_side),
    .spill_offer_lanes(spill_offer_lanes),
    .spill_offer_taken(spill_offer_taken),
    .builder_busy     (builder_busy),
    .free_chunk_event (free_chunk_event),
    .spill_chunk_event(spill_chunk_event)
  );

  bitonic_sorter #(
    .LANES(LANES)
  ) u_sorter (
    .clk         (sorter_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .hold        (stall_q),
    .chunk_valid (chunk_valid),
    .chunk_side  (chunk_side),
    .chunk_lanes (chunk_lanes),
    .sorted_valid(sorted_valid),
    .sorted_side (sorted_side),
    .sorted_lanes(sorted_lanes)
  );

  segment_reducer #(
    .LANES(LANES)
  ) u_reducer (
    .clk            (reducer_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .hold           (stall_q),
    .sorted_valid   (sorted_valid),
    .sorted_side    (sorted_side),
    .sorted_lanes   (sorted_lanes),
    .red_valid      (red_valid),
    .red_side       (red_side),
    .red_lanes      (red_lanes),
    .red_vertex_last(red_vertex_last)
  );

  spill_manager #(
    .LANES(LANES)
  ) u_spill_manager (
    .clk               (spill_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .hold              (stall_q),
    .spill_idle        (spill_idle),
    .piece_ready       (piece_ready),
    .hub_start         (hub_start),
    .hub_slot          (hub_slot),
    .hub_parity        (hub_parity),
    .piece_issued      (piece_issued),
    .builder_busy      (builder_busy),
    .spill_offer_valid (spill_offer_valid),
    .spill_offer_side  (spill_offer_side),
    .spill_offer_lanes (spill_offer_lanes),
    .spill_offer_taken (spill_offer_taken),
    .red_valid         (red_valid),
    .red_side          (red_side),
    .red_lanes         (red_lanes),
    .landing_full      (landing_full),
    .spilled_event     (spilled_event),
    .overflow_event    (overflow_event),
    .bist_enable       (bist_enable),
    .bist_access       (spill_bist_access),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_check        (spill_bist_check),
    .bist_data_expected(bist_data_expected),
    .bist_mismatch     (spill_mismatch)
  );

  // gain stage and results
  candidate_queue #(
    .LANES(LANES)
  ) u_candidate_queue (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .hold           (stall_q),
    .red_valid      (red_valid),
    .red_side       (red_side),
    .red_lanes      (red_lanes),
    .red_vertex_last(red_vertex_last),
    .queue_full     (queue_full),
    .stall          (gain_stall),
    .group_valid    (group_valid),
    .group_entry    (group_entry),
    .group_batch_end(group_batch_end),
    .read_enable    (read_enable),
    .read_parity    (read_parity),
    .read_address   (read_address),
    .busy           (queue_busy)
  );

  for (genvar lane = 0; lane < GAIN_LANES; lane++) begin : gain_lanes
    gain_lane u_gain_lane (
      .clk            (gain_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .stall          (gain_stall),
      .in_valid       (group_valid[lane]),
      .in_entry       (group_entry[lane*78 +: 78]),
      .read_entry     (read_entry),
      .out_valid      (lane_valid[lane]),
      .out_marker     (lane_marker[lane]),
      .out_drain      (lane_drain[lane]),
      .out_vertex_last(lane_vertex_last[lane]),
      .out_parity     (lane_parity[lane]),
      .out_slot       (lane_slot[lane*10 +: 10]),
      .out_community  (lane_community[lane*22 +: 22]),
      .out_own        (lane_own[lane]),
      .out_gain       (lane_gain[lane*27 +: 27]),
      .out_stay       (lane_stay[lane*27 +: 27]),
      .busy           (lane_busy[lane])
    );
  end

  // the end of batch carried by a group's last entry keeps pace with the gain lanes' four stages
  logic batch_end_clock;

  clock_gate u_batch_end_gate (
    .clk      (gain_clk),
    .enable   (~gain_stall | core_reset),
    .scan_en  (scan_en),
    .gated_clk(batch_end_clock)
  );

  always_ff @(posedge batch_end_clock)
    batch_end_stages <= core_reset ? 4'd0 : {batch_end_stages[2:0], group_batch_end & (|group_valid)};

  vertex_best u_vertex_best (
    .clk              (gain_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lane_valid       (lane_valid),
    .lane_marker      (lane_marker),
    .batch_end        (batch_end_stages[3]),
    .lane_drain       (lane_drain),
    .lane_vertex_last (lane_vertex_last),
    .first_parity     (lane_parity[0]),
    .lane_slot        (lane_slot),
    .lane_community   (lane_community),
    .lane_own         (lane_own),
    .lane_gain        (lane_gain),
    .lane_stay        (lane_stay),
    .stall            (gain_stall),
    .table_batch      (table_batch),
    .table_busy       (table_busy),
    .table_count      (table_count),
    .table_complete   (table_complete),
    .batch_done       (batch_done),
    .batch_done_parity(batch_done_parity),
    .result_ready     (result_ready),
    .batch_sent       (batch_sent),
    .batch_sent_parity(batch_sent_parity),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_last      (result_last),
    .busy             (best_busy)
  );

  result_packer u_result_packer (
    .clk              (gain_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .result_last      (result_last),
    .result_ready     (result_ready),
    .res_tdata        (res_tdata),
    .res_tkeep        (res_tkeep),
    .res_tvalid       (res_tvalid),
    .res_tready       (res_tready),
    .res_tlast        (res_tlast),
    .batch_sent       (batch_sent),
    .batch_sent_parity(batch_sent_parity),
    .results_sent     (results_sent),
    .busy             (packer_busy)
  );

  // ingress closing for the memory BIST
  // each port closes at the end of its batch, but the descriptor port stays open while the record port
  // has begun a batch whose descriptors are still to come, which would otherwise never close. the record
  // port's batch numbers are tracked here at the pins, ahead of the ingress skid registers, and the
  // descriptor ingress reports its own. a beat counts when its tuser is the port's next batch, as the
  // ingress units count it, and the run's end restarts both numbers as the units do.
  logic [7:0] record_next_q;
  logic       record_in_batch_q;

  logic record_push;
  logic record_match;
  logic record_end;

  assign record_push = rec_tvalid & rec_tready;
  assign record_match = rec_tuser == record_next_q;
  assign record_end = record_push & record_match & rec_tlast;

  // the increments come from the registers alone, so the pins only select
  logic [7:0] record_next_plus;
  logic [7:0] descriptor_next_plus;

  assign record_next_plus = record_next_q + 8'd1;
  assign descriptor_next_plus = descriptor_next + 8'd1;

  always_ff @(posedge clk) begin
    if (core_reset | bist_clear) begin
      record_next_q <= restart_batch;
      record_in_batch_q <= 1'b0;
    end else begin
      if (record_end)
        record_next_q <= record_next_plus;
      if (record_push & record_match)
        record_in_batch_q <= ~rec_tlast;
    end
  end

  // the compares use registered numbers only, and the descriptor port's batch end picks one late
  logic descriptor_at_record;
  logic descriptor_behind_record;
  logic descriptor_at_expected;
  logic descriptor_behind_expected;

  assign descriptor_at_record = descriptor_next == record_next_q;
  assign descriptor_behind_record = descriptor_next_plus == record_next_q;
  assign descriptor_at_expected = descriptor_next == record_expected;
  assign descriptor_behind_expected = descriptor_next_plus == record_expected;

  assign record_waiting = (record_in_batch_q & (descriptor_end ? descriptor_behind_record : descriptor_at_record))
                        | ((record_expected != record_next_q)
                           & (descriptor_end ? descriptor_behind_expected : descriptor_at_expected));

  // batches that the run drops
  // the record port begins no batch from the second cycle of the hold on, since its ready is a
  // register that has by then seen the hold, so from that cycle the batches that the run keeps are
  // those before record_next_q, and record_next_q itself while the record port is in it. The
  // descriptor ingress drops the beats of a later batch instead of writing them: such a batch may
  // wait for a buffer that only another dropped batch holds, which is never freed before the run.
  // The descriptor ingress's expected batch lies at most two batches ahead of record_next_q and at
  // most two behind it, so the sign of the 8-bit difference tells ahead from behind.
  logic       hold_settled_q;
  logic [7:0] descriptor_ahead;

  always_ff @(posedge clk)
    hold_settled_q <= ~core_reset & bist_hold;

  assign descriptor_ahead = descriptor_expected - record_next_q;
  assign descriptor_drop = bist_hold & hold_settled_q & ~descriptor_ahead[7]
                         & ((descriptor_ahead != 8'd0) | ~record_in_batch_q);

  // idle for the memory BIST
  // a buffer may still hold a batch that only the descriptor port has begun, which the run discards.
  // any other busy buffer has results outstanding. the idle term is registered, which is safe because
  // nothing can start again while both ports are closed.
  logic [1:0] outstanding;
  logic       block_idle;
  logic       block_idle_q;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : buffers
    assign outstanding[buffer] = table_busy[buffer]
                               & (table_batch[buffer*8 +: 8] != (record_next_q[0] == 1'(buffer) ? record_next_q
                                                                                                : record_next_plus));
  end

  assign block_idle = ~rec_tready & ~desc_tready & ~record_open & ~record_in_batch_q & ~descriptor_in_batch
                    & (record_expected == record_next_q) & ~(|outstanding) & ~descriptor_busy & ~table_write_busy
                    & ~builder_busy & ~sorter_occupied & ~reducer_occupied & ~spill_active & ~queue_busy
                    & ~(|lane_busy) & ~best_busy & ~packer_busy;

  always_ff @(posedge clk)
    block_idle_q <= ~core_reset & block_idle;

  mbist_ctrl u_mbist_ctrl (
    .clk               (clk),
    .reset             (core_reset),
    .reset_early       (core_reset_early),
    .scan_en           (scan_en),
    .mbist_start       (mbist_start),
    .bist_start        (bist_start),
    .block_idle        (block_idle_q),
    .bist_hold         (bist_hold),
    .bist_clear        (bist_clear),
    .bist_end          (bist_end),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .fail_flags        (bist_fail_flags),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_data_expected(bist_data_expected),
    .table_access      (table_bist_access),
    .table_check       (table_bist_check),
    .spill_access      (spill_bist_access),
    .spill_check       (spill_bist_check),
    .table_mismatch    (table_mismatch),
    .spill_mismatch    (spill_mismatch)
  );

  // registers
  csr_counters u_csr_counters (
    .clk                      (clk),
    .reset                    (core_reset),
    .scan_en                  (scan_en),
    .count_clear_request      (count_clear_request),
    .bist_start_request       (bist_start_request),
    .status_clear_request     (status_clear_request),
    .bist_start               (bist_start),
    .records_accepted         (records_event),
    .results_sent             (results_sent),
    .vertex_spilled           (spilled_event),
    .vertex_overflowed        (overflow_event),
    .record_beat_discarded    (record_discard_event),
    .descriptor_beat_discarded(descriptor_discard_event),
    .stall                    (stall_q),
    .batch_sent               (batch_sent),
    .free_chunk               (free_chunk_event),
    .spill_chunk              (spill_chunk_event),
    .bist_end                 (bist_end),
    .bist_failed              (|bist_fail_flags),
    .bist_fail_flags          (bist_fail_flags),
    .status                   (status),
    .bist_result              (bist_result),
    .counters                 (counters)
  );

  csr_regs #(
    .LANES(LANES)
  ) u_csr_regs (
    .clk                 (csr_clk),
    .reset               (csr_reset),
    .reset_early         (csr_reset_early),
    .scan_en             (scan_en),
    .awaddr              (csr_awaddr),
    .awvalid             (csr_awvalid),
    .awready             (csr_awready),
    .wdata               (csr_wdata[7:0]),
    .wvalid              (csr_wvalid),
    .wready              (csr_wready),
    .bresp               (csr_bresp),
    .bvalid              (csr_bvalid),
    .bready              (csr_bready),
    .araddr              (csr_araddr),
    .arvalid             (csr_arvalid),
    .arready             (csr_arready),
    .rdata               (csr_rdata),
    .rresp               (csr_rresp),
    .rvalid              (csr_rvalid),
    .rready              (csr_rready),
    .irq                 (csr_irq),
    .core_in_reset       (core_reset),
    .status              (status),
    .bist_result         (bist_result),
    .counters            (counters),
    .restart_batch       (restart_batch),
    .count_clear_request (count_clear_request),
    .bist_start_request  (bist_start_request),
    .status_clear_request(status_clear_request)
  );

endmodule
