// Rice coder
module fmc_rice_coder
  import fmc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 start,
  input  logic                                 run,
  input  logic                                 mapped_valid,
  input  logic [SUM_BITS-1:0]                  mapped_value,
  input  logic [RICE_K_BITS-1:0]               mapped_k,
  input  logic                                 mapped_block_start,
  input  logic                                 mapped_frame_end,
  input  logic                                 mapped_trace_end,
  input  logic [1:0]                           mapped_channel,
  input  logic [1:0]                           mapped_segment,
  output logic                                 code_valid,
  output logic [MAX_CODE_BITS+RICE_K_BITS-1:0] code_bits,
  output logic [4:0]                           code_length,
  output logic                                 code_frame_end,
  output logic                                 code_trace_end,
  output logic [1:0]                           code_channel,
  output logic [1:0]                           code_segment
);

  logic [SUM_BITS-1:0]           quotient;
  logic                          escape;
  logic [2:0]                    unary_length;
  logic [SUM_BITS-1:0]           remainder;
  logic [MAX_CODE_BITS-1:0]      tail;
  logic [MAX_CODE_BITS-1:0]      plain;
  logic [MAX_CODE_BITS-1:0]      body;
  logic [4:0]                    body_length;

  // Split the value at bit k
  assign quotient = mapped_value >> mapped_k;
  assign escape = quotient[SUM_BITS-1:3] != '0;
  assign unary_length = quotient[2:0];
  assign remainder = SUM_BITS'({mapped_value, {SUM_BITS{1'b0}}} >> mapped_k);

  // Build the code left aligned, so that the packer only shifts it once
  assign tail = {1'b0, remainder, {(MAX_CODE_BITS - SUM_BITS - 1){1'b0}}} >> unary_length;
  assign plain = ~({MAX_CODE_BITS{1'b1}} >> unary_length) | tail;
  assign body = escape ? {{ESCAPE_QUOTIENT{1'b1}}, mapped_value} : plain;
  assign body_length = escape ? 5'(MAX_CODE_BITS) : 5'(unary_length) + 5'd1 + 5'(mapped_k);

  // Put k in front of the first code of a block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_bits <= '0;
      code_length <= '0;
      code_frame_end <= 1'b0;
      code_trace_end <= 1'b0;
      code_channel <= 2'd0;
      code_segment <= 2'd0;
    end else if (start) begin
      code_valid <= 1'b0;
    end else if (run) begin
      code_valid <= mapped_valid;
      code_bits <= mapped_block_start ? {mapped_k, body} : {body, {RICE_K_BITS{1'b0}}};
      code_length <= mapped_block_start ? body_length + 5'(RICE_K_BITS) : body_length;
      code_frame_end <= mapped_frame_end;
      code_trace_end <= mapped_trace_end;
      code_channel <= mapped_channel;
      code_segment <= mapped_segment;
    end
  end

endmodule
