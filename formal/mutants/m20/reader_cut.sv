// Sample reader cut to its SRAM reads
module gold_fmc_sample_reader
  import fmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                start_half,
  input  logic [3:0]          start_keep,
  input  logic [5:0]          start_blocks,
  input  logic                read_slot,
  output logic                read_enable,
  output logic [1:0]          read_channel,
  output logic [9:0]          read_addr,
  input  logic [31:0]         read_data,
  input  logic                sample_take,
  output logic                sample_valid,
  output logic                sample_pending,
  output logic [SUM_BITS-1:0] sample,
  output logic                sample_first,
  output logic                sample_last,
  output logic [1:0]          sample_channel
);

  logic        half;
  logic [3:0]  keep;
  logic [8:0]  last_word;
  logic [4:0]  blocks_minus_one;

  // Left undriven on purpose: the flow makes each one a free input per step
  logic        any_enable;
  logic [1:0]  any_channel;
  logic [8:0]  any_word;
  logic [20:0] any_sample;

  assign blocks_minus_one = start_blocks[4:0] - 5'd1;

  // Take the half, keep mask and length at each start, and read any word
  // of them at any time until the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      keep <= 4'd0;
      last_word <= 9'd0;
      read_enable <= 1'b0;
      read_channel <= 2'd0;
      read_addr <= 10'd0;
    end else if (start) begin
      half <= start_half;
      keep <= start_keep;
      last_word <= {blocks_minus_one, 4'hF};
      read_enable <= 1'b0;
    end else begin
      read_enable <= any_enable;
      read_channel <= any_channel;
      read_addr <= {half, any_word};
    end
  end

  always_comb begin
    if (read_enable) begin
      assume (keep[read_channel] && read_addr[8:0] <= last_word);
    end
  end

  always_ff @(posedge clk) begin
    {sample_valid, sample_pending, sample, sample_first, sample_last, sample_channel} <= any_sample;
  end

endmodule
