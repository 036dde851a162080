// Bit packer
module fmc_packer
  import fmc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 start,
  input  logic                                 run,
  input  logic                                 code_valid,
  input  logic [MAX_CODE_BITS+RICE_K_BITS-1:0] code_bits,
  input  logic [4:0]                           code_length,
  input  logic                                 code_frame_end,
  input  logic                                 code_trace_end,
  input  logic [1:0]                           code_channel,
  input  logic [1:0]                           code_segment,
  output logic                                 push,
  output logic [63:0]                          push_word,
  output logic                                 push_last,
  output logic [FRAME_BITS_WIDTH-1:0]          push_bits,
  output logic [1:0]                           push_channel,
  output logic [1:0]                           push_segment,
  output logic                                 push_trace_end
);

  localparam int CODE_BITS = MAX_CODE_BITS + RICE_K_BITS;
  localparam int WINDOW_BITS = 64 + CODE_BITS;

  logic [63:0]                 pending;
  logic [5:0]                  fill;
  logic [FRAME_BITS_WIDTH-1:0] frame_bits;
  logic                        spill;
  logic [FRAME_BITS_WIDTH-1:0] spill_bits;
  logic [1:0]                  spill_channel;
  logic [1:0]                  spill_segment;
  logic                        spill_trace_end;
  logic [63:0]                 base;
  logic [4:0]                  length;
  logic [WINDOW_BITS-1:0]      placed;
  logic [WINDOW_BITS-1:0]      window;
  logic [6:0]                  total;
  logic                        full;
  logic                        ending;
  logic [FRAME_BITS_WIDTH-1:0] bits_total;
  logic [63:0]                 carry;

  // Start from an empty word after a spill, where the fill is already zero
  assign base = spill ? 64'd0 : pending;
  assign length = code_valid ? code_length : 5'd0;

  // Place the left-aligned code right after the bits already held
  assign placed = {code_bits, 64'd0} >> fill;
  assign window = {base, CODE_BITS'(0)} | (code_valid ? placed : '0);
  assign total = 7'(fill) + 7'(length);
  assign full = total >= 7'd64;
  assign ending = code_valid && code_frame_end;
  assign bits_total = frame_bits + FRAME_BITS_WIDTH'(length);
  assign carry = {window[CODE_BITS-1:0], (64 - CODE_BITS)'(0)};

  // Send a full word, the padded last word of a frame, or the spilled word.
  // A frame that ends past a word boundary leaves two words at once, so the
  // second one waits in pending for the next cycle. That cycle can never
  // fill a word itself, because the next frame has just begun.
  assign push = run && (spill || full || ending);
  assign push_word = spill ? pending : window[WINDOW_BITS-1:CODE_BITS];
  assign push_last = spill || (ending && total <= 7'd64);
  assign push_bits = spill ? spill_bits : bits_total;
  assign push_channel = spill ? spill_channel : code_channel;
  assign push_segment = spill ? spill_segment : code_segment;
  assign push_trace_end = spill ? spill_trace_end : code_trace_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 64'd0;
      fill <= 6'd0;
      frame_bits <= '0;
      spill <= 1'b0;
      spill_bits <= '0;
      spill_channel <= 2'd0;
      spill_segment <= 2'd0;
      spill_trace_end <= 1'b0;
    end else if (start) begin
      pending <= 64'd0;
      fill <= 6'd0;
      frame_bits <= '0;
      spill <= 1'b0;
    end else if (run) begin
      fill <= ending ? 6'd0 : total[5:0];
      frame_bits <= ending ? '0 : bits_total;
      spill <= ending && (total > 7'd64);
      if (ending) begin
        pending <= (total > 7'd64) ? carry : 64'd0;
        spill_bits <= bits_total;
        spill_channel <= code_channel;
        spill_segment <= code_segment;
        spill_trace_end <= code_trace_end;
      end else begin
        pending <= full ? carry : window[WINDOW_BITS-1:CODE_BITS];
      end
    end
  end

endmodule
