// Release to write monitor
`timescale 1ns / 1ps

module fmc_release_monitor #(
  parameter int GROUPS = 4,
  parameter int CHANNELS = 4
) (
  input logic                         clk,
  input logic [GROUPS-1:0]            release_pins,
  input logic [GROUPS*CHANNELS-1:0]   write_enables
);

  localparam int SRAMS = GROUPS * CHANNELS;
  localparam int SHOWN_ERRORS = 20;

  int limit = 8;
  int late_group = -1;

  int cycle = 0;
  int firings = 0;
  int release_cycle = 0;
  int worst = -1;
  int measured = 0;
  int unwritten = 0;
  int early_writes = 0;
  int last_write = 0;
  int errors = 0;
  int firing_first [SRAMS];
  bit firing_written [SRAMS];
  logic [GROUPS-1:0] previous_pins = '0;
  logic late_pin = 1'b0;

  function automatic string sram_name(input int index);
    return $sformatf("u_group%0d.g_channel[%0d].u_sram", index / CHANNELS, index % CHANNELS);
  endfunction

  task automatic report_error(input string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("[release cycle %0d] ERROR %s", cycle, text);
    end
  endtask

  // Close the open firing and print its line
  task automatic close_firing(input string ending);
    int count;
    int fastest;
    int slowest;
    count = 0;
    fastest = -1;
    slowest = -1;
    for (int s = 0; s < SRAMS; s++) begin
      if (firing_written[s]) begin
        count++;
        if (fastest < 0 || firing_first[s] < fastest) fastest = firing_first[s];
        if (firing_first[s] > slowest) slowest = firing_first[s];
      end
    end
    unwritten += SRAMS - count;
    if (count == 0) begin
      report_error($sformatf("firing %0d released in cycle %0d but no accumulator SRAM was written before %s",
                             firings, release_cycle, ending));
    end else begin
      $display("release: firing %0d at cycle %0d, %0d of %0d SRAMs written, first write in cycle %0d to %0d, last in cycle %0d",
               firings, release_cycle, count, SRAMS, fastest, slowest, last_write - release_cycle + 1);
    end
  endtask

  // Read the limit and the fault setting
  initial begin
    if ($value$plusargs("release_limit=%d", limit)) begin
      $display("release: limit set to %0d cycles", limit);
    end
    if ($value$plusargs("release_late_group=%d", late_group)) begin
      $display("release: fault, u_group%0d.ctl_release seen one cycle late", late_group);
    end
  end

  // Sample at the falling edge, where every pin has settled at both levels
  always @(negedge clk) begin
    logic [GROUPS-1:0] pins;
    cycle++;
    pins = release_pins;
    if (late_group >= 0 && late_group < GROUPS) begin
      pins[late_group] = late_pin;
      late_pin = release_pins[late_group];
    end

    // Check the four pins agree
    if (pins != '0 && pins != '1) begin
      report_error($sformatf("ctl_release differs between partitions (u_group3..0 = %b)", pins));
    end

    // Open a firing on the first pin to rise
    if (previous_pins == '0 && pins != '0) begin
      if (firings > 0) begin
        close_firing("the next release");
      end
      firings++;
      release_cycle = cycle;
      for (int s = 0; s < SRAMS; s++) firing_written[s] = 1'b0;
    end
    previous_pins = pins;

    // Time the first port B write of each SRAM
    // The release cycle counts as cycle 1, as in the specification's stage
    // table, so the count ends with the edge that takes the write.
    for (int s = 0; s < SRAMS; s++) begin
      if (write_enables[s]) begin
        if (firings == 0) begin
          early_writes++;
        end else begin
          last_write = cycle;
        end
        if (firings > 0 && !firing_written[s]) begin
          firing_written[s] = 1'b1;
          firing_first[s] = cycle - release_cycle + 1;
          measured++;
          if (firing_first[s] > worst) worst = firing_first[s];
          if (firing_first[s] > limit) begin
            report_error($sformatf("firing %0d: %s first written %0d cycles after release, limit %0d",
                                   firings, sram_name(s), firing_first[s], limit));
          end
        end
      end
    end
  end

  // Print the figure and the verdict
  final begin
    if (firings > 0) begin
      close_firing("the end of the run");
    end
    $display("release: %0d firings, %0d first writes timed, %0d SRAM firings without a write, %0d writes before the first release",
             firings, measured, unwritten, early_writes);
    if (errors > SHOWN_ERRORS) begin
      $display("release: %0d more errors not shown", errors - SHOWN_ERRORS);
    end
    if (measured > 0) begin
      $display("FIGURE release_to_write_cycles %0d", worst);
    end
    if (firings == 0) begin
      $display("release: no firing seen");
      $display("RELEASE CHECK FAIL");
    end else if (measured == 0 || errors > 0) begin
      $display("RELEASE CHECK FAIL");
    end else begin
      $display("RELEASE CHECK PASS");
    end
  end

endmodule
