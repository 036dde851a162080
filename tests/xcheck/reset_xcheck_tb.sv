// Four-state reset bench
`timescale 1ns/1ps
module reset_xcheck_tb;

  // 0 checks fmc_top, 1 checks one fmc_group
  parameter bit PARTITION = 0;

  localparam real CORE_PERIOD = 10.0;
  localparam real LANE_PERIOD = 20.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_EDGES = 2;
  localparam int CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 5;
  localparam int LANES = PARTITION ? 1 : 4;

  string level = PARTITION ? "fmc_group" : "fmc_top";

  // Clocks
  logic core_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // Lane clocks run at the same rate with their own phases, as the
  // deserializers are not related to the core clock.
  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin
      #(1.3 + 3.7 * k);
      forever #(LANE_PERIOD / 2) lane_clk[k] = ~lane_clk[k];
    end
  end

  // Inputs start unknown
  // test_mode is a static strap that selects the clock muxes, so it is held
  // low from the start. An unknown there would turn every clock unknown.
  logic core_rst_n;
  logic [3:0] lane_rst_n;
  logic [3:0][47:0] lane_word;
  logic [3:0] lane_mark;
  logic [3:0] lane_valid;
  logic scan_en;
  logic test_mode = 1'b0;
  logic [13:0] scan_in;

  logic fire_strobe;
  logic [3:0] fire_tx;
  logic [3:0] fire_avg;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic frame_ready;

  logic ctl_fire;
  logic ctl_first;
  logic ctl_last;
  logic [3:0] ctl_keep;
  logic [3:0] ctl_tx;
  logic [15:0] ctl_seq;
  logic [7:0] ctl_tag;
  logic [11:0] ctl_gate_start;
  logic [5:0] ctl_gate_blocks;
  logic [7:0] ctl_step;
  logic ctl_release;
  logic ctl_abandon;
  logic grp_ready;

  // Outputs
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [63:0] frame_data;
  wire frame_valid;
  wire frame_last;
  wire [13:0] scan_out;

  wire sts_aligned;
  wire sts_free;
  wire sts_open;
  wire sts_abandon;
  wire sts_loss;
  wire sts_lane_reset;
  wire sts_overflow;
  wire sts_empty;
  wire grp_valid;
  wire [63:0] grp_data;
  wire grp_last;
  wire [1:0] grp_chan;
  wire [1:0] grp_seg;
  wire [12:0] grp_bits;
  wire [4:0] grp_firings;
  wire [3:0] grp_flags;
  wire [3:0] grp_tx;
  wire [15:0] grp_seq;
  wire [7:0] grp_tag;

  // Design under test
  if (PARTITION) begin : g_dut
    fmc_group u_dut (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .lane_clk        (lane_clk[0]),
      .lane_rst_n      (lane_rst_n[0]),
      .lane_word       (lane_word[0]),
      .lane_mark       (lane_mark[0]),
      .lane_valid      (lane_valid[0]),
      .scan_clk        (scan_clk),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[2:0]),
      .scan_out        (scan_out[2:0]),
      .ctl_fire        (ctl_fire),
      .ctl_first       (ctl_first),
      .ctl_last        (ctl_last),
      .ctl_keep        (ctl_keep),
      .ctl_tx          (ctl_tx),
      .ctl_seq         (ctl_seq),
      .ctl_tag         (ctl_tag),
      .ctl_gate_start  (ctl_gate_start),
      .ctl_gate_blocks (ctl_gate_blocks),
      .ctl_step        (ctl_step),
      .ctl_release     (ctl_release),
      .ctl_abandon     (ctl_abandon),
      .sts_aligned     (sts_aligned),
      .sts_free        (sts_free),
      .sts_open        (sts_open),
      .sts_abandon     (sts_abandon),
      .sts_loss        (sts_loss),
      .sts_lane_reset  (sts_lane_reset),
      .sts_overflow    (sts_overflow),
      .sts_empty       (sts_empty),
      .grp_valid       (grp_valid),
      .grp_data        (grp_data),
      .grp_last        (grp_last),
      .grp_chan        (grp_chan),
      .grp_seg         (grp_seg),
      .grp_bits        (grp_bits),
      .grp_firings     (grp_firings),
      .grp_flags       (grp_flags),
      .grp_tx          (grp_tx),
      .grp_seq         (grp_seq),
      .grp_tag         (grp_tag),
      .grp_ready       (grp_ready)
    );
    assign scan_out[13:3] = '0;
  end else begin : g_dut
    fmc_top u_dut (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .lane_clk0   (lane_clk[0]),
      .lane_clk1   (lane_clk[1]),
      .lane_clk2   (lane_clk[2]),
      .lane_clk3   (lane_clk[3]),
      .lane_rst_n0 (lane_rst_n[0]),
      .lane_rst_n1 (lane_rst_n[1]),
      .lane_rst_n2 (lane_rst_n[2]),
      .lane_rst_n3 (lane_rst_n[3]),
      .lane_word0  (lane_word[0]),
      .lane_word1  (lane_word[1]),
      .lane_word2  (lane_word[2]),
      .lane_word3  (lane_word[3]),
      .lane_mark0  (lane_mark[0]),
      .lane_mark1  (lane_mark[1]),
      .lane_mark2  (lane_mark[2]),
      .lane_mark3  (lane_mark[3]),
      .lane_valid0 (lane_valid[0]),
      .lane_valid1 (lane_valid[1]),
      .lane_valid2 (lane_valid[2]),
      .lane_valid3 (lane_valid[3]),
      .fire_strobe (fire_strobe),
      .fire_tx     (fire_tx),
      .fire_avg    (fire_avg),
      .reg_req     (reg_req),
      .reg_write   (reg_write),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata),
      .reg_ack     (reg_ack),
      .reg_rdata   (reg_rdata),
      .frame_data  (frame_data),
      .frame_valid (frame_valid),
      .frame_last  (frame_last),
      .frame_ready (frame_ready),
      .scan_clk    (scan_clk),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );
  end

  // Input groups
  task automatic core_inputs_unknown();
    scan_en = 1'bx;
    scan_in = 'x;
    fire_strobe = 1'bx;
    fire_tx = 'x;
    fire_avg = 'x;
    reg_req = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    frame_ready = 1'bx;
    ctl_fire = 1'bx;
    ctl_first = 1'bx;
    ctl_last = 1'bx;
    ctl_keep = 'x;
    ctl_tx = 'x;
    ctl_seq = 'x;
    ctl_tag = 'x;
    ctl_gate_start = 'x;
    ctl_gate_blocks = 'x;
    ctl_step = 'x;
    ctl_release = 1'bx;
    ctl_abandon = 1'bx;
    grp_ready = 1'bx;
  endtask

  task automatic core_inputs_inactive();
    scan_en = 1'b0;
    scan_in = '0;
    fire_strobe = 1'b0;
    fire_tx = '0;
    fire_avg = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    frame_ready = 1'b0;
    ctl_fire = 1'b0;
    ctl_first = 1'b0;
    ctl_last = 1'b0;
    ctl_keep = '0;
    ctl_tx = '0;
    ctl_seq = '0;
    ctl_tag = '0;
    ctl_gate_start = '0;
    ctl_gate_blocks = '0;
    ctl_step = '0;
    ctl_release = 1'b0;
    ctl_abandon = 1'b0;
    grp_ready = 1'b0;
  endtask

  task automatic lane_inputs_unknown(int k);
    lane_word[k] = 'x;
    lane_mark[k] = 1'bx;
    lane_valid[k] = 1'bx;
  endtask

  task automatic lane_inputs_inactive(int k);
    lane_word[k] = '0;
    lane_mark[k] = 1'b0;
    lane_valid[k] = 1'b0;
  endtask

  // Reset pulses at the minimum length
  // Each reset is asserted just after an edge of its own clock and released
  // just after the sixteenth edge, then the domain's inputs go inactive.
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    core_inputs_inactive();
    $display("[%0t] core_rst_n released after %0d core_clk cycles", $time, RESET_CYCLES);
  endtask

  task automatic lane_reset_pulse(int k);
    @(posedge lane_clk[k]);
    #1 lane_rst_n[k] = 1'b0;
    repeat (RESET_CYCLES) @(posedge lane_clk[k]);
    #1 lane_rst_n[k] = 1'b1;
    lane_inputs_inactive(k);
    $display("[%0t] lane_rst_n%0d released after %0d lane_clk cycles", $time, k, RESET_CYCLES);
  endtask

  // Checker state
  bit checking = 1'b0;
  string phase = "power-on";
  int samples = 0;
  int control_unknown = 0;
  int data_unknown = 0;
  int data_allowed = 0;
  int reports = 0;

  function automatic void flag(string name, logic [63:0] value, bit control);
    if (control) begin
      control_unknown++;
    end else begin
      data_unknown++;
    end
    if (reports < REPORT_LIMIT) begin
      $display("[%0t] UNKNOWN %s = %h in %s phase", $time, name, value, phase);
    end
    reports++;
  endfunction

  // Check one output
  // Data outputs are counted apart by their qualifier, so that the log shows
  // whether an unknown word was ever presented as valid.
  function automatic void check_control(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      flag(name, value, 1'b1);
    end
  endfunction

  function automatic void check_data(string name, logic [63:0] value, logic qualifier);
    if (!$isunknown(value)) begin
      return;
    end
    if (qualifier === 1'b0) begin
      data_allowed++;
      if (data_allowed <= REPORT_LIMIT) begin
        $display("[%0t] UNKNOWN %s = %h while not qualified in %s phase", $time, name, value, phase);
      end
    end else begin
      flag(name, value, 1'b0);
    end
  endfunction

  // Sample the outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if (PARTITION) begin
        check_control("sts_aligned", sts_aligned);
        check_control("sts_free", sts_free);
        check_control("sts_open", sts_open);
        check_control("sts_abandon", sts_abandon);
        check_control("sts_loss", sts_loss);
        check_control("sts_lane_reset", sts_lane_reset);
        check_control("sts_overflow", sts_overflow);
        check_control("sts_empty", sts_empty);
        check_control("grp_valid", grp_valid);
        check_control("grp_last", grp_last);
        check_control("scan_out", scan_out[2:0]);
        check_data("grp_data", grp_data, grp_valid);
        check_data("grp_chan", grp_chan, grp_last);
        check_data("grp_seg", grp_seg, grp_last);
        check_data("grp_bits", grp_bits, grp_last);
        check_data("grp_firings", grp_firings, grp_last);
        check_data("grp_flags", grp_flags, grp_last);
        check_data("grp_tx", grp_tx, grp_last);
        check_data("grp_seq", grp_seq, grp_last);
        check_data("grp_tag", grp_tag, grp_last);
      end else begin
        check_control("reg_ack", reg_ack);
        check_control("frame_valid", frame_valid);
        check_control("frame_last", frame_last);
        check_control("scan_out", scan_out);
        check_data("reg_rdata", reg_rdata, reg_ack);
        check_data("frame_data", frame_data, frame_valid);
      end
    end
  end

  // Start checking once the core synchronizer has released
  task automatic core_reset_and_check(string name);
    core_reset_pulse();
    repeat (RELEASE_EDGES) @(posedge core_clk);
    phase = name;
    checking = 1'b1;
    $display("[%0t] %s: core synchronizer released, outputs checked every core cycle from here", $time, name);
  endtask

  task automatic run_cycles();
    $display("[%0t] %s: running %0d more core cycles with inputs inactive", $time, phase, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);
  endtask

  // Time-out
  initial begin
    #1ms;
    $display("XCHECK FAIL %s: time-out", level);
    $fatal(1);
  end

  // Sequence
  initial begin
    core_inputs_unknown();
    for (int k = 0; k < 4; k++) begin
      lane_inputs_unknown(k);
    end
    $display("[%0t] level %s, every input unknown except the clocks and test_mode", $time, level);
    repeat (3) @(posedge core_clk);

    // Power-on: every reset together
    fork
      core_reset_and_check("power-on");
      lane_reset_pulse(0);
      lane_reset_pulse(1);
      lane_reset_pulse(2);
      lane_reset_pulse(3);
    join
    run_cycles();

    // Core reset alone, its inputs unknown again
    checking = 1'b0;
    core_inputs_unknown();
    $display("[%0t] core reset alone, core inputs unknown", $time);
    core_reset_and_check("core reset");
    run_cycles();

    // Lane resets alone, with the core side checked throughout
    phase = "lane reset";
    for (int k = 0; k < LANES; k++) begin
      lane_inputs_unknown(k);
    end
    $display("[%0t] lane resets alone, lane inputs unknown, core side checked throughout", $time);
    fork
      lane_reset_pulse(0);
      lane_reset_pulse(1);
      lane_reset_pulse(2);
      lane_reset_pulse(3);
    join
    run_cycles();
    checking = 1'b0;

    // Verdict
    // The interface guide lets a data output be undefined while its valid is
    // low, but every output is known after reset today, so any unknown fails.
    $display("samples %0d, unknown control samples %0d, unknown data samples while qualified %0d, unknown data samples while not qualified %0d",
      samples, control_unknown, data_unknown, data_allowed);
    if (samples == 0 || control_unknown != 0 || data_unknown != 0 || data_allowed != 0) begin
      $display("XCHECK FAIL %s", level);
      $fatal(1);
    end
    $display("XCHECK PASS %s", level);
    $finish;
  end

endmodule
