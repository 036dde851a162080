// Lane buffer
module fmc_lane_buffer
  import fmc_pkg::*;
(
  input  logic                      lane_clk,
  input  logic                      lane_reset_n,
  input  logic                      core_reset_lane_n,
  input  logic                      test_enable,
  input  logic                      write_valid,
  input  logic                      write_mark,
  input  logic [LANE_WORD_BITS-1:0] write_word,

  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic                      read,
  output logic                      head_valid,
  output logic                      head_mark,
  output logic                      head_gap,
  output logic [LANE_WORD_BITS-1:0] head_word,
  output logic [LANE_PTR_BITS-1:0]  fill,
  output logic                      stopped
);

  localparam int ENTRY_BITS = LANE_WORD_BITS + 2;
  localparam int INDEX_BITS = LANE_PTR_BITS - 1;

  logic                                      lane_running;
  logic                                      lane_stop;
  logic [LANE_PTR_BITS-1:0]                  read_gray_lane;
  logic [LANE_PTR_BITS-1:0]                  write_binary;
  logic [LANE_PTR_BITS-1:0]                  write_binary_next;
  logic [LANE_PTR_BITS-1:0]                  write_gray;
  logic                                      full;
  logic                                      write_enable;
  logic                                      drop;
  logic                                      gap_pending;
  logic [LANE_DEPTH-1:0][ENTRY_BITS-1:0]     storage;

  logic                                      lane_running_core;
  logic [LANE_PTR_BITS-1:0]                  write_gray_core;
  logic [LANE_PTR_BITS-1:0]                  write_binary_core;
  logic [LANE_PTR_BITS-1:0]                  read_binary;
  logic [LANE_PTR_BITS-1:0]                  read_binary_next;
  logic [LANE_PTR_BITS-1:0]                  read_gray;
  logic                                      pop;

  // Lane state seen by the core side
  always_ff @(posedge lane_clk or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      lane_running <= 1'b0;
    end else begin
      lane_running <= 1'b1;
    end
  end

  // Stop flag and read pointer into the lane domain
  fmc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_stop_sync (
    .clk      (lane_clk),
    .rst_n    (core_reset_lane_n),
    .async_in (stopped),
    .sync_out (lane_stop)
  );

  fmc_sync #(
    .WIDTH (LANE_PTR_BITS)
  ) u_read_sync (
    .clk      (lane_clk),
    .rst_n    (core_reset_lane_n),
    .async_in (read_gray),
    .sync_out (read_gray_lane)
  );

  // Write side
  assign full = write_gray == {~read_gray_lane[LANE_PTR_BITS-1:LANE_PTR_BITS-2], read_gray_lane[LANE_PTR_BITS-3:0]};
  assign write_enable = write_valid && !full && !lane_stop;
  assign drop = write_valid && full && !lane_stop;
  assign write_binary_next = write_binary + 1'b1;

  // The write pointer survives a lane reset and is cleared only under the
  // stop flag, so the core side never sees it jump while it is reading.
  always_ff @(posedge lane_clk or negedge core_reset_lane_n) begin
    if (!core_reset_lane_n) begin
      write_binary <= '0;
      write_gray <= '0;
      gap_pending <= 1'b0;
    end else if (lane_stop) begin
      write_binary <= '0;
      write_gray <= '0;
      gap_pending <= 1'b0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
      gap_pending <= 1'b0;
    end else if (drop) begin
      gap_pending <= 1'b1;
    end
  end

  // Storage entries, one clock gate each
  for (genvar entry = 0; entry < LANE_DEPTH; entry++) begin : g_entry
    logic                  entry_enable;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_data;

    assign entry_enable = write_enable && (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(entry));

    fmc_clock_gate u_clock_gate (
      .clk         (lane_clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {gap_pending, write_mark, write_word};
    end

    assign storage[entry] = entry_data;
  end

  // Lane state and write pointer into the core domain
  fmc_sync #(
    .WIDTH (LANE_PTR_BITS)
  ) u_write_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  // Leave this synchronizer out of the core reset, so that the core side leaves
  // the reset with the lane's real state. A running reset value drops the stop
  // flag for two cycles when both resets end together, and the lane side can
  // then write a word and clear its pointer after the core side has read it.
  fmc_sync #(
    .WIDTH (1)
  ) u_running_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (lane_running),
    .sync_out (lane_running_core)
  );

  // Stop flag
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stopped <= 1'b1;
    end else begin
      stopped <= !lane_running_core;
    end
  end

  // Read side
  assign head_valid = !stopped && lane_running_core && (read_gray != write_gray_core);
  assign pop = read && head_valid;
  assign read_binary_next = read_binary + 1'b1;
  assign {head_gap, head_mark, head_word} = storage[read_binary[INDEX_BITS-1:0]];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!lane_running_core) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Core-side fill
  for (genvar bit_index = 0; bit_index < LANE_PTR_BITS; bit_index++) begin : g_gray_to_binary
    assign write_binary_core[bit_index] = ^write_gray_core[LANE_PTR_BITS-1:bit_index];
  end

  assign fill = write_binary_core - read_binary;

endmodule
