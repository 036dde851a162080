// Gate reader
module fmc_gate_reader
  import fmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       fire,
  input  logic                       abandon,
  input  logic                       release_request,

  input  logic                       head_valid,
  input  logic                       head_mark,
  input  logic                       head_gap,
  input  logic [LANE_PTR_BITS-1:0]   fill,
  input  logic                       lane_stopped,
  output logic                       read,

  input  logic                       half_valid,
  input  logic                       half_index,
  input  logic                       half_first,
  input  logic [LANE_CHANNELS-1:0]   half_keep,
  input  logic [GATE_START_BITS-1:0] gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] gate_blocks,

  output logic                       sample_valid,
  output logic [$clog2(TRACE_SAMPLES)-1:0] sample_offset,
  output logic                       sample_half,
  output logic                       sample_first,
  output logic [LANE_CHANNELS-1:0]   sample_keep,
  output logic                       flush,
  input  logic                       write_presented,

  output logic                       firing_complete,
  output logic                       firing_abandon,
  output logic                       firing_wrote,

  output logic                       sts_aligned,
  output logic                       sts_open,
  output logic                       sts_abandon,
  output logic                       sts_loss,
  output logic                       sts_lane_reset,
  output logic                       sts_overflow
);

  localparam int OFFSET_BITS = $clog2(TRACE_SAMPLES);
  localparam int BLOCK_SHIFT = $clog2(BLOCK_SAMPLES);
  localparam int BLOCK_COUNT_BITS = OFFSET_BITS - BLOCK_SHIFT;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    HELD,
    RELEASED
  } reader_state_t;

  reader_state_t              state;
  reader_state_t              state_next;
  logic                       open;
  logic                       control_end;
  logic                       lane_reset_end;
  logic                       high_water;
  logic                       read_wanted;
  logic                       firing_read;
  logic                       loss;
  logic                       overflow;
  logic                       gate_word;
  logic                       gate_end;
  logic                       abandon_now;
  logic                       wrote;
  logic [GATE_START_BITS-1:0] skip;
  logic [OFFSET_BITS-1:0]     last_offset;

  // Firing end conditions
  assign open = state != IDLE;
  assign control_end = open && (fire || abandon);
  assign lane_reset_end = open && lane_stopped && !control_end;
  assign high_water = state == HELD && fill >= LANE_PTR_BITS'(LANE_HIGH_WATER);

  // Read decision
  always_comb begin
    case (state)
      IDLE:     read_wanted = 1'b1;
      ARMED:    read_wanted = !head_mark;
      HELD:     read_wanted = release_request && !high_water;
      default:  read_wanted = 1'b1;
    endcase
  end

  // Hold the head during a fire so that the new firing keeps its marker, but
  // drop a held marker so that the new firing never aligns on the old A-scan
  assign read = head_valid && ((read_wanted && !fire && !control_end) || (state == HELD && fire));

  // Words of the firing from the marker on, kept clear of the head data
  // because this drives the load enables of every accumulator
  assign firing_read = head_valid && !control_end && (state == RELEASED || (state == HELD && release_request && !high_water));
  assign loss = !control_end && !lane_reset_end && (high_water || (firing_read && head_gap));
  assign overflow = read && head_gap && (state == IDLE || state == ARMED || (state == HELD && fire));
  assign gate_word = firing_read && !head_gap && skip == '0;

  // Samples and firing end. A gap word is handed on too, and the loss that
  // it raises flushes it.
  assign sample_valid = firing_read && skip == '0;
  assign gate_end = gate_word && sample_offset == last_offset;
  assign abandon_now = control_end || lane_reset_end || loss;
  assign flush = state == RELEASED && abandon_now;

  // Next state
  always_comb begin
    state_next = state;
    if (fire) begin
      state_next = ARMED;
    end else if (abandon_now || gate_end) begin
      state_next = IDLE;
    end else if (state == ARMED && head_valid && head_mark) begin
      state_next = HELD;
    end else if (state == HELD && read) begin
      state_next = RELEASED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Gate position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= '0;
      sample_offset <= '0;
      last_offset <= '0;
      sample_half <= 1'b0;
      sample_first <= 1'b0;
      sample_keep <= '0;
    end else if (firing_read) begin
      if (skip != '0) begin
        skip <= skip - 1'b1;
      end else begin
        sample_offset <= sample_offset + 1'b1;
      end
    end else if (state == ARMED || state == HELD) begin
      skip <= gate_start;
      sample_offset <= '0;
      last_offset <= {BLOCK_COUNT_BITS'(gate_blocks - 1'b1), {BLOCK_SHIFT{1'b1}}};
      sample_half <= half_index;
      sample_first <= half_first;
      sample_keep <= half_valid ? half_keep : '0;
    end
  end

  // Writes of the released firing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrote <= 1'b0;
    end else if (state == HELD && read) begin
      wrote <= 1'b0;
    end else if (write_presented) begin
      wrote <= 1'b1;
    end
  end

  // Firing outcome for the half control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firing_complete <= 1'b0;
      firing_abandon <= 1'b0;
      firing_wrote <= 1'b0;
    end else begin
      firing_complete <= gate_end;
      firing_abandon <= abandon_now;
      firing_wrote <= state == RELEASED && (wrote || write_presented);
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_aligned <= 1'b0;
      sts_open <= 1'b0;
      sts_abandon <= 1'b0;
      sts_loss <= 1'b0;
      sts_lane_reset <= 1'b0;
      sts_overflow <= 1'b0;
    end else begin
      sts_aligned <= state_next == HELD;
      sts_open <= state_next != IDLE;
      sts_abandon <= lane_reset_end || loss;
      sts_loss <= loss;
      sts_lane_reset <= lane_reset_end;
      sts_overflow <= overflow;
    end
  end

endmodule
