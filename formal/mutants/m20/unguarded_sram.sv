// Trace SRAM reads after a partition reset, without the release guard
module unguarded_sram
  import fmc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       ctl_fire,
  input  logic                       ctl_first,
  input  logic                       ctl_last,
  input  logic [LANE_CHANNELS-1:0]   ctl_keep,
  input  logic [3:0]                 ctl_tx,
  input  logic [SEQ_BITS-1:0]        ctl_seq,
  input  logic [TAG_BITS-1:0]        ctl_tag,
  input  logic [GATE_START_BITS-1:0] ctl_gate_start,
  input  logic [GATE_BLOCK_BITS-1:0] ctl_gate_blocks,
  input  logic [STEP_BITS-1:0]       ctl_step,
  input  logic                       ctl_release,
  input  logic                       ctl_abandon,
  input  logic                       grp_ready
);

  logic       started = 1'b0;
  logic       reset_n;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  gold_fmc_group dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_clk        (1'b0),
    .lane_rst_n      (1'b0),
    .lane_word       ('0),
    .lane_mark       (1'b0),
    .lane_valid      (1'b0),
    .scan_clk        (1'b0),
    .scan_en         (scan_en),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (),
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
    .sts_aligned     (),
    .sts_free        (),
    .sts_open        (),
    .sts_abandon     (),
    .sts_loss        (),
    .sts_lane_reset  (),
    .sts_overflow    (),
    .sts_empty       (),
    .grp_valid       (),
    .grp_data        (),
    .grp_last        (),
    .grp_chan        (),
    .grp_seg         (),
    .grp_bits        (),
    .grp_firings     (),
    .grp_flags       (),
    .grp_tx          (),
    .grp_seq         (),
    .grp_tag         (),
    .grp_ready       (grp_ready)
  );

  assign reset_n = dut.core_reset_n;

  // Start in reset
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // One tracked word in each channel, written or not since the reset
  for (genvar channel = 0; channel < LANE_CHANNELS; channel++) begin : g_track
    logic [9:0] address;
    logic       written;
    logic       read_enable;
    logic [9:0] read_addr;
    logic       write_enable;
    logic [9:0] write_addr;

    assign read_enable = dut.g_channel[channel].port_a_enable;
    assign read_addr = dut.g_channel[channel].port_a_addr;
    assign write_enable = dut.g_channel[channel].u_sram.write_enable;
    assign write_addr = dut.g_channel[channel].u_sram.write_addr;

    always_ff @(posedge core_clk) begin
      address <= address;
    end

    always_ff @(posedge core_clk or negedge reset_n) begin
      if (!reset_n) begin
        written <= 1'b0;
      end else if (write_enable && write_addr == address) begin
        written <= 1'b1;
      end
    end

    // Check every read that the next edge takes
    always_comb begin
      if (started && reset_n && read_enable && read_addr == address) begin
        assert (written);
      end
    end
  end

endmodule
