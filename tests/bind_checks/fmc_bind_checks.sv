// Bound reset and clock gate checks
`timescale 1ns / 1ps

package fmc_bind_checks_pkg;

  localparam int SRAMS = 18;
  localparam int GROUPS = 4;
  localparam int REST_WINDOW = 200;

  int srams_found = 0;
  longint reset_edges = 0;
  longint checked_edges = 0;
  bit failed = 1'b0;

  realtime reset_change_time = -1.0;

  longint core_cycles = 0;
  int gates_found [GROUPS] = '{default: 0};
  int stray_gates = 0;
  longint gate_edges [GROUPS][$];

  // Print the failure once and stop the run
  function automatic void fail_now(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  // Print a failure found after the run has stopped
  function automatic void fail_at_end(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
    end
  endfunction

  // Give the level of core_rst_n just before a time step that has ended
  // A change inside the step itself means the old level was the other one.
  function automatic logic reset_before(input realtime at);
    if (reset_change_time < at) return fmc_top_tb.core_rst_n;
    return !fmc_top_tb.core_rst_n;
  endfunction

endpackage

// SRAM enables while the core reset is low
module fmc_sram_reset_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN,
  input logic A_WEN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_REN,
  input logic B_WEN
);

  import fmc_bind_checks_pkg::*;

  string path;

  initial begin
    path = $sformatf("%m");
    srams_found++;
  end

  // Judge one port's edge once its time step has ended
  // The decision waits 1 ps, so a core_rst_n fall in the edge's own step is
  // seen as such whatever order the processes ran in.
  task automatic judge_edge(input string port, input logic [2:0] enables, input realtime at,
                            input logic test_mode);
    #1ps;
    if (reset_before(at) !== 1'b0) return;
    reset_edges++;
    if (test_mode !== 1'b0) return;
    checked_edges++;
    if (enables !== 3'b000) begin
      fail_now($sformatf("%s: port %s enabled at its clock edge at %0.3f ns while core_rst_n is low (%s_MEN %s_REN %s_WEN = %b)",
                         path, port, at, port, port, port, enables));
    end
  endtask

  // Sample each port at its rising edge
  // Edges with core_rst_n high since an earlier step are skipped at once.
  always @(posedge A_CLK) begin
    if (!fmc_top_tb.core_rst_n || reset_change_time >= $realtime) begin
      judge_edge("A", {A_MEN, A_REN, A_WEN}, $realtime, fmc_top_tb.test_mode);
    end
  end

  always @(posedge B_CLK) begin
    if (!fmc_top_tb.core_rst_n || reset_change_time >= $realtime) begin
      judge_edge("B", {B_MEN, B_REN, B_WEN}, $realtime, fmc_top_tb.test_mode);
    end
  end

endmodule

// Compressor clock gate activity
module fmc_gate_rest_check (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);

  import fmc_bind_checks_pkg::*;

  int group = -1;

  // Place the gate from its own instance path
  // The flat netlist keeps the path as one escaped name, so substrings are matched.
  initial begin
    string path;
    path = $sformatf("%m");
    if (has_text(path, "u_compressor.u_clock_gate")) begin
      for (int k = 0; k < GROUPS; k++) begin
        if (has_text(path, $sformatf("u_group%0d.", k))) group = k;
      end
      if (group < 0) begin
        stray_gates++;
        $display("bind checks: compressor clock gate outside a group, %s", path);
      end else begin
        gates_found[group]++;
      end
    end
  end

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Keep the recent functional edges
  always @(posedge GCLK) begin
    if (group >= 0 && fmc_top_tb.core_rst_n && !fmc_top_tb.test_mode) begin
      gate_edges[group].push_back(core_cycles);
      while (gate_edges[group][0] < core_cycles - REST_WINDOW) void'(gate_edges[group].pop_front());
    end
  end

endmodule

// Counts and end of run checks
module fmc_bind_summary;

  import fmc_bind_checks_pkg::*;

  always @(fmc_top_tb.core_rst_n) reset_change_time = $realtime;

  always @(posedge fmc_top_tb.core_clk) core_cycles++;

  // Report and judge at the end
  // The bench prints its pass line before the final blocks run, so the line
  // is printed again after the counts to stay the last one. The bench only
  // counts as passed when it stopped on its own after the quiet period.
  final begin
    string reason;
    int gates;
    bit bench_passed;

    reason = "";
    bench_passed = fmc_top_tb.stopped && (fmc_top_tb.quiet_cycles >= 300);
    $display("bind checks: %0d SRAMs, %0d port edges checked with core_rst_n low and test_mode low, %0d with core_rst_n low",
             srams_found, checked_edges, reset_edges);
    if (srams_found < SRAMS) begin
      reason = $sformatf("%0d SRAMs found, %0d expected", srams_found, SRAMS);
    end else if (reset_edges > 0 && checked_edges == 0) begin
      reason = "core_rst_n was low at SRAM clock edges but none was checked";
    end

    // Compressor gates at rest
    gates = 0;
    for (int k = 0; k < GROUPS; k++) begin
      int recent;
      recent = 0;
      foreach (gate_edges[k][i]) begin
        if (gate_edges[k][i] > core_cycles - REST_WINDOW) recent++;
      end
      gates += gates_found[k];
      if (!bench_passed) continue;
      $display("bind checks: u_group%0d compressor gate, %0d found, %0d GCLK edges in the last %0d core_clk cycles",
               k, gates_found[k], recent, REST_WINDOW);
      if (reason == "" && recent > 0) begin
        reason = $sformatf("u_group%0d compressor clock ran %0d times in the last %0d core_clk cycles of an idle end",
                           k, recent, REST_WINDOW);
      end
    end
    if (!bench_passed) begin
      $display("bind checks: the bench did not reach its idle end, the compressor gates were not checked");
    end
    if (reason == "" && (gates < GROUPS || stray_gates > 0)) begin
      reason = $sformatf("%0d compressor clock gates placed in groups, %0d expected", gates, GROUPS);
    end

    if (reason != "") begin
      fail_at_end(reason);
    end else if (bench_passed && !failed) begin
      $display("BENCH PASS");
    end
  end

endmodule

// Attach to kit cells and macros only
// A flattened netlist keeps no other names, so the checks also run on one.
bind RM_IHPSG13_2P_1024x32_c2_bm_bist fmc_sram_reset_check u_reset_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN),
  .A_WEN (A_WEN),
  .B_CLK (B_CLK),
  .B_MEN (B_MEN),
  .B_REN (B_REN),
  .B_WEN (B_WEN)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist fmc_sram_reset_check u_reset_check (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN),
  .A_WEN (A_WEN),
  .B_CLK (B_CLK),
  .B_MEN (B_MEN),
  .B_REN (B_REN),
  .B_WEN (B_WEN)
);

bind sg13g2_slgcp_1 fmc_gate_rest_check u_rest_check (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);

bind fmc_top_tb fmc_bind_summary u_bind_summary ();
