// Sample reader reads stay inside the half it was started on
module bound_reader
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
  input  logic        sample_take
);

  logic       started = 1'b0;
  logic       read_enable;
  logic [1:0] read_channel;
  logic [9:0] read_addr;
  logic       half;
  logic [3:0] keep;
  logic [8:0] last_word;
  logic [4:0] blocks_minus_one;

  gold_fmc_sample_reader dut (
    .clk, .rst_n, .start, .start_half, .start_keep, .start_blocks, .read_slot, .read_data, .sample_take,
    .read_enable, .read_channel, .read_addr,
    .sample_valid   (),
    .sample_pending (),
    .sample         (),
    .sample_first   (),
    .sample_last    (),
    .sample_channel ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Take the start values as the cut sample reader does
  assign blocks_minus_one = start_blocks[4:0] - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      keep <= 4'd0;
      last_word <= 9'd0;
    end else if (start) begin
      half <= start_half;
      keep <= start_keep;
      last_word <= {blocks_minus_one, 4'hF};
    end
  end

  // Fetch state inside the started half, which also makes the check
  // inductive
  always_comb begin
    if (started) begin
      assert (dut.half == half);
      assert (dut.last_word == last_word);
      assert ((dut.fetch_mask & ~keep) == 4'd0);
      assert (dut.fetch_mask == 4'd0 || dut.fetch_word <= last_word);
    end
  end

  always_comb begin
    if (started && read_enable) begin
      assert (keep[read_channel] && read_addr[9] == half && read_addr[8:0] <= last_word);
    end
    cover (started && read_enable && read_addr[8:0] == last_word && read_channel == 2'd3);
  end

endmodule
