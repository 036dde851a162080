// Merger input buffer
module fmc_stream_buffer
  import fmc_pkg::*;
#(
  parameter int WIDTH = 119
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int INDEX_BITS = $clog2(STREAM_CREDITS);

  logic [WIDTH-1:0]    entries [STREAM_CREDITS];
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;

  // Store the word straight from the group flop
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign not_empty = write_pointer != read_pointer;
  assign head = entries[read_pointer[INDEX_BITS-1:0]];

endmodule
