// Frame word queue and stream port
module fmc_framer
  import fmc_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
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
  output logic                        run,
  output logic                        final_sent,
  output logic                        grp_valid,
  output logic [63:0]                 grp_data,
  output logic                        grp_last,
  output logic [1:0]                  grp_chan,
  output logic [1:0]                  grp_seg,
  output logic [FRAME_BITS_WIDTH-1:0] grp_bits,
  output logic [FIRING_BITS-1:0]      grp_firings,
  output logic [FLAG_BITS-1:0]        grp_flags,
  output logic [3:0]                  grp_tx,
  output logic [SEQ_BITS-1:0]         grp_seq,
  output logic [TAG_BITS-1:0]         grp_tag,
  input  logic                        grp_ready
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [63:0]                 word;
    logic                        last;
    logic [FRAME_BITS_WIDTH-1:0] bits;
    logic [1:0]                  channel;
    logic [1:0]                  segment;
    logic                        trace_end;
  } queue_entry_t;

  queue_entry_t queue [QUEUE_DEPTH];
  queue_entry_t head;
  queue_entry_t incoming;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic         pop;
  logic         ready_returned;
  logic [2:0]   credit;
  logic [3:0]   saturated;
  logic         early;
  logic [1:0]   final_channel;

  function automatic logic [1:0] highest_channel(input logic [3:0] mask);
    highest_channel = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (mask[c]) begin
        highest_channel = 2'(c);
      end
    end
  endfunction

  // Queue the packed words on the datapath clock
  assign count = write_pointer - read_pointer;
  assign head = queue[read_pointer[1:0]];

  assign incoming.word = push_word;
  assign incoming.last = push_last;
  assign incoming.bits = push_bits;
  assign incoming.channel = push_channel;
  assign incoming.segment = push_segment;
  assign incoming.trace_end = push_trace_end;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue[write_pointer[1:0]] <= incoming;
    end
  end

  // Decide run a cycle ahead from the queue count, so that it leaves a flop.
  // The queue keeps room for a word in this cycle and one in the next.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      run <= 1'b1;
    end else if (start) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      run <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      run <= (count - 3'(pop)) <= 3'(QUEUE_DEPTH - 2);
    end
  end

  // Send a word for every credit held
  assign pop = (count != 3'd0) && (credit != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_returned <= 1'b0;
      credit <= 3'(STREAM_CREDITS);
    end else begin
      ready_returned <= grp_ready;
      credit <= credit - 3'(pop) + 3'(ready_returned);
    end
  end

  // Keep the side-band fields of the half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 4'd0;
      early <= 1'b0;
      final_channel <= 2'd0;
      grp_firings <= '0;
      grp_tx <= 4'd0;
      grp_seq <= '0;
      grp_tag <= '0;
    end else if (start) begin
      saturated <= start_saturated;
      early <= start_early;
      final_channel <= highest_channel(start_keep);
      grp_firings <= start_firings;
      grp_tx <= start_tx;
      grp_seq <= start_seq;
      grp_tag <= start_tag;
    end
  end

  // Drive the stream port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
      grp_data <= 64'd0;
      grp_last <= 1'b0;
      grp_chan <= 2'd0;
      grp_seg <= 2'd0;
      grp_bits <= '0;
      grp_flags <= '0;
      final_sent <= 1'b0;
    end else begin
      grp_valid <= pop;
      grp_last <= pop && head.last;
      final_sent <= pop && head.last && head.trace_end && (head.channel == final_channel);
      if (pop) begin
        grp_data <= head.word;
      end
      if (pop && head.last) begin
        grp_chan <= head.channel;
        grp_seg <= head.segment;
        grp_bits <= head.bits;
        grp_flags <= {1'b0, early, saturated[head.channel], head.trace_end};
      end
    end
  end

endmodule
