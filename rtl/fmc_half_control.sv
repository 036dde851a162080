// Half control
module fmc_half_control
  import fmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       fire,
  input  logic                       fire_first,
  input  logic                       fire_last,
  input  logic [LANE_CHANNELS-1:0]   fire_keep,
  input  logic [3:0]                 fire_tx,
  input  logic [SEQ_BITS-1:0]        fire_seq,
  input  logic [TAG_BITS-1:0]        fire_tag,
  input  logic [GATE_START_BITS-1:0] fire_gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] fire_gate_blocks,
  input  logic [STEP_BITS-1:0]       fire_step,

  input  logic                       firing_complete,
  input  logic                       firing_abandon,
  input  logic                       firing_wrote,

  input  logic [LANE_CHANNELS-1:0]   saturated,
  input  logic [LANE_CHANNELS-1:0]   saturated_half,
  input  logic [1:0]                 writes_pending,

  output logic                       accumulating,
  output logic                       accumulating_half,
  output logic                       accumulating_first,
  output logic [LANE_CHANNELS-1:0]   accumulating_keep,
  output logic [GATE_START_BITS-1:0] accumulating_gate_start,
  output logic [GATE_BLOCK_BITS-1:0] accumulating_gate_blocks,

  input  logic                       busy,
  input  logic                       done,
  output logic                       start,
  output logic                       start_half,
  output logic [LANE_CHANNELS-1:0]   start_keep,
  output logic [GATE_BLOCK_BITS-1:0] start_blocks,
  output logic [STEP_BITS-1:0]       start_step,
  output logic [3:0]                 start_tx,
  output logic [SEQ_BITS-1:0]        start_seq,
  output logic [TAG_BITS-1:0]        start_tag,
  output logic [FIRING_BITS-1:0]     start_firings,
  output logic [LANE_CHANNELS-1:0]   start_saturated,
  output logic                       start_early,

  output logic                       sts_free,
  output logic                       sts_empty
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] ACCUMULATING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] COMPRESSING = 2'd3;

  // Settings record of each half
  logic [3:0]                 record_tx [2];
  logic [SEQ_BITS-1:0]        record_seq [2];
  logic [TAG_BITS-1:0]        record_tag [2];
  logic [LANE_CHANNELS-1:0]   record_keep [2];
  logic [GATE_START_BITS-1:0] record_gate_start [2];
  logic [GATE_BLOCK_BITS-1:0] record_gate_blocks [2];
  logic [STEP_BITS-1:0]       record_step [2];

  // State and progress of each half
  logic [1:0]                 state [2];
  logic [FIRING_BITS-1:0]     firings [2];
  logic [FIRING_BITS-1:0]     fires [2];
  logic [LANE_CHANNELS-1:0]   saturation [2];
  logic                       early [2];
  logic [1:0]                 state_next [2];
  logic [FIRING_BITS-1:0]     firings_next [2];
  logic [FIRING_BITS-1:0]     fires_next [2];
  logic [LANE_CHANNELS-1:0]   saturation_next [2];
  logic                       early_next [2];

  logic                       fire_delayed;
  logic                       firing_last;
  logic                       firing_last_next;
  logic                       last_closed;
  logic                       last_closed_next;
  logic                       take;
  logic                       take_half;
  logic                       empty_next;
  logic                       start_next;
  logic                       compress_half_next;
  logic                       full_any;
  logic                       compressing_any;
  logic                       oldest_full;

  // Accumulating half
  assign accumulating = state[0] == ACCUMULATING || state[1] == ACCUMULATING;
  assign accumulating_half = state[1] == ACCUMULATING;
  assign accumulating_first = firings[accumulating_half] == '0;
  assign accumulating_keep = record_keep[accumulating_half];
  assign accumulating_gate_start = record_gate_start[accumulating_half];
  assign accumulating_gate_blocks = record_gate_blocks[accumulating_half];

  // Compressor candidate, oldest full half first
  assign full_any = state[0] == FULL || state[1] == FULL;
  assign compressing_any = state[0] == COMPRESSING || state[1] == COMPRESSING;
  assign oldest_full = (state[0] == FULL && state[1] == FULL) ? !last_closed : state[1] == FULL;

  // Half transitions, applied in event order
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_next[h] = state[h];
      firings_next[h] = firings[h];
      fires_next[h] = fires[h];
      saturation_next[h] = saturation[h];
      early_next[h] = early[h];
    end
    firing_last_next = firing_last;
    last_closed_next = last_closed;
    take = 1'b0;
    take_half = 1'b0;
    empty_next = 1'b0;
    start_next = 1'b0;
    compress_half_next = start_half;

    // Free the half the compressor has finished
    for (int h = 0; h < 2; h++) begin
      if (done && state[h] == COMPRESSING) begin
        state_next[h] = FREE;
      end
    end

    // Collect saturation from the writes
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      if (saturated[c]) begin
        saturation_next[saturated_half[c]][c] = 1'b1;
      end
    end

    // End of the open firing
    if (accumulating && (firing_complete || firing_abandon)) begin
      if (firing_complete) begin
        firings_next[accumulating_half] = firings[accumulating_half] + 1'b1;
      end else if (firing_wrote) begin
        firings_next[accumulating_half] = '0;
        saturation_next[accumulating_half] = '0;
      end
    end

    // Close after the last firing, freeing a half with nothing to compress
    for (int h = 0; h < 2; h++) begin
      if (accumulating && accumulating_half == 1'(h) && (firing_complete || firing_abandon) && firing_last) begin
        empty_next = firings_next[h] == '0;
        if (firings_next[h] == '0 || record_keep[h] == '0) begin
          state_next[h] = FREE;
        end else begin
          state_next[h] = FULL;
          early_next[h] = firings_next[h] < fires[h];
          last_closed_next = 1'(h);
        end
      end
    end

    // The fire is taken a cycle late, after the reader's registered outcome
    // of the firing that the fire ended. A first fire closes the open half
    // early and takes a free one.
    if (fire_delayed) begin
      firing_last_next = fire_last;
    end

    for (int h = 0; h < 2; h++) begin
      if (fire_delayed && fire_first && state_next[h] == ACCUMULATING) begin
        empty_next = firings_next[h] == '0;
        if (firings_next[h] == '0 || record_keep[h] == '0) begin
          state_next[h] = FREE;
        end else begin
          state_next[h] = FULL;
          early_next[h] = 1'b1;
          last_closed_next = 1'(h);
        end
      end
    end

    if (fire_delayed && fire_first && (state_next[0] == FREE || state_next[1] == FREE)) begin
      take = 1'b1;
      take_half = state_next[0] != FREE;
      state_next[take_half] = ACCUMULATING;
      firings_next[take_half] = '0;
      fires_next[take_half] = FIRING_BITS'(1);
      saturation_next[take_half] = '0;
      early_next[take_half] = 1'b0;
    end

    if (fire_delayed && !fire_first && accumulating && state_next[accumulating_half] == ACCUMULATING) begin
      fires_next[accumulating_half] = fires[accumulating_half] + 1'b1;
    end

    // Start the compressor once the half has no write in flight
    if (!busy && !compressing_any && full_any && !writes_pending[oldest_full]) begin
      start_next = 1'b1;
      compress_half_next = oldest_full;
      state_next[oldest_full] = COMPRESSING;
    end
  end

  // Half state and progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        state[h] <= FREE;
        firings[h] <= '0;
        fires[h] <= '0;
        saturation[h] <= '0;
        early[h] <= 1'b0;
      end
      fire_delayed <= 1'b0;
      firing_last <= 1'b0;
      last_closed <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        state[h] <= state_next[h];
        firings[h] <= firings_next[h];
        fires[h] <= fires_next[h];
        saturation[h] <= saturation_next[h];
        early[h] <= early_next[h];
      end
      fire_delayed <= fire;
      firing_last <= firing_last_next;
      last_closed <= last_closed_next;
    end
  end

  // Settings records, taken with the first fire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        record_tx[h] <= '0;
        record_seq[h] <= '0;
        record_tag[h] <= '0;
        record_keep[h] <= '0;
        record_gate_start[h] <= '0;
        record_gate_blocks[h] <= '0;
        record_step[h] <= '0;
      end
    end else if (take) begin
      record_tx[take_half] <= fire_tx;
      record_seq[take_half] <= fire_seq;
      record_tag[take_half] <= fire_tag;
      record_keep[take_half] <= fire_keep;
      record_gate_start[take_half] <= fire_gate_start;
      record_gate_blocks[take_half] <= fire_gate_blocks;
      record_step[take_half] <= fire_step;
    end
  end

  // Compressor hand-off and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_half <= 1'b0;
      // A reset leaves both halves free, and the top reads this status
      // before the partition's own reset synchronizer has released it
      sts_free <= 1'b1;
      sts_empty <= 1'b0;
    end else begin
      start <= start_next;
      start_half <= compress_half_next;
      sts_free <= state_next[0] == FREE || state_next[1] == FREE;
      sts_empty <= empty_next;
    end
  end

  assign start_keep = record_keep[start_half];
  assign start_blocks = record_gate_blocks[start_half];
  assign start_step = record_step[start_half];
  assign start_tx = record_tx[start_half];
  assign start_seq = record_seq[start_half];
  assign start_tag = record_tag[start_half];
  assign start_firings = firings[start_half];
  assign start_saturated = saturation[start_half];
  assign start_early = early[start_half];

endmodule
