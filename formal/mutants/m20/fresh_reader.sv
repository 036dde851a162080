// Sample reader word store reads after a reset, with the predictor that
// takes the samples
module fresh_reader
  import fmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_half,
  input  logic [3:0]  start_keep,
  input  logic [5:0]  start_blocks,
  input  logic        read_slot,
  input  logic [31:0] read_data,
  input  logic [7:0]  start_step,
  input  logic        run
);

  logic        started = 1'b0;
  logic [3:0]  written;
  logic        sample_take;
  logic        sample_valid;
  logic        sample_pending;
  logic [15:0] sample;
  logic        sample_first;
  logic        sample_last;
  logic [1:0]  sample_channel;

  gold_fmc_sample_reader dut (
    .clk, .rst_n, .start, .start_half, .start_keep, .start_blocks, .read_slot, .read_data, .sample_take,
    .read_enable    (),
    .read_channel   (),
    .read_addr      (),
    .sample_valid, .sample_pending, .sample, .sample_first, .sample_last, .sample_channel
  );

  // Connected as in the compressor
  gold_fmc_predictor u_predictor (
    .clk, .rst_n, .start, .start_step, .run, .sample_valid, .sample_pending, .sample, .sample_first,
    .sample_last, .sample_channel, .sample_take,
    .residual_write   (),
    .residual         (),
    .residual_first   (),
    .residual_last    (),
    .residual_channel ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Mark every slot written since the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (dut.arrival[1]) begin
      written[dut.write_pointer[1:0]] <= 1'b1;
    end
  end

  // The predictor loads the sample only with sample_take
  always_comb begin
    if (started && rst_n && sample_take) begin
      assert (written[dut.read_pointer[1:0]]);
    end
    cover (started && rst_n && sample_take && dut.odd_sample);
  end

endmodule
