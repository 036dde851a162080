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

  typedef enum logic [1:0] {
    FREE,
    ACCUMULATING,
    FULL,
    COMPRESSING
  } half_state_t;

  typedef struct packed {
    logic [3:0]                 tx;
    logic [SEQ_BITS-1:0]        seq;
    logic [TAG_BITS-1:0]        tag;
    logic [LANE_CHANNELS-1:0]   keep;
    logic [GATE_START_BITS-1:0] gate_start;
    logic [GATE_BLOCK_BITS-1:0] gate_blocks;
    logic [STEP_BITS-1:0]       step;
  } settings_t;

  typedef struct packed {
    half_state_t                state;
    logic [FIRING_BITS-1:0]     firings;
    logic [FIRING_BITS-1:0]     fires;
    logic [LANE_CHANNELS-1:0]   saturated;
    logic                       early;
  } progress_t;

  settings_t                settings [2];
  progress_t                progress [2];
  progress_t                progress_next [2];
  logic                     fire_delayed;
  logic                     firing_last;
  logic                     firing_last_next;
  logic                     last_closed;
  logic                     last_closed_next;
  logic                     take;
  logic                     take_half;
  logic                     empty_next;
  logic                     start_next;
  logic                     compress_half_next;
  logic                     full_any;
  logic                     compressing_any;
  logic                     oldest_full;

  // Close a half, freeing it when there is nothing to compress
  function automatic progress_t closed(input progress_t half, input logic [LANE_CHANNELS-1:0] keep, input logic by_last);
    closed = half;
    if (half.firings == '0 || keep == '0) begin
      closed.state = FREE;
    end else begin
      closed.state = FULL;
      closed.early = !by_last || half.firings < half.fires;
    end
  endfunction

  // Accumulating half
  assign accumulating = progress[0].state == ACCUMULATING || progress[1].state == ACCUMULATING;
  assign accumulating_half = progress[1].state == ACCUMULATING;
  assign accumulating_first = progress[accumulating_half].firings == '0;
  assign accumulating_keep = settings[accumulating_half].keep;
  assign accumulating_gate_start = settings[accumulating_half].gate_start;
  assign accumulating_gate_blocks = settings[accumulating_half].gate_blocks;

  // Compressor candidate, oldest full half first
  assign full_any = progress[0].state == FULL || progress[1].state == FULL;
  assign compressing_any = progress[0].state == COMPRESSING || progress[1].state == COMPRESSING;
  assign oldest_full = (progress[0].state == FULL && progress[1].state == FULL) ? !last_closed : progress[1].state == FULL;

  // Half transitions, applied in event order
  always_comb begin
    progress_next = progress;
    firing_last_next = firing_last;
    last_closed_next = last_closed;
    take = 1'b0;
    take_half = 1'b0;
    empty_next = 1'b0;
    start_next = 1'b0;
    compress_half_next = start_half;

    // Free the half the compressor has finished
    for (int h = 0; h < 2; h++) begin
      if (done && progress[h].state == COMPRESSING) begin
        progress_next[h].state = FREE;
      end
    end

    // Collect saturation from the writes
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      if (saturated[c]) begin
        progress_next[saturated_half[c]].saturated[c] = 1'b1;
      end
    end

    // End of the open firing
    if (accumulating && (firing_complete || firing_abandon)) begin
      if (firing_complete) begin
        progress_next[accumulating_half].firings = progress[accumulating_half].firings + 1'b1;
      end else if (firing_wrote) begin
        progress_next[accumulating_half].firings = '0;
        progress_next[accumulating_half].saturated = '0;
      end
      if (firing_last) begin
        empty_next = progress_next[accumulating_half].firings == '0;
        if (progress_next[accumulating_half].firings != '0 && settings[accumulating_half].keep != '0) begin
          last_closed_next = accumulating_half;
        end
        progress_next[accumulating_half] = closed(progress_next[accumulating_half], settings[accumulating_half].keep, 1'b1);
      end
    end

    // The fire is taken a cycle late, after the reader's registered outcome
    // of the firing that the fire ended. A first fire closes the open half
    // and takes a free one.
    if (fire_delayed) begin
      firing_last_next = fire_last;
      if (fire_first) begin
        for (int h = 0; h < 2; h++) begin
          if (progress_next[h].state == ACCUMULATING) begin
            empty_next = progress_next[h].firings == '0;
            if (progress_next[h].firings != '0 && settings[h].keep != '0) begin
              last_closed_next = 1'(h);
            end
            progress_next[h] = closed(progress_next[h], settings[h].keep, 1'b0);
          end
        end
        if (progress_next[0].state == FREE || progress_next[1].state == FREE) begin
          take = 1'b1;
          take_half = progress_next[0].state != FREE;
          progress_next[take_half].state = ACCUMULATING;
          progress_next[take_half].firings = '0;
          progress_next[take_half].fires = FIRING_BITS'(1);
          progress_next[take_half].saturated = '0;
          progress_next[take_half].early = 1'b0;
        end
      end else if (accumulating && progress_next[accumulating_half].state == ACCUMULATING) begin
        progress_next[accumulating_half].fires = progress[accumulating_half].fires + 1'b1;
      end
    end

    // Start the compressor once the half has no write in flight
    if (!busy && !compressing_any && full_any && !writes_pending[oldest_full]) begin
      start_next = 1'b1;
      compress_half_next = oldest_full;
      progress_next[oldest_full].state = COMPRESSING;
    end
  end

  // Half records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        progress[h] <= '0;
        settings[h] <= '0;
      end
      fire_delayed <= 1'b0;
      firing_last <= 1'b0;
      last_closed <= 1'b0;
    end else begin
      fire_delayed <= fire;
      progress <= progress_next;
      if (take) begin
        settings[take_half] <= '{
          tx:          fire_tx,
          seq:         fire_seq,
          tag:         fire_tag,
          keep:        fire_keep,
          gate_start:  fire_gate_start,
          gate_blocks: fire_gate_blocks,
          step:        fire_step
        };
      end
      firing_last <= firing_last_next;
      last_closed <= last_closed_next;
    end
  end

  // Compressor hand-off and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      start_half <= 1'b0;
      sts_free <= 1'b0;
      sts_empty <= 1'b0;
    end else begin
      start <= start_next;
      start_half <= compress_half_next;
      sts_free <= progress_next[0].state == FREE || progress_next[1].state == FREE;
      sts_empty <= empty_next;
    end
  end

  assign start_keep = settings[start_half].keep;
  assign start_blocks = settings[start_half].gate_blocks;
  assign start_step = settings[start_half].step;
  assign start_tx = settings[start_half].tx;
  assign start_seq = settings[start_half].seq;
  assign start_tag = settings[start_half].tag;
  assign start_firings = progress[start_half].firings;
  assign start_saturated = progress[start_half].saturated;
  assign start_early = progress[start_half].early;

endmodule
