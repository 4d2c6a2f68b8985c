`timescale 1ns/1ps

module sorter_latency_tb;

  localparam int LANES = 16;
  localparam int CHUNKS = 64;

  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                scan_en = 1'b0;
  logic                hold = 1'b0;
  logic                chunk_valid = 1'b0;
  logic [21:0]         chunk_side = '0;
  logic [LANES*76-1:0] chunk_lanes = '0;
  logic                sorted_valid;
  logic [21:0]         sorted_side;
  logic [LANES*76-1:0] sorted_lanes;

  bitonic_sorter #(.LANES(LANES)) dut (.*);

  always #0.357 clk = ~clk;

  int limit = 11;
  int cycle = 0;
  int entered [CHUNKS];
  int latency [CHUNKS];
  int sent = 0;
  int received = 0;
  int longest = 0;
  int shortest = 1 << 30;
  int errors = 0;

  // the chunk's number rides in the sideband, which no compare touches
  always @(posedge clk) begin
    cycle++;
    #0.1;
    if (!reset && dut.stage_valid[0] === 1'b1) begin
      if (dut.stage_side[0] >= CHUNKS || entered[dut.stage_side[0]] >= 0) begin
        errors++;
        $display("sorter_latency: unexpected chunk %0d in the input register", dut.stage_side[0]);
      end else begin
        entered[dut.stage_side[0]] = cycle;
      end
    end
    if (!reset && sorted_valid === 1'b1) begin
      if (sorted_side >= CHUNKS || entered[sorted_side] < 0 || latency[sorted_side] >= 0) begin
        errors++;
        $display("sorter_latency: unexpected chunk %0d in the output register", sorted_side);
      end else begin
        latency[sorted_side] = cycle - entered[sorted_side];
        received++;
        if (latency[sorted_side] > longest) longest = latency[sorted_side];
        if (latency[sorted_side] < shortest) shortest = latency[sorted_side];
      end
    end
  end

  task automatic send(int number);
    chunk_valid = 1'b1;
    chunk_side = 22'(number);
    for (int lane = 0; lane < LANES; lane++)
      chunk_lanes[lane*76 +: 76] = {$urandom_range(0, 7) != 0, 75'({$urandom, $urandom, $urandom})};
    @(negedge clk);
    chunk_valid = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("limit=%d", limit));
    foreach (entered[i]) begin
      entered[i] = -1;
      latency[i] = -1;
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // back to back, then with gaps
    while (sent < CHUNKS / 2)
      send(sent++);
    while (sent < CHUNKS) begin
      send(sent++);
      repeat ($urandom_range(0, 12)) @(negedge clk);
    end
    repeat (40) @(negedge clk);

    if (received != CHUNKS) begin
      errors++;
      $display("sorter_latency: %0d of %0d chunks left the sorter", received, CHUNKS);
    end
    $display("sorter_latency: %0d chunks, input register to output register %0d to %0d cycles, limit %0d",
             received, shortest, longest, limit);
    if (longest > limit) begin
      errors++;
      $display("sorter_latency: %0d cycles is above the limit of %0d", longest, limit);
    end
    if (errors != 0)
      $fatal(1, "sorter_latency: %0d errors", errors);
    $finish;
  end

endmodule
