// Start in the cycle of the last word, design only
module drain_start_at_done (
  input logic clk
);

  logic [7:0] cycle = 8'd0;
  logic       restarted = 1'b0;
  logic       rst_n;
  logic       start;
  logic       restart;
  logic       busy;
  logic       grp_valid;

  always_ff @(posedge clk) begin
    if (cycle != 8'hFF) begin
      cycle <= cycle + 8'd1;
    end
  end

  // Start one channel of one block, and start again in the cycle in which
  // the last word leaves, while the first half is still busy
  assign rst_n = cycle >= 8'd2;
  assign restart = gold.u_framer.final_sent && !restarted;
  assign start = cycle == 8'd4 || restart;

  always_ff @(posedge clk) begin
    if (restart) begin
      restarted <= 1'b1;
    end
  end

  gold_fmc_compressor gold (
    .clk, .rst_n, .test_enable (1'b0), .start, .start_half (1'b0), .start_keep (4'b0001),
    .start_blocks (6'd1), .start_step (8'd16), .start_tx (4'd0), .start_seq (16'd0), .start_tag (8'd0),
    .start_firings (5'd1), .start_saturated (4'd0), .start_early (1'b0), .busy, .done (), .read_slot (cycle[0]),
    .read_enable (), .read_channel (), .read_addr (), .read_data (32'h0003_0001), .grp_valid, .grp_data (),
    .grp_last (), .grp_chan (), .grp_seg (), .grp_bits (), .grp_firings (), .grp_flags (), .grp_tx (),
    .grp_seq (), .grp_tag (), .grp_ready (grp_valid)
  );

  // Check that the compressor never goes idle with a read still requested
  always_comb begin
    if (cycle >= 8'd3 && !busy) begin
      assert (gold.u_reader.fetch_mask == 4'd0 && !gold.u_reader.read_enable);
    end
  end

endmodule
