// Sample reader starvation check
module reader_starve
  import fmc_pkg::*;
(
  input  logic        rst_n,
  input  logic        start_in,
  input  logic        start_half_in,
  input  logic [3:0]  start_keep_in,
  input  logic [5:0]  start_blocks_in,
  input  logic [7:0]  start_step_in,
  input  logic [31:0] read_data_in,
  input  logic        run_in,
  input  logic        final_sent_in,
  input  logic        test_enable
);

  logic                clk;
  logic                reset_seen = 1'b0;
  logic                start;
  logic                start_half;
  logic [3:0]          start_keep;
  logic [5:0]          start_blocks;
  logic [7:0]          start_step;
  logic [31:0]         read_data;
  logic                run;
  logic                final_sent;
  logic                busy;
  logic                done;
  logic                datapath_clk;
  logic                read_slot;
  logic                read_enable;
  logic [1:0]          read_channel;
  logic [9:0]          read_addr;
  logic                sample_take;
  logic                sample_valid;
  logic                sample_pending;
  logic [SUM_BITS-1:0] sample;
  logic                sample_first;
  logic                sample_last;
  logic [1:0]          sample_channel;

  core_clock u_core_clock (
    .clk (clk)
  );

  // Start from a reset, then let resets come at any time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Hold scan shift off, as in functional mode
  always_comb begin
    assume (!test_enable);
  end

  // Drive the compressor's inputs and run from core clock flops. Every
  // value is free in every cycle, which covers the half control and every
  // framer.
  always_ff @(posedge clk) begin
    start <= start_in;
    start_half <= start_half_in;
    start_keep <= start_keep_in;
    start_blocks <= start_blocks_in;
    start_step <= start_step_in;
    read_data <= read_data_in;
    run <= run_in;
    final_sent <= final_sent_in;
  end

  // Port A slot as in the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  // Half tracking and clock gate as in the compressor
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

  gold_fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  gold_fmc_sample_reader u_reader (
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

  // Only sample_take of the predictor is used here
  gold_fmc_predictor u_predictor (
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
    .residual_write   (),
    .residual         (),
    .residual_first   (),
    .residual_last    (),
    .residual_channel ()
  );

  // The mutant's advance differs from the design's only here
  always_comb begin
    if (reset_seen) begin
      assert (!(run && sample_pending && !sample_valid));
    end
  end

  // Strengthen the induction with the reader's bookkeeping
  logic [2:0]  stored;
  logic [2:0]  in_flight;
  logic [3:0]  consume_rest;
  logic [10:0] trace_rest;
  logic [10:0] twice_outstanding;

  assign stored = u_reader.write_pointer - u_reader.read_pointer;
  assign in_flight = 3'(u_reader.read_enable) + 3'(u_reader.arrival[0]) + 3'(u_reader.arrival[1]);
  assign consume_rest = u_reader.consume_mask & (u_reader.consume_mask - 4'd1);
  assign trace_rest = 11'(u_reader.last_sample) + 11'd1 - 11'(u_reader.sample_index) + 11'(u_reader.odd_sample);
  assign twice_outstanding = {7'd0, u_reader.outstanding, 1'b0};

  always_comb begin
    if (reset_seen) begin
      assert (!sample_pending || sample_valid);
      assert (sample_valid == (stored != 3'd0));
      assert (stored <= 3'd4);
      assert (u_reader.outstanding == in_flight + stored);
      assert (u_reader.outstanding <= 3'd4);
      assert (u_reader.odd_sample == u_reader.sample_index[0]);
      assert (sample_pending == (u_reader.sample_index != 10'd0));
      if (busy) begin
        assert (!u_reader.read_enable || read_slot);
        assert (!u_reader.arrival[0] || !read_slot);
        assert (!u_reader.arrival[1] || read_slot);
      end
      if (u_reader.consume_mask == 4'd0) begin
        assert (u_reader.fetch_mask == 4'd0);
        assert (u_reader.outstanding == 3'd0);
        assert (!sample_pending);
      end else begin
        assert (u_reader.last_sample == {u_reader.last_word, 1'b1});
        assert (u_reader.last_word[3:0] == 4'hF);
        assert (u_reader.sample_index <= u_reader.last_sample);
        assert (u_reader.fetch_word <= u_reader.last_word);
        assert (u_reader.fetch_mask == u_reader.consume_mask || u_reader.fetch_mask == consume_rest);
        assert (u_reader.fetch_mask != 4'd0 || u_reader.fetch_word == 9'd0);
        if (u_reader.fetch_mask == u_reader.consume_mask) begin
          assert (twice_outstanding + 11'(u_reader.sample_index) == {1'b0, u_reader.fetch_word, 1'b0} + 11'(u_reader.odd_sample));
        end else begin
          assert (twice_outstanding == trace_rest + {1'b0, u_reader.fetch_word, 1'b0});
        end
      end
    end
  end

`ifdef REACH
  // Reach the cases that the proof depends on
  always_comb begin
    if (reset_seen && rst_n) begin
      cover (run && sample_pending && sample_valid);
      cover (sample_take && u_reader.odd_sample && u_reader.arrival[1] && stored == 3'd1);
      cover (sample_take && sample_last && u_reader.fetch_mask != 4'd0);
      cover (sample_take && sample_last && u_reader.fetch_mask == 4'd0);
      cover (u_reader.outstanding == 3'd4 && stored == 3'd4);
      cover (!busy && !start && sample_pending);
    end
  end
`endif

endmodule
