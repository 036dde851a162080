// Rice block buffer
module fmc_rice_block
  import fmc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   run,
  input  logic                   residual_write,
  input  logic [SUM_BITS-1:0]    residual,
  input  logic                   residual_first,
  input  logic                   residual_last,
  input  logic [1:0]             residual_channel,
  output logic                   mapped_valid,
  output logic [SUM_BITS-1:0]    mapped_value,
  output logic [RICE_K_BITS-1:0] mapped_k,
  output logic                   mapped_block_start,
  output logic                   mapped_frame_end,
  output logic                   mapped_trace_end,
  output logic [1:0]             mapped_channel,
  output logic [1:0]             mapped_segment
);

  localparam int SUM_WIDTH = SUM_BITS + 5;

  logic [SUM_BITS-1:0]    mapped;
  logic                   write_valid;
  logic [SUM_BITS-1:0]    write_value;
  logic                   write_first;
  logic                   write_last;
  logic [1:0]             write_channel;
  logic                   store_write;
  logic [SUM_BITS-1:0]    block_store [BLOCK_SAMPLES];
  logic [9:0]             write_index;
  logic [9:0]             position;
  logic [SUM_WIDTH-1:0]   block_sum;
  logic [SUM_WIDTH-1:0]   next_sum;
  logic                   block_end;
  logic [RICE_K_BITS-1:0] block_k;
  logic                   read_active;
  logic [4:0]             read_index;
  logic [RICE_K_BITS-1:0] read_k;
  logic [1:0]             read_channel;
  logic [1:0]             read_segment;
  logic                   read_segment_end;
  logic                   read_trace_end;

  function automatic logic [RICE_K_BITS-1:0] rice_parameter(input logic [SUM_BITS-1:0] mean);
    rice_parameter = '0;
    for (int b = 0; b < SUM_BITS; b++) begin
      if (mean[b]) begin
        rice_parameter = (b + 1 > 15) ? 4'd15 : 4'(b + 1);
      end
    end
  endfunction

  // Zigzag and register the residual
  assign mapped = {residual[SUM_BITS-2:0], 1'b0} ^ {SUM_BITS{residual[SUM_BITS-1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_value <= '0;
      write_first <= 1'b0;
      write_last <= 1'b0;
      write_channel <= 2'd0;
    end else if (start) begin
      write_valid <= 1'b0;
    end else if (run) begin
      write_valid <= residual_write;
      if (residual_write) begin
        write_value <= mapped;
        write_first <= residual_first;
        write_last <= residual_last;
        write_channel <= residual_channel;
      end
    end
  end

  // Sum the block and choose k with its last value. Values are stored only
  // in run cycles, like the reads below.
  assign store_write = run && write_valid;
  assign position = write_first ? 10'd0 : write_index;
  assign next_sum = (position[4:0] == 5'd0) ? SUM_WIDTH'(write_value) : block_sum + SUM_WIDTH'(write_value);
  assign block_end = store_write && (position[4:0] == 5'd31);
  assign block_k = rice_parameter(next_sum[SUM_WIDTH-1:5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 10'd0;
      block_sum <= '0;
    end else if (store_write) begin
      write_index <= position + 10'd1;
      block_sum <= next_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      block_store[position[4:0]] <= write_value;
    end
  end

  // Read the finished block while the next one is written. The reader starts
  // in the cycle after the block ends and moves with every run cycle, while
  // the writer moves at most as often, so an entry is always read in the
  // same cycle as its overwrite or earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= 5'd0;
      read_k <= '0;
      read_channel <= 2'd0;
      read_segment <= 2'd0;
      read_segment_end <= 1'b0;
      read_trace_end <= 1'b0;
    end else if (start) begin
      read_active <= 1'b0;
    end else if (block_end) begin
      read_active <= 1'b1;
      read_index <= 5'd0;
      read_k <= block_k;
      read_channel <= write_channel;
      read_segment <= position[9:8];
      read_segment_end <= (position[7:5] == 3'd7) || write_last;
      read_trace_end <= write_last;
    end else if (run && read_active) begin
      read_index <= read_index + 5'd1;
      if (read_index == 5'd31) begin
        read_active <= 1'b0;
      end
    end
  end

  // Register the value for the coder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
      mapped_value <= '0;
      mapped_k <= '0;
      mapped_block_start <= 1'b0;
      mapped_frame_end <= 1'b0;
      mapped_trace_end <= 1'b0;
      mapped_channel <= 2'd0;
      mapped_segment <= 2'd0;
    end else if (start) begin
      mapped_valid <= 1'b0;
    end else if (run) begin
      mapped_valid <= read_active;
      if (read_active) begin
        mapped_value <= block_store[read_index];
      end
      mapped_k <= read_k;
      mapped_block_start <= read_index == 5'd0;
      mapped_frame_end <= read_active && (read_index == 5'd31) && read_segment_end;
      mapped_trace_end <= read_trace_end;
      mapped_channel <= read_channel;
      mapped_segment <= read_segment;
    end
  end

endmodule
