// FMC block testbench
`timescale 1ns / 1ps

module fmc_top_tb;

  // Vector memory sizes
  localparam int SCRIPT_DEPTH = 8192;
  localparam int SCAN_DEPTH = 1024;
  localparam int BANK_DEPTH = 131072;
  localparam int FRAME_DEPTH = 65536;
  localparam int INDEX_DEPTH = 4096;
  localparam int CHOICES = 32;
  localparam int MEASURES = 16;
  localparam int MAX_FRAME_WORDS = 100;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_AT = 8'h02;
  localparam logic [7:0] OP_MARK = 8'h03;
  localparam logic [7:0] OP_TEXT = 8'h04;
  localparam logic [7:0] OP_PRINT = 8'h05;
  localparam logic [7:0] OP_SETUP = 8'h06;
  localparam logic [7:0] OP_WATCHDOG = 8'h07;
  localparam logic [7:0] OP_LANE = 8'h10;
  localparam logic [7:0] OP_FIRE = 8'h11;
  localparam logic [7:0] OP_MEASURE = 8'h12;
  localparam logic [7:0] OP_DRAIN_LIMIT = 8'h13;
  localparam logic [7:0] OP_STOP = 8'h14;
  localparam logic [7:0] OP_WRITE = 8'h20;
  localparam logic [7:0] OP_READ = 8'h21;
  localparam logic [7:0] OP_OVERLAP = 8'h22;
  localparam logic [7:0] OP_AFTER_RESET = 8'h23;
  localparam logic [7:0] OP_FRAME_COUNT = 8'h24;
  localparam logic [7:0] OP_READY = 8'h30;
  localparam logic [7:0] OP_READY_SWEEP = 8'h31;
  localparam logic [7:0] OP_CORE_RESET = 8'h40;
  localparam logic [7:0] OP_LANE_RESET = 8'h41;
  localparam logic [7:0] OP_ALL_RESET = 8'h42;
  localparam logic [7:0] OP_JUNK = 8'h43;
  localparam logic [7:0] OP_STOPPED_RESET = 8'h44;
  localparam logic [7:0] OP_TEST_CLOCK = 8'h45;
  localparam logic [7:0] OP_LANE_RESET_FIRE = 8'h46;
  localparam logic [7:0] OP_LANE_LOCK = 8'h47;
  localparam logic [7:0] OP_RESET_FIRE = 8'h48;
  localparam logic [7:0] OP_SEEN = 8'h26;
  localparam logic [7:0] OP_WAIT_SEQUENCE = 8'h50;
  localparam logic [7:0] OP_WAIT_QUIET = 8'h51;

  // Expected frame kinds
  localparam logic [1:0] KIND_MANDATORY = 2'd0;
  localparam logic [1:0] KIND_OPTIONAL = 2'd1;
  localparam logic [1:0] KIND_CHOICE = 2'd2;
  localparam logic [1:0] KIND_EMPTY_OPTION = 2'd3;

  // Ready patterns
  localparam logic [7:0] READY_HIGH = 8'd0;
  localparam logic [7:0] READY_LOW = 8'd1;
  localparam logic [7:0] READY_TOGGLE = 8'd2;
  localparam logic [7:0] READY_RANDOM = 8'd3;
  localparam logic [7:0] READY_SWEEP = 8'd4;

  localparam real LANE_NOMINAL_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 50.0;
  localparam int LANE_RESET_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 16;

  // Clocks, resets and ports
  logic core_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0;

  logic [47:0] lane_word [4];
  logic [3:0] lane_mark = 4'b0;
  logic [3:0] lane_valid = 4'b0;

  logic fire_strobe = 1'b0;
  logic [3:0] fire_tx = 4'd0;
  logic [3:0] fire_avg = 4'd0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic [63:0] frame_data;
  logic frame_valid;
  logic frame_last;
  logic frame_ready = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [13:0] scan_in = 14'd0;
  logic [13:0] scan_out;

  fmc_top dut (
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

  // Vector memories
  logic [63:0] script [SCRIPT_DEPTH];
  logic [63:0] scans [SCAN_DEPTH];
  logic [47:0] bank [BANK_DEPTH];
  logic [63:0] frames [FRAME_DEPTH];
  logic [63:0] index [INDEX_DEPTH];

  // Expected frames, unpacked from the index
  int expect_count;
  int expect_offset [INDEX_DEPTH];
  int expect_length [INDEX_DEPTH];
  int expect_epoch [INDEX_DEPTH];
  int expect_sequence [INDEX_DEPTH];
  int expect_channel [INDEX_DEPTH];
  int expect_segment [INDEX_DEPTH];
  logic [1:0] expect_kind [INDEX_DEPTH];
  int expect_choice [INDEX_DEPTH];
  int expect_option [INDEX_DEPTH];
  bit expect_received [INDEX_DEPTH];
  int choice_selected [CHOICES];
  bit choice_may_be_empty [CHOICES];

  // Run settings
  string test_name;
  real core_period_ns = 10.0;
  real lane_period_ns [4];
  real lane_phase_ns [4];
  int lead_cycles = 30;
  bit junk_start = 1'b0;
  int watchdog_cycles = 200000;
  bit setup_done = 1'b0;
  bit show_frames = 1'b0;
  logic [31:0] core_random_state;
  logic [31:0] idle_random_state = 32'h2545_F491;

  // Bench state
  bit stopped = 1'b0;
  int cycle = 0;
  int epoch = 0;
  bit checks_on = 1'b0;
  bit junk_active = 1'b0;
  logic [7:0] ready_mode = READY_HIGH;
  logic [7:0] ready_chance = 8'd128;
  int mark_cycle = 0;
  int core_rise_cycle = 0;
  bit core_clock_stopped = 1'b0;
  bit lane_clocks_stopped = 1'b0;
  bit lane_clocks_parked = 1'b0;
  bit lane_parked [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  real lane_restart_ns [4];
  bit test_clocking = 1'b0;
  bit scan_tick = 1'b0;
  bit scan_gap = 1'b0;
  bit fault_scan_edge = 1'b0;
  int lane_edges [4];
  int ready_low_first = 1;
  int ready_low_last = 1;
  int ready_high = 1;
  int ready_low_length = 1;
  int ready_count = 0;

  // Bits seen in the reads of one register
  bit seen_on = 1'b0;
  logic [7:0] seen_address = 8'd0;
  logic [31:0] seen_bits = 32'd0;

  // Register handshake state
  int ack_expected_cycle = -1;
  bit ack_received = 1'b0;
  bit ack_was_write = 1'b0;
  logic [7:0] ack_address = 8'd0;
  logic [31:0] ack_data = 32'd0;

  // Lane requests and drivers
  int fire_count = 0;
  int setup_scan [4];
  int setup_skew [4];
  bit setup_nomark [4];
  bit setup_quiet [4];
  int setup_stop [4];
  logic [7:0] bubble_chance [4];
  bit request_pending [4];
  int request_fire [4];
  int request_scan [4];
  int request_skew [4];
  bit request_nomark [4];
  bit request_quiet [4];
  int request_stop [4];
  real request_time [4];
  int request_edge [4];
  int first_start_fire = 0;
  real first_start_time = 0.0;

  // Drain measurements
  int measure_count = 0;
  int measure_fire [MEASURES];
  int measure_index [MEASURES];
  int measure_epoch [MEASURES];
  int measure_sequence [MEASURES];
  int measure_lane_cycle [MEASURES][4];
  bit measure_done [MEASURES];
  bit measure_full_scale [MEASURES];
  int measure_samples [MEASURES];
  int measure_bits [MEASURES];
  int measure_words [MEASURES];
  int drain_limit = 0;
  int drain_worst = -1;
  int full_scale_worst = -1;

  // Frame collection
  logic [63:0] received_words [MAX_FRAME_WORDS];
  int received_length = 0;
  int frames_this_epoch = 0;
  int frames_total = 0;
  logic [63:0] last_key [4];
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  int quiet_cycles = 0;

  // Text buffer for progress lines
  string text_line = "";

  // Stop the run with a reason
  task automatic fail(input string reason);
    if (!stopped) begin
      stopped = 1'b1;
      $display("[%0d] ERROR %s", cycle, reason);
      $display("BENCH FAIL");
      $finish;
    end
    wait (1'b0);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int b = 7; b >= 0; b--) begin
      value ^= {24'd0, word[8 * b +: 8]};
      for (int i = 0; i < 8; i++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
    end
    return value;
  endfunction

  // Load vectors and settings
  initial begin
    string folder;
    logic [63:0] first;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    show_frames = $test$plusargs("show_frames");
    fault_scan_edge = $test$plusargs("fault_scan_edge");
    folder = {"tests/cases/top/", test_name, "/"};
    $display("run %s from %s", test_name, folder);

    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = 64'd0;
    for (int i = 0; i < INDEX_DEPTH; i++) index[i] = 64'd0;
    $readmemh({folder, "script.hex"}, script);
    $readmemh({folder, "scans.hex"}, scans);
    $readmemh({folder, "bank.hex"}, bank);
    $readmemh({folder, "frames.hex"}, frames);
    $readmemh({folder, "index.hex"}, index);

    // Unpack the expected frame index
    expect_count = int'(index[0][31:0]);
    if (expect_count >= INDEX_DEPTH) begin
      fail("expected frame index too large");
    end
    // The index holds the reset epoch in 4 bits. Entries come in epoch order, less
    // than 16 epochs apart, so the count can be unwrapped.
    for (int i = 0; i < expect_count; i++) begin
      logic [63:0] entry;
      int previous;
      entry = index[i + 1];
      previous = (i == 0) ? 0 : expect_epoch[i - 1];
      expect_offset[i] = int'(entry[63:44]);
      expect_length[i] = int'(entry[43:37]);
      expect_epoch[i] = previous + ((int'(entry[36:33]) - previous) & 15);
      expect_sequence[i] = int'(entry[32:17]);
      expect_channel[i] = int'(entry[16:13]);
      expect_segment[i] = int'(entry[12:11]);
      expect_kind[i] = entry[10:9];
      expect_choice[i] = int'(entry[8:4]);
      expect_option[i] = int'(entry[3:0]);
      expect_received[i] = 1'b0;
    end
    for (int c = 0; c < CHOICES; c++) begin
      choice_selected[c] = -1;
      choice_may_be_empty[c] = 1'b0;
    end
    for (int i = 0; i < expect_count; i++) begin
      if (expect_kind[i] == KIND_EMPTY_OPTION) choice_may_be_empty[expect_choice[i]] = 1'b1;
    end
    $display("%0d expected frames loaded", expect_count);

    // Read the setup word
    first = script[0];
    if (first[63:56] != OP_SETUP) begin
      fail("script does not start with its setup word");
    end
    core_random_state = (first[31:0] == 32'd0) ? 32'h1234_5678 : first[31:0];
    lead_cycles = int'(first[39:32]);
    junk_start = first[40];

    // Pick lane clock offsets and phases
    begin
      int offset_ps [4];
      int pick;
      offset_ps = '{-200, -100, 100, 200};
      for (int k = 3; k > 0; k--) begin
        int swap;
        core_random_state = next_random(core_random_state);
        pick = int'(core_random_state % (k + 1));
        swap = offset_ps[k];
        offset_ps[k] = offset_ps[pick];
        offset_ps[pick] = swap;
      end
      for (int k = 0; k < 4; k++) begin
        lane_period_ns[k] = LANE_NOMINAL_NS * (1.0 + real'(offset_ps[k]) * 1.0e-6);
        core_random_state = next_random(core_random_state);
        lane_phase_ns[k] = real'(core_random_state % 20000) / 1000.0;
        $display("lane_clk%0d period %0.4f ns (%0d ppm), phase %0.3f ns",
                 k, lane_period_ns[k], offset_ps[k], lane_phase_ns[k]);
      end
    end

    for (int k = 0; k < 4; k++) begin
      lane_word[k] = 48'd0;
      setup_scan[k] = -1;
      setup_skew[k] = 0;
      setup_nomark[k] = 1'b0;
      setup_quiet[k] = 1'b0;
      setup_stop[k] = -1;
      bubble_chance[k] = 8'd0;
      request_pending[k] = 1'b0;
      request_fire[k] = 0;
      request_scan[k] = -1;
      request_skew[k] = 0;
      request_nomark[k] = 1'b0;
      request_quiet[k] = 1'b0;
      request_stop[k] = -1;
      request_time[k] = 0.0;
      request_edge[k] = 0;
      last_key[k] = 64'd0;
    end
    if (junk_start) begin
      core_rst_n = 1'b1;
      lane_rst_n = 4'b1111;
    end
    setup_done = 1'b1;
  end

  // Clocks
  // A stopped core_clk finishes its high phase and then stays low. Under test
  // clocking, core_clk copies scan_clk, so the script and the monitor keep
  // working on the clock that the block then runs on.
  initial begin
    wait (setup_done);
    forever begin
      #(core_period_ns / 2.0);
      if (!test_clocking && (core_clk || !core_clock_stopped)) core_clk = ~core_clk;
    end
  end

  always @(scan_clk) begin
    if (test_clocking) core_clk = scan_clk;
  end

  initial begin
    wait (setup_done);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin
      wait (setup_done);
      #(lane_phase_ns[k]);
      forever begin
        #(lane_period_ns[k] / 2.0);
        if (lane_clk[k] || !lane_clocks_stopped) begin
          lane_clk[k] = ~lane_clk[k];
        end else if (lane_clocks_parked) begin
          // Park low, then restart from the instant that lock_lane_clocks picks
          lane_parked[k] = 1'b1;
          wait (!lane_clocks_parked);
          lane_parked[k] = 1'b0;
          #(lane_restart_ns[k]);
        end
      end
    end

    // Count rising edges since the lane reset was released
    always @(posedge lane_clk[k] or negedge lane_rst_n[k]) begin
      if (!lane_rst_n[k]) lane_edges[k] <= 0;
      else lane_edges[k] <= lane_edges[k] + 1;
    end
  end

  // Test clocking: lane data for the rising edge of scan_clk
  // Drive each lane word 10 ns after the falling edge and replace it by its
  // inverse 5 ns after the rising edge, so that a lane sampling on the falling
  // edge takes only inverted words and markers. The fault run swaps the two.
  always @(posedge scan_clk) begin
    if (test_clocking) begin
      #(SCAN_PERIOD_NS * 0.1);
      if (fault_scan_edge) drive_scan_words();
      else invert_lane_words();
      #(SCAN_PERIOD_NS * 0.6);
      if (test_clocking) begin
        if (fault_scan_edge) invert_lane_words();
        else drive_scan_words();
      end
    end
  end

  task automatic invert_lane_words();
    for (int k = 0; k < 4; k++) begin
      lane_word[k] = ~lane_word[k];
      lane_mark[k] = ~lane_mark[k];
      lane_valid[k] = ~lane_valid[k];
    end
  endtask

  task automatic drive_scan_words();
    scan_gap = ~scan_gap;
    scan_tick = 1'b1;
    #(SCAN_PERIOD_NS * 0.05);
    scan_tick = 1'b0;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Lane drivers: play the deserializers
  for (genvar k = 0; k < 4; k++) begin : g_lane_driver
    logic [31:0] random_state = 32'h9E37_79B9 ^ (32'h0101_0101 * (k + 1));
    bit active = 1'b0;
    int scan_fire = 0;
    int scan_offset = 0;
    int scan_start = 0;
    int scan_length = 0;
    bit scan_nomark = 1'b0;
    bit scan_quiet = 1'b0;
    int scan_stop = -1;
    int word_index = 0;

    always @(negedge lane_clk[k] or posedge scan_tick) begin
      logic [47:0] word;
      logic mark;
      logic valid;
      bit begin_scan;
      bit idle;

      random_state = next_random(random_state);
      word = {random_state[15:0], next_random(random_state ^ 32'h5A5A_A5A5)};
      mark = 1'b0;
      valid = 1'b1;

      // Under test clocking every second word is idle, as at the 50 MHz lane rate
      idle = test_clocking && scan_gap;

      // Start a requested scan once its lead time and skew have passed, or at
      // its own lane edge after a lane reset
      begin_scan = 1'b0;
      if (request_pending[k] && (request_edge[k] > 0)) begin
        begin_scan = lane_rst_n[k] && (lane_edges[k] == request_edge[k] - 1);
      end else if (request_pending[k] && ($realtime >= request_time[k])) begin
        if (request_skew[k] == 0) begin
          begin_scan = 1'b1;
        end else if ((first_start_fire == request_fire[k]) &&
                     ($realtime > first_start_time + real'(request_skew[k] - 1) * LANE_NOMINAL_NS)) begin
          begin_scan = 1'b1;
        end
      end
      if (begin_scan) begin
        logic [63:0] descriptor;
        if (first_start_fire != request_fire[k]) begin
          first_start_fire = request_fire[k];
          first_start_time = $realtime;
        end
        descriptor = scans[request_scan[k]];
        active = 1'b1;
        scan_fire = request_fire[k];
        scan_offset = int'(descriptor[63:44]);
        scan_start = int'(descriptor[43:32]);
        scan_length = int'(descriptor[30:20]);
        scan_nomark = request_nomark[k];
        scan_quiet = request_quiet[k];
        scan_stop = request_stop[k];
        word_index = 0;
        request_pending[k] = 1'b0;
        request_edge[k] = 0;
      end

      if (active) begin
        // A stopped scan sends nothing until the next scan replaces it
        if (idle || ((scan_stop >= 0) && (word_index >= scan_stop))) begin
          valid = 1'b0;
        end else if ((word_index > 0) && (random_state[31:24] < bubble_chance[k])) begin
          valid = 1'b0;
        end else begin
          if ((word_index >= scan_start) && (word_index < scan_start + scan_length)) begin
            word = bank[scan_offset + word_index - scan_start];
          end
          mark = (word_index == 0) && !scan_nomark;
          for (int m = 0; m < measure_count; m++) begin
            if ((measure_fire[m] == scan_fire) && (measure_index[m] == word_index)) begin
              measure_lane_cycle[m][k] = cycle;
            end
          end
          word_index++;
          if (word_index >= scan_start + scan_length) begin
            active = 1'b0;
          end
        end
      end else if (junk_active) begin
        mark = random_state[7:5] == 3'd0;
        valid = random_state[8];
      end else if (idle || scan_quiet || (random_state[31:24] < bubble_chance[k])) begin
        valid = 1'b0;
      end

      lane_word[k] = word;
      lane_mark[k] = mark;
      lane_valid[k] = valid;
    end
  end

  // Check one received frame against the expected set
  task automatic check_frame();
    logic [63:0] header;
    logic [31:0] crc;
    int sequence_number;
    int channel;
    int segment;
    int group;
    int chosen;
    int first_candidate;
    logic [63:0] key;

    header = received_words[0];
    sequence_number = int'(header[47:32]);
    channel = int'(header[51:48]);
    segment = int'(header[23:22]);
    group = channel / 4;

    if (header[63:56] != 8'hA5) begin
      fail($sformatf("frame header sync 0x%02h, expected 0xA5 (header 0x%016h)", header[63:56], header));
    end
    if (received_length < 3) begin
      fail($sformatf("frame of %0d words is too short", received_length));
    end

    // Check the trailer against the bench's own CRC
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < received_length - 1; i++) begin
      crc = crc_word(crc, received_words[i]);
    end
    crc = ~crc;
    if (received_words[received_length - 1] != {32'd0, crc}) begin
      fail($sformatf("frame seq %0d chan %0d seg %0d: trailer 0x%016h, CRC of the received words 0x%08h",
                     sequence_number, channel, segment, received_words[received_length - 1], crc));
    end
    if (received_length - 2 != (int'(header[12:0]) + 63) / 64) begin
      fail($sformatf("frame seq %0d chan %0d seg %0d: %0d payload words for %0d bits",
                     sequence_number, channel, segment, received_length - 2, header[12:0]));
    end

    // Frames of one group leave in ascending order
    key = {12'd0, 4'(epoch), 16'(sequence_number), 8'(channel), 8'(segment), 16'd1};
    if (key <= last_key[group]) begin
      fail($sformatf("group %0d sent seq %0d chan %0d seg %0d after seq %0d chan %0d seg %0d",
                     group, sequence_number, channel, segment,
                     last_key[group][47:32], last_key[group][31:24], last_key[group][23:16]));
    end
    last_key[group] = key;

    // Find the expected frame with the same key
    chosen = -1;
    first_candidate = -1;
    for (int i = 0; i < expect_count; i++) begin
      bit candidate;
      candidate = (expect_kind[i] != KIND_EMPTY_OPTION) &&
                  (expect_epoch[i] == epoch) && (expect_sequence[i] == sequence_number) &&
                  (expect_channel[i] == channel) && (expect_segment[i] == segment) &&
                  !expect_received[i];
      if (candidate && (expect_kind[i] == KIND_CHOICE) && (choice_selected[expect_choice[i]] >= 0) &&
          (choice_selected[expect_choice[i]] != expect_option[i])) begin
        candidate = 1'b0;
      end
      if (candidate) begin
        bit same;
        if (first_candidate < 0) first_candidate = i;
        same = expect_length[i] == received_length;
        for (int w = 0; same && (w < received_length); w++) begin
          same = frames[expect_offset[i] + w] == received_words[w];
        end
        if (same && (chosen < 0)) chosen = i;
      end
    end

    if (first_candidate < 0) begin
      fail($sformatf("unexpected frame epoch %0d seq %0d chan %0d seg %0d (header 0x%016h)",
                     epoch, sequence_number, channel, segment, header));
    end
    if (chosen < 0) begin
      report_mismatch(first_candidate);
    end

    expect_received[chosen] = 1'b1;
    for (int m = 0; m < measure_count; m++) begin
      if ((measure_epoch[m] == epoch) && (measure_sequence[m] == sequence_number)) begin
        measure_bits[m] += int'(header[12:0]);
        measure_words[m] += received_length;
      end
    end
    if (expect_kind[chosen] == KIND_CHOICE) begin
      if (choice_selected[expect_choice[chosen]] < 0) begin
        $display("[%0d] choice %0d resolved to option %0d by seq %0d chan %0d seg %0d",
                 cycle, expect_choice[chosen], expect_option[chosen], sequence_number, channel, segment);
      end
      choice_selected[expect_choice[chosen]] = expect_option[chosen];
    end
    frames_this_epoch++;
    frames_total++;
    if (show_frames) begin
      $display("[%0d] frame seq %0d chan %0d seg %0d, %0d words", cycle, sequence_number, channel, segment,
               received_length);
    end
    if (sequence_complete(epoch, sequence_number)) begin
      $display("[%0d] seq %0d complete, %0d frames matched so far", cycle, sequence_number, frames_total);
      finish_measures(epoch, sequence_number);
    end
  endtask

  // Name the first field that differs from the expected frame
  task automatic report_mismatch(input int entry);
    logic [63:0] expected_header;
    logic [63:0] header;
    string where;

    expected_header = frames[expect_offset[entry]];
    header = received_words[0];
    where = $sformatf("frame epoch %0d seq %0d chan %0d seg %0d", epoch, expect_sequence[entry],
                      expect_channel[entry], expect_segment[entry]);
    if (header[55:52] != expected_header[55:52]) begin
      fail($sformatf("%s: transmit %0d, expected %0d", where, header[55:52], expected_header[55:52]));
    end
    if (header[31:24] != expected_header[31:24]) begin
      fail($sformatf("%s: settings tag 0x%02h, expected 0x%02h", where, header[31:24], expected_header[31:24]));
    end
    if (header[21:17] != expected_header[21:17]) begin
      fail($sformatf("%s: firings %0d, expected %0d", where, header[21:17], expected_header[21:17]));
    end
    if (header[16:13] != expected_header[16:13]) begin
      fail($sformatf("%s: flags 0x%0h, expected 0x%0h", where, header[16:13], expected_header[16:13]));
    end
    if (header[12:0] != expected_header[12:0]) begin
      fail($sformatf("%s: payload bits %0d, expected %0d", where, header[12:0], expected_header[12:0]));
    end
    if (header != expected_header) begin
      fail($sformatf("%s: header 0x%016h, expected 0x%016h", where, header, expected_header));
    end
    if (received_length != expect_length[entry]) begin
      fail($sformatf("%s: %0d words, expected %0d", where, received_length, expect_length[entry]));
    end
    for (int w = 1; w < received_length - 1; w++) begin
      if (received_words[w] != frames[expect_offset[entry] + w]) begin
        fail($sformatf("%s: payload word %0d is 0x%016h, expected 0x%016h", where, w - 1,
                       received_words[w], frames[expect_offset[entry] + w]));
      end
    end
    fail($sformatf("%s: trailer 0x%016h, expected 0x%016h", where, received_words[received_length - 1],
                   frames[expect_offset[entry] + received_length - 1]));
  endtask

  // A sequence_number is complete when every frame it must send has arrived
  function automatic bit sequence_complete(input int at_epoch, input int sequence_number);
    bit complete;
    bit any;
    complete = 1'b1;
    any = 1'b0;
    for (int i = 0; i < expect_count; i++) begin
      if ((expect_epoch[i] == at_epoch) && (expect_sequence[i] == sequence_number)) begin
        if (expect_kind[i] == KIND_MANDATORY) begin
          any = 1'b1;
          if (!expect_received[i]) complete = 1'b0;
        end else if (expect_kind[i] == KIND_CHOICE) begin
          any = 1'b1;
          if (choice_selected[expect_choice[i]] < 0) begin
            complete = 1'b0;
          end else if ((choice_selected[expect_choice[i]] == expect_option[i]) && !expect_received[i]) begin
            complete = 1'b0;
          end
        end
      end
    end
    return complete && any;
  endfunction

  task automatic finish_measures(input int at_epoch, input int sequence_number);
    for (int m = 0; m < measure_count; m++) begin
      if (!measure_done[m] && (measure_epoch[m] == at_epoch) && (measure_sequence[m] == sequence_number)) begin
        int latest;
        int drain;
        latest = -1;
        for (int k = 0; k < 4; k++) begin
          if (measure_lane_cycle[m][k] > latest) latest = measure_lane_cycle[m][k];
        end
        if (latest < 0) begin
          fail($sformatf("seq %0d: the last gate word was never sent", sequence_number));
        end
        drain = cycle - latest;
        measure_done[m] = 1'b1;
        $display("[%0d] seq %0d drained %0d cycles after its last gate word", cycle, sequence_number, drain);
        if (measure_full_scale[m]) begin
          $display("[%0d] seq %0d sent %0d words, %0d payload bits for %0d samples, %0.2f bits a sample", cycle,
                   sequence_number, measure_words[m], measure_bits[m], measure_samples[m],
                   real'(measure_bits[m]) / real'(measure_samples[m]));
          if (drain > full_scale_worst) full_scale_worst = drain;
        end else if (drain > drain_worst) begin
          drain_worst = drain;
        end
      end
    end
  endtask

  // Output monitor: play the host bridge and collect frames
  always @(negedge core_clk) begin
    logic next_ready;
    bit moved;

    core_random_state = next_random(core_random_state);
    case (ready_mode)
      READY_LOW: next_ready = 1'b0;
      READY_TOGGLE: next_ready = ~frame_ready;
      READY_RANDOM: next_ready = core_random_state[7:0] < ready_chance;
      READY_SWEEP: begin
        // Low for a length that grows by one cycle each time, then high
        ready_count++;
        next_ready = ready_count > ready_low_length;
        if (ready_count >= ready_low_length + ready_high) begin
          ready_count = 0;
          ready_low_length = (ready_low_length >= ready_low_last) ? ready_low_first : ready_low_length + 1;
        end
      end
      default: next_ready = 1'b1;
    endcase
    if (junk_active) next_ready = core_random_state[9];
    frame_ready = next_ready;

    if (checks_on) begin
      // Nothing leaves a block in reset
      if (!core_rst_n && (frame_valid || reg_ack)) begin
        fail($sformatf("frame_valid %0b reg_ack %0b during core reset", frame_valid, reg_ack));
      end

      // A held word stays until it moves
      if (held_valid && core_rst_n) begin
        if (!frame_valid) fail("frame_valid fell before its word moved");
        if (frame_data != held_data) fail($sformatf("frame_data changed from 0x%016h to 0x%016h before it moved", held_data, frame_data));
        if (frame_last != held_last) fail("frame_last changed before its word moved");
      end

      moved = frame_valid && frame_ready && core_rst_n;
      held_valid = frame_valid && !frame_ready && core_rst_n;
      held_data = frame_data;
      held_last = frame_last;
      quiet_cycles = frame_valid ? 0 : quiet_cycles + 1;

      if (!core_rst_n) begin
        received_length = 0;
      end else if (moved) begin
        if (received_length >= MAX_FRAME_WORDS) begin
          fail($sformatf("frame longer than %0d words", MAX_FRAME_WORDS));
        end
        received_words[received_length] = frame_data;
        received_length++;
        if (frame_last) begin
          check_frame();
          received_length = 0;
        end
      end

      // Acknowledge exactly two cycles after an accepted request
      if (reg_ack) begin
        if (cycle != ack_expected_cycle) begin
          fail("reg_ack without a request two cycles earlier");
        end
        ack_received = 1'b1;
        ack_data = reg_rdata;
        if (ack_was_write && (reg_rdata != 32'd0)) begin
          fail($sformatf("reg_rdata 0x%08h with a write acknowledge", reg_rdata));
        end
      end else if (cycle == ack_expected_cycle) begin
        fail($sformatf("no reg_ack two cycles after the request to address 0x%02h", ack_address));
      end
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (setup_done && (cycle > watchdog_cycles)) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    end
  end

  // Drive the fire and register lines with noise while no strobe or request is up
  task automatic drive_idle_lines();
    idle_random_state = next_random(idle_random_state);
    fire_tx = idle_random_state[3:0];
    fire_avg = idle_random_state[7:4];
    reg_write = idle_random_state[8];
    reg_addr = idle_random_state[23:16];
    idle_random_state = next_random(idle_random_state);
    reg_wdata = idle_random_state;
  endtask

  // Register access, one request
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    ack_expected_cycle = cycle + 2;
    ack_received = 1'b0;
    ack_was_write = write;
    ack_address = address;
    @(negedge core_clk);
    reg_req = 1'b0;
    drive_idle_lines();

    // Read the monitor's record one cycle after the acknowledge
    @(negedge core_clk);
    @(negedge core_clk);
    read_data = ack_data;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  // Resets asserted between clock edges, the core reset for core_cycles and the
  // lane resets for lane_cycles of their own clocks
  task automatic assert_resets(input bit core, input logic [3:0] lanes, input bit together, input int lane_cycles,
                               input int core_cycles);
    real offset;
    real release_at [5];
    bit pending [5];
    real start;
    real now;

    core_random_state = next_random(core_random_state);
    offset = core_period_ns * (0.1 + 0.3 * real'(core_random_state % 1000) / 1000.0);
    @(posedge core_clk);
    #(offset);
    start = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
      epoch++;
      frames_this_epoch = 0;
      for (int k = 0; k < 4; k++) last_key[k] = {12'd0, 4'(epoch), 48'd0};
    end
    lane_rst_n = lane_rst_n & ~lanes;
    checks_on = 1'b1;
    $display("[%0d] reset asserted: core %0b lanes %04b%s", cycle, core, lanes,
             together ? ", released together" : "");

    // Release each reset after its length in cycles of its own clock, earliest first
    for (int k = 0; k < 4; k++) begin
      pending[k] = lanes[k];
      release_at[k] = start + real'(lane_cycles) * lane_period_ns[k];
    end
    pending[4] = core;
    release_at[4] = start + real'(core_cycles) * core_period_ns;

    // Together: hold every reset until the longest minimum, then release all at once
    if (together) begin
      real longest;
      longest = release_at[4];
      for (int k = 0; k < 4; k++) begin
        if (release_at[k] > longest) longest = release_at[k];
      end
      for (int r = 0; r < 5; r++) release_at[r] = longest;
    end
    forever begin
      int next;
      next = -1;
      for (int r = 0; r < 5; r++) begin
        if (pending[r] && ((next < 0) || (release_at[r] < release_at[next]))) next = r;
      end
      if (next < 0) break;
      now = $realtime;
      if (release_at[next] > now) #(release_at[next] - now);
      if (next == 4) begin
        core_rst_n = 1'b1;
        core_rise_cycle = cycle;
      end else begin
        lane_rst_n[next] = 1'b1;
      end
      pending[next] = 1'b0;
    end
    $display("[%0d] reset released", cycle);
    @(negedge core_clk);
  endtask

  // Core reset asserted while core_clk is stopped and the lanes stream on. The
  // reset is held for its minimum length after the clock restarts.
  task automatic stopped_clock_reset(input int stop_ns);
    @(negedge core_clk);
    core_clock_stopped = 1'b1;
    #(core_period_ns);
    core_rst_n = 1'b0;
    epoch++;
    frames_this_epoch = 0;
    for (int k = 0; k < 4; k++) last_key[k] = {12'd0, 4'(epoch), 48'd0};
    checks_on = 1'b1;
    $display("[%0d] core_clk stopped, reset asserted for %0d ns before the clock restarts", cycle, stop_ns);
    #(real'(stop_ns));
    core_clock_stopped = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    core_rise_cycle = cycle;
    $display("[%0d] reset released", cycle);
    @(negedge core_clk);
  endtask

  // Hand the scans set up so far to the lane drivers. Lanes in edge_lanes start
  // their scan so that the marker is sampled at their lane_clk edge marker_edge
  // after their reset ends, and the other lanes then start theirs at scan_time.
  // A scan_time of 0 starts them the run's lead after the request.
  task automatic request_scans(input logic [3:0] edge_lanes, input int marker_edge, input real scan_time);
    real period;
    period = test_clocking ? SCAN_PERIOD_NS : core_period_ns;
    fire_count++;
    for (int k = 0; k < 4; k++) begin
      if (setup_scan[k] >= 0) begin
        request_fire[k] = fire_count;
        request_scan[k] = setup_scan[k];
        request_skew[k] = setup_skew[k];
        request_nomark[k] = setup_nomark[k];
        request_quiet[k] = setup_quiet[k];
        request_stop[k] = setup_stop[k];
        request_time[k] = (scan_time > 0.0) ? scan_time : $realtime + real'(lead_cycles) * period;
        request_edge[k] = edge_lanes[k] ? marker_edge : 0;
        request_pending[k] = 1'b1;
      end
      setup_scan[k] = -1;
      setup_stop[k] = -1;
    end
  endtask

  task automatic strobe_fire(input logic [3:0] tx, input logic [3:0] avg);
    fire_strobe = 1'b1;
    fire_tx = tx;
    fire_avg = avg;
    @(negedge core_clk);
    fire_strobe = 1'b0;
    drive_idle_lines();
  endtask

  // One lane reset at its minimum length and a fire fire_delay cycles after its
  // release. The lane's marker is sampled at its lane_clk edge marker_edge after
  // the release, and the other lanes start their scans at about the same time.
  task automatic lane_reset_fire(input int lane, input int marker_edge, input int fire_delay,
                                 input logic [3:0] tx, input logic [3:0] avg);
    real offset;
    real release_time;
    int release_cycle;

    core_random_state = next_random(core_random_state);
    offset = core_period_ns * (0.1 + 0.3 * real'(core_random_state % 1000) / 1000.0);
    @(posedge core_clk);
    #(offset);
    lane_rst_n[lane] = 1'b0;
    checks_on = 1'b1;
    release_time = $realtime + real'(LANE_RESET_CYCLES) * lane_period_ns[lane];
    $display("[%0d] reset asserted: lane %0d, marker at lane edge %0d, fire %0d cycles after the release", cycle,
             lane, marker_edge, fire_delay);
    request_scans(4'b0001 << lane, marker_edge, release_time + real'(marker_edge) * LANE_NOMINAL_NS);
    #(release_time - $realtime);
    lane_rst_n[lane] = 1'b1;
    release_cycle = cycle;
    while (cycle < release_cycle + fire_delay) @(negedge core_clk);
    strobe_fire(tx, avg);
  endtask

  // A core reset of reset_cycles with every lane running, a write sampled at the
  // third edge after core_rst_n rises and a fire strobe sampled at strobe_edge (3
  // or later). The lanes start their scans lead cycles after the strobe.
  task automatic reset_fire(input int reset_cycles, input int strobe_edge, input int lead,
                            input logic [7:0] address, input logic [31:0] data,
                            input logic [3:0] tx, input logic [3:0] avg);
    int last_edge;

    assert_resets(1'b1, 4'b0000, 1'b0, LANE_RESET_CYCLES, reset_cycles);
    if (cycle > core_rise_cycle + 2) fail("the third edge after the core reset is already past");

    // Drive each input in the half cycle before the edge that samples it
    last_edge = (strobe_edge > 3) ? strobe_edge : 3;
    for (int number = 3; number <= last_edge; number++) begin
      while (cycle < core_rise_cycle + number - 1) @(negedge core_clk);
      if (number == 3) begin
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = address;
        reg_wdata = data;
        ack_expected_cycle = cycle + 2;
        ack_received = 1'b0;
        ack_was_write = 1'b1;
        ack_address = address;
      end
      if (number == strobe_edge) begin
        request_scans(4'b0000, 0, $realtime + real'(lead) * core_period_ns);
        fire_strobe = 1'b1;
        fire_tx = tx;
        fire_avg = avg;
      end
      @(negedge core_clk);
      reg_req = 1'b0;
      fire_strobe = 1'b0;
      drive_idle_lines();
    end

    // Wait for the acknowledge at the fifth edge
    while (cycle < core_rise_cycle + 6) @(negedge core_clk);
    if (!ack_received) fail("the write at the third edge after the core reset was not acknowledged");
    $display("[%0d] core reset of %0d cycles, write to 0x%02h at edge 3, fire of transmit %0d at edge %0d",
             cycle, reset_cycles, address, tx, strobe_edge);
  endtask

  // Switch every domain to scan_clk in test mode, with every clock low at the switch
  task automatic enter_test_clocking();
    @(negedge core_clk);
    core_clock_stopped = 1'b1;
    lane_clocks_stopped = 1'b1;
    wait (lane_clk == 4'b0000);
    @(negedge scan_clk);
    #(SCAN_PERIOD_NS * 0.1);
    test_mode = 1'b1;
    test_clocking = 1'b1;
    @(negedge core_clk);
    $display("[%0d] test mode on, every domain clocked from scan_clk", cycle);
  endtask

  task automatic leave_test_clocking();
    @(negedge core_clk);
    test_clocking = 1'b0;
    #(SCAN_PERIOD_NS * 0.1);
    test_mode = 1'b0;
    core_clock_stopped = 1'b0;
    lane_clocks_stopped = 1'b0;
    @(negedge core_clk);
    $display("[%0d] test mode off, functional clocks", cycle);
  endtask

  // Stop the lane clocks low and restart them at the nominal period, lane k rising
  // offset_ns[k] after a core_clk rising edge. The ppm offsets end here, so the
  // phases hold to the end of the run.
  task automatic lock_lane_clocks(input int offset_ns [4]);
    lane_clocks_stopped = 1'b1;
    lane_clocks_parked = 1'b1;
    wait (lane_parked[0] && lane_parked[1] && lane_parked[2] && lane_parked[3]);
    @(posedge core_clk);
    for (int k = 0; k < 4; k++) begin
      lane_period_ns[k] = LANE_NOMINAL_NS;
      lane_restart_ns[k] = real'(offset_ns[k]) + core_period_ns - LANE_NOMINAL_NS / 2.0;
    end
    lane_clocks_stopped = 1'b0;
    lane_clocks_parked = 1'b0;
    @(negedge core_clk);
    $display("[%0d] lane clocks locked, rising %0d %0d %0d %0d ns after core_clk", cycle,
             offset_ns[0], offset_ns[1], offset_ns[2], offset_ns[3]);
  endtask

  // A strobe and a write at the second edge after core_rst_n rises, which must be
  // ignored, and a write at the third edge, which must be taken. A strobe at the
  // third edge comes while CONTROL.enable is still clear, so it must start no fire guard.
  task automatic after_reset(input logic [7:0] address, input logic [31:0] early, input logic [31:0] late,
                             input bit strobe, input bit third_strobe);
    if (cycle > core_rise_cycle + 1) fail("the second edge after the core reset is already past");
    while (cycle < core_rise_cycle + 1) @(negedge core_clk);
    fire_strobe = strobe;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = early;
    ack_expected_cycle = cycle + 3;
    ack_received = 1'b0;
    ack_was_write = 1'b1;
    ack_address = address;
    @(negedge core_clk);
    fire_strobe = third_strobe;
    reg_wdata = late;
    @(negedge core_clk);
    fire_strobe = 1'b0;
    reg_req = 1'b0;
    drive_idle_lines();
    repeat (2) @(negedge core_clk);
    if (!ack_received) fail("the write at the third edge after the core reset was not acknowledged");
    $display("[%0d] transfers at the second edge after the core reset ignored, write at the third taken", cycle);
  endtask

  // Drive random inputs. The block state is then unknown, so the checks stay off
  // until the next reset.
  task automatic drive_junk(input int cycles);
    junk_active = 1'b1;
    checks_on = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      core_random_state = next_random(core_random_state);
      fire_strobe = core_random_state[0];
      fire_tx = core_random_state[4:1];
      fire_avg = core_random_state[8:5];
      reg_req = core_random_state[9];
      reg_write = core_random_state[10];
      reg_addr = core_random_state[18:11];
      reg_wdata = next_random(core_random_state);
      @(negedge core_clk);
    end
    fire_strobe = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    junk_active = 1'b0;
  endtask

  task automatic wait_sequence(input int sequence_number, input int timeout);
    int limit;
    limit = cycle + timeout;
    while (!sequence_complete(epoch, sequence_number)) begin
      if (cycle > limit) begin
        int missing;
        missing = 0;
        for (int i = 0; i < expect_count; i++) begin
          if ((expect_epoch[i] == epoch) && (expect_sequence[i] == sequence_number) &&
              (expect_kind[i] != KIND_OPTIONAL) && !expect_received[i]) begin
            if (missing < 4) begin
              $display("  missing seq %0d chan %0d seg %0d", sequence_number, expect_channel[i], expect_segment[i]);
            end
            missing++;
          end
        end
        fail($sformatf("seq %0d incomplete after %0d cycles (%0d frames missing)", sequence_number, timeout, missing));
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_quiet(input int cycles);
    int limit;
    limit = cycle + 50000;
    while (quiet_cycles < cycles) begin
      if (cycle > limit) fail("frame output never went quiet");
      @(negedge core_clk);
    end
  endtask

  // Final check of the expected set
  task automatic finish_run();
    int missing;
    int optional_seen;

    for (int i = 0; i < expect_count; i++) begin
      bit open_choice;
      open_choice = (expect_kind[i] == KIND_CHOICE) && choice_may_be_empty[expect_choice[i]] &&
                    (choice_selected[expect_choice[i]] < 0);
      if ((expect_epoch[i] == epoch) && (expect_kind[i] != KIND_OPTIONAL) &&
          (expect_kind[i] != KIND_EMPTY_OPTION) && !open_choice) begin
        wait_sequence(expect_sequence[i], 20000);
      end
    end
    wait_quiet(300);
    if (received_length != 0) begin
      fail($sformatf("output stopped inside a frame after %0d words", received_length));
    end

    missing = 0;
    optional_seen = 0;
    for (int i = 0; i < expect_count; i++) begin
      bit needed;
      needed = (expect_kind[i] == KIND_MANDATORY) ||
               ((expect_kind[i] == KIND_CHOICE) && (choice_selected[expect_choice[i]] == expect_option[i]));
      if ((expect_kind[i] == KIND_CHOICE) && (choice_selected[expect_choice[i]] < 0) &&
          !choice_may_be_empty[expect_choice[i]]) begin
        fail($sformatf("choice %0d: no frame of either outcome arrived", expect_choice[i]));
      end
      if (needed && !expect_received[i]) begin
        $display("  missing epoch %0d seq %0d chan %0d seg %0d", expect_epoch[i], expect_sequence[i],
                 expect_channel[i], expect_segment[i]);
        missing++;
      end
      if ((expect_kind[i] == KIND_OPTIONAL) && expect_received[i]) optional_seen++;
    end
    if (missing > 0) fail($sformatf("%0d expected frames never arrived", missing));
    for (int m = 0; m < measure_count; m++) begin
      if (!measure_done[m]) fail($sformatf("drain of seq %0d was not measured", measure_sequence[m]));
    end

    for (int c = 0; c < CHOICES; c++) begin
      if (choice_may_be_empty[c] && (choice_selected[c] < 0)) begin
        $display("[%0d] choice %0d resolved to the outcome without frames", cycle, c);
      end
    end
    $display("[%0d] %0d frames matched, %0d of them optional", cycle, frames_total, optional_seen);
    if (drain_worst >= 0) begin
      $display("FIGURE drain_cycles %0d", drain_worst);
      if ((drain_limit > 0) && (drain_worst > drain_limit)) begin
        fail($sformatf("drain of %0d cycles exceeds %0d", drain_worst, drain_limit));
      end
    end
    if (full_scale_worst >= 0) begin
      $display("FIGURE full_scale_drain_cycles %0d", full_scale_worst);
      if ((drain_limit > 0) && (full_scale_worst > drain_limit)) begin
        fail($sformatf("full-scale drain of %0d cycles exceeds %0d", full_scale_worst, drain_limit));
      end
    end
    stopped = 1'b1;
    $display("BENCH PASS");
    $finish;
    wait (1'b0);
  endtask

  // Script interpreter: play the pulse sequencer and the host
  initial begin
    int position;
    logic [63:0] command;
    logic [7:0] operation;

    wait (setup_done);
    if (junk_start) begin
      $display("starting from an unknown state, without a first reset");
    end else begin
      repeat (20) @(posedge lane_clk[0]);
      #(core_period_ns * 0.3);
      checks_on = 1'b1;
      core_rst_n = 1'b1;
      repeat (4) @(posedge lane_clk[0]);
      #(core_period_ns * 0.3);
      lane_rst_n = 4'b1111;
      repeat (8) @(negedge core_clk);
    end
    @(negedge core_clk);
    mark_cycle = cycle;

    position = 1;
    forever begin
      command = script[position];
      operation = command[63:56];
      position++;
      case (operation)
        OP_END: begin
          $display("[%0d] script done, draining", cycle);
          finish_run();
        end

        OP_WAIT: begin
          repeat (int'(command[31:0])) @(negedge core_clk);
        end

        OP_AT: begin
          if (cycle > mark_cycle + int'(command[31:0])) begin
            fail($sformatf("script is late for cycle %0d (now %0d)", int'(command[31:0]), cycle - mark_cycle));
          end
          while (cycle < mark_cycle + int'(command[31:0])) @(negedge core_clk);
        end

        OP_MARK: begin
          mark_cycle = cycle;
        end

        OP_TEXT: begin
          for (int c = 6; c >= 0; c--) begin
            if (command[8 * c +: 8] != 8'd0) text_line = $sformatf("%s%c", text_line, command[8 * c +: 8]);
          end
        end

        OP_PRINT: begin
          $display("[%0d] %s", cycle, text_line);
          text_line = "";
        end

        OP_WATCHDOG: begin
          watchdog_cycles = int'(command[31:0]);
        end

        OP_LANE: begin
          int lane;
          lane = int'(command[49:48]);
          setup_scan[lane] = (command[47:32] == 16'hFFFF) ? -1 : int'(command[47:32]);
          setup_skew[lane] = int'(command[31:24]);
          setup_nomark[lane] = command[16];
          setup_quiet[lane] = command[17];
          bubble_chance[lane] = command[15:8];
        end

        OP_STOP: begin
          setup_stop[int'(command[49:48])] = int'(command[15:0]);
        end

        OP_MEASURE: begin
          if (measure_count >= MEASURES) fail("too many drain measurements");
          measure_fire[measure_count] = fire_count + 1;
          measure_index[measure_count] = int'(command[15:0]);
          measure_sequence[measure_count] = int'(command[47:32]);
          measure_epoch[measure_count] = epoch;
          measure_done[measure_count] = 1'b0;
          measure_full_scale[measure_count] = command[48];
          measure_samples[measure_count] = 32 * int'(command[31:16]);
          measure_bits[measure_count] = 0;
          measure_words[measure_count] = 0;
          for (int k = 0; k < 4; k++) measure_lane_cycle[measure_count][k] = -1;
          measure_count++;
        end

        OP_DRAIN_LIMIT: begin
          drain_limit = int'(command[31:0]);
        end

        OP_FIRE: begin
          request_scans(4'b0000, 0, 0.0);
          strobe_fire(command[7:4], command[3:0]);
        end

        OP_WRITE: begin
          register_write(command[47:40], command[31:0]);
        end

        OP_READ: begin
          logic [63:0] masks;
          logic [31:0] value;
          masks = script[position];
          position++;
          register_read(command[47:40], value);
          if ((value & masks[31:0]) != (command[31:0] & masks[31:0])) begin
            fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                           command[47:40], value, command[31:0], masks[31:0]));
          end
          if ((masks[63:32] != 32'd0) && ((value & masks[63:32]) == 32'd0)) begin
            fail($sformatf("register 0x%02h reads 0x%08h, none of bits 0x%08h set",
                           command[47:40], value, masks[63:32]));
          end
          $display("[%0d] register 0x%02h = 0x%08h", cycle, command[47:40], value);
          if (seen_on && (command[47:40] == seen_address)) seen_bits |= value;
        end

        OP_SEEN: begin
          if (command[32]) begin
            seen_on = 1'b1;
            seen_address = command[47:40];
            seen_bits = 32'd0;
          end else begin
            seen_on = 1'b0;
            if ((seen_bits & command[31:0]) != command[31:0]) begin
              fail($sformatf("register 0x%02h: bits 0x%08h never read as set, reads gave 0x%08h",
                             command[47:40], command[31:0] & ~seen_bits, seen_bits));
            end
            $display("[%0d] register 0x%02h: every bit of 0x%08h read as set at least once", cycle,
                     command[47:40], command[31:0]);
          end
        end

        OP_OVERLAP: begin
          logic [63:0] second;
          second = script[position];
          position++;
          reg_req = 1'b1;
          reg_write = 1'b1;
          reg_addr = command[47:40];
          reg_wdata = command[31:0];
          ack_expected_cycle = cycle + 2;
                ack_received = 1'b0;
          ack_was_write = 1'b1;
          ack_address = command[47:40];
          @(negedge core_clk);
          reg_wdata = second[31:0];
          @(negedge core_clk);
          reg_req = 1'b0;
          drive_idle_lines();
          repeat (4) @(negedge core_clk);
          if (!ack_received) fail("overlapped request was not acknowledged");
          $display("[%0d] second request while one was outstanding: one acknowledge", cycle);
        end

        OP_AFTER_RESET: begin
          logic [63:0] late;
          late = script[position];
          position++;
          after_reset(command[47:40], command[31:0], late[31:0], command[32], command[33]);
        end

        OP_FRAME_COUNT: begin
          logic [31:0] value;
          wait_quiet(8);
          register_read(8'h0B, value);
          if (value != frames_this_epoch) begin
            fail($sformatf("FRAME_COUNT %0d, bench received %0d frames", value, frames_this_epoch));
          end
          $display("[%0d] FRAME_COUNT %0d matches", cycle, value);
        end

        OP_READY: begin
          ready_mode = command[7:0];
          ready_chance = command[15:8];
        end

        OP_READY_SWEEP: begin
          ready_low_first = int'(command[47:32]);
          ready_low_last = int'(command[31:16]);
          ready_high = int'(command[15:0]);
          ready_low_length = ready_low_first;
          ready_count = 0;
          ready_mode = READY_SWEEP;
        end

        OP_CORE_RESET: begin
          assert_resets(1'b1, 4'b0000, 1'b0, LANE_RESET_CYCLES, CORE_RESET_CYCLES);
        end

        OP_LANE_RESET: begin
          assert_resets(1'b0, command[3:0], 1'b0,
                        (command[31:16] == 16'd0) ? LANE_RESET_CYCLES : int'(command[31:16]), CORE_RESET_CYCLES);
        end

        OP_ALL_RESET: begin
          assert_resets(1'b1, 4'b1111, command[0], LANE_RESET_CYCLES, CORE_RESET_CYCLES);
        end

        OP_JUNK: begin
          drive_junk(int'(command[31:0]));
        end

        OP_STOPPED_RESET: begin
          stopped_clock_reset(int'(command[31:0]));
        end

        OP_TEST_CLOCK: begin
          if (command[0]) enter_test_clocking();
          else leave_test_clocking();
        end

        OP_LANE_LOCK: begin
          int offsets [4];
          for (int k = 0; k < 4; k++) offsets[k] = int'(command[8 * k +: 8]);
          lock_lane_clocks(offsets);
        end

        OP_LANE_RESET_FIRE: begin
          lane_reset_fire(int'(command[49:48]), int'(command[47:40]), int'(command[39:32]), command[7:4], command[3:0]);
        end

        OP_RESET_FIRE: begin
          logic [63:0] data;
          data = script[position];
          position++;
          reset_fire(int'(command[39:32]), int'(command[31:24]), int'(command[23:16]), command[47:40], data[31:0],
                     command[7:4], command[3:0]);
        end

        OP_WAIT_SEQUENCE: begin
          wait_sequence(int'(command[47:32]), int'(command[31:0]));
        end

        OP_WAIT_QUIET: begin
          wait_quiet(int'(command[31:0]));
        end

        default: begin
          fail($sformatf("unknown script operation 0x%02h at word %0d", operation, position - 1));
        end
      endcase
    end
  end

endmodule
