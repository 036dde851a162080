// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int WIDTH = 14;
`else
  localparam int WIDTH = 3;
`endif
  localparam real HALF_PERIOD = 25.0;
  localparam int MAX_CYCLES = 16384;

  logic             scan_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic             test_mode = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

`ifdef TOP_LEVEL
  fmc_top dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .lane_clk0   (1'b0),
    .lane_clk1   (1'b0),
    .lane_clk2   (1'b0),
    .lane_clk3   (1'b0),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  fmc_group dut (
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .lane_clk   (1'b0),
    .lane_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int          expected [WIDTH];
  int          measured [WIDTH];
  int          errors [WIDTH];
  logic [31:0] lfsr [WIDTH];
  logic [WIDTH-1:0] pattern [MAX_CYCLES];
  int          longest;
  int          length;
  int          failures;

  // Scan enables seen by the flop models
  // Every flop model calls this at its clock edge. In shift mode no flop may
  // store its D pin: each one must be a scan flop with its enable high.
  int          scan_edges = 0;
  int          enable_misses = 0;
  int          plain_edges = 0;

  task flop_edge(input bit is_scan, input logic enable);
    if (!is_scan)
      plain_edges++;
    else if (enable !== 1'b1) begin
      if (enable_misses < 4)
        $display("Shift: a scan flop was clocked with its scan enable at %b", enable);
      enable_misses++;
    end else
      scan_edges++;
  endtask

  // Advance a 32-bit Galois LFSR
  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Drive inputs after the falling edge and sample before the rising one
  task automatic shift_cycle(input logic [WIDTH-1:0] bits);
    scan_in = bits;
    #(HALF_PERIOD) scan_clk = 1'b1;
    #(HALF_PERIOD) scan_clk = 1'b0;
  endtask

  initial begin
    // Read the expected chain lengths
    longest = 0;
    for (int k = 0; k < WIDTH; k++) begin
      expected[k] = -1;
      measured[k] = -1;
      errors[k] = 0;
      lfsr[k] = 32'h1234_5678 + 32'h0101_0101 * k;
      if ($value$plusargs($sformatf("length_%0d=%%d", k), length)) begin
        expected[k] = length;
        if (length > longest)
          longest = length;
      end
    end
    if (longest == 0 || 2 * longest + 64 > MAX_CYCLES)
      $fatal(1, "give every chain length as +length_<chain>=<flops>, at most %0d", MAX_CYCLES / 2 - 32);
    $display("Shift: %0d chain bits, longest chain %0d flops", WIDTH, longest);

    // Flush every chain with zeros
    repeat (longest + 8) shift_cycle('0);
    $display("Shift: flushed with %0d zeros", longest + 8);

    // Shift a marker and a pseudo-random pattern
    for (int t = 0; t < 2 * longest + 64; t++) begin
      logic [WIDTH-1:0] bits;
      for (int k = 0; k < WIDTH; k++) begin
        bits[k] = (t == 0) ? 1'b1 : lfsr[k][0];
        lfsr[k] = step(lfsr[k]);
      end
      pattern[t] = bits;
      shift_cycle(bits);

      // Compare after the rising edge that moved this cycle's bit
      for (int k = 0; k < WIDTH; k++) begin
        if (expected[k] < 0)
          continue;
        if (measured[k] < 0 && scan_out[k] === 1'b1)
          measured[k] = t + 1;
        if (t + 1 >= expected[k] && scan_out[k] !== pattern[t + 1 - expected[k]][k]) begin
          if (errors[k] < 4)
            $display("Shift: chain %0d cycle %0d scan_out %b, expected %b", k, t, scan_out[k],
                     pattern[t + 1 - expected[k]][k]);
          errors[k]++;
        end
      end
    end

    // Report each chain
    failures = 0;
    for (int k = 0; k < WIDTH; k++) begin
      if (expected[k] < 0)
        continue;
      $display("Chain %0d: length %0d flops (expected %0d), %0d mismatches", k, measured[k], expected[k], errors[k]);
      if (measured[k] != expected[k] || errors[k] != 0)
        failures++;
    end
    $display("Scan enables: %0d scan flop edges with the enable high, %0d with it low, %0d edges of flops without scan",
             scan_edges, enable_misses, plain_edges);
    if (scan_edges == 0 || enable_misses != 0 || plain_edges != 0)
      failures++;
    if (failures != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d chains wrong or flops off their chains", failures);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
