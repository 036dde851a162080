// Trace compressor
module fmc_compressor
  import fmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        start_half,
  input  logic [3:0]  start_keep,
  input  logic [5:0]  start_blocks,
  input  logic [7:0]  start_step,
  input  logic [3:0]  start_tx,
  input  logic [15:0] start_seq,
  input  logic [7:0]  start_tag,
  input  logic [4:0]  start_firings,
  input  logic [3:0]  start_saturated,
  input  logic        start_early,
  output logic        busy,
  output logic        done,
  input  logic        read_slot,
  output logic        read_enable,
  output logic [1:0]  read_channel,
  output logic [9:0]  read_addr,
  input  logic [31:0] read_data,
  output logic        grp_valid,
  output logic [63:0] grp_data,
  output logic        grp_last,
  output logic [1:0]  grp_chan,
  output logic [1:0]  grp_seg,
  output logic [12:0] grp_bits,
  output logic [4:0]  grp_firings,
  output logic [3:0]  grp_flags,
  output logic [3:0]  grp_tx,
  output logic [15:0] grp_seq,
  output logic [7:0]  grp_tag,
  input  logic        grp_ready
);

  localparam int CODE_BITS = MAX_CODE_BITS + RICE_K_BITS;

  logic                        datapath_clk;
  logic                        run;
  logic                        final_sent;

  logic                        sample_take;
  logic                        sample_valid;
  logic                        sample_pending;
  logic [SUM_BITS-1:0]         sample;
  logic                        sample_first;
  logic                        sample_last;
  logic [1:0]                  sample_channel;

  logic                        residual_write;
  logic [SUM_BITS-1:0]         residual;
  logic                        residual_first;
  logic                        residual_last;
  logic [1:0]                  residual_channel;

  logic                        mapped_valid;
  logic [SUM_BITS-1:0]         mapped_value;
  logic [RICE_K_BITS-1:0]      mapped_k;
  logic                        mapped_block_start;
  logic                        mapped_frame_end;
  logic                        mapped_trace_end;
  logic [1:0]                  mapped_channel;
  logic [1:0]                  mapped_segment;

  logic                        code_valid;
  logic [CODE_BITS-1:0]        code_bits;
  logic [4:0]                  code_length;
  logic                        code_frame_end;
  logic                        code_trace_end;
  logic [1:0]                  code_channel;
  logic [1:0]                  code_segment;

  logic                        push;
  logic [63:0]                 push_word;
  logic                        push_last;
  logic [FRAME_BITS_WIDTH-1:0] push_bits;
  logic [1:0]                  push_channel;
  logic [1:0]                  push_segment;
  logic                        push_trace_end;

  // Track the half from start to done. A start with no kept channel is
  // handed back at once.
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

  // Stop the datapath clock while idle
  // The clock also runs during reset. A simulation whose reset is low from
  // time zero has no reset edge, and the datapath flops then clear only on a
  // clock edge.
  fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Read the kept traces
  fmc_sample_reader u_reader (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_half     (start_half),
    .start_keep     (start_keep),
    .start_blocks   (start_blocks),
    .read_slot      (read_slot),
    .read_enable    (read_enable),
    .read_channel   (read_channel),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .sample_take    (sample_take),
    .sample_valid   (sample_valid),
    .sample_pending (sample_pending),
    .sample         (sample),
    .sample_first   (sample_first),
    .sample_last    (sample_last),
    .sample_channel (sample_channel)
  );

  // Predict each sample
  fmc_predictor u_predictor (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_step       (start_step),
    .run              (run),
    .sample_valid     (sample_valid),
    .sample_pending   (sample_pending),
    .sample           (sample),
    .sample_first     (sample_first),
    .sample_last      (sample_last),
    .sample_channel   (sample_channel),
    .sample_take      (sample_take),
    .residual_write   (residual_write),
    .residual         (residual),
    .residual_first   (residual_first),
    .residual_last    (residual_last),
    .residual_channel (residual_channel)
  );

  // Buffer each block and choose k
  fmc_rice_block u_block (
    .clk                (datapath_clk),
    .rst_n              (rst_n),
    .start              (start),
    .run                (run),
    .residual_write     (residual_write),
    .residual           (residual),
    .residual_first     (residual_first),
    .residual_last      (residual_last),
    .residual_channel   (residual_channel),
    .mapped_valid       (mapped_valid),
    .mapped_value       (mapped_value),
    .mapped_k           (mapped_k),
    .mapped_block_start (mapped_block_start),
    .mapped_frame_end   (mapped_frame_end),
    .mapped_trace_end   (mapped_trace_end),
    .mapped_channel     (mapped_channel),
    .mapped_segment     (mapped_segment)
  );

  // Code each value
  fmc_rice_coder u_coder (
    .clk                (datapath_clk),
    .rst_n              (rst_n),
    .start              (start),
    .run                (run),
    .mapped_valid       (mapped_valid),
    .mapped_value       (mapped_value),
    .mapped_k           (mapped_k),
    .mapped_block_start (mapped_block_start),
    .mapped_frame_end   (mapped_frame_end),
    .mapped_trace_end   (mapped_trace_end),
    .mapped_channel     (mapped_channel),
    .mapped_segment     (mapped_segment),
    .code_valid         (code_valid),
    .code_bits          (code_bits),
    .code_length        (code_length),
    .code_frame_end     (code_frame_end),
    .code_trace_end     (code_trace_end),
    .code_channel       (code_channel),
    .code_segment       (code_segment)
  );

  // Pack codes into words
  fmc_packer u_packer (
    .clk            (datapath_clk),
    .rst_n          (rst_n),
    .start          (start),
    .run            (run),
    .code_valid     (code_valid),
    .code_bits      (code_bits),
    .code_length    (code_length),
    .code_frame_end (code_frame_end),
    .code_trace_end (code_trace_end),
    .code_channel   (code_channel),
    .code_segment   (code_segment),
    .push           (push),
    .push_word      (push_word),
    .push_last      (push_last),
    .push_bits      (push_bits),
    .push_channel   (push_channel),
    .push_segment   (push_segment),
    .push_trace_end (push_trace_end)
  );

  // Send words against credits. The credit counter and the stream port
  // run on the free clock.
  fmc_framer u_framer (
    .clk             (clk),
    .gated_clk       (datapath_clk),
    .rst_n           (rst_n),
    .start           (start),
    .start_keep      (start_keep),
    .start_tx        (start_tx),
    .start_seq       (start_seq),
    .start_tag       (start_tag),
    .start_firings   (start_firings),
    .start_saturated (start_saturated),
    .start_early     (start_early),
    .push            (push),
    .push_word       (push_word),
    .push_last       (push_last),
    .push_bits       (push_bits),
    .push_channel    (push_channel),
    .push_segment    (push_segment),
    .push_trace_end  (push_trace_end),
    .run             (run),
    .final_sent      (final_sent),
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
