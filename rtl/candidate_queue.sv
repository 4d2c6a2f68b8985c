module candidate_queue #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                hold,
  input  logic                red_valid,
  input  logic [21:0]         red_side,
  input  logic [LANES*76-1:0] red_lanes,
  input  logic [LANES-1:0]    red_vertex_last,
  output logic                queue_full,
  input  logic                stall,
  output logic [7:0]          group_valid,
  output logic [8*78-1:0]     group_entry,
  output logic                group_batch_end,
  output logic [7:0]          read_enable,
  output logic [7:0]          read_parity,
  output logic [8*7-1:0]      read_address,
  output logic                busy
);

  localparam int ENTRY_BITS = 78;
  localparam int BANKS      = 8;
  localparam int ROWS       = 8;
  localparam int DEPTH      = BANKS * ROWS;
  localparam int PORTS      = LANES / BANKS;
  localparam int RANK_BITS  = $clog2(LANES + 1);
  localparam int LEVELS     = $clog2(LANES);
  localparam int PLACES     = BANKS + LANES - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // entry fields
  localparam int MARKER = 77;
  localparam int PARITY = 76;
  localparam int SLOT   = 66;
  localparam int DRAIN  = 0;

  function automatic logic [BANKS-1:0] rotate_one(input logic [BANKS-1:0] ring);
    return {ring[BANKS-2:0], ring[BANKS-1]};
  endfunction

  // rows of one class, row mod PORTS
  function automatic logic [ROWS-1:0] class_rows(input int class_index);
    logic [ROWS-1:0] mask;
    mask = '0;
    for (int row = class_index; row < ROWS; row += PORTS)
      mask[row] = 1'b1;
    return mask;
  endfunction

  // counts 0 to LANES that leave the given remainder mod 8
  function automatic logic [LANES:0] span_of(input int offset);
    logic [LANES:0] mask;
    mask = '0;
    for (int entry = offset; entry <= LANES; entry += BANKS)
      mask[entry] = 1'b1;
    return mask;
  endfunction

  // one-hot sum of two one-hot counts
  function automatic logic [PLACES-1:0] join_counts(input logic [PLACES-1:0] lower, input logic [PLACES-1:0] upper);
    logic [PLACES-1:0] joined;
    joined = '0;
    for (int lower_count = 0; lower_count < PLACES; lower_count++)
      for (int upper_count = 0; upper_count < PLACES - lower_count; upper_count++)
        joined[lower_count + upper_count] = joined[lower_count + upper_count] | (lower[lower_count] & upper[upper_count]);
    return joined;
  endfunction

  // the bits sorted with their ones first, an odd-even merge sort whose compares are single gates
  function automatic logic [LANES-1:0] sort_bits(input logic [LANES-1:0] bits);
    logic [LANES-1:0] sorted;
    logic             high;
    sorted = bits;
    for (int span = 1; span < LANES; span = span * 2)
      for (int step = span; step >= 1; step = step / 2)
        for (int base = step % span; base + step < LANES; base = base + 2 * step)
          for (int offset = 0; offset < step && base + offset + step < LANES; offset++)
            if ((base + offset) / (2 * span) == (base + offset + step) / (2 * span)) begin
              high = sorted[base + offset] | sorted[base + offset + step];
              sorted[base + offset + step] = sorted[base + offset] & sorted[base + offset + step];
              sorted[base + offset] = high;
            end
    return sorted;
  endfunction

  // banks after+1 up to upto, counted round the ring
  function automatic logic [BANKS-1:0] span(input int after, input int upto);
    logic [BANKS-1:0] mask;
    mask = '0;
    for (int step = 1; step <= (upto - after + BANKS) % BANKS; step++)
      mask[(after + step) % BANKS] = 1'b1;
    return mask;
  endfunction

  // chunk intake; the lanes are ranked before it is known whether the chunk is taken
  logic [1:0] kind;
  logic       mark;
  logic       take;

  assign kind = red_side[21:20];
  assign mark = red_side[19];
  assign take = red_valid & ~hold & (mark ? kind != 2'd2 : kind == 2'd0 | kind == 2'd3);

  // an end of batch rides on the batch's last entry while that entry waits behind the window, so that
  // it takes no lane of its own; otherwise it is written as a marker
  logic absorb;

  // a marker keeps parity, slot and overflow, and its type sits in the two low bits
  logic [ENTRY_BITS-1:0] marker_entry;

  assign marker_entry = {1'b1, red_side[17:7], 21'd0, red_side[18], 42'd0, kind == 2'd1, kind == 2'd3};

  // the lanes are ranked on their valid bits alone; a marker replaces the entry of
  // rank 0 at the end, so that the mark stays off the rank logic
  logic [LANES-1:0]                 lane_present;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_entry;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    assign lane_present[lane] = red_lanes[lane*76+75];
    assign lane_entry[lane] = {1'b0, red_lanes[lane*76 +: 75], red_vertex_last[lane], kind[0]};
  end

  // tail of the queue, a bank and the next row to write in each bank
  // the place prefix starts from a copy of the tail bank of its own, because the prefix loads it
  // at every level and the copy keeps that load off the tail's other readers
  logic [BANKS-1:0]           tail_bank;
  logic [BANKS-1:0]           place_tail;
  logic [BANKS-1:0][ROWS-1:0] write_row;

  // each lane's place is the tail bank plus the present lanes below it, its position counted from
  // bank 0 of the tail's row: a parallel prefix of the one-hot counts of {tail bank, lane 0, ..,
  // lane 14}, which is shallower than adders and needs no decoder behind it
  logic [LEVELS:0][LANES-1:0][PLACES-1:0] place_sum;
  logic [LANES-1:0][PLACES:0]             lane_place;

  for (genvar lane = 0; lane < LANES; lane++) begin : places
    if (lane == 0) begin : first
      assign place_sum[0][lane] = PLACES'(place_tail);
    end else begin : rest
      assign place_sum[0][lane] = lane_present[lane-1] ? PLACES'(2) : PLACES'(1);
    end

    for (genvar level = 0; level < LEVELS; level++) begin : levels
      if (lane >= 2**level) begin : joined
        assign place_sum[level+1][lane] = join_counts(place_sum[level][lane-2**level], place_sum[level][lane]);
      end else begin : kept
        assign place_sum[level+1][lane] = place_sum[level][lane];
      end
    end

    // no lane reaches the place above the last, which only the last bank's third row would take
    assign lane_place[lane] = {1'b0, place_sum[LEVELS][lane]};
  end

  // entries written this cycle, as a thermometer and as a count
  logic [LANES-1:0]     present_above;
  logic [LANES-1:0]     written_above;
  logic [RANK_BITS-1:0] written;
  logic [BANKS-1:0]     written_offset;

  assign present_above = sort_bits(lane_present);

  for (genvar entry = 0; entry < LANES; entry++) begin : thermometer
    if (entry == 0) begin : first
      assign written_above[entry] = take & (mark ? ~absorb : present_above[0]);
    end else begin : rest
      assign written_above[entry] = take & ~mark & present_above[entry];
    end
  end

  // the count mod 8, one-hot, moves the tail bank
  logic [LANES:0] written_exactly;

  for (genvar entry = 0; entry <= LANES; entry++) begin : exacts
    if (entry == 0) begin : none
      assign written_exactly[entry] = ~written_above[0];
    end else if (entry == LANES) begin : all
      assign written_exactly[entry] = written_above[LANES-1];
    end else begin : some
      assign written_exactly[entry] = written_above[entry-1] & ~written_above[entry];
    end
  end

  for (genvar offset = 0; offset < BANKS; offset++) begin : offsets
    assign written_offset[offset] = |(written_exactly & span_of(offset));
  end

  always_comb begin
    written = '0;
    for (int entry = 1; entry <= LANES; entry++)
      written = written | ({RANK_BITS{written_exactly[entry]}} & RANK_BITS'(entry));
  end

  // write ports, two a bank: rank ((b - tail) mod 8) + 8q lands in bank b, q rows
  // after its write row, so port c of a bank feeds the rows r with r mod 2 = c and
  // takes the rank whose row falls in its class.
  logic [BANKS-1:0][PORTS-1:0]                 rank_valid;
  logic [BANKS-1:0][PORTS-1:0][ENTRY_BITS-1:0] port_entry;

  for (genvar bank = 0; bank < BANKS; bank++) begin : write_banks
    logic [BANKS-1:0] offset;
    logic [PORTS-1:0] row_class;

    for (genvar distance = 0; distance < BANKS; distance++) begin : offsets
      assign offset[distance] = tail_bank[(bank - distance + BANKS) % BANKS];
    end

    for (genvar class_index = 0; class_index < PORTS; class_index++) begin : classes
      assign row_class[class_index] = |(write_row[bank] & class_rows(class_index));
      assign rank_valid[bank][class_index] = |(offset & written_above[class_index*BANKS +: BANKS]);
    end

    // a bank behind the tail bank is written in the row after the tail's
    logic behind_tail;

    if (bank < BANKS - 1) begin : below_last
      assign behind_tail = |tail_bank[BANKS-1:bank+1];
    end else begin : last
      assign behind_tail = 1'b0;
    end

    for (genvar port = 0; port < PORTS; port++) begin : ports
      logic [PORTS-1:0]      rank_class;
      logic [2:0]            port_row;
      logic [LANES-1:0]      select;
      logic [ENTRY_BITS-1:0] gathered;

      // rank class that reaches a row of this port's class
      for (genvar class_index = 0; class_index < PORTS; class_index++) begin : rank_classes
        assign rank_class[(port - class_index + PORTS) % PORTS] = row_class[class_index];
      end

      // the row of this port's place, counted from the tail's row, from registers alone
      assign port_row[0] = ~behind_tail & rank_class[0];
      assign port_row[1] = (behind_tail & rank_class[0]) | (~behind_tail & rank_class[1]);
      assign port_row[2] = behind_tail & rank_class[1];

      // a marker takes rank 0 in the tail bank, and no lane is taken beside it
      logic marker_here;

      assign marker_here = mark & offset[0] & rank_class[0];

      for (genvar lane = 0; lane < LANES; lane++) begin : selects
        assign select[lane] = lane_present[lane] & ~mark & ((port_row[0] & lane_place[lane][bank])
                                                          | (port_row[1] & lane_place[lane][bank+BANKS])
                                                          | (port_row[2] & lane_place[lane][bank+2*BANKS]));
      end

      always_comb begin
        gathered = {ENTRY_BITS{marker_here}} & marker_entry;
        for (int lane = 0; lane < LANES; lane++)
          gathered = gathered | ({ENTRY_BITS{select[lane]}} & lane_entry[lane]);
      end

      assign port_entry[bank][port] = gathered;
    end
  end

  // storage, eight banks by index mod 8
  logic [BANKS-1:0][ROWS-1:0][ENTRY_BITS-1:0] stored_entry;
  logic [BANKS-1:0][ROWS-1:0]                 entry_written;
  logic [BANKS-1:0][ROWS-1:0]                 entry_reachable;
  logic [BANKS-1:0][ROWS-1:0]                 entry_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : storage_banks
    for (genvar row = 0; row < ROWS; row++) begin : rows
      logic                  written_here;
      logic                  may_write;
      logic                  entry_clock;
      logic [ENTRY_BITS-1:0] stored;

      always_comb begin
        written_here = 1'b0;
        may_write = 1'b0;
        for (int rank_index = 0; rank_index < PORTS; rank_index++) begin
          written_here = written_here | (write_row[bank][(row - rank_index + ROWS) % ROWS] & rank_valid[bank][rank_index]);
          may_write = may_write | write_row[bank][(row - rank_index + ROWS) % ROWS];
        end
      end

      // the gate opens for every row that a chunk may reach, without waiting for the
      // count; such a row is always free, because a chunk is only taken with 16 or more
      // entries free, so a row loaded but not written stays invalid.
      clock_gate u_entry_gate (
        .clk      (clk),
        .enable   ((take & may_write) | reset),
        .scan_en  (scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock)
        stored <= port_entry[bank][row % PORTS];

      assign stored_entry[bank][row] = stored;
      assign entry_written[bank][row] = written_here;
      assign entry_reachable[bank][row] = may_write;
    end
  end

  // the entry written last waits behind the window while more than eight entries are held; the
  // held count is formed from registers alone, because absorb steers the tail
  logic [BANKS-1:0]           end_flag_set;
  logic [BANKS-1:0][ROWS-1:0] entry_end;
  logic [BANKS-1:0]           last_bank;
  logic [ROWS-1:0]            last_row;
  logic                       last_fresh;
  logic                       last_parity;
  logic [COUNT_BITS-1:0]      held;
  logic [BANKS-1:0]           released_before;
  logic [RANK_BITS-1:0]       written_before;
  logic [COUNT_BITS-1:0]      count;
  logic                       last_open;

  assign last_bank = {tail_bank[0], tail_bank[BANKS-1:1]};

  always_comb begin
    last_row = '0;
    for (int bank = 0; bank < BANKS; bank++)
      if (last_bank[bank])
        last_row = {write_row[bank][0], write_row[bank][ROWS-1:1]};
  end

  assign held = count + COUNT_BITS'(written_before) - COUNT_BITS'($countones(released_before));
  assign last_open = held > COUNT_BITS'(BANKS);
  assign absorb = mark & kind == 2'd0 & last_open & last_fresh & last_parity == red_side[17];

  for (genvar bank = 0; bank < BANKS; bank++) begin : end_flags
    assign end_flag_set[bank] = take & absorb & last_bank[bank];
  end

  // window of the next eight entries, one a bank, in bank order
  logic [BANKS-1:0]                 head_bank;
  logic [BANKS-1:0][ROWS-1:0]       read_row;
  logic [BANKS-1:0][ENTRY_BITS-1:0] head_entry;
  logic [BANKS-1:0]                 head_valid;
  logic [BANKS-1:0]                 head_end;

  for (genvar bank = 0; bank < BANKS; bank++) begin : heads
    always_comb begin
      head_entry[bank] = '0;
      for (int row = 0; row < ROWS; row++)
        head_entry[bank] = head_entry[bank] | ({ENTRY_BITS{read_row[bank][row]}} & stored_entry[bank][row]);
    end

    assign head_valid[bank] = |(read_row[bank] & entry_valid[bank]);
    assign head_end[bank] = |(read_row[bank] & entry_end[bank]);
  end

  // earlier[b][a]: bank a comes before bank b in the window, which holds when the head lies in (b, a]
  logic [BANKS-1:0][BANKS-1:0] earlier;

  for (genvar later = 0; later < BANKS; later++) begin : orders
    for (genvar early_bank = 0; early_bank < BANKS; early_bank++) begin : pairs
      if (early_bank == later) begin : same
        assign earlier[later][early_bank] = 1'b0;
      end else begin : other
        assign earlier[later][early_bank] = |(head_bank & span(later, early_bank));
      end
    end
  end

  // a group stops before a second slot in one table bank, a change between fresh and drain
  // entries, and after a marker or the end of a batch
  logic [BANKS-1:0] cut;
  logic [BANKS-1:0] stop;
  logic [BANKS-1:0] released;

  for (genvar later = 0; later < BANKS; later++) begin : cuts
    localparam int PREVIOUS = (later + BANKS - 1) % BANKS;

    logic [BANKS-1:0] clash;

    for (genvar early_bank = 0; early_bank < BANKS; early_bank++) begin : clashes
      if (early_bank == later) begin : same
        assign clash[early_bank] = 1'b0;
      end else begin : other
        assign clash[early_bank] = ~head_entry[early_bank][MARKER] & ~head_entry[later][MARKER]
                                 & head_entry[early_bank][SLOT +: 3] == head_entry[later][SLOT +: 3]
                                 & head_entry[early_bank][PARITY:SLOT+3] != head_entry[later][PARITY:SLOT+3];
      end
    end

    assign cut[later] = |(clash & earlier[later])
                      | (~head_bank[later] & (head_entry[later][DRAIN] != head_entry[PREVIOUS][DRAIN] | head_entry[PREVIOUS][MARKER]
                                              | head_end[PREVIOUS]));
  end

  assign stop = cut | ~head_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : releases
    logic [BANKS-1:0] upto;

    assign upto = earlier[bank] | BANKS'(1 << bank);
    assign released[bank] = ~stall & ~|(stop & upto);
  end

  // queue state; the count takes writes and releases a cycle late, and held adds both back
  logic                  any_released;
  logic                  all_released;
  logic [BANKS-1:0]      next_head;
  logic [COUNT_BITS-1:0] count_next;

  assign any_released = |released;
  assign all_released = &released;
  assign count_next = count + COUNT_BITS'(written_before) - COUNT_BITS'($countones(released_before));

  logic [BANKS-1:0]           next_tail;
  logic [BANKS-1:0][ROWS-1:0] next_write_row;

  // a bank moves one row for each of its ports written
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      next_write_row[bank] = write_row[bank];
      for (int port = 0; port < PORTS; port++)
        if (rank_valid[bank][port])
          next_write_row[bank] = rotate_one(next_write_row[bank]);
    end
  end

  always_comb begin
    next_tail = '0;
    for (int offset = 0; offset < BANKS; offset++)
      next_tail = next_tail | ({BANKS{written_offset[offset]}} & ((tail_bank << offset) | (tail_bank >> (BANKS - offset))));
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : next_heads
    localparam int PREVIOUS = (bank + BANKS - 1) % BANKS;

    assign next_head[bank] = any_released & ~all_released ? released[PREVIOUS] & ~released[bank] : head_bank[bank];
  end

  logic control_clock;

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (take | (|head_valid) | (|released_before) | reset),
    .scan_en  (scan_en),
    .gated_clk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      tail_bank <= BANKS'(1);
      place_tail <= BANKS'(1);
      head_bank <= BANKS'(1);
      write_row <= {BANKS{ROWS'(1)}};
      read_row <= {BANKS{ROWS'(1)}};
      entry_valid <= '0;
      entry_end <= '0;
      last_fresh <= 1'b0;
      last_parity <= 1'b0;
      released_before <= '0;
      written_before <= '0;
      count <= '0;
    end else begin
      tail_bank <= next_tail;
      place_tail <= next_tail;
      head_bank <= next_head;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_row[bank] <= next_write_row[bank];
        read_row[bank] <= released[bank] ? rotate_one(read_row[bank]) : read_row[bank];
        entry_valid[bank] <= (entry_valid[bank] | entry_written[bank]) & ~({ROWS{released[bank]}} & read_row[bank]);
        entry_end[bank] <= (entry_end[bank] & ~entry_written[bank]) | ({ROWS{end_flag_set[bank]}} & last_row);
      end
      if (written_above[0]) begin
        last_fresh <= ~mark & kind == 2'd0;
        last_parity <= red_side[17];
      end
      released_before <= released;
      written_before <= written;
      count <= count_next;
    end
  end

  // the stall is registered, so two more chunks can land after the decision: the queue stalls when
  // the entries it holds now, not counting those released in the cycle before, leave less room
  assign queue_full = held > COUNT_BITS'(DEPTH - 2 * LANES);

  // group register, bank order, with the bank of its first entry; the gates open for
  // every valid head entry, so that they do not wait for the release decision
  logic                             group_clock;
  logic [BANKS-1:0]                 group_bank_valid;
  logic [BANKS-1:0]                 group_head;
  logic [BANKS-1:0][ENTRY_BITS-1:0] group_bank_entry;

  clock_gate u_group_gate (
    .clk      (clk),
    .enable   ((~stall & ((|head_valid) | (|group_bank_valid))) | reset),
    .scan_en  (scan_en),
    .gated_clk(group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_bank_valid <= released & ~{BANKS{reset}};
    group_head <= head_bank;
    group_batch_end <= |(released & head_end) & ~reset;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : group_banks
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   ((head_valid[bank] & ~stall) | reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry <= head_entry[bank];

    assign group_bank_entry[bank] = entry;
  end

  // group lanes in queue order
  for (genvar lane = 0; lane < BANKS; lane++) begin : window
    logic                  valid;
    logic [ENTRY_BITS-1:0] entry;

    always_comb begin
      valid = 1'b0;
      entry = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        valid = valid | (group_head[bank] & group_bank_valid[(bank + lane) % BANKS]);
        entry = entry | ({ENTRY_BITS{group_head[bank]}} & group_bank_entry[(bank + lane) % BANKS]);
      end
    end

    assign group_valid[lane] = valid;
    assign group_entry[lane*ENTRY_BITS +: ENTRY_BITS] = entry;
  end

  // vertex-table reads of the group; entries that share a table bank share its slot
  logic [BANKS-1:0] group_parity;

  for (genvar bank = 0; bank < BANKS; bank++) begin : parities
    assign group_parity[bank] = group_bank_entry[bank][PARITY];
  end

  for (genvar table_bank = 0; table_bank < BANKS; table_bank++) begin : reads
    logic [BANKS-1:0] hit;
    logic [6:0]       address;

    for (genvar bank = 0; bank < BANKS; bank++) begin : hits
      assign hit[bank] = group_bank_valid[bank] & ~group_bank_entry[bank][MARKER] & group_bank_entry[bank][SLOT +: 3] == 3'(table_bank);
    end

    always_comb begin
      address = '0;
      for (int bank = 0; bank < BANKS; bank++)
        address = address | ({7{hit[bank]}} & group_bank_entry[bank][SLOT+3 +: 7]);
    end

    assign read_enable[table_bank] = |hit;
    assign read_parity[table_bank] = |(hit & group_parity);
    assign read_address[table_bank*7 +: 7] = address;
  end

  // activity
  logic             busy_clock;
  logic [BANKS-1:0] group_valid_next;

  assign group_valid_next = stall ? group_bank_valid : released;

  clock_gate u_busy_gate (
    .clk      (clk),
    .enable   (busy | take | reset),
    .scan_en  (scan_en),
    .gated_clk(busy_clock)
  );

  always_ff @(posedge busy_clock)
    busy <= ~reset & (count_next != '0 | written_above[0] | (|group_valid_next));

  overflow : assert property (@(posedge clk) disable iff (reset !== 1'b0) !(|(entry_written & entry_valid)));

  free_rows : assert property (@(posedge clk) disable iff (reset !== 1'b0) take |-> !(|(entry_reachable & entry_valid)));

  for (genvar later = 1; later < BANKS; later++) begin : shared_reads
    for (genvar early_bank = 0; early_bank < later; early_bank++) begin : pairs
      one_slot : assert property (@(posedge clk) disable iff (reset !== 1'b0)
        group_bank_valid[early_bank] & group_bank_valid[later] & ~group_bank_entry[early_bank][MARKER] & ~group_bank_entry[later][MARKER]
        & group_bank_entry[early_bank][SLOT +: 3] == group_bank_entry[later][SLOT +: 3]
        |-> group_bank_entry[early_bank][PARITY:SLOT+3] == group_bank_entry[later][PARITY:SLOT+3]);
    end
  end

endmodule
