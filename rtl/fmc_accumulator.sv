// Channel accumulator
module fmc_accumulator
  import fmc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             sample_valid,
  input  logic [$clog2(TRACE_SAMPLES)-1:0] sample_offset,
  input  logic [SAMPLE_BITS-1:0]           sample,
  input  logic                             sample_half,
  input  logic                             sample_first,
  input  logic                             enable,
  input  logic                             flush,

  input  logic                             read_slot,
  output logic                             read_enable,
  output logic [9:0]                       read_addr,
  input  logic [2*SUM_BITS-1:0]            read_data,

  output logic                             write_enable,
  output logic [9:0]                       write_addr,
  output logic [2*SUM_BITS-1:0]            write_data,
  output logic                             write_half,
  output logic                             saturated,
  output logic [1:0]                       pending
);

  logic [SAMPLE_BITS-1:0] even_sample;

  logic                   pair_valid;
  logic [9:0]             pair_addr;
  logic [SAMPLE_BITS-1:0] pair_low;
  logic [SAMPLE_BITS-1:0] pair_high;
  logic                   pair_first;
  logic                   pair_load;
  logic                   pair_take;

  logic                   read_valid;
  logic [9:0]             read_stage_addr;
  logic [SAMPLE_BITS-1:0] read_low;
  logic [SAMPLE_BITS-1:0] read_high;
  logic                   read_first;

  logic [SAMPLE_BITS-1:0] write_low;
  logic [SAMPLE_BITS-1:0] write_high;
  logic                   write_first;

  logic [SUM_BITS:0]      low_sum;
  logic [SUM_BITS:0]      high_sum;

  // Add with 16-bit saturation, flag in the top bit
  function automatic logic [SUM_BITS:0] add_saturate(
    input logic [SUM_BITS-1:0]    total,
    input logic [SAMPLE_BITS-1:0] value
  );
    logic [SUM_BITS:0] wide;

    wide = {total[SUM_BITS-1], total} + {{(SUM_BITS-SAMPLE_BITS+1){value[SAMPLE_BITS-1]}}, value};
    if (wide[SUM_BITS] != wide[SUM_BITS-1]) begin
      add_saturate = {1'b1, wide[SUM_BITS], {(SUM_BITS-1){!wide[SUM_BITS]}}};
    end else begin
      add_saturate = {1'b0, wide[SUM_BITS-1:0]};
    end
  endfunction

  // Even sample waits for its odd partner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
    end else if (sample_valid && enable && !sample_offset[0]) begin
      even_sample <= sample;
    end
  end

  // Pair stage, waits at most one cycle for an accumulator slot
  assign pair_take = pair_valid && !read_slot;

  assign pair_load = sample_valid && enable && sample_offset[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (flush) begin
      pair_valid <= 1'b0;
    end else if (pair_load) begin
      pair_valid <= 1'b1;
    end else if (pair_take) begin
      pair_valid <= 1'b0;
    end
  end

  // Pair data loads apart from the flush, which only depends on late head data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_addr <= '0;
      pair_low <= '0;
      pair_high <= '0;
      pair_first <= 1'b0;
    end else if (pair_load) begin
      pair_addr <= {sample_half, sample_offset[$clog2(TRACE_SAMPLES)-1:1]};
      pair_low <= even_sample;
      pair_high <= sample;
      pair_first <= sample_first;
    end
  end

  // Port A read, skipped when the half is written afresh
  assign read_enable = pair_take && !pair_first;
  assign read_addr = pair_addr;

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_stage_addr <= '0;
      read_low <= '0;
      read_high <= '0;
      read_first <= 1'b0;
    end else begin
      read_valid <= pair_take && !flush;
      if (pair_take) begin
        read_stage_addr <= pair_addr;
        read_low <= pair_low;
        read_high <= pair_high;
        read_first <= pair_first;
      end
    end
  end

  // Write stage, meets the read data registered at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr <= '0;
      write_low <= '0;
      write_high <= '0;
      write_first <= 1'b0;
    end else begin
      write_enable <= read_valid && !flush;
      if (read_valid) begin
        write_addr <= read_stage_addr;
        write_low <= read_low;
        write_high <= read_high;
        write_first <= read_first;
      end
    end
  end

  // Saturating adds into port B
  assign low_sum = add_saturate(read_data[SUM_BITS-1:0], write_low);
  assign high_sum = add_saturate(read_data[2*SUM_BITS-1:SUM_BITS], write_high);

  always_comb begin
    if (write_first) begin
      write_data = {{(SUM_BITS-SAMPLE_BITS){write_high[SAMPLE_BITS-1]}}, write_high, {(SUM_BITS-SAMPLE_BITS){write_low[SAMPLE_BITS-1]}}, write_low};
    end else begin
      write_data = {high_sum[SUM_BITS-1:0], low_sum[SUM_BITS-1:0]};
    end
  end

  assign write_half = write_addr[9];
  assign saturated = write_enable && !write_first && (low_sum[SUM_BITS] || high_sum[SUM_BITS]);

  // Writes still owed to each half
  assign pending[0] = (pair_valid && !pair_addr[9]) || (read_valid && !read_stage_addr[9]) || (write_enable && !write_addr[9]);
  assign pending[1] = (pair_valid && pair_addr[9]) || (read_valid && read_stage_addr[9]) || (write_enable && write_addr[9]);

endmodule
