// Transmit sequencer
module fmc_tx_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fire_strobe,
  input  logic [3:0]       fire_tx,
  input  logic [3:0]       fire_avg,

  input  logic             enable,
  input  logic [11:0]      gate_start,
  input  logic [5:0]       gate_blocks,
  input  logic [7:0]       step,
  input  logic [7:0]       tag,
  input  logic [3:0]       sts_free,

  output logic             fire_next,
  output logic             ctl_fire,
  output logic             ctl_first,
  output logic             ctl_last,
  output logic [3:0][3:0]  ctl_keep,
  output logic [3:0]       ctl_tx,
  output logic [15:0]      ctl_seq,
  output logic [7:0]       ctl_tag,
  output logic [11:0]      ctl_gate_start,
  output logic [5:0]       ctl_gate_blocks,
  output logic [7:0]       ctl_step,

  output logic             tx_started,
  output logic             tx_dropped,
  output logic             early_close,
  output logic             fire_close
);

  localparam logic [4:0] FIRE_SPACING = 5'd16;

  logic        strobe;
  logic [3:0]  strobe_tx;
  logic [3:0]  strobe_avg;
  logic [3:0]  free;

  logic        open;
  logic [3:0]  open_tx;
  logic        open_started;
  logic [3:0]  firings_left;
  logic [15:0] sequence_count;
  logic [4:0]  spacing;

  logic        taken;
  logic        first;
  logic        follow;
  logic        last;
  logic [15:0] keep;

  // Register the fire inputs and the group status at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      strobe_tx <= '0;
      strobe_avg <= '0;
      // A reset leaves every half of every group free
      free <= '1;
    end else begin
      strobe <= fire_strobe;
      strobe_tx <= fire_tx;
      strobe_avg <= fire_avg;
      free <= sts_free;
    end
  end

  // Classify the strobe
  assign taken = strobe && enable && spacing == 5'd0;
  assign fire_close = strobe && enable && spacing != 5'd0;
  assign first = !open || strobe_tx != open_tx;
  assign follow = taken && !first;
  assign tx_started = taken && first && (&free);
  assign tx_dropped = taken && first && !(&free);
  assign early_close = taken && first && open;
  assign fire_next = tx_started || (follow && open_started);
  assign last = first ? (strobe_avg == 4'd0) : (firings_left == 4'd1);

  // Keep receive channel c only when it is at or above the transmit index
  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      keep[channel] = 5'(channel) >= {1'b0, strobe_tx};
    end
  end

  // Hold off strobes for 16 cycles after a taken one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (taken) begin
      spacing <= FIRE_SPACING;
    end else if (spacing != 5'd0) begin
      spacing <= spacing - 5'd1;
    end
  end

  // Track the open transmit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_tx <= '0;
      open_started <= 1'b0;
      firings_left <= '0;
      sequence_count <= '0;
    end else if (taken && first) begin
      open <= strobe_avg != 4'd0;
      open_tx <= strobe_tx;
      open_started <= &free;
      firings_left <= strobe_avg;
      sequence_count <= sequence_count + 16'd1;
    end else if (follow) begin
      open <= firings_left != 4'd1;
      firings_left <= firings_left - 4'd1;
    end
  end

  // Drive the fire and its flags to every group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_fire <= 1'b0;
      ctl_first <= 1'b0;
      ctl_last <= 1'b0;
    end else begin
      ctl_fire <= fire_next;
      ctl_first <= fire_next && first;
      ctl_last <= fire_next && last;
    end
  end

  // Take the settings record at the first fire
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_keep <= '0;
      ctl_tx <= '0;
      ctl_seq <= '0;
      ctl_tag <= '0;
      ctl_gate_start <= '0;
      ctl_gate_blocks <= '0;
      ctl_step <= '0;
    end else if (tx_started) begin
      ctl_keep <= keep;
      ctl_tx <= strobe_tx;
      ctl_seq <= sequence_count;
      ctl_tag <= tag;
      ctl_gate_start <= gate_start;
      ctl_gate_blocks <= gate_blocks;
      ctl_step <= step;
    end
  end

endmodule
