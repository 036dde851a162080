// Merger buffer and queue reads after a top reset
module fresh_merger (
  input  logic             global_clk,
  input  logic             rst_n,
  input  logic             control_enable,
  input  logic             test_enable,
  input  logic [3:0]       grp_valid,
  input  logic [3:0][63:0] grp_data,
  input  logic [3:0]       grp_last,
  input  logic [3:0][1:0]  grp_chan,
  input  logic [3:0][1:0]  grp_seg,
  input  logic [3:0][12:0] grp_bits,
  input  logic [3:0][4:0]  grp_firings,
  input  logic [3:0][3:0]  grp_flags,
  input  logic [3:0][3:0]  grp_tx,
  input  logic [3:0][15:0] grp_seq,
  input  logic [3:0][7:0]  grp_tag,
  input  logic [3:0][7:0]  read_pointer,
  input  logic             queue_pop
);

  logic       clk = 1'b0;
  logic       started = 1'b0;
  logic       control_clk;
  logic [7:0] queue_written;

  // Core clock, one edge per step
  always_ff @(posedge global_clk) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // Gated control clock with any enable
  gold_fmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  gold_fmc_merger dut (
    .clk, .control_clk, .rst_n, .grp_valid, .grp_data, .grp_last, .grp_chan, .grp_seg, .grp_bits,
    .grp_firings, .grp_flags, .grp_tx, .grp_seq, .grp_tag, .read_pointer, .queue_pop,
    .grp_ready     (),
    .queue_valid   (),
    .queue_region  (),
    .queue_words   (),
    .write_enable  (),
    .write_address (),
    .write_data    (),
    .busy          ()
  );

  // Start in reset, and pop a completed frame only while one is queued, as
  // the frame output does (queue_pop = slot_header)
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (queue_pop) begin
      assume (dut.queue_valid);
    end
  end

  // Mark every completion queue entry written since the reset, and check the
  // head whenever the queue shows a frame
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_written <= '0;
    end else if (dut.queue_push) begin
      queue_written[dut.queue_write_pointer[2:0]] <= 1'b1;
    end
  end

  always_comb begin
    if (started && rst_n && dut.queue_valid) begin
      assert (queue_written[dut.queue_read_pointer[2:0]]);
    end
  end

  // Mark every buffer entry written since the reset, and check the head
  // whenever the buffer shows a word
  for (genvar k = 0; k < 4; k++) begin : g_stream
    logic [3:0] written;
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic       not_empty;

    assign write_pointer = dut.g_stream[k].u_buffer.write_pointer;
    assign read_pointer = dut.g_stream[k].u_buffer.read_pointer;
    assign not_empty = dut.g_stream[k].u_buffer.not_empty;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
      end else if (grp_valid[k]) begin
        written[write_pointer[1:0]] <= 1'b1;
      end
    end

    always_comb begin
      if (started && rst_n && not_empty) begin
        assert (written[read_pointer[1:0]]);
      end
    end

    always_comb begin
      cover (started && rst_n && dut.pop[k] && dut.head_last[k]);
    end
  end

endmodule
