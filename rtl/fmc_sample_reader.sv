// Compressor sample reader
module fmc_sample_reader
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

  localparam int WORD_SLOTS = 4;

  logic        half;
  logic [3:0]  fetch_mask;
  logic [8:0]  fetch_word;
  logic [8:0]  last_word;
  logic [1:0]  fetch_channel;
  logic        fetch;
  logic [2:0]  outstanding;
  logic [1:0]  arrival;
  logic [31:0] word_store [WORD_SLOTS];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  next_write_pointer;
  logic [2:0]  next_read_pointer;
  logic [31:0] head;
  logic        odd_sample;
  logic        pop;
  logic [3:0]  consume_mask;
  logic [9:0]  sample_index;
  logic [9:0]  last_sample;
  logic [4:0]  blocks_minus_one;

  function automatic logic [1:0] lowest_channel(input logic [3:0] mask);
    lowest_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (mask[c]) begin
        lowest_channel = 2'(c);
      end
    end
  endfunction

  // Size the trace from the block count, where 32 wraps to 0
  assign blocks_minus_one = start_blocks[4:0] - 5'd1;

  // Decide each read in the cycle before its slot, so that it leaves a flop
  assign fetch_channel = lowest_channel(fetch_mask);
  assign fetch = (fetch_mask != 4'd0) && !read_slot && (outstanding < 3'(WORD_SLOTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      fetch_mask <= 4'd0;
      fetch_word <= 9'd0;
      last_word <= 9'd0;
      read_enable <= 1'b0;
      read_channel <= 2'd0;
      read_addr <= 10'd0;
    end else if (start) begin
      half <= start_half;
      fetch_mask <= start_keep;
      fetch_word <= 9'd0;
      last_word <= {blocks_minus_one, 4'hF};
      read_enable <= 1'b0;
    end else begin
      read_enable <= fetch;
      if (fetch) begin
        read_channel <= fetch_channel;
        read_addr <= {half, fetch_word};
        if (fetch_word == last_word) begin
          fetch_word <= 9'd0;
          fetch_mask[fetch_channel] <= 1'b0;
        end else begin
          fetch_word <= fetch_word + 9'd1;
        end
      end
    end
  end

  // Count every word from its read until both samples are taken, so that a
  // read in flight always has a free slot in the word store
  assign pop = sample_take && odd_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else if (start) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(fetch) - 3'(pop);
    end
  end

  // Catch the read data two cycles after the read
  assign next_write_pointer = write_pointer + 3'(arrival[1]);
  assign next_read_pointer = read_pointer + 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 2'b00;
      write_pointer <= 3'd0;
      sample_valid <= 1'b0;
    end else if (start) begin
      arrival <= 2'b00;
      write_pointer <= 3'd0;
      sample_valid <= 1'b0;
    end else begin
      arrival <= {arrival[0], read_enable};
      write_pointer <= next_write_pointer;
      sample_valid <= next_write_pointer != next_read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival[1]) begin
      word_store[write_pointer[1:0]] <= read_data;
    end
  end

  // Hand out samples, even half first. The valid and pending flags come
  // straight from flops because they steer the whole predictor.
  assign head = word_store[read_pointer[1:0]];
  assign sample = odd_sample ? head[31:16] : head[15:0];
  assign sample_channel = lowest_channel(consume_mask);
  assign sample_first = !sample_pending;
  assign sample_last = sample_index == last_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      odd_sample <= 1'b0;
      consume_mask <= 4'd0;
      sample_index <= 10'd0;
      sample_pending <= 1'b0;
      last_sample <= 10'd0;
    end else if (start) begin
      read_pointer <= 3'd0;
      odd_sample <= 1'b0;
      consume_mask <= start_keep;
      sample_index <= 10'd0;
      sample_pending <= 1'b0;
      last_sample <= {blocks_minus_one, 5'h1F};
    end else if (sample_take) begin
      odd_sample <= !odd_sample;
      read_pointer <= next_read_pointer;
      sample_pending <= !sample_last;
      if (sample_last) begin
        sample_index <= 10'd0;
        consume_mask[sample_channel] <= 1'b0;
      end else begin
        sample_index <= sample_index + 10'd1;
      end
    end
  end

endmodule
