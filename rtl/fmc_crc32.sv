// Frame CRC-32 step
module fmc_crc32 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Shift the word in as eight bytes, most significant byte first and each
  // byte from its least significant bit, to match the byte-wise reflected CRC.
  function automatic logic [31:0] serial_step(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] state;
    logic        feedback;
    state = crc;
    for (int byte_index = 7; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0] ^ word[8 * byte_index + bit_index];
        state = state >> 1;
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
    end
    return state;
  endfunction

  // Find which of the 96 input bits feed output bit i
  function automatic logic [95:0] input_mask(input int i);
    logic [95:0] mask;
    logic [95:0] unit;
    logic [31:0] result;
    mask = '0;
    for (int j = 0; j < 96; j++) begin
      unit = 96'd1 << j;
      result = serial_step(unit[95:64], unit[63:0]);
      mask[j] = result[i];
    end
    return mask;
  endfunction

  // Build every output bit as one balanced XOR tree, because the serial form
  // synthesizes to a chain far longer than the cycle.
  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [95:0] MASK = input_mask(i);
    assign crc_out[i] = ^({crc_in, data} & MASK);
  end

endmodule
