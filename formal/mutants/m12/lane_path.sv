// Partition lane path
module lane_path
  import fmc_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                       core_clk,
  input  logic                       lane_clk,
  input  logic                       core_rst_n,
  input  logic                       lane_rst_n,
  input  logic                       lane_valid,
  input  logic                       lane_mark,
  input  logic                       ctl_fire,
  input  logic                       ctl_release,
  input  logic                       ctl_abandon,
  input  logic                       half_valid,
  input  logic                       half_index,
  input  logic                       half_first,
  input  logic [LANE_CHANNELS-1:0]   half_keep,
  input  logic [GATE_START_BITS-1:0] gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] gate_blocks,
  input  logic                       write_presented,
  output logic                       sts_aligned,
  output logic                       sts_open,
  output logic                       sts_abandon,
  output logic                       sts_loss,
  output logic                       sts_lane_reset,
  output logic                       sts_overflow
);

  logic                      core_reset_n;
  logic                      lane_reset_n;
  logic                      core_reset_lane_n;
  logic                      lane_mark_q;
  logic                      lane_valid_q;
  logic                      ctl_fire_q;
  logic                      ctl_release_q;
  logic                      ctl_abandon_q;
  logic                      head_read;
  logic                      head_valid;
  logic                      head_mark;
  logic                      head_gap;
  logic [LANE_WORD_BITS-1:0] head_word;
  logic [LANE_PTR_BITS-1:0]  buffer_fill;
  logic                      buffer_stopped;

  // Reset synchronizers
  gold_fmc_reset_sync u_core_reset_sync (
    .clk (core_clk), .rst_n (core_rst_n), .test_mode (1'b0), .rst_sync_n (core_reset_n)
  );

  gold_fmc_reset_sync u_lane_reset_sync (
    .clk (lane_clk), .rst_n (lane_rst_n), .test_mode (1'b0), .rst_sync_n (lane_reset_n)
  );

  gold_fmc_reset_sync u_core_reset_lane_sync (
    .clk (lane_clk), .rst_n (core_rst_n), .test_mode (1'b0), .rst_sync_n (core_reset_lane_n)
  );

  // Lane input registers
  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      lane_mark_q <= 1'b0;
      lane_valid_q <= 1'b0;
    end else begin
      lane_mark_q <= lane_mark;
      lane_valid_q <= lane_valid;
    end
  end

  // Control input registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ctl_fire_q <= 1'b0;
      ctl_release_q <= 1'b0;
      ctl_abandon_q <= 1'b0;
    end else begin
      ctl_fire_q <= ctl_fire;
      ctl_release_q <= ctl_release;
      ctl_abandon_q <= ctl_abandon;
    end
  end

  gold_fmc_lane_buffer u_lane_buffer (
    .lane_clk          (lane_clk),
    .lane_reset_n      (lane_reset_n),
    .core_reset_lane_n (core_reset_lane_n),
    .test_enable       (1'b0),
    .write_valid       (lane_valid_q),
    .write_mark        (lane_mark_q),
    .write_word        ('0),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .read              (head_read),
    .head_valid        (head_valid),
    .head_mark         (head_mark),
    .head_gap          (head_gap),
    .head_word         (head_word),
    .fill              (buffer_fill),
    .stopped           (buffer_stopped)
  );

  // Gate reader, the design or the mutant
  // The half control and the accumulators are left out, so the half and write
  // inputs come from the ports of this module.
  if (MUTANT) begin : g_mutant
    gate_fmc_gate_reader u_gate_reader (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .fire            (ctl_fire_q),
      .abandon         (ctl_abandon_q),
      .release_request (ctl_release_q),
      .head_valid      (head_valid),
      .head_mark       (head_mark),
      .head_gap        (head_gap),
      .fill            (buffer_fill),
      .lane_stopped    (buffer_stopped),
      .read            (head_read),
      .half_valid      (half_valid),
      .half_index      (half_index),
      .half_first      (half_first),
      .half_keep       (half_keep),
      .gate_start      (gate_start),
      .gate_blocks     (gate_blocks),
      .sample_valid    (),
      .sample_offset   (),
      .sample_half     (),
      .sample_first    (),
      .sample_keep     (),
      .flush           (),
      .write_presented (write_presented),
      .firing_complete (),
      .firing_abandon  (),
      .firing_wrote    (),
      .sts_aligned     (sts_aligned),
      .sts_open        (sts_open),
      .sts_abandon     (sts_abandon),
      .sts_loss        (sts_loss),
      .sts_lane_reset  (sts_lane_reset),
      .sts_overflow    (sts_overflow)
    );
  end else begin : g_design
    gold_fmc_gate_reader u_gate_reader (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .fire            (ctl_fire_q),
      .abandon         (ctl_abandon_q),
      .release_request (ctl_release_q),
      .head_valid      (head_valid),
      .head_mark       (head_mark),
      .head_gap        (head_gap),
      .fill            (buffer_fill),
      .lane_stopped    (buffer_stopped),
      .read            (head_read),
      .half_valid      (half_valid),
      .half_index      (half_index),
      .half_first      (half_first),
      .half_keep       (half_keep),
      .gate_start      (gate_start),
      .gate_blocks     (gate_blocks),
      .sample_valid    (),
      .sample_offset   (),
      .sample_half     (),
      .sample_first    (),
      .sample_keep     (),
      .flush           (),
      .write_presented (write_presented),
      .firing_complete (),
      .firing_abandon  (),
      .firing_wrote    (),
      .sts_aligned     (sts_aligned),
      .sts_open        (sts_open),
      .sts_abandon     (sts_abandon),
      .sts_loss        (sts_loss),
      .sts_lane_reset  (sts_lane_reset),
      .sts_overflow    (sts_overflow)
    );
  end

endmodule
