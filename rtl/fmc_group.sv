// Channel group partition
module fmc_group
  import fmc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       lane_clk,
  input  logic                       lane_rst_n,
  input  logic [LANE_WORD_BITS-1:0]  lane_word,
  input  logic                       lane_mark,
  input  logic                       lane_valid,
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [2:0]                 scan_in,
  output logic [2:0]                 scan_out,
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
  output logic                       sts_aligned,
  output logic                       sts_free,
  output logic                       sts_open,
  output logic                       sts_abandon,
  output logic                       sts_loss,
  output logic                       sts_lane_reset,
  output logic                       sts_overflow,
  output logic                       sts_empty,
  output logic                       grp_valid,
  output logic [63:0]                grp_data,
  output logic                       grp_last,
  output logic [1:0]                 grp_chan,
  output logic [1:0]                 grp_seg,
  output logic [FRAME_BITS_WIDTH-1:0] grp_bits,
  output logic [FIRING_BITS-1:0]     grp_firings,
  output logic [FLAG_BITS-1:0]       grp_flags,
  output logic [3:0]                 grp_tx,
  output logic [SEQ_BITS-1:0]        grp_seq,
  output logic [TAG_BITS-1:0]        grp_tag,
  input  logic                       grp_ready
);

  localparam int OFFSET_BITS = $clog2(TRACE_SAMPLES);
  localparam int WORD_BITS = 2 * SUM_BITS;

  logic                       core_root_clk;
  logic                       lane_root_clk;
  logic                       core_reset_n;
  logic                       lane_reset_n;
  logic                       core_reset_lane_n;

  logic [LANE_WORD_BITS-1:0]  lane_word_q;
  logic                       lane_mark_q;
  logic                       lane_valid_q;

  logic                       ctl_fire_q;
  logic                       ctl_first_q;
  logic                       ctl_last_q;
  logic [LANE_CHANNELS-1:0]   ctl_keep_q;
  logic [3:0]                 ctl_tx_q;
  logic [SEQ_BITS-1:0]        ctl_seq_q;
  logic [TAG_BITS-1:0]        ctl_tag_q;
  logic [GATE_START_BITS-1:0] ctl_gate_start_q;
  logic [GATE_BLOCK_BITS-1:0] ctl_gate_blocks_q;
  logic [STEP_BITS-1:0]       ctl_step_q;
  logic                       ctl_release_q;
  logic                       ctl_abandon_q;

  logic                       head_read;
  logic                       head_valid;
  logic                       head_mark;
  logic                       head_gap;
  logic [LANE_WORD_BITS-1:0]  head_word;
  logic [LANE_PTR_BITS-1:0]   buffer_fill;
  logic                       buffer_stopped;

  logic                       half_valid;
  logic                       half_index;
  logic                       half_first;
  logic [LANE_CHANNELS-1:0]   half_keep;
  logic [GATE_START_BITS-1:0] half_gate_start;
  logic [GATE_BLOCK_BITS-1:0] half_gate_blocks;

  logic                       sample_valid;
  logic [OFFSET_BITS-1:0]     sample_offset;
  logic                       sample_half;
  logic                       sample_first;
  logic [LANE_CHANNELS-1:0]   sample_keep;
  logic                       flush;
  logic                       firing_complete;
  logic                       firing_abandon;
  logic                       firing_wrote;

  logic [LANE_CHANNELS-1:0]   write_enable;
  logic [LANE_CHANNELS-1:0]   saturated;
  logic [LANE_CHANNELS-1:0]   saturated_half;
  logic [LANE_CHANNELS-1:0][1:0] channel_pending;
  logic [1:0]                 writes_pending;

  logic                       read_slot;
  logic [LANE_CHANNELS-1:0][WORD_BITS-1:0] read_data_q;

  logic                       start;
  logic                       start_half;
  logic [LANE_CHANNELS-1:0]   start_keep;
  logic [GATE_BLOCK_BITS-1:0] start_blocks;
  logic [STEP_BITS-1:0]       start_step;
  logic [3:0]                 start_tx;
  logic [SEQ_BITS-1:0]        start_seq;
  logic [TAG_BITS-1:0]        start_tag;
  logic [FIRING_BITS-1:0]     start_firings;
  logic [LANE_CHANNELS-1:0]   start_saturated;
  logic                       start_early;
  logic                       compressor_busy;
  logic                       compressor_done;
  logic                       compressor_read_enable;
  logic [1:0]                 compressor_read_channel;
  logic [9:0]                 compressor_read_addr;
  logic [1:0]                 compressor_channel_d1;
  logic [1:0]                 compressor_channel_d2;
  logic [WORD_BITS-1:0]       compressor_read_data;

  // Clock roots
  fmc_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root_clk)
  );

  fmc_clock_mux u_lane_clock_mux (
    .func_clk  (lane_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_root_clk)
  );

  // Reset synchronizers
  fmc_reset_sync u_core_reset_sync (
    .clk        (core_root_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  fmc_reset_sync u_lane_reset_sync (
    .clk        (lane_root_clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lane_reset_n)
  );

  // The core reset also clears the lane side of the buffer, so both pointers
  // are cleared together and neither side runs while the other is in reset.
  fmc_reset_sync u_core_reset_lane_sync (
    .clk        (lane_root_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_lane_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Lane input registers
  always_ff @(posedge lane_root_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      lane_word_q <= '0;
      lane_mark_q <= 1'b0;
      lane_valid_q <= 1'b0;
    end else begin
      lane_word_q <= lane_word;
      lane_mark_q <= lane_mark;
      lane_valid_q <= lane_valid;
    end
  end

  // Control input registers
  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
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

  // Fire settings are held until the next fire, because the half control
  // takes them one cycle after the fire.
  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ctl_first_q <= 1'b0;
      ctl_last_q <= 1'b0;
      ctl_keep_q <= '0;
      ctl_tx_q <= '0;
      ctl_seq_q <= '0;
      ctl_tag_q <= '0;
      ctl_gate_start_q <= '0;
      ctl_gate_blocks_q <= '0;
      ctl_step_q <= '0;
    end else if (ctl_fire) begin
      ctl_first_q <= ctl_first;
      ctl_last_q <= ctl_last;
      ctl_keep_q <= ctl_keep;
      ctl_tx_q <= ctl_tx;
      ctl_seq_q <= ctl_seq;
      ctl_tag_q <= ctl_tag;
      ctl_gate_start_q <= ctl_gate_start;
      ctl_gate_blocks_q <= ctl_gate_blocks;
      ctl_step_q <= ctl_step;
    end
  end

  // Lane buffer
  fmc_lane_buffer u_lane_buffer (
    .lane_clk          (lane_root_clk),
    .lane_reset_n      (lane_reset_n),
    .core_reset_lane_n (core_reset_lane_n),
    .test_enable       (scan_en),
    .write_valid       (lane_valid_q),
    .write_mark        (lane_mark_q),
    .write_word        (lane_word_q),
    .core_clk          (core_root_clk),
    .core_reset_n      (core_reset_n),
    .read              (head_read),
    .head_valid        (head_valid),
    .head_mark         (head_mark),
    .head_gap          (head_gap),
    .head_word         (head_word),
    .fill              (buffer_fill),
    .stopped           (buffer_stopped)
  );

  // Gate reader
  fmc_gate_reader u_gate_reader (
    .clk             (core_root_clk),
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
    .gate_start      (half_gate_start),
    .gate_blocks     (half_gate_blocks),
    .sample_valid    (sample_valid),
    .sample_offset   (sample_offset),
    .sample_half     (sample_half),
    .sample_first    (sample_first),
    .sample_keep     (sample_keep),
    .flush           (flush),
    .write_presented (|write_enable),
    .firing_complete (firing_complete),
    .firing_abandon  (firing_abandon),
    .firing_wrote    (firing_wrote),
    .sts_aligned     (sts_aligned),
    .sts_open        (sts_open),
    .sts_abandon     (sts_abandon),
    .sts_loss        (sts_loss),
    .sts_lane_reset  (sts_lane_reset),
    .sts_overflow    (sts_overflow)
  );

  // Port A slot, odd cycles for the compressor
  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // Channels: accumulator, trace SRAM and read register
  for (genvar channel = 0; channel < LANE_CHANNELS; channel++) begin : g_channel
    logic                 accumulator_read_enable;
    logic [9:0]           accumulator_read_addr;
    logic [9:0]           write_addr;
    logic [WORD_BITS-1:0] write_data;
    logic                 port_a_enable;
    logic [9:0]           port_a_addr;
    logic                 port_a_read_q;
    logic [WORD_BITS-1:0] sram_read_data;

    fmc_accumulator u_accumulator (
      .clk           (core_root_clk),
      .rst_n         (core_reset_n),
      .sample_valid  (sample_valid),
      .sample_offset (sample_offset),
      .sample        (head_word[channel*SAMPLE_BITS +: SAMPLE_BITS]),
      .sample_half   (sample_half),
      .sample_first  (sample_first),
      .enable        (sample_keep[channel]),
      .flush         (flush),
      .read_slot     (read_slot),
      .read_enable   (accumulator_read_enable),
      .read_addr     (accumulator_read_addr),
      .read_data     (read_data_q[channel]),
      .write_enable  (write_enable[channel]),
      .write_addr    (write_addr),
      .write_data    (write_data),
      .write_half    (saturated_half[channel]),
      .saturated     (saturated[channel]),
      .pending       (channel_pending[channel])
    );

    assign port_a_enable = read_slot ? compressor_read_enable && compressor_read_channel == 2'(channel) : accumulator_read_enable;
    assign port_a_addr = read_slot ? compressor_read_addr : accumulator_read_addr;

    fmc_sram_1024x32 u_sram (
      .clk          (core_root_clk),
      .read_enable  (port_a_enable),
      .read_addr    (port_a_addr),
      .read_data    (sram_read_data),
      .write_enable (write_enable[channel]),
      .write_addr   (write_addr),
      .write_data   (write_data)
    );

    // Register the read data at the pins
    always_ff @(posedge core_root_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        port_a_read_q <= 1'b0;
        read_data_q[channel] <= '0;
      end else begin
        port_a_read_q <= port_a_enable;
        if (port_a_read_q) begin
          read_data_q[channel] <= sram_read_data;
        end
      end
    end
  end

  always_comb begin
    writes_pending = '0;
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      writes_pending = writes_pending | channel_pending[c];
    end
  end

  // Half control
  fmc_half_control u_half_control (
    .clk                      (core_root_clk),
    .rst_n                    (core_reset_n),
    .fire                     (ctl_fire_q),
    .fire_first               (ctl_first_q),
    .fire_last                (ctl_last_q),
    .fire_keep                (ctl_keep_q),
    .fire_tx                  (ctl_tx_q),
    .fire_seq                 (ctl_seq_q),
    .fire_tag                 (ctl_tag_q),
    .fire_gate_start          (ctl_gate_start_q),
    .fire_gate_blocks         (ctl_gate_blocks_q),
    .fire_step                (ctl_step_q),
    .firing_complete          (firing_complete),
    .firing_abandon           (firing_abandon),
    .firing_wrote             (firing_wrote),
    .saturated                (saturated),
    .saturated_half           (saturated_half),
    .writes_pending           (writes_pending),
    .accumulating             (half_valid),
    .accumulating_half        (half_index),
    .accumulating_first       (half_first),
    .accumulating_keep        (half_keep),
    .accumulating_gate_start  (half_gate_start),
    .accumulating_gate_blocks (half_gate_blocks),
    .busy                     (compressor_busy),
    .done                     (compressor_done),
    .start                    (start),
    .start_half               (start_half),
    .start_keep               (start_keep),
    .start_blocks             (start_blocks),
    .start_step               (start_step),
    .start_tx                 (start_tx),
    .start_seq                (start_seq),
    .start_tag                (start_tag),
    .start_firings            (start_firings),
    .start_saturated          (start_saturated),
    .start_early              (start_early),
    .sts_free                 (sts_free),
    .sts_empty                (sts_empty)
  );

  // Compressor read data, two cycles after its read
  always_ff @(posedge core_root_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      compressor_channel_d1 <= '0;
      compressor_channel_d2 <= '0;
    end else begin
      compressor_channel_d1 <= compressor_read_channel;
      compressor_channel_d2 <= compressor_channel_d1;
    end
  end

  assign compressor_read_data = read_data_q[compressor_channel_d2];

  // Compressor
  fmc_compressor u_compressor (
    .clk             (core_root_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .start           (start),
    .start_half      (start_half),
    .start_keep      (start_keep),
    .start_blocks    (start_blocks),
    .start_step      (start_step),
    .start_tx        (start_tx),
    .start_seq       (start_seq),
    .start_tag       (start_tag),
    .start_firings   (start_firings),
    .start_saturated (start_saturated),
    .start_early     (start_early),
    .busy            (compressor_busy),
    .done            (compressor_done),
    .read_slot       (read_slot),
    .read_enable     (compressor_read_enable),
    .read_channel    (compressor_read_channel),
    .read_addr       (compressor_read_addr),
    .read_data       (compressor_read_data),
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

endmodule
