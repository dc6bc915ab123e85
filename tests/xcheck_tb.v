// Four-state check that no control output of dse is unknown after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam integer MAX_CYCLES = 16384;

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

  reg [111:0] stimulus [0:MAX_CYCLES-1];
  string test;
  integer cycles;
  integer limit;
  integer cycle;
  integer results;
  integer valid_errors;
  integer scan_errors;
  integer passed;
  integer failed;
  reg checking;

  task check;
    begin
      if (checking && (^out_valid === 1'bx)) begin
        if (valid_errors < 5)
          $display("out_valid is %b at %0.1f ns", out_valid, $realtime);
        valid_errors = valid_errors + 1;
      end
      if (checking && (^scan_out === 1'bx)) begin
        if (scan_errors < 5)
          $display("scan_out is %b at %0.1f ns", scan_out, $realtime);
        scan_errors = scan_errors + 1;
      end
    end
  endtask

  always @(out_valid or scan_out)
    check;

  // scan_in changes between known values, away from the clock edges
  always begin
    #37.0;
    scan_in = scan_in * 8'd5 + 8'd17;
  end

  always begin
    #25.0;
    test_clk = ~test_clk;
  end

  task item(input string name, input ok);
    begin
      if (ok) begin
        passed = passed + 1;
        $display("pass  %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL  %0s", name);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cycles=%d", limit))
      limit = 1200;
    for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1)
      stimulus[cycle] = {112{1'b1}};
    $readmemh($sformatf("tests/cases/%0s.stim", test), stimulus);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][108:104] == 5'b0)
      cycles = cycles + 1;
    if (cycles < limit)
      limit = cycles;

    valid_errors = 0;
    scan_errors = 0;
    results = 0;
    passed = 0;
    failed = 0;
    checking = 1'b0;

    // Reset with the clock stopped, so that only the asynchronous reset clears the outputs
    clk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h5a;
    in_valid = 1'b0;
    in_data = 104'b0;
    #100.0;
    rst_n = 1'b1;
    #1.0;
    checking = 1'b1;
    check;
    #99.0;

    // The case, with its own resets, with inputs a quarter period after the rising edge
    for (cycle = 0; cycle < limit; cycle = cycle + 1) begin
      clk = 1'b1;
      #3.125;
      rst_n = stimulus[cycle][111];
      in_valid = stimulus[cycle][110];
      in_data = stimulus[cycle][103:0];
      #3.125;
      clk = 1'b0;
      #3.125;
      check;
      if (out_valid === 1'b1)
        results = results + 1;
      #3.125;
    end

    item("out_valid known after reset", valid_errors == 0);
    item("scan_out known after reset", scan_errors == 0);
    item("at least one result", results > 0);
    $display("%0d results over %0d cycles of %0s", results, limit, test);
    if (failed == 0)
      $display("xcheck PASS");
    else
      $display("xcheck FAIL");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
