// Refinement loop length, from a pass's last accumulation to the next pass's first, read at the lanes
`timescale 1ns / 1ps

module loop_length_tb;

  localparam integer MAX_CYCLES = 16384;
  localparam integer LIMIT = 14;

  reg clk;
  reg test_clk;
  reg rst_n;
  reg in_valid;
  reg [103:0] in_data;
  wire [7:0] scan_out;
  wire out_valid;
  wire [63:0] out_data;

  dse dut (
    .clk       (clk),
    .test_clk  (test_clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'b0),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // accumulate and first strobes of the four lanes, high in the cycle of an accumulation
  wire [3:0] accumulate = {dut.lane[3].u_lane.accumulate, dut.lane[2].u_lane.accumulate,
                           dut.lane[1].u_lane.accumulate, dut.lane[0].u_lane.accumulate};
  wire [3:0] first = {dut.lane[3].u_lane.first, dut.lane[2].u_lane.first,
                      dut.lane[1].u_lane.first, dut.lane[0].u_lane.first};

  reg [111:0] stimulus [0:MAX_CYCLES-1];
  string test;
  integer cycles;
  integer cycle;
  integer last;
  integer gap;
  integer gaps;
  integer over;
  integer mismatch;

  // Accumulations are read in the middle of their cycle. The accept of a kernel comes after the previous
  // kernel's last accumulation, so it starts the count of a new kernel.
  always @(negedge clk) begin
    if (!rst_n || dut.u_tile_writer.kernel_accept)
      last = -1;
    if (accumulate != 4'b0 && accumulate != 4'b1111 || (first != 4'b0 && first != 4'b1111)) begin
      $display("lanes disagree in cycle %0d: accumulate %b first %b", cycle, accumulate, first);
      mismatch = mismatch + 1;
    end
    if (accumulate[0]) begin
      if (first[0] && last >= 0) begin
        gap = cycle - last;
        $display("loop_cycles %0d", gap);
        gaps = gaps + 1;
        if (gap > LIMIT)
          over = over + 1;
      end
      last = cycle;
    end
  end

  always begin
    #25.0;
    test_clk = ~test_clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1)
      stimulus[cycle] = {112{1'b1}};
    $readmemh($sformatf("tests/cases/%0s.stim", test), stimulus);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][108:104] == 5'b0)
      cycles = cycles + 1;

    last = -1;
    gaps = 0;
    over = 0;
    mismatch = 0;
    clk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = 104'b0;

    for (cycle = -3; cycle < cycles; cycle = cycle + 1) begin
      clk = 1'b1;
      #3.125;
      if (cycle >= 0) begin
        rst_n = stimulus[cycle][111];
        in_valid = stimulus[cycle][110];
        in_data = stimulus[cycle][103:0];
      end
      #3.125;
      clk = 1'b0;
      #6.25;
    end

    $display("%0d gaps over %0d cycles of %0s, limit %0d", gaps, cycles, test, LIMIT);
    if (gaps == 0 || over != 0 || mismatch != 0)
      $display("loop_length FAIL: %0d gaps, %0d over the limit, %0d lane mismatches", gaps, over, mismatch);
    else
      $display("loop_length PASS");
    $display("%0d passed, %0d failed", gaps - over, (gaps == 0 || mismatch != 0) ? over + 1 : over);
    $finish;
  end

endmodule
