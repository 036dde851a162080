// Channel group testbench
module fmc_group_tb;

  // Step opcodes
  localparam int OP_CONFIG = 1;
  localparam int OP_FIRE = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_DRAIN = 4;
  localparam int OP_CORE_RESET = 5;
  localparam int OP_LANE_RESET = 6;
  localparam int OP_CREDIT_HOLD = 7;
  localparam int OP_CREDIT_DELAY = 8;
  localparam int OP_END = 15;

  // Firing actions
  localparam int ACTION_NONE = 0;
  localparam int ACTION_ABANDON_AFTER_FIRE = 1;
  localparam int ACTION_ABANDON_AFTER_RELEASE = 2;
  localparam int ACTION_LANE_RESET = 3;
  localparam int ACTION_ABANDON_AFTER_ALIGNED = 4;
  localparam int RELEASE_NEVER = 'hFFFF;

  // Firing control states
  localparam int CONTROL_IDLE = 0;
  localparam int CONTROL_ALIGN = 1;
  localparam int CONTROL_RELEASE = 2;
  localparam int CONTROL_RELEASED = 3;
  localparam int CONTROL_ABANDON = 4;

  // Lane driver states
  localparam int LANE_FILLER = 0;
  localparam int LANE_DELAY = 1;
  localparam int LANE_SCAN = 2;

  localparam int STEP_WORDS = 16;
  localparam int STEP_LIMIT = 8192;
  localparam int LANE_LIMIT = 1 << 17;
  localparam int FRAME_LIMIT = 1 << 16;
  localparam int CREDITS = 4;
  localparam int MEASURE_LIMIT = 64;
  localparam int DRAIN_LIMIT = 5000;
  localparam int SETTLE_CYCLES = 40;

  // Fire timing and expectation bits
  localparam int WAIT_LANE_RESET_START = 27;
  localparam int WAIT_LANE_RESET_END = 28;
  localparam int WAIT_CORE_RESET_END = 29;
  localparam int WAIT_DURING_GATE = 30;
  localparam int WAIT_FREE = 31;
  localparam int EXPECT_IGNORED = 7;
  localparam int CHECK_HELD = 8;
  localparam int CHECK_OPEN = 9;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;

  // Lane port
  logic [47:0] lane_word = '0;
  logic lane_mark = 1'b0;
  logic lane_valid = 1'b0;

  // Scan port
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [2:0] scan_in = '0;
  logic [2:0] scan_out;

  // Control from the top
  logic ctl_fire = 1'b0;
  logic ctl_first = 1'b0;
  logic ctl_last = 1'b0;
  logic [3:0] ctl_keep = '0;
  logic [3:0] ctl_tx = '0;
  logic [15:0] ctl_seq = '0;
  logic [7:0] ctl_tag = '0;
  logic [11:0] ctl_gate_start = '0;
  logic [5:0] ctl_gate_blocks = '0;
  logic [7:0] ctl_step = '0;
  logic ctl_release = 1'b0;
  logic ctl_abandon = 1'b0;

  // Status to the top
  logic sts_aligned;
  logic sts_free;
  logic sts_open;
  logic sts_abandon;
  logic sts_loss;
  logic sts_lane_reset;
  logic sts_overflow;
  logic sts_empty;

  // Frame stream
  logic grp_valid;
  logic [63:0] grp_data;
  logic grp_last;
  logic [1:0] grp_chan;
  logic [1:0] grp_seg;
  logic [12:0] grp_bits;
  logic [4:0] grp_firings;
  logic [3:0] grp_flags;
  logic [3:0] grp_tx;
  logic [15:0] grp_seq;
  logic [7:0] grp_tag;
  logic grp_ready = 1'b0;

  fmc_group dut (.*);

  // Vectors
  logic [31:0] steps [STEP_LIMIT * STEP_WORDS];
  logic [47:0] lane_memory [LANE_LIMIT];
  logic [63:0] frame_memory [FRAME_LIMIT];

  // Run settings
  string test_name = "workload";
  string folder;
  int unsigned seed = 1;
  real period_ns = 10.0;
  real lane_half_ns = 10.0;
  real lane_phase_ns = 0.0;
  int credit_min = 1;
  int credit_max = 3;
  int filler_valid = 100;
  int stray_percent = 0;
  int timeout_cycles = 400000;
  bit loaded = 1'b0;
  bit finished = 1'b0;
  bit dump = 1'b0;

  // Random sources
  int unsigned lane_random = 1;
  int unsigned credit_random = 2;
  int unsigned noise_random = 3;
  int unsigned reset_random = 4;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(inout int unsigned state, input int unsigned low, input int unsigned high);
    int unsigned value;
    value = next_random(state);
    return low + value % (high - low + 1);
  endfunction

  // Count core cycles
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Report a failure
  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Load the run
  initial begin
    int unsigned step_seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    dump = $test$plusargs("dump");
    if (test_name == "random") begin
      folder = $sformatf("tests/cases/group/random_%0d", seed);
    end else begin
      folder = $sformatf("tests/cases/group/%s", test_name);
    end
    $display("run %s from %s, seed %0d, core period %0.3f ns", test_name, folder, seed, period_ns);

    for (int i = 0; i < STEP_LIMIT * STEP_WORDS; i++) steps[i] = '0;
    for (int i = 0; i < FRAME_LIMIT; i++) frame_memory[i] = '0;
    $readmemh({folder, "/steps.hex"}, steps);
    $readmemh({folder, "/lane.hex"}, lane_memory);
    $readmemh({folder, "/frames.hex"}, frame_memory);
    if (steps[0] != OP_CONFIG) begin
      $display("ERROR: %s/steps.hex is missing or does not start with its settings", folder);
      $display("BENCH FAIL");
      $finish;
    end

    // Take the run settings
    credit_min = int'(steps[1]);
    credit_max = int'(steps[2]);
    lane_half_ns = period_ns * (1.0 + real'($signed(steps[3])) * 1.0e-6);
    lane_phase_ns = real'(steps[4]) / 1000.0;
    filler_valid = int'(steps[5]);
    stray_percent = int'(steps[6]);
    timeout_cycles = int'(steps[7]);
    step_seed = steps[8] ^ (seed * 32'h9E3779B9);
    lane_random = step_seed | 1;
    credit_random = (step_seed * 7) | 1;
    noise_random = (step_seed * 13) | 1;
    reset_random = (step_seed * 17) | 1;
    $display("lane clock %0.4f ns per half cycle, phase %0.3f ns", lane_half_ns, lane_phase_ns);
    loaded = 1'b1;
  end

  // Generate the clocks
  initial begin
    wait (loaded);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (loaded);
    #(lane_phase_ns);
    forever #(lane_half_ns) lane_clk = ~lane_clk;
  end

  initial begin
    forever #25.0 scan_clk = ~scan_clk;
  end

  // Stop a hung run
  initial begin
    wait (loaded);
    repeat (timeout_cycles) @(posedge core_clk);
    fail($sformatf("watchdog after %0d core cycles", timeout_cycles));
  end

  // Lane request from the sequencer
  int lane_request = 0;
  int request_offset = 0;
  int request_start = 0;
  int request_length = 0;
  int request_tail = 0;
  int request_delay = 0;
  int request_action = 0;
  int request_action_delay = 0;
  int request_action_phase = 0;
  int request_action_length = 0;
  int request_measure = -1;

  // Lane driver state
  int lane_taken = 0;
  int lane_state = LANE_FILLER;
  int scan_offset = 0;
  int scan_start = 0;
  int scan_length = 0;
  int scan_end = 0;
  int scan_index = 0;
  int delay_left = 0;
  int words_since_request = 0;
  int idle_words = 0;
  int marker_request = -1;
  int scan_action = 0;
  int scan_action_delay = 0;
  int scan_action_phase = 0;
  int scan_action_length = 0;
  int scan_measure = -1;
  longint measure_start [MEASURE_LIMIT];
  int lane_resets_active = 0;

  // Cycle counts at the last reset edges
  longint core_rise_cycle = 0;
  longint lane_fall_cycle = 0;
  longint lane_rise_cycle = 0;
  longint settle_until = 0;

  // Assert the lane reset at a phase after a lane edge
  task automatic lane_reset_pulse(input int phase_ps, input int length);
    lane_resets_active = lane_resets_active + 1;
    #(real'(phase_ps) / 1000.0);
    lane_fall_cycle = cycle;
    lane_rst_n = 1'b0;
    $display("lane reset asserted at cycle %0d for %0d lane cycles", cycle, length);
    repeat (length) @(posedge lane_clk);
    #(real'(phase_ps) / 1000.0);
    lane_rise_cycle = cycle;
    settle_until = cycle + SETTLE_CYCLES;
    lane_rst_n = 1'b1;
    lane_resets_active = lane_resets_active - 1;
  endtask

  // Start a lane reset and go on with the scenario
  task automatic lane_reset_background(input int phase_ps, input int length);
    fork
      begin
        @(posedge lane_clk);
        lane_reset_pulse(phase_ps, length);
      end
    join_none
  endtask

  // Drive one lane word per lane cycle
  always @(posedge lane_clk) begin
    logic [47:0] data;
    logic mark;
    logic valid;
    int unsigned filler;

    if (loaded) begin
      if (lane_request != lane_taken) begin
        lane_taken = lane_request;
        lane_state = LANE_DELAY;
        delay_left = request_delay;
        scan_offset = request_offset;
        scan_start = request_start;
        scan_length = request_length;
        scan_end = request_start + request_length + request_tail;
        scan_index = 0;
        scan_action = request_action;
        scan_action_delay = request_action_delay;
        scan_action_phase = request_action_phase;
        scan_action_length = request_action_length;
        scan_measure = request_measure;
        words_since_request = 0;
      end

      // Fire the lane reset of a firing
      if (scan_action == ACTION_LANE_RESET && words_since_request == scan_action_delay) begin
        fork
          lane_reset_pulse(scan_action_phase, scan_action_length);
        join_none
        scan_action = ACTION_NONE;
      end
      words_since_request = words_since_request + 1;

      if (lane_state == LANE_DELAY && delay_left == 0) lane_state = LANE_SCAN;
      filler = next_random(lane_random);
      data = {filler[15:0], next_random(lane_random)};
      mark = 1'b0;
      valid = 1'b1;
      if (lane_state == LANE_SCAN) begin
        mark = scan_index == 0;
        if (scan_index == 0) marker_request = lane_taken;
        if (scan_index >= scan_start && scan_index < scan_start + scan_length) begin
          data = lane_memory[scan_offset + scan_index - scan_start];
        end
        if (scan_index == scan_start + scan_length - 1 && scan_measure >= 0) begin
          measure_start[scan_measure] = cycle;
        end
        scan_index = scan_index + 1;
        if (scan_index == scan_end) begin
          lane_state = LANE_FILLER;
          idle_words = 0;
        end
      end else begin
        if (lane_state == LANE_DELAY) delay_left = delay_left - 1;
        if (lane_state == LANE_FILLER) idle_words = idle_words + 1;
        valid = pick(lane_random, 0, 99) < filler_valid;
      end
      lane_word <= data;
      lane_mark <= mark;
      lane_valid <= valid;
    end
  end

  // Release and abandon each firing like the deskew controller
  int control_request = 0;
  int control_taken = 0;
  int control_release = 0;
  int control_action = 0;
  int control_action_delay = 0;
  int control_state = CONTROL_IDLE;
  int control_count = 0;
  int control_since_fire = 0;
  bit control_seen_low = 1'b0;
  int control_lane_request = 0;
  bit fire_pending = 1'b0;
  longint aligned_cycle = 0;

  always @(posedge core_clk) begin
    ctl_release <= 1'b0;
    ctl_abandon <= 1'b0;
    if (!core_rst_n) begin
      control_state = CONTROL_IDLE;
      control_taken = control_request;
    end else begin
      if (control_request != control_taken) begin
        control_taken = control_request;
        control_state = CONTROL_ALIGN;
        control_since_fire = 0;
        control_seen_low = 1'b0;
      end
      control_since_fire = control_since_fire + 1;
      case (control_state)

        // Take sts_aligned only after it was low, because the flag of a held firing
        // can stay high for a few cycles after the fire that abandons it.
        CONTROL_ALIGN: begin
          if (!sts_aligned) control_seen_low = 1'b1;
          if (control_action == ACTION_ABANDON_AFTER_FIRE && control_since_fire == control_action_delay) begin
            ctl_abandon <= 1'b1;
            control_state = CONTROL_IDLE;
          end else if (sts_aligned && control_seen_low && control_since_fire > 6) begin
            if (marker_request != control_lane_request) fail("sts_aligned rose before the marker reached the lane pins");
            aligned_cycle = cycle;
            if (control_action == ACTION_ABANDON_AFTER_ALIGNED) begin
              control_count = control_action_delay;
              control_state = CONTROL_ABANDON;
            end else if (control_release == RELEASE_NEVER) begin
              control_state = CONTROL_IDLE;
            end else begin
              control_count = control_release;
              control_state = CONTROL_RELEASE;
            end
          end
        end
        CONTROL_RELEASE: begin
          if (control_count == 0) begin
            ctl_release <= 1'b1;
            control_count = 0;
            control_state = control_action == ACTION_ABANDON_AFTER_RELEASE ? CONTROL_RELEASED : CONTROL_IDLE;
          end else begin
            control_count = control_count - 1;
          end
        end
        CONTROL_RELEASED: begin
          control_count = control_count + 1;
          if (control_count == control_action_delay) begin
            ctl_abandon <= 1'b1;
            control_state = CONTROL_IDLE;
          end
        end
        CONTROL_ABANDON: begin
          if (control_count == 0) begin
            ctl_abandon <= 1'b1;
            control_state = CONTROL_IDLE;
          end else begin
            control_count = control_count - 1;
          end
        end
        default: begin
        end
      endcase

      // Send stray pulses that the group must ignore
      if (control_state == CONTROL_IDLE && control_request == control_taken && pick(noise_random, 0, 99) < stray_percent) begin
        if (pick(noise_random, 0, 1) == 0) begin
          ctl_release <= 1'b1;
        end else if (!fire_pending && !sts_open && control_since_fire > 20) begin
          ctl_abandon <= 1'b1;
        end
      end
    end
  end

  // Count the status pulses
  int abandon_total = 0;
  int loss_total = 0;
  int lane_reset_total = 0;
  int overflow_total = 0;
  int empty_total = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && loaded) begin
      if (sts_abandon) abandon_total = abandon_total + 1;
      if (sts_loss) loss_total = loss_total + 1;
      if (sts_lane_reset) lane_reset_total = lane_reset_total + 1;
      if (sts_overflow) overflow_total = overflow_total + 1;
      if (sts_empty) empty_total = empty_total + 1;
    end
  end

  // Return credits like the merger input buffer
  longint credit_due [$];
  longint credit_last_due = 0;
  longint credit_hold_until = 0;
  int outstanding = 0;
  int reset_cycles = 0;
  bit reset_midway = 1'b0;

  always @(posedge core_clk) begin
    grp_ready <= 1'b0;
    if (!core_rst_n) begin
      credit_due.delete();
      credit_last_due = 0;
      outstanding = 0;
      reset_cycles = reset_cycles + 1;
      if (reset_cycles > 2 && grp_valid === 1'b1) fail("grp_valid is high during the core reset");

      // Check that a reset during the run clears the outputs at once, because it is asserted asynchronously
      if (reset_midway && {grp_valid, sts_open, sts_aligned, sts_abandon, sts_loss, sts_lane_reset, sts_overflow,
                           sts_empty} !== 8'd0) begin
        fail($sformatf("outputs grp_valid, sts_open, sts_aligned and the status pulses are %b in the core reset",
                       {grp_valid, sts_open, sts_aligned, sts_abandon, sts_loss, sts_lane_reset, sts_overflow,
                        sts_empty}));
      end
    end else if (loaded) begin
      reset_cycles = 0;
      if (grp_valid) begin
        longint due;
        outstanding = outstanding + 1;
        if (outstanding > CREDITS) fail($sformatf("%0d stream words outstanding against %0d credits", outstanding, CREDITS));
        due = cycle + longint'(pick(credit_random, credit_min, credit_max));
        if (due < credit_last_due) due = credit_last_due;
        credit_last_due = due;
        credit_due.push_back(due);
      end
      if (cycle >= credit_hold_until && credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        grp_ready <= 1'b1;
        outstanding = outstanding - 1;
      end
    end
  end

  // Compare the stream with the expected frames
  int frame_pointer = 0;
  int frame_word = 0;
  int frames_done = 0;
  int words_received = 0;
  bit cut_request = 1'b0;
  int measure_frame [MEASURE_LIMIT];
  int measure_count = 0;
  longint drain_max = -1;

  function automatic bit at_epoch_end();
    return frame_memory[frame_pointer][63] == 1'b0;
  endfunction

  task automatic skip_epoch();
    frame_word = 0;
    while (frame_memory[frame_pointer] != '0 && frame_memory[frame_pointer][62] == 1'b0) begin
      frame_pointer = frame_pointer + 1 + int'(frame_memory[frame_pointer][60:54]);
      frames_done = frames_done + 1;
    end
    if (frame_memory[frame_pointer][62]) frame_pointer = frame_pointer + 1;
  endtask

  task automatic check_side_band(input logic [63:0] expected);
    if (grp_seq !== expected[45:30] || grp_flags !== expected[25:22]) begin
      $display("frame %0d: sequence %0d channel %0d segment %0d", frames_done, expected[45:30], expected[1:0], expected[3:2]);
    end
    if (grp_chan !== expected[1:0]) fail($sformatf("grp_chan %0d, expected %0d", grp_chan, expected[1:0]));
    if (grp_seg !== expected[3:2]) fail($sformatf("grp_seg %0d, expected %0d", grp_seg, expected[3:2]));
    if (grp_bits !== expected[16:4]) fail($sformatf("grp_bits %0d, expected %0d", grp_bits, expected[16:4]));
    if (grp_firings !== expected[21:17]) fail($sformatf("grp_firings %0d, expected %0d", grp_firings, expected[21:17]));
    if (grp_flags !== expected[25:22]) fail($sformatf("grp_flags %b, expected %b", grp_flags, expected[25:22]));
    if (grp_tx !== expected[29:26]) fail($sformatf("grp_tx %0d, expected %0d", grp_tx, expected[29:26]));
    if (grp_seq !== expected[45:30]) fail($sformatf("grp_seq %0d, expected %0d", grp_seq, expected[45:30]));
    if (grp_tag !== expected[53:46]) fail($sformatf("grp_tag %0d, expected %0d", grp_tag, expected[53:46]));
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin

      // Drop the frames that the core reset cut off
      if (cut_request) begin
        cut_request = 1'b0;
        $display("core reset cuts the expected stream at frame %0d word %0d", frames_done, frame_word);
        skip_epoch();
      end
    end else if (loaded && grp_valid === 1'b1) begin
      logic [63:0] expected;
      int words;
      bit last;
      if (dump) begin
        $display("STREAM %h %b %0d %0d %0d %0d %b %0d %0d %0d", grp_data, grp_last, grp_chan, grp_seg, grp_bits,
                 grp_firings, grp_flags, grp_tx, grp_seq, grp_tag);
      end
      expected = frame_memory[frame_pointer];
      words_received = words_received + 1;
      if (expected[63] == 1'b0) begin
        fail($sformatf("unexpected stream word %h after %0d frames", grp_data, frames_done));
      end else begin
        words = int'(expected[60:54]);
        last = frame_word == words - 1;
        if (grp_data !== frame_memory[frame_pointer + 1 + frame_word]) begin
          fail($sformatf("frame %0d (channel %0d segment %0d sequence %0d) word %0d is %h, expected %h",
                         frames_done, expected[1:0], expected[3:2], expected[45:30], frame_word, grp_data,
                         frame_memory[frame_pointer + 1 + frame_word]));
        end
        if (grp_last !== last) begin
          fail($sformatf("frame %0d word %0d of %0d has grp_last %b", frames_done, frame_word, words, grp_last));
        end
        if (last) begin
          check_side_band(expected);
          for (int k = 0; k < measure_count; k++) begin
            if (measure_frame[k] == frames_done && cycle - measure_start[k] > drain_max) drain_max = cycle - measure_start[k];
          end
          frames_done = frames_done + 1;
          frame_pointer = frame_pointer + 1 + words;
          frame_word = 0;
          if (frames_done % 10 == 0) $display("cycle %0d: %0d frames checked", cycle, frames_done);
        end else begin
          frame_word = frame_word + 1;
        end
      end
    end
  end

  // Check the status pulses of each firing
  int window_abandon = 0;
  int window_loss = 0;
  int window_lane_reset = 0;
  int window_overflow = 0;
  int window_expect = 0;
  int window_step = -1;
  bit window_open = 1'b0;

  // Check that an ignored fire opens no firing
  always @(posedge core_clk) begin
    if (window_open && window_expect[EXPECT_IGNORED] && core_rst_n && sts_open !== 1'b0) begin
      fail($sformatf("step %0d: sts_open rose after a fire that must be ignored", window_step));
    end
  end

  task automatic close_window();
    int abandons;
    int losses;
    int lane_resets;
    int overflows;
    int overflow_rule;
    if (window_open) begin
      abandons = abandon_total - window_abandon;
      losses = loss_total - window_loss;
      lane_resets = lane_reset_total - window_lane_reset;
      overflows = overflow_total - window_overflow;
      overflow_rule = (window_expect >> 3) & 3;
      if (abandons != (window_expect & 1)) fail($sformatf("step %0d: %0d sts_abandon pulses, expected %0d", window_step, abandons, window_expect & 1));
      if (losses != ((window_expect >> 1) & 1)) fail($sformatf("step %0d: %0d sts_loss pulses, expected %0d", window_step, losses, (window_expect >> 1) & 1));
      if (lane_resets != ((window_expect >> 2) & 1)) fail($sformatf("step %0d: %0d sts_lane_reset pulses, expected %0d", window_step, lane_resets, (window_expect >> 2) & 1));
      if (overflow_rule == 0 && overflows != 0) fail($sformatf("step %0d: %0d sts_overflow pulses, expected none", window_step, overflows));
      if (overflow_rule == 1 && overflows == 0) fail($sformatf("step %0d: no sts_overflow pulse after a word was lost outside a firing", window_step));
    end
    window_open = 1'b0;
  endtask

  task automatic open_window(input int step, input int expect_bits);
    close_window();
    window_abandon = abandon_total;
    window_loss = loss_total;
    window_lane_reset = lane_reset_total;
    window_overflow = overflow_total;
    window_expect = expect_bits;
    window_step = step;
    window_open = 1'b1;
  endtask

  // Wait for a status level with a limit
  function automatic logic status_level(input int which);
    case (which)
      0: return sts_open;
      1: return sts_free;
      default: return sts_aligned;
    endcase
  endfunction

  task automatic wait_status(input string what, input int which, input logic level, input int limit);
    int count;
    count = 0;
    while (status_level(which) !== level) begin
      @(posedge core_clk);
      count = count + 1;
      if (count > limit) fail($sformatf("%s not seen within %0d cycles", what, limit));
    end
  endtask

  // Drive the settings lines with noise between first fires
  task automatic drive_noise();
    ctl_first <= 1'(next_random(noise_random));
    ctl_last <= 1'(next_random(noise_random));
    ctl_keep <= 4'(next_random(noise_random));
    ctl_tx <= 4'(next_random(noise_random));
    ctl_seq <= 16'(next_random(noise_random));
    ctl_tag <= 8'(next_random(noise_random));
    ctl_gate_start <= 12'(next_random(noise_random));
    ctl_gate_blocks <= 6'(next_random(noise_random));
    ctl_step <= 8'(next_random(noise_random));
  endtask

  // Wait until a transfer driven now is sampled at the given edge after a reset edge
  task automatic wait_edge(input string what, input longint event_cycle, input int edge_number, input int step);
    if (cycle > event_cycle + edge_number - 1) begin
      fail($sformatf("step %0d: edge %0d after the %s is already past", step, edge_number, what));
    end
    while (cycle < event_cycle + edge_number - 1) @(negedge core_clk);
    $display("cycle %0d: step %0d fire sampled at edge %0d after the %s", cycle, step, edge_number, what);
  endtask

  // Issue one fire with its lane A-scan
  longint last_fire_cycle = 0;

  task automatic do_fire(input int step);
    int base;
    logic [31:0] flags;
    logic [31:0] wait_word;
    int gap;
    int expect_bits;
    int count;
    base = step * STEP_WORDS;
    flags = steps[base + 1];
    wait_word = steps[base + 12];
    gap = int'(wait_word[23:0]);
    expect_bits = int'(steps[base + 13]);

    // Time the fire from a reset edge
    if (wait_word[WAIT_CORE_RESET_END]) begin
      fire_pending = 1'b1;
      wait_edge("core reset release", core_rise_cycle, gap, step);
    end else if (wait_word[WAIT_LANE_RESET_START]) begin
      fire_pending = 1'b1;
      wait (lane_rst_n === 1'b0);
      wait_edge("lane reset assertion", lane_fall_cycle, gap, step);
    end else if (wait_word[WAIT_LANE_RESET_END]) begin
      fire_pending = 1'b1;
      wait (lane_resets_active == 0);
      wait_edge("lane reset release", lane_rise_cycle, gap, step);
    end else begin

      // Wait for the previous gate and A-scan to end
      if (wait_word[WAIT_DURING_GATE] == 1'b0) begin
        repeat (4) @(posedge core_clk);
        wait_status("end of the open firing (sts_open low)", 0, 1'b0, 20000);
        count = 0;
        while (lane_state != LANE_FILLER || idle_words < 10) begin
          @(posedge core_clk);
          count = count + 1;
          if (count > 40000) fail("lane A-scan did not end");
        end
      end
      if (wait_word[WAIT_FREE]) wait_status("sts_free", 1, 1'b1, 40000);
      while (cycle - last_fire_cycle < longint'(gap)) @(posedge core_clk);

      // Keep clear of the lane buffer's reset handshake, which abandons a fire
      while (cycle < settle_until) @(posedge core_clk);
      fire_pending = 1'b1;
      repeat (3) @(posedge core_clk);
      @(negedge core_clk);
    end
    if (expect_bits[5] && sts_free !== 1'b1) fail($sformatf("step %0d: sts_free is low at a first fire", step));
    if (expect_bits[CHECK_HELD] && (sts_open !== 1'b1 || sts_aligned !== 1'b1)) begin
      fail($sformatf("step %0d: the fire must meet a held firing", step));
    end
    if (expect_bits[CHECK_OPEN] && (sts_open !== 1'b1 || sts_aligned !== 1'b0)) begin
      fail($sformatf("step %0d: the fire must meet an armed or released firing", step));
    end

    // Issue the fire between two edges and hold it over one rising edge.
    // Driving it on the rising edge races the design's flops in Verilator.
    $display("cycle %0d: step %0d fire (first %0d, last %0d, sequence %0d)", cycle, step, flags[0], flags[1],
             steps[base + 2][15:0]);
    open_window(step, expect_bits);
    last_fire_cycle = cycle;
    ctl_fire <= 1'b1;
    ctl_first <= flags[0];
    ctl_last <= flags[1];
    if (flags[0]) begin
      ctl_keep <= flags[7:4];
      ctl_tx <= flags[11:8];
      ctl_seq <= steps[base + 2][15:0];
      ctl_tag <= steps[base + 2][23:16];
      ctl_gate_start <= steps[base + 3][11:0];
      ctl_gate_blocks <= steps[base + 3][17:12];
      ctl_step <= steps[base + 3][25:18];
    end
    control_release = int'(steps[base + 7]);
    control_action = int'(steps[base + 8]);
    control_action_delay = int'(steps[base + 9]);
    request_offset = int'(steps[base + 4]);
    request_start = int'(steps[base + 3][11:0]);
    request_length = 32 * int'(steps[base + 3][17:12]);
    request_tail = int'(steps[base + 5]);
    request_delay = int'(steps[base + 6]);
    request_action = int'(steps[base + 8]);
    request_action_delay = int'(steps[base + 9]);
    request_action_phase = int'(steps[base + 10]);
    request_action_length = int'(steps[base + 11]);
    request_measure = -1;
    if (steps[base + 14][0]) begin
      request_measure = measure_count;
      measure_frame[measure_count] = int'(steps[base + 15]);
      measure_count = measure_count + 1;
    end
    control_lane_request = lane_request + 1;
    control_request <= control_request + 1;
    lane_request = lane_request + 1;
    @(posedge core_clk);
    @(negedge core_clk);
    fire_pending = 1'b0;
    ctl_fire <= 1'b0;
    drive_noise();

    // Check that the new transmit took the free half
    if (expect_bits[6]) begin
      repeat (20) @(posedge core_clk);
      if (sts_free !== 1'b0) fail($sformatf("step %0d: sts_free stays high with both halves in use", step));
    end
  endtask

  // Apply the core reset, with the lane reset if asked
  task automatic do_core_reset(input int step);
    int base;
    int length;
    int phase;
    base = step * STEP_WORDS;
    length = int'(steps[base + 1]);
    phase = int'(steps[base + 2]);
    close_window();
    @(posedge core_clk);
    cut_request = 1'b1;
    if (steps[base + 3] != 0) begin
      fork
        lane_reset_pulse(int'(pick(reset_random, 0, 19999)), int'(steps[base + 4]));
      join_none
    end
    #(real'(phase) / 1000.0);
    core_rst_n = 1'b0;
    reset_midway = 1'b1;
    $display("core reset asserted at cycle %0d for %0d cycles", cycle, length);
    repeat (length) @(posedge core_clk);
    @(posedge core_clk);

    // Release between two edges, so that the edges after the rise count without a race
    #(period_ns * (0.1 + 0.3 * real'(phase % 1000) / 1000.0));
    core_rise_cycle = cycle;
    settle_until = cycle + SETTLE_CYCLES;
    core_rst_n = 1'b1;
    while (lane_resets_active != 0) @(posedge core_clk);
  endtask

  // Run the scenario steps
  initial begin
    int step;
    int base;
    int opcode;
    int count;
    wait (loaded);
    drive_noise();

    // Leave reset
    repeat (20) @(posedge core_clk);
    lane_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (60) @(posedge core_clk);

    step = 1;
    forever begin
      base = step * STEP_WORDS;
      opcode = int'(steps[base]);
      case (opcode)
        OP_FIRE: begin
          do_fire(step);
        end
        OP_WAIT: begin
          repeat (int'(steps[base + 1])) @(posedge core_clk);
        end
        OP_DRAIN: begin
          count = 0;
          while (frames_done < int'(steps[base + 1])) begin
            @(posedge core_clk);
            count = count + 1;
            if (count > 60000) fail($sformatf("only %0d of %0d frames arrived", frames_done, steps[base + 1]));
          end
          repeat (10) @(posedge core_clk);
        end
        OP_CORE_RESET: begin
          do_core_reset(step);
        end
        OP_LANE_RESET: begin
          if (steps[base + 3] != 0) begin
            lane_reset_background(int'(steps[base + 2]), int'(steps[base + 1]));
          end else begin
            @(posedge lane_clk);
            lane_reset_pulse(int'(steps[base + 2]), int'(steps[base + 1]));
          end
        end
        OP_CREDIT_HOLD: begin
          $display("cycle %0d: credits withheld for %0d cycles", cycle, steps[base + 1]);
          credit_hold_until = cycle + longint'(steps[base + 1]);
        end
        OP_CREDIT_DELAY: begin
          credit_min = int'(steps[base + 1]);
          credit_max = int'(steps[base + 2]);
        end
        OP_END: begin
          count = 0;
          while (frames_done < int'(steps[base + 1]) || !at_epoch_end()) begin
            @(posedge core_clk);
            count = count + 1;
            if (count > 80000) begin
              fail($sformatf("only %0d of %0d frames arrived, next expected sequence %0d channel %0d segment %0d",
                             frames_done, steps[base + 1], frame_memory[frame_pointer][45:30],
                             frame_memory[frame_pointer][1:0], frame_memory[frame_pointer][3:2]));
            end
          end
          repeat (500) @(posedge core_clk);
          close_window();
          if (empty_total != int'(steps[base + 2])) fail($sformatf("%0d sts_empty pulses, expected %0d", empty_total, steps[base + 2]));
          if (sts_open !== 1'b0) fail("sts_open is high at the end");
          if (sts_free !== 1'b1) fail("sts_free is low at the end");
          if (outstanding != 0) fail($sformatf("%0d credits still owed at the end", outstanding));
          $display("%0d frames and %0d words checked, %0d abandons, %0d losses, %0d lane resets, %0d overflows, %0d empty",
                   frames_done, words_received, abandon_total, loss_total, lane_reset_total, overflow_total, empty_total);
          if (measure_count > 0) begin
            $display("FIGURE drain_cycles %0d", drain_max);
            if (drain_max < 0) fail("no drain was measured");
            if (drain_max > DRAIN_LIMIT) fail($sformatf("drain of %0d cycles exceeds the %0d-cycle pulse period", drain_max, DRAIN_LIMIT));
          end
          if (!finished) begin
            finished = 1'b1;
            $display("BENCH PASS");
            $finish;
          end
        end
        default: begin
          fail($sformatf("step %0d has unknown opcode %0d", step, opcode));
        end
      endcase
      step = step + 1;
    end
  end

endmodule
