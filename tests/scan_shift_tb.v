// Scan shift through the eight chains of a stitched dse netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer MAX_CYCLES = 4096;
  // compared bits after each chain is full
  localparam integer WINDOW = 128;

  reg clk;
  reg test_clk;
  reg rst_n;
  reg scan_mode;
  reg scan_en;
  reg [7:0] scan_in;
  reg in_valid;
  reg [103:0] in_data;
  wire [7:0] scan_out;
  wire out_valid;
  wire [63:0] out_data;

  dse dut (
    .clk       (clk),
    .test_clk  (test_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  reg [7:0] sent [0:MAX_CYCLES-1];
  reg [7:0] seen [0:MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  integer longest;
  integer value;
  integer cycles;
  integer chain;
  integer cycle;
  integer delay;
  integer found;
  integer errors;
  integer passed;
  integer failed;
  integer seed;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        value = -1;
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + WINDOW + 8;
    seed = 7;

    // shift mode: test_clk clocks every flop, clk and the functional inputs rest
    clk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'b0;
    in_valid = 1'b0;
    in_data = 104'b0;
    #100.0;

    // scan_in changes a quarter period after the rising edge, scan_out is read at three quarters
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      test_clk = 1'b1;
      #12.5;
      scan_in = $random(seed);
      sent[cycle] = scan_in;
      #12.5;
      test_clk = 1'b0;
      #12.5;
      seen[cycle] = scan_out;
      #12.5;
    end

    // each chain gives back what went in, exactly its length later
    passed = 0;
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      for (delay = 1; delay <= longest + 8 && found < 0; delay = delay + 1) begin
        errors = 0;
        for (cycle = delay; cycle < delay + WINDOW; cycle = cycle + 1)
          if (seen[cycle][chain] !== sent[cycle - delay][chain])
            errors = errors + 1;
        if (errors == 0)
          found = delay;
      end
      if (length[chain] > 0 && found == length[chain]) begin
        passed = passed + 1;
        $display("pass  chain %0d: %0d flops", chain, length[chain]);
      end else begin
        failed = failed + 1;
        if (found < 0)
          $display("FAIL  chain %0d: the pattern never appears on scan_out[%0d] (expected after %0d)",
                   chain, chain, length[chain]);
        else
          $display("FAIL  chain %0d: the pattern appears after %0d cycles, not %0d", chain, found, length[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
