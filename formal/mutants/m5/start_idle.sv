// Half control start against compressor busy
module start_idle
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
  input  logic                       final_sent
);

  logic                     reset_seen = 1'b0;
  logic                     busy;
  logic                     done;
  logic                     start;
  logic [LANE_CHANNELS-1:0] start_keep;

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

  // Half tracking as in the compressor, with the final frame free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= (start && (start_keep == 4'd0)) || final_sent;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  gold_fmc_half_control u_half_control (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .fire                     (fire),
    .fire_first               (fire_first),
    .fire_last                (fire_last),
    .fire_keep                (fire_keep),
    .fire_tx                  (fire_tx),
    .fire_seq                 (fire_seq),
    .fire_tag                 (fire_tag),
    .fire_gate_start          (fire_gate_start),
    .fire_gate_blocks         (fire_gate_blocks),
    .fire_step                (fire_step),
    .firing_complete          (firing_complete),
    .firing_abandon           (firing_abandon),
    .firing_wrote             (firing_wrote),
    .saturated                (saturated),
    .saturated_half           (saturated_half),
    .writes_pending           (writes_pending),
    .accumulating             (),
    .accumulating_half        (),
    .accumulating_first       (),
    .accumulating_keep        (),
    .accumulating_gate_start  (),
    .accumulating_gate_blocks (),
    .busy                     (busy),
    .done                     (done),
    .start                    (start),
    .start_half               (),
    .start_keep               (start_keep),
    .start_blocks             (),
    .start_step               (),
    .start_tx                 (),
    .start_seq                (),
    .start_tag                (),
    .start_firings            (),
    .start_saturated          (),
    .start_early              (),
    .sts_free                 (),
    .sts_empty                ()
  );

  // A half starts only while the compressor is idle
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (!start || !busy);
    end
  end

endmodule
