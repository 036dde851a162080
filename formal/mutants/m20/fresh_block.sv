// Rice block buffer reads after a reset
module fresh_block
  import fmc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                run,
  input  logic                residual_write,
  input  logic [SUM_BITS-1:0] residual,
  input  logic                residual_first,
  input  logic                residual_last,
  input  logic [1:0]          residual_channel
);

  logic        started = 1'b0;
  logic [31:0] written;

  gold_fmc_rice_block dut (
    .clk, .rst_n, .start, .run, .residual_write, .residual, .residual_first, .residual_last, .residual_channel,
    .mapped_valid       (),
    .mapped_value       (),
    .mapped_k           (),
    .mapped_block_start (),
    .mapped_frame_end   (),
    .mapped_trace_end   (),
    .mapped_channel     (),
    .mapped_segment     ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Mark every entry written since the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (dut.store_write) begin
      written[dut.position[4:0]] <= 1'b1;
    end
  end

  // The coder's value is loaded from the store only here
  always_comb begin
    if (started && rst_n && run && !start && dut.read_active) begin
      assert (written[dut.read_index]);
    end
    cover (started && rst_n && run && !start && dut.read_active && dut.read_index == 5'd31);
  end

endmodule
