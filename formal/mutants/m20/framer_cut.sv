// Framer cut at its outputs
module gold_fmc_framer
  import fmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [3:0]                  start_keep,
  input  logic [3:0]                  start_tx,
  input  logic [SEQ_BITS-1:0]         start_seq,
  input  logic [TAG_BITS-1:0]         start_tag,
  input  logic [FIRING_BITS-1:0]      start_firings,
  input  logic [3:0]                  start_saturated,
  input  logic                        start_early,
  input  logic                        push,
  input  logic [63:0]                 push_word,
  input  logic                        push_last,
  input  logic [FRAME_BITS_WIDTH-1:0] push_bits,
  input  logic [1:0]                  push_channel,
  input  logic [1:0]                  push_segment,
  input  logic                        push_trace_end,
  output logic                        run,
  output logic                        final_sent,
  output logic                        grp_valid,
  output logic [63:0]                 grp_data,
  output logic                        grp_last,
  output logic [1:0]                  grp_chan,
  output logic [1:0]                  grp_seg,
  output logic [FRAME_BITS_WIDTH-1:0] grp_bits,
  output logic [FIRING_BITS-1:0]      grp_firings,
  output logic [FLAG_BITS-1:0]        grp_flags,
  output logic [3:0]                  grp_tx,
  output logic [SEQ_BITS-1:0]         grp_seq,
  output logic [TAG_BITS-1:0]         grp_tag,
  input  logic                        grp_ready
);

  // Left undriven on purpose: the flow makes it a free input per step
  logic [1:0] any_control;

  // Stall and finish at will; the stream port is not looked at here
  always_ff @(posedge clk) begin
    {run, final_sent} <= any_control;
  end

  assign grp_valid = 1'b0;
  assign grp_data = '0;
  assign grp_last = 1'b0;
  assign grp_chan = '0;
  assign grp_seg = '0;
  assign grp_bits = '0;
  assign grp_firings = '0;
  assign grp_flags = '0;
  assign grp_tx = '0;
  assign grp_seq = '0;
  assign grp_tag = '0;

endmodule
