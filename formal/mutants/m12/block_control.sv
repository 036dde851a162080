// Block control path
module block_control #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  lane_clk,
  input  logic [3:0]  lane_rst_n,
  input  logic [3:0]  lane_valid,
  input  logic [3:0]  lane_mark,
  input  logic        fire_strobe,
  input  logic [3:0]  fire_tx,
  input  logic [3:0]  fire_avg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic             core_reset_n;
  logic             enable;
  logic [11:0]      gate_start;
  logic [5:0]       gate_blocks;
  logic [7:0]       step;
  logic [7:0]       tag;
  logic [7:0]       deskew_timeout;
  logic [11:0]      status_set;
  logic             fire_next;
  logic             ctl_fire;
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
  logic [3:0]       sts_open;
  logic [3:0]       sts_abandon;
  logic [3:0]       sts_loss;
  logic [3:0]       sts_lane_reset;
  logic [3:0]       sts_overflow;
  logic [3:0]       overflow;

  gold_fmc_reset_sync u_core_reset_sync (
    .clk (core_clk), .rst_n (core_rst_n), .test_mode (1'b0), .rst_sync_n (core_reset_n)
  );

  gold_fmc_regfile u_regfile (
    .clk              (core_clk),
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
    .frame_sent       (1'b0),
    .enable           (enable),
    .gate_start       (gate_start),
    .gate_blocks      (gate_blocks),
    .step             (step),
    .tag              (tag),
    .deskew_timeout   (deskew_timeout)
  );

  // Overflow status registered at the top
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      overflow <= '0;
    end else begin
      overflow <= sts_overflow;
    end
  end

  // Leave out the half controls and the frame path, so that no half closes
  // empty, no frame is sent and every half shows free below
  assign status_set = {overflow, fire_close, 1'b0, early_close, fire_open_event,
                       lane_reset_event, loss_event, timeout_event, tx_dropped};

  gold_fmc_tx_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .fire_strobe     (fire_strobe),
    .fire_tx         (fire_tx),
    .fire_avg        (fire_avg),
    .enable          (enable),
    .gate_start      (gate_start),
    .gate_blocks     (gate_blocks),
    .step            (step),
    .tag             (tag),
    .sts_free        (4'hF),
    .fire_next       (fire_next),
    .ctl_fire        (ctl_fire),
    .ctl_first       (),
    .ctl_last        (),
    .ctl_keep        (),
    .ctl_tx          (),
    .ctl_seq         (),
    .ctl_tag         (),
    .ctl_gate_start  (),
    .ctl_gate_blocks (),
    .ctl_step        (),
    .tx_started      (tx_started),
    .tx_dropped      (tx_dropped),
    .early_close     (early_close),
    .fire_close      (fire_close)
  );

  gold_fmc_deskew u_deskew (
    .clk              (core_clk),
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

  // Lane paths, a full gate from sample 0, the mutant in group 2 only
  for (genvar group = 0; group < 4; group++) begin : g_group
    lane_path #(
      .MUTANT (MUTANT && group == 2)
    ) u_path (
      .core_clk        (core_clk),
      .lane_clk        (lane_clk[group]),
      .core_rst_n      (core_reset_n),
      .lane_rst_n      (lane_rst_n[group]),
      .lane_valid      (lane_valid[group]),
      .lane_mark       (lane_mark[group]),
      .ctl_fire        (ctl_fire),
      .ctl_release     (ctl_release),
      .ctl_abandon     (ctl_abandon),
      .half_valid      (1'b1),
      .half_index      (1'b0),
      .half_first      (1'b1),
      .half_keep       (4'hF),
      .gate_start      (12'd0),
      .gate_blocks     (6'd32),
      .write_presented (1'b0),
      .sts_aligned     (sts_aligned[group]),
      .sts_open        (sts_open[group]),
      .sts_abandon     (sts_abandon[group]),
      .sts_loss        (sts_loss[group]),
      .sts_lane_reset  (sts_lane_reset[group]),
      .sts_overflow    (sts_overflow[group])
    );
  end

endmodule
