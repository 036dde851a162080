// Framer queue reads after a reset
module fresh_framer
  import fmc_pkg::*;
(
  input  logic                        global_clk,
  input  logic                        rst_n,
  input  logic                        clock_enable,
  input  logic                        test_enable,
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
  input  logic                        grp_ready
);

  logic       clk = 1'b0;
  logic       started = 1'b0;
  logic       gated_clk;
  logic [3:0] written;

  // Core clock, one edge per step
  always_ff @(posedge global_clk) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Datapath clock with any enable
  gold_fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  gold_fmc_framer dut (
    .clk, .gated_clk, .rst_n, .start, .start_keep, .start_tx, .start_seq, .start_tag, .start_firings,
    .start_saturated, .start_early, .push, .push_word, .push_last, .push_bits, .push_channel,
    .push_segment, .push_trace_end, .grp_ready,
    .run         (),
    .final_sent  (),
    .grp_valid   (),
    .grp_data    (),
    .grp_last    (),
    .grp_chan    (),
    .grp_seg     (),
    .grp_bits    (),
    .grp_firings (),
    .grp_flags   (),
    .grp_tx      (),
    .grp_seq     (),
    .grp_tag     ()
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Mark every entry written since the reset
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (push) begin
      written[dut.write_pointer[1:0]] <= 1'b1;
    end
  end

  // The head goes out only with pop, at the next core clock edge
  always_comb begin
    if (started && rst_n && !clk && dut.pop) begin
      assert (written[dut.read_pointer[1:0]]);
    end
    cover (started && rst_n && !clk && dut.pop && dut.head.last);
  end

endmodule
