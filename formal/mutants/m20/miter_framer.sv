// Two framers from a reset with any queued words
module miter_framer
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

  gold_fmc_framer a (
    .clk, .gated_clk, .rst_n, .start, .start_keep, .start_tx, .start_seq, .start_tag, .start_firings,
    .start_saturated, .start_early, .push, .push_word, .push_last, .push_bits, .push_channel,
    .push_segment, .push_trace_end, .grp_ready,
    .run (), .final_sent (), .grp_valid (), .grp_data (), .grp_last (), .grp_chan (), .grp_seg (),
    .grp_bits (), .grp_firings (), .grp_flags (), .grp_tx (), .grp_seq (), .grp_tag ()
  );

  gold_fmc_framer b (
    .clk, .gated_clk, .rst_n, .start, .start_keep, .start_tx, .start_seq, .start_tag, .start_firings,
    .start_saturated, .start_early, .push, .push_word, .push_last, .push_bits, .push_channel,
    .push_segment, .push_trace_end, .grp_ready,
    .run (), .final_sent (), .grp_valid (), .grp_data (), .grp_last (), .grp_chan (), .grp_seg (),
    .grp_bits (), .grp_firings (), .grp_flags (), .grp_tx (), .grp_seq (), .grp_tag ()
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
      written[a.write_pointer[1:0]] <= 1'b1;
    end
  end

  // The head goes out only from written entries (fresh_framer)
  always_comb begin
    if (started && rst_n && !clk && a.pop) begin
      assume (written[a.read_pointer[1:0]]);
    end
  end

  // Compare every output, which all come from flops with a reset
  always_comb begin
    if (started) begin
      assert (a.run == b.run);
      assert (a.final_sent == b.final_sent);
      assert (a.grp_valid == b.grp_valid);
      assert (a.grp_data == b.grp_data);
      assert (a.grp_last == b.grp_last);
      assert (a.grp_chan == b.grp_chan);
      assert (a.grp_seg == b.grp_seg);
      assert (a.grp_bits == b.grp_bits);
      assert (a.grp_firings == b.grp_firings);
      assert (a.grp_flags == b.grp_flags);
      assert (a.grp_tx == b.grp_tx);
      assert (a.grp_seq == b.grp_seq);
      assert (a.grp_tag == b.grp_tag);
    end
  end

  // Inductive strengthening: every flop with a reset agrees, and so does
  // every entry written since the reset
  always_comb begin
    if (started) begin
      assert (a.credit == b.credit);
      assert (a.early == b.early);
      assert (a.final_channel == b.final_channel);
      assert (a.final_sent == b.final_sent);
      assert (a.grp_bits == b.grp_bits);
      assert (a.grp_chan == b.grp_chan);
      assert (a.grp_data == b.grp_data);
      assert (a.grp_firings == b.grp_firings);
      assert (a.grp_flags == b.grp_flags);
      assert (a.grp_last == b.grp_last);
      assert (a.grp_seg == b.grp_seg);
      assert (a.grp_seq == b.grp_seq);
      assert (a.grp_tag == b.grp_tag);
      assert (a.grp_tx == b.grp_tx);
      assert (a.grp_valid == b.grp_valid);
      assert (a.read_pointer == b.read_pointer);
      assert (a.ready_returned == b.ready_returned);
      assert (a.run == b.run);
      assert (a.saturated == b.saturated);
      assert (a.write_pointer == b.write_pointer);
      for (int entry = 0; entry < 4; entry++) begin
        if (written[entry]) begin
          assert (a.queue[entry] == b.queue[entry]);
        end
      end
    end
  end

  // Reach the last word of a frame in both
  always_comb begin
    cover (started && rst_n && a.grp_valid && a.grp_last);
  end

endmodule
