// Release-fill probe monitor, bound into every gate reader
//
// One line for each event of a firing that the probe counts. It reads the gate
// reader's own signals, so it is a probe of the design and not part of the bench.

module fmc_release_fill_monitor
  import fmc_pkg::*;
(
  input logic                     clk,
  input logic [1:0]               state,
  input logic [1:0]               state_next,
  input logic                     head_valid,
  input logic                     head_gap,
  input logic                     high_water,
  input logic                     loss,
  input logic                     overflow,
  input logic [LANE_PTR_BITS-1:0] fill
);

  localparam logic [1:0] HELD = 2'd2;
  localparam logic [1:0] RELEASED = 2'd3;

  always @(posedge clk) begin
    if (state == HELD && state_next == RELEASED) begin
      $display("PROBE release %m fill %0d at %0t", fill, $time);
    end
    if (state == HELD && high_water && loss) begin
      $display("PROBE high_water %m fill %0d at %0t", fill, $time);
    end
    if (state == RELEASED && head_valid && head_gap) begin
      $display("PROBE gap_released %m at %0t", $time);
    end
    if (overflow) begin
      $display("PROBE overflow %m at %0t", $time);
    end
  end

endmodule

bind fmc_gate_reader fmc_release_fill_monitor u_release_fill_monitor (
  .clk        (clk),
  .state      (state),
  .state_next (state_next),
  .head_valid (head_valid),
  .head_gap   (head_gap),
  .high_water (high_water),
  .loss       (loss),
  .overflow   (overflow),
  .fill       (fill)
);
