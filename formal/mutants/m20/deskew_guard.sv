// Release and abandon guard after a fire, at the partition inputs
module deskew_guard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fire_strobe,
  input  logic [3:0]  fire_tx,
  input  logic [3:0]  fire_avg,
  input  logic        enable,
  input  logic [11:0] gate_start,
  input  logic [5:0]  gate_blocks,
  input  logic [7:0]  step,
  input  logic [7:0]  tag,
  input  logic [3:0]  sts_free,
  input  logic [7:0]  timeout,
  input  logic [3:0]  sts_aligned,
  input  logic [3:0]  sts_open,
  input  logic [3:0]  sts_abandon,
  input  logic [3:0]  sts_loss,
  input  logic [3:0]  sts_lane_reset
);

  logic       fire_next;
  logic       ctl_fire;
  logic       ctl_release;
  logic       ctl_abandon;
  logic [4:0] fire_history;
  logic       started = 1'b0;

  gold_fmc_tx_sequencer u_sequencer (
    .clk, .rst_n, .fire_strobe, .fire_tx, .fire_avg, .enable, .gate_start, .gate_blocks, .step, .tag,
    .sts_free,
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
    .tx_started      (),
    .tx_dropped      (),
    .early_close     (),
    .fire_close      ()
  );

  gold_fmc_deskew u_deskew (
    .clk, .rst_n, .timeout, .sts_aligned, .sts_open, .sts_abandon, .sts_loss, .sts_lane_reset,
    .fire_next        (fire_next),
    .ctl_release      (ctl_release),
    .ctl_abandon      (ctl_abandon),
    .timeout_event    (),
    .fire_open_event  (),
    .loss_event       (),
    .lane_reset_event (),
    .firing_abandoned ()
  );

  // Remember ctl_fire over the last five cycles since the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_history <= '0;
    end else begin
      fire_history <= {fire_history[3:0], ctl_fire};
    end
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // No release or abandon in the cycle of a fire or the four after it
  always_comb begin
    if (started && (ctl_fire || fire_history[3:0] != 4'd0)) begin
      assert (!ctl_release && !ctl_abandon);
    end
  end

  // Reach a release five cycles after a fire
  always_comb begin
    cover (started && fire_history == 5'b10000 && ctl_release);
    cover (started && fire_history == 5'b10000 && ctl_abandon);
  end

endmodule
