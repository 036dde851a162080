// Port trace of the block bench
//
// One line each time an output of the block changes, with the core_clk cycle
// and the bench time, so that two builds can be compared cycle by cycle.

module fmc_port_trace;

  longint cycle = 0;
  logic [63:0] frame_data;
  logic [2:0] flags;
  logic [31:0] rdata;
  logic [13:0] scan_out;
  bit started = 1'b0;

  always @(posedge fmc_top_tb.core_clk) begin
    cycle++;
    if (!started || fmc_top_tb.frame_data !== frame_data || {fmc_top_tb.frame_valid, fmc_top_tb.frame_last,
        fmc_top_tb.reg_ack} !== flags || fmc_top_tb.reg_rdata !== rdata || fmc_top_tb.scan_out !== scan_out) begin
      started = 1'b1;
      frame_data = fmc_top_tb.frame_data;
      flags = {fmc_top_tb.frame_valid, fmc_top_tb.frame_last, fmc_top_tb.reg_ack};
      rdata = fmc_top_tb.reg_rdata;
      scan_out = fmc_top_tb.scan_out;
      $display("TRACE %0d %0t valid %b last %b data %h ack %b rdata %h scan %h", cycle, $time, flags[2], flags[1],
               frame_data, flags[0], rdata, scan_out);
    end
  end

endmodule

bind fmc_top_tb fmc_port_trace u_port_trace ();
