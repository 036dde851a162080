// Gate reader miter
module miter_reader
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
  input  logic                       half_valid,
  input  logic                       half_index,
  input  logic                       half_first,
  input  logic [LANE_CHANNELS-1:0]   half_keep,
  input  logic [GATE_START_BITS-1:0] gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] gate_blocks,
  input  logic                       write_presented
);

  localparam int OFFSET_BITS = $clog2(TRACE_SAMPLES);

  logic                     gold_read, gate_read;
  logic                     gold_sample_valid, gate_sample_valid;
  logic [OFFSET_BITS-1:0]   gold_sample_offset, gate_sample_offset;
  logic                     gold_sample_half, gate_sample_half;
  logic                     gold_sample_first, gate_sample_first;
  logic [LANE_CHANNELS-1:0] gold_sample_keep, gate_sample_keep;
  logic                     gold_flush, gate_flush;
  logic [2:0]               gold_firing, gate_firing;
  logic [5:0]               gold_status, gate_status;
  logic                     reset_seen = 1'b0;

  gold_fmc_gate_reader gold (
    .clk, .rst_n, .fire, .abandon, .release_request, .head_valid, .head_mark, .head_gap, .fill, .lane_stopped,
    .read (gold_read), .half_valid, .half_index, .half_first, .half_keep, .gate_start, .gate_blocks,
    .sample_valid (gold_sample_valid), .sample_offset (gold_sample_offset), .sample_half (gold_sample_half),
    .sample_first (gold_sample_first), .sample_keep (gold_sample_keep), .flush (gold_flush), .write_presented,
    .firing_complete (gold_firing[0]), .firing_abandon (gold_firing[1]), .firing_wrote (gold_firing[2]),
    .sts_aligned (gold_status[0]), .sts_open (gold_status[1]), .sts_abandon (gold_status[2]),
    .sts_loss (gold_status[3]), .sts_lane_reset (gold_status[4]), .sts_overflow (gold_status[5])
  );

  gate_fmc_gate_reader gate (
    .clk, .rst_n, .fire, .abandon, .release_request, .head_valid, .head_mark, .head_gap, .fill, .lane_stopped,
    .read (gate_read), .half_valid, .half_index, .half_first, .half_keep, .gate_start, .gate_blocks,
    .sample_valid (gate_sample_valid), .sample_offset (gate_sample_offset), .sample_half (gate_sample_half),
    .sample_first (gate_sample_first), .sample_keep (gate_sample_keep), .flush (gate_flush), .write_presented,
    .firing_complete (gate_firing[0]), .firing_abandon (gate_firing[1]), .firing_wrote (gate_firing[2]),
    .sts_aligned (gate_status[0]), .sts_open (gate_status[1]), .sts_abandon (gate_status[2]),
    .sts_loss (gate_status[3]), .sts_lane_reset (gate_status[4]), .sts_overflow (gate_status[5])
  );

  // Start from a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Compare every output after the first reset
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (gold_read == gate_read);
      assert (gold_sample_valid == gate_sample_valid);
      assert (gold_sample_offset == gate_sample_offset);
      assert (gold_sample_half == gate_sample_half);
      assert (gold_sample_first == gate_sample_first);
      assert (gold_sample_keep == gate_sample_keep);
      assert (gold_flush == gate_flush);
      assert (gold_firing == gate_firing);
      assert (gold_status == gate_status);
    end
  end

endmodule
