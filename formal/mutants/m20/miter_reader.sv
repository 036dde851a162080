// Two sample readers from a reset with any stored words
module miter_reader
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

  logic        started = 1'b0;
  logic [3:0]  written;
  logic [15:0] sample_a;
  logic [15:0] sample_b;

  gold_fmc_sample_reader a (
    .clk, .rst_n, .start, .start_half, .start_keep, .start_blocks, .read_slot, .read_data, .sample_take,
    .read_enable (), .read_channel (), .read_addr (), .sample_valid (), .sample_pending (),
    .sample (sample_a), .sample_first (), .sample_last (), .sample_channel ()
  );

  gold_fmc_sample_reader b (
    .clk, .rst_n, .start, .start_half, .start_keep, .start_blocks, .read_slot, .read_data, .sample_take,
    .read_enable (), .read_channel (), .read_addr (), .sample_valid (), .sample_pending (),
    .sample (sample_b), .sample_first (), .sample_last (), .sample_channel ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start in reset, and take a sample only while one is valid, as the
  // predictor does (sample_take = advance && sample_valid)
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (sample_take) begin
      assume (a.sample_valid);
    end
  end

  // Mark every slot written since the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (a.arrival[1]) begin
      written[a.write_pointer[1:0]] <= 1'b1;
    end
  end

  // Samples are taken only from written slots (fresh_reader)
  always_comb begin
    if (started && rst_n && sample_take) begin
      assume (written[a.read_pointer[1:0]]);
    end
  end

  // Compare every output. The predictor loads the sample only with
  // sample_take, so the sample is compared then.
  always_comb begin
    if (started) begin
      assert (a.read_enable == b.read_enable);
      assert (a.read_channel == b.read_channel);
      assert (a.read_addr == b.read_addr);
      assert (a.sample_valid == b.sample_valid);
      assert (a.sample_pending == b.sample_pending);
      assert (a.sample_first == b.sample_first);
      assert (a.sample_last == b.sample_last);
      assert (a.sample_channel == b.sample_channel);
      if (sample_take) begin
        assert (sample_a == sample_b);
      end
    end
  end

  // Inductive strengthening: every flop with a reset agrees, and so does
  // every slot written since the reset
  always_comb begin
    if (started) begin
      assert (a.arrival == b.arrival);
      assert (a.consume_mask == b.consume_mask);
      assert (a.fetch_mask == b.fetch_mask);
      assert (a.fetch_word == b.fetch_word);
      assert (a.half == b.half);
      assert (a.last_sample == b.last_sample);
      assert (a.last_word == b.last_word);
      assert (a.odd_sample == b.odd_sample);
      assert (a.outstanding == b.outstanding);
      assert (a.read_addr == b.read_addr);
      assert (a.read_channel == b.read_channel);
      assert (a.read_enable == b.read_enable);
      assert (a.read_pointer == b.read_pointer);
      assert (a.sample_index == b.sample_index);
      assert (a.sample_pending == b.sample_pending);
      assert (a.sample_valid == b.sample_valid);
      assert (a.write_pointer == b.write_pointer);
      for (int entry = 0; entry < 4; entry++) begin
        if (written[entry]) begin
          assert (a.word_store[entry] == b.word_store[entry]);
        end
      end
    end
  end

  // Reach a sample taken from the word store
  always_comb begin
    cover (started && rst_n && sample_take && a.odd_sample);
  end

endmodule
