// Self-checking testbench of the DSE engine, one case of tests/cases per run
`timescale 1ns / 1ps

// The clock and drive delays follow +period_ns, so they are only known at run time
/* verilator lint_off ZERODLY */

module dse_tb;

  localparam integer MAX_CYCLES = 16384;
  localparam integer MAX_RESULTS = 1024;
  localparam integer REPORT_LIMIT = 12;
  localparam integer WATCHDOG_CYCLES = 2000;

  // Stimulus bits 108:104 of a word: a clk cycle, a scan shift part, or the end of the file
  localparam [4:0] STEP_CYCLE = 5'b00000;
  localparam [4:0] STEP_SHIFT = 5'b00001;
  localparam [4:0] STEP_END = 5'b11111;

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

  // Case files: {rst_n, in_valid, scan_mode, step, in_data} for each stimulus word, {cycle, last word's cycle,
  // out_data} for each result. A scan shift part gives its test_clk cycles in in_data[15:0], the clk pulses of
  // the capture after it in in_data[17:16] and the seed of its scan_in pattern in in_data[63:32].
  reg [111:0] stimulus [0:MAX_CYCLES-1];
  reg [127:0] expected [0:MAX_RESULTS-1];

  string test;
  real period_ns;
  integer cycles;
  integer results;
  real shift_ns;

  // Clock control
  reg clock_run;
  reg clock_idle;
  reg test_clock_run;
  reg test_clock_idle;

  // Checking state
  integer cycle;
  integer next_due;
  integer seen;
  integer errors;
  string first_error;
  reg checking;
  reg holding;
  reg [63:0] held;
  reg due;
  integer latency;
  integer first_latency;
  integer latency_max;
  integer slot_max;
  integer previous_result;
  integer i;

  task automatic fail(input string message);
    begin
      if (errors == 0)
        first_error = message;
      if (errors < REPORT_LIMIT)
        $display("ERROR cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  task automatic finish_run(input string reason, input bit passed);
    begin
      if (passed) begin
        $display("%s", reason);
        $display("BENCH PASS");
      end
      else begin
        $display("%s", reason);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // Load a case
  task automatic load;
    begin
      for (i = 0; i < MAX_CYCLES; i = i + 1)
        stimulus[i] = {112{1'b1}};
      for (i = 0; i < MAX_RESULTS; i = i + 1)
        expected[i] = {128{1'b1}};
      $readmemh($sformatf("tests/cases/%0s.stim", test), stimulus);
      $readmemh($sformatf("tests/cases/%0s.exp", test), expected);

      // A word with all of bits 108:104 set ends each file
      cycles = 0;
      shift_ns = 0.0;
      while (cycles < MAX_CYCLES && stimulus[cycles][108:104] != STEP_END) begin
        if (stimulus[cycles][108:104] == STEP_SHIFT)
          shift_ns = shift_ns + 50.0 * stimulus[cycles][15:0] + period_ns * (stimulus[cycles][17:16] + 8);
        cycles = cycles + 1;
      end
      results = 0;
      while (results < MAX_RESULTS && expected[results] != {128{1'b1}})
        results = results + 1;
    end
  endtask

  task automatic drive(input integer index);
    begin
      rst_n = stimulus[index][111];
      in_valid = stimulus[index][110];
      scan_mode = stimulus[index][109];
      in_data = stimulus[index][103:0];
    end
  endtask

  function automatic [31:0] next_pattern(input [31:0] value);
    reg [31:0] x;
    begin
      x = value ^ (value << 13);
      x = x ^ (x >> 17);
      next_pattern = x ^ (x << 5);
    end
  endfunction

  // One part of a scan shift, test_clk cycles with scan_en high and a random scan_in, then the capture's clk
  // pulses with scan_en low. Both clocks are stopped low while scan_en changes. Outputs are not checked from here
  // to the next reset, because the block then holds whatever the chains held.
  task automatic shift_part(input integer index);
    integer count;
    integer pulses;
    integer k;
    reg [31:0] pattern;
    begin
      count = stimulus[index][15:0];
      pulses = stimulus[index][17:16];
      pattern = stimulus[index][63:32];
      checking = 1'b0;
      holding = 1'b0;

      clock_run = 1'b0;
      test_clock_run = 1'b0;
      wait (clock_idle && test_clock_idle);
      rst_n = stimulus[index][111];
      in_valid = stimulus[index][110];
      scan_mode = stimulus[index][109];

      // shift
      #(period_ns);
      scan_en = 1'b1;
      #(period_ns);
      scan_in = pattern[7:0];
      test_clock_run = 1'b1;
      for (k = 0; k < count; k = k + 1) begin
        @(posedge test_clk);
        if (k == count - 1)
          test_clock_run = 1'b0;
        @(negedge test_clk);
        pattern = next_pattern(pattern);
        scan_in = pattern[7:0];
      end
      wait (test_clock_idle);

      // capture
      #(period_ns);
      scan_en = 1'b0;
      #(period_ns);
      if (pulses > 0) begin
        clock_run = 1'b1;
        wait (clk);
        for (k = 1; k < pulses; k = k + 1)
          @(posedge clk);
        clock_run = 1'b0;
        wait (clock_idle);
      end
    end
  endtask

  // Checks of one cycle, late in the cycle
  task automatic check;
    begin
      if (rst_n == 1'b0) begin
        checking = 1'b1;
        holding = 1'b0;
      end

      if (checking) begin
        if (scan_mode == 1'b0 && scan_out !== 8'b0)
          fail($sformatf("scan_out is %b in functional mode", scan_out));

        due = next_due < results && expected[next_due][127:96] == cycle;
        if (due && out_valid !== 1'b1)
          fail($sformatf("result of the kernel ending in cycle %0d missing (out_valid %b)",
                         expected[next_due][95:64], out_valid));
        if (!due && out_valid !== 1'b0)
          fail($sformatf("out_valid is %b with no result due", out_valid));
        if (due)
          next_due = next_due + 1;

        if (out_valid === 1'b1) begin
          if (seen < results) begin
            if (out_data !== expected[seen][63:0])
              fail($sformatf("result %0d is %h, expected %h", seen, out_data, expected[seen][63:0]));
            latency = cycle - expected[seen][95:64];
            if (seen == 0)
              first_latency = latency;
            else if (latency != first_latency)
              fail($sformatf("latency %0d of result %0d differs from %0d", latency, seen, first_latency));
            if (latency > latency_max)
              latency_max = latency;
          end
          if (previous_result >= 0 && cycle - previous_result > slot_max)
            slot_max = cycle - previous_result;
          previous_result = cycle;
          seen = seen + 1;
          held = out_data;
          holding = 1'b1;
        end
        else if (holding && out_data !== held)
          fail($sformatf("out_data changed from %h to %h between results", held, out_data));
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'b0;
    in_valid = 1'b0;
    in_data = 104'b0;
    clock_run = 1'b1;
    clock_idle = 1'b0;
    test_clock_run = 1'b1;
    test_clock_idle = 1'b0;
    errors = 0;
    first_error = "";
    checking = 1'b0;
    holding = 1'b0;
    held = 64'b0;
    next_due = 0;
    seen = 0;
    first_latency = 0;
    latency_max = 0;
    slot_max = 0;
    previous_result = -1;
    cycle = 0;

    if (!$value$plusargs("test=%s", test))
      test = "none";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    load();

    // $finish ends the run only after this time step, so nothing may follow finish_run
    if (cycles == 0)
      finish_run($sformatf("no stimulus in tests/cases/%0s.stim", test), 1'b0);
    else if (stimulus[0][111] !== 1'b0)
      finish_run($sformatf("tests/cases/%0s.stim does not start in reset", test), 1'b0);
    else
      run_case();
  end

  task run_case;
    begin
      $display("test %0s: %0d cycles, %0d results, clk period %0.3f ns, scan_mode %b", test, cycles, results,
               period_ns, stimulus[0][109]);

      // Cycle t runs from the rising edge at t * period to the next one. Each clock stops low at the end of its
      // cycle while its run flag is low.
      fork
        begin
          #(period_ns);
          forever begin
            if (clock_run) begin
              clk = 1'b1;
              #(period_ns / 2.0);
              clk = 1'b0;
              #(period_ns / 2.0);
            end
            else begin
              clock_idle = 1'b1;
              wait (clock_run);
              clock_idle = 1'b0;
            end
          end
        end
        forever begin
          if (test_clock_run) begin
            #25.0;
            test_clk = 1'b1;
            #25.0;
            test_clk = 1'b0;
          end
          else begin
            test_clock_idle = 1'b1;
            wait (test_clock_run);
            test_clock_idle = 1'b0;
          end
        end
        begin
          #(period_ns * (cycles + WATCHDOG_CYCLES) + shift_ns);
          finish_run($sformatf("watchdog: run did not end after %0d cycles", cycles + WATCHDOG_CYCLES), 1'b0);
        end
      join_none

      // Inputs change a quarter period after the rising edge and outputs are read at three quarters.
      // An asynchronous reset acts in Verilator only at its falling edge, and a random start can leave the
      // synchroniser's output low with no edge to come. So scan_mode stays high until the first cycle's
      // inputs, which come before the first clock edge, and rst_n then falls through the bypass.
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        if (stimulus[cycle][108:104] == STEP_SHIFT) begin
          shift_part(cycle);
        end
        else begin
          if (stimulus[cycle][108:104] != STEP_CYCLE)
            fail($sformatf("stimulus word %0d has the unknown step %b", cycle, stimulus[cycle][108:104]));
          // After a shift, clk starts again with this cycle's rising edge. It rises in this time step, which a
          // level wait cannot miss.
          if (!clock_run) begin
            clock_run = 1'b1;
            wait (clk);
          end
          else if (cycle > 0) begin
            @(posedge clk);
          end
          #(period_ns / 4.0);
          drive(cycle);
          #(period_ns / 2.0);
          check();
        end
      end

      if (next_due != results)
        fail($sformatf("%0d of %0d results fell outside the run", results - next_due, results));
      if (seen != results)
        fail($sformatf("%0d results seen, %0d expected", seen, results));

      if (test == "workload" && seen > 1) begin
        $display("FIGURE slot_cycles %0d", slot_max);
        $display("FIGURE latency_cycles %0d", latency_max);
      end

      if (errors != 0)
        finish_run($sformatf("%0d errors, the first: %0s", errors, first_error), 1'b0);
      else
        finish_run($sformatf("%0d results checked over %0d cycles", seen, cycles), 1'b1);
    end
  endtask

endmodule
