// FMC block top
module fmc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [47:0] lane_word0,
  input  logic [47:0] lane_word1,
  input  logic [47:0] lane_word2,
  input  logic [47:0] lane_word3,
  input  logic        lane_mark0,
  input  logic        lane_mark1,
  input  logic        lane_mark2,
  input  logic        lane_mark3,
  input  logic        lane_valid0,
  input  logic        lane_valid1,
  input  logic        lane_valid2,
  input  logic        lane_valid3,

  input  logic        fire_strobe,
  input  logic [3:0]  fire_tx,
  input  logic [3:0]  fire_avg,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [63:0] frame_data,
  output logic        frame_valid,
  output logic        frame_last,
  input  logic        frame_ready,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [13:0] scan_in,
  output logic [13:0] scan_out
);

  logic             core_root;
  logic             core_reset_n;
  logic             fifo_clk;

  logic             enable;
  logic [11:0]      gate_start;
  logic [5:0]       gate_blocks;
  logic [7:0]       step;
  logic [7:0]       tag;
  logic [7:0]       deskew_timeout;
  logic [11:0]      status_set;

  logic             fire_next;
  logic             ctl_fire;
  logic             ctl_first;
  logic             ctl_last;
  logic [3:0][3:0]  ctl_keep;
  logic [3:0]       ctl_tx;
  logic [15:0]      ctl_seq;
  logic [7:0]       ctl_tag;
  logic [11:0]      ctl_gate_start;
  logic [5:0]       ctl_gate_blocks;
  logic [7:0]       ctl_step;
  logic             ctl_release;
  logic             ctl_abandon;
  logic             tx_started;
  logic             tx_dropped;
  logic             early_close;
  logic             fire_close;
  logic             timeout_event;
  logic             fire_open_event;
  logic             loss_event;
  logic             lane_reset_event;
  logic             firing_abandoned;

  logic [3:0]       sts_aligned;
  logic [3:0]       sts_free;
  logic [3:0]       sts_open;
  logic [3:0]       sts_abandon;
  logic [3:0]       sts_loss;
  logic [3:0]       sts_lane_reset;
  logic [3:0]       sts_overflow;
  logic [3:0]       sts_empty;
  logic [3:0]       overflow;
  logic [3:0]       empty;

  logic [3:0]       grp_valid;
  logic [3:0][63:0] grp_data;
  logic [3:0]       grp_last;
  logic [3:0][1:0]  grp_chan;
  logic [3:0][1:0]  grp_seg;
  logic [3:0][12:0] grp_bits;
  logic [3:0][4:0]  grp_firings;
  logic [3:0][3:0]  grp_flags;
  logic [3:0][3:0]  grp_tx;
  logic [3:0][15:0] grp_seq;
  logic [3:0][7:0]  grp_tag;
  logic [3:0]       grp_ready;

  logic [3:0][7:0]  read_pointer;
  logic             queue_pop;
  logic             queue_valid;
  logic [1:0]       queue_region;
  logic [6:0]       queue_words;
  logic             write_enable;
  logic [8:0]       write_address;
  logic [63:0]      write_data;
  logic             read_enable;
  logic [8:0]       read_address;
  logic [63:0]      read_data;
  logic             merger_busy;
  logic             output_busy;
  logic             frame_sent;

  // Core clock root and reset
  fmc_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_root)
  );

  fmc_reset_sync u_core_reset_sync (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  // Gate the FIFO control while neither side moves a word
  // The clock also runs during reset, for the same reason as in the
  // partition's compressor.
  fmc_clock_gate u_fifo_clock_gate (
    .clk         (core_root),
    .enable      (merger_busy || output_busy || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // Registers
  fmc_regfile u_regfile (
    .clk              (core_root),
    .rst_n            (core_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .status_set       (status_set),
    .tx_started       (tx_started),
    .tx_dropped       (tx_dropped),
    .firing_abandoned (firing_abandoned),
    .frame_sent       (frame_sent),
    .enable           (enable),
    .gate_start       (gate_start),
    .gate_blocks      (gate_blocks),
    .step             (step),
    .tag              (tag),
    .deskew_timeout   (deskew_timeout)
  );

  // Register the remaining group status at the top
  always_ff @(posedge core_root or negedge core_reset_n) begin
    if (!core_reset_n) begin
      overflow <= '0;
      empty <= '0;
    end else begin
      overflow <= sts_overflow;
      empty <= sts_empty;
    end
  end

  assign status_set = {overflow, fire_close, |empty, early_close, fire_open_event,
                       lane_reset_event, loss_event, timeout_event, tx_dropped};

  // Transmit sequencer and reciprocity filter
  fmc_tx_sequencer u_sequencer (
    .clk             (core_root),
    .rst_n           (core_reset_n),
    .fire_strobe     (fire_strobe),
    .fire_tx         (fire_tx),
    .fire_avg        (fire_avg),
    .enable          (enable),
    .gate_start      (gate_start),
    .gate_blocks     (gate_blocks),
    .step            (step),
    .tag             (tag),
    .sts_free        (sts_free),
    .fire_next       (fire_next),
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
    .tx_started      (tx_started),
    .tx_dropped      (tx_dropped),
    .early_close     (early_close),
    .fire_close      (fire_close)
  );

  // Deskew controller
  fmc_deskew u_deskew (
    .clk              (core_root),
    .rst_n            (core_reset_n),
    .fire_next        (fire_next),
    .timeout          (deskew_timeout),
    .sts_aligned      (sts_aligned),
    .sts_open         (sts_open),
    .sts_abandon      (sts_abandon),
    .sts_loss         (sts_loss),
    .sts_lane_reset   (sts_lane_reset),
    .ctl_release      (ctl_release),
    .ctl_abandon      (ctl_abandon),
    .timeout_event    (timeout_event),
    .fire_open_event  (fire_open_event),
    .loss_event       (loss_event),
    .lane_reset_event (lane_reset_event),
    .firing_abandoned (firing_abandoned)
  );

  // Frame merger
  fmc_merger u_merger (
    .clk           (core_root),
    .control_clk   (fifo_clk),
    .rst_n         (core_reset_n),
    .grp_valid     (grp_valid),
    .grp_data      (grp_data),
    .grp_last      (grp_last),
    .grp_chan      (grp_chan),
    .grp_seg       (grp_seg),
    .grp_bits      (grp_bits),
    .grp_firings   (grp_firings),
    .grp_flags     (grp_flags),
    .grp_tx        (grp_tx),
    .grp_seq       (grp_seq),
    .grp_tag       (grp_tag),
    .grp_ready     (grp_ready),
    .read_pointer  (read_pointer),
    .queue_pop     (queue_pop),
    .queue_valid   (queue_valid),
    .queue_region  (queue_region),
    .queue_words   (queue_words),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .busy          (merger_busy)
  );

  // Frame FIFO, low and high halves of each word
  fmc_sram_512x32 u_fifo_low (
    .clk          (core_root),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data[31:0]),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data[31:0])
  );

  fmc_sram_512x32 u_fifo_high (
    .clk          (core_root),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data[63:32]),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data[63:32])
  );

  // Frame output
  fmc_frame_output u_output (
    .clk          (core_root),
    .control_clk  (fifo_clk),
    .rst_n        (core_reset_n),
    .queue_valid  (queue_valid),
    .queue_region (queue_region),
    .queue_words  (queue_words),
    .queue_pop    (queue_pop),
    .read_pointer (read_pointer),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .frame_data   (frame_data),
    .frame_valid  (frame_valid),
    .frame_last   (frame_last),
    .frame_ready  (frame_ready),
    .frame_sent   (frame_sent),
    .busy         (output_busy)
  );

  // Top chains are stitched at scan insertion
  assign scan_out[13:12] = 2'b00;

  // Channel group 0
  fmc_group u_group0 (
    .core_clk        (core_root),
    .core_rst_n      (core_reset_n),
    .lane_clk        (lane_clk0),
    .lane_rst_n      (lane_rst_n0),
    .lane_word       (lane_word0),
    .lane_mark       (lane_mark0),
    .lane_valid      (lane_valid0),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2:0]),
    .scan_out        (scan_out[2:0]),
    .ctl_fire        (ctl_fire),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_keep        (ctl_keep[0]),
    .ctl_tx          (ctl_tx),
    .ctl_seq         (ctl_seq),
    .ctl_tag         (ctl_tag),
    .ctl_gate_start  (ctl_gate_start),
    .ctl_gate_blocks (ctl_gate_blocks),
    .ctl_step        (ctl_step),
    .ctl_release     (ctl_release),
    .ctl_abandon     (ctl_abandon),
    .sts_aligned     (sts_aligned[0]),
    .sts_free        (sts_free[0]),
    .sts_open        (sts_open[0]),
    .sts_abandon     (sts_abandon[0]),
    .sts_loss        (sts_loss[0]),
    .sts_lane_reset  (sts_lane_reset[0]),
    .sts_overflow    (sts_overflow[0]),
    .sts_empty       (sts_empty[0]),
    .grp_valid       (grp_valid[0]),
    .grp_data        (grp_data[0]),
    .grp_last        (grp_last[0]),
    .grp_chan        (grp_chan[0]),
    .grp_seg         (grp_seg[0]),
    .grp_bits        (grp_bits[0]),
    .grp_firings     (grp_firings[0]),
    .grp_flags       (grp_flags[0]),
    .grp_tx          (grp_tx[0]),
    .grp_seq         (grp_seq[0]),
    .grp_tag         (grp_tag[0]),
    .grp_ready       (grp_ready[0])
  );

  // Channel group 1
  fmc_group u_group1 (
    .core_clk        (core_root),
    .core_rst_n      (core_reset_n),
    .lane_clk        (lane_clk1),
    .lane_rst_n      (lane_rst_n1),
    .lane_word       (lane_word1),
    .lane_mark       (lane_mark1),
    .lane_valid      (lane_valid1),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:3]),
    .scan_out        (scan_out[5:3]),
    .ctl_fire        (ctl_fire),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_keep        (ctl_keep[1]),
    .ctl_tx          (ctl_tx),
    .ctl_seq         (ctl_seq),
    .ctl_tag         (ctl_tag),
    .ctl_gate_start  (ctl_gate_start),
    .ctl_gate_blocks (ctl_gate_blocks),
    .ctl_step        (ctl_step),
    .ctl_release     (ctl_release),
    .ctl_abandon     (ctl_abandon),
    .sts_aligned     (sts_aligned[1]),
    .sts_free        (sts_free[1]),
    .sts_open        (sts_open[1]),
    .sts_abandon     (sts_abandon[1]),
    .sts_loss        (sts_loss[1]),
    .sts_lane_reset  (sts_lane_reset[1]),
    .sts_overflow    (sts_overflow[1]),
    .sts_empty       (sts_empty[1]),
    .grp_valid       (grp_valid[1]),
    .grp_data        (grp_data[1]),
    .grp_last        (grp_last[1]),
    .grp_chan        (grp_chan[1]),
    .grp_seg         (grp_seg[1]),
    .grp_bits        (grp_bits[1]),
    .grp_firings     (grp_firings[1]),
    .grp_flags       (grp_flags[1]),
    .grp_tx          (grp_tx[1]),
    .grp_seq         (grp_seq[1]),
    .grp_tag         (grp_tag[1]),
    .grp_ready       (grp_ready[1])
  );

  // Channel group 2
  fmc_group u_group2 (
    .core_clk        (core_root),
    .core_rst_n      (core_reset_n),
    .lane_clk        (lane_clk2),
    .lane_rst_n      (lane_rst_n2),
    .lane_word       (lane_word2),
    .lane_mark       (lane_mark2),
    .lane_valid      (lane_valid2),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[8:6]),
    .scan_out        (scan_out[8:6]),
    .ctl_fire        (ctl_fire),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_keep        (ctl_keep[2]),
    .ctl_tx          (ctl_tx),
    .ctl_seq         (ctl_seq),
    .ctl_tag         (ctl_tag),
    .ctl_gate_start  (ctl_gate_start),
    .ctl_gate_blocks (ctl_gate_blocks),
    .ctl_step        (ctl_step),
    .ctl_release     (ctl_release),
    .ctl_abandon     (ctl_abandon),
    .sts_aligned     (sts_aligned[2]),
    .sts_free        (sts_free[2]),
    .sts_open        (sts_open[2]),
    .sts_abandon     (sts_abandon[2]),
    .sts_loss        (sts_loss[2]),
    .sts_lane_reset  (sts_lane_reset[2]),
    .sts_overflow    (sts_overflow[2]),
    .sts_empty       (sts_empty[2]),
    .grp_valid       (grp_valid[2]),
    .grp_data        (grp_data[2]),
    .grp_last        (grp_last[2]),
    .grp_chan        (grp_chan[2]),
    .grp_seg         (grp_seg[2]),
    .grp_bits        (grp_bits[2]),
    .grp_firings     (grp_firings[2]),
    .grp_flags       (grp_flags[2]),
    .grp_tx          (grp_tx[2]),
    .grp_seq         (grp_seq[2]),
    .grp_tag         (grp_tag[2]),
    .grp_ready       (grp_ready[2])
  );

  // Channel group 3
  fmc_group u_group3 (
    .core_clk        (core_root),
    .core_rst_n      (core_reset_n),
    .lane_clk        (lane_clk3),
    .lane_rst_n      (lane_rst_n3),
    .lane_word       (lane_word3),
    .lane_mark       (lane_mark3),
    .lane_valid      (lane_valid3),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:9]),
    .scan_out        (scan_out[11:9]),
    .ctl_fire        (ctl_fire),
    .ctl_first       (ctl_first),
    .ctl_last        (ctl_last),
    .ctl_keep        (ctl_keep[3]),
    .ctl_tx          (ctl_tx),
    .ctl_seq         (ctl_seq),
    .ctl_tag         (ctl_tag),
    .ctl_gate_start  (ctl_gate_start),
    .ctl_gate_blocks (ctl_gate_blocks),
    .ctl_step        (ctl_step),
    .ctl_release     (ctl_release),
    .ctl_abandon     (ctl_abandon),
    .sts_aligned     (sts_aligned[3]),
    .sts_free        (sts_free[3]),
    .sts_open        (sts_open[3]),
    .sts_abandon     (sts_abandon[3]),
    .sts_loss        (sts_loss[3]),
    .sts_lane_reset  (sts_lane_reset[3]),
    .sts_overflow    (sts_overflow[3]),
    .sts_empty       (sts_empty[3]),
    .grp_valid       (grp_valid[3]),
    .grp_data        (grp_data[3]),
    .grp_last        (grp_last[3]),
    .grp_chan        (grp_chan[3]),
    .grp_seg         (grp_seg[3]),
    .grp_bits        (grp_bits[3]),
    .grp_firings     (grp_firings[3]),
    .grp_flags       (grp_flags[3]),
    .grp_tx          (grp_tx[3]),
    .grp_seq         (grp_seq[3]),
    .grp_tag         (grp_tag[3]),
    .grp_ready       (grp_ready[3])
  );

endmodule
