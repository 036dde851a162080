// Frame merger
module fmc_merger
  import fmc_pkg::*;
(
  input  logic              clk,
  input  logic              control_clk,
  input  logic              rst_n,

  input  logic [3:0]        grp_valid,
  input  logic [3:0][63:0]  grp_data,
  input  logic [3:0]        grp_last,
  input  logic [3:0][1:0]   grp_chan,
  input  logic [3:0][1:0]   grp_seg,
  input  logic [3:0][12:0]  grp_bits,
  input  logic [3:0][4:0]   grp_firings,
  input  logic [3:0][3:0]   grp_flags,
  input  logic [3:0][3:0]   grp_tx,
  input  logic [3:0][15:0]  grp_seq,
  input  logic [3:0][7:0]   grp_tag,
  output logic [3:0]        grp_ready,

  input  logic [3:0][7:0]   read_pointer,
  input  logic              queue_pop,
  output logic              queue_valid,
  output logic [1:0]        queue_region,
  output logic [6:0]        queue_words,

  output logic              write_enable,
  output logic [8:0]        write_address,
  output logic [63:0]       write_data,

  output logic              busy
);

  localparam int SIDE_BITS = 54;
  localparam int ENTRY_BITS = 64 + 1 + SIDE_BITS;
  localparam int QUEUE_DEPTH = 8;

  logic [3:0]                 not_empty;
  logic [3:0][ENTRY_BITS-1:0] head;
  logic [3:0][63:0]           head_data;
  logic [3:0]                 head_last;
  logic [3:0][SIDE_BITS-1:0]  head_side;
  logic [3:0]                 pop;

  logic [3:0][6:0] payload_offset;
  logic [3:0][6:0] slot_offset;
  logic [3:0][6:0] frame_words;
  logic [3:0][7:0] used;
  logic [1:0]      last_grant;

  logic            header_pending;
  logic [8:0]      header_address;
  logic [63:0]     header_word;
  logic [1:0]      header_region;
  logic [6:0]      header_words;
  logic            header_write;
  logic [1:0]      complete_region;
  logic [6:0]      complete_words;

  logic [1:0]      queue_region_store [QUEUE_DEPTH];
  logic [6:0]      queue_words_store [QUEUE_DEPTH];
  logic [3:0]      queue_write_pointer;
  logic [3:0]      queue_read_pointer;
  logic [3:0]      reserved;
  logic            queue_push;

  logic [3:0]      room;
  logic [3:0]      eligible;
  logic            reserve_ready;
  logic            found;
  logic            pick;
  logic [1:0]      grant;
  logic [1:0]      candidate;

  logic            take_last;
  logic [SIDE_BITS-1:0] side;
  logic [63:0]     formed_header;

  // Input buffers
  for (genvar k = 0; k < 4; k++) begin : g_stream
    fmc_stream_buffer #(
      .WIDTH (ENTRY_BITS)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (grp_valid[k]),
      .push_entry ({grp_data[k], grp_last[k], grp_tx[k], grp_chan[k], grp_seq[k], grp_tag[k],
                    grp_seg[k], grp_firings[k], grp_flags[k], grp_bits[k]}),
      .pop        (pop[k]),
      .not_empty  (not_empty[k]),
      .head       (head[k])
    );

    assign head_data[k] = head[k][ENTRY_BITS-1 -: 64];
    assign head_last[k] = head[k][SIDE_BITS];
    assign head_side[k] = head[k][SIDE_BITS-1:0];
  end

  // Regions, each advanced only by its own stream
  for (genvar k = 0; k < 4; k++) begin : g_region
    logic [7:0] write_pointer;
    logic       frame_open;
    logic [6:0] header_slot;
    logic [6:0] word_count;

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        frame_open <= 1'b0;
        header_slot <= '0;
        word_count <= '0;
      end else if (pop[k]) begin
        write_pointer <= write_pointer + (frame_open ? 8'd1 : 8'd2);
        frame_open <= !head_last[k];
        header_slot <= slot_offset[k];
        word_count <= frame_words[k];
      end
    end

    // Place the word behind the reserved header slot
    assign payload_offset[k] = frame_open ? write_pointer[6:0] : write_pointer[6:0] + 7'd1;
    assign slot_offset[k] = frame_open ? header_slot : write_pointer[6:0];
    assign frame_words[k] = frame_open ? word_count + 7'd1 : 7'd1;
    assign used[k] = write_pointer - read_pointer[k];
  end

  // Register the room of each region. The flag is one cycle late, so it
  // leaves space for two picks of up to two words each (header slot and
  // payload word).
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        room[k] <= used[k] <= 8'(REGION_WORDS - 4);
      end
    end
  end

  // Find the streams that can move a word
  assign reserve_ready = reserved < 4'(QUEUE_DEPTH);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = not_empty[k] && room[k] && (!head_last[k] || reserve_ready);
    end
  end

  // Grant round robin, starting after the last stream served
  always_comb begin
    found = 1'b0;
    grant = last_grant;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_grant + 2'(offset);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        grant = candidate;
      end
    end
  end

  // Give the write port to a pending header first
  assign pick = found && !header_pending;

  always_comb begin
    pop = '0;
    if (pick) begin
      pop[grant] = 1'b1;
    end
  end

  // Return one credit for every word that leaves a buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grp_ready <= '0;
    end else begin
      grp_ready <= pop;
    end
  end

  // Build the header from the side-band of the last word
  assign take_last = |(pop & head_last);
  assign side = head_side[grant];
  assign formed_header = {FRAME_SYNC, side[53:50], grant, side[49:48], side[47:0]};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (pick) begin
      last_grant <= grant;
    end
  end

  // Hold the header for the write port. These load in every cycle and are
  // used only in the cycle after a last word was taken.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_address <= '0;
      header_word <= '0;
      header_region <= '0;
      header_words <= '0;
    end else begin
      header_pending <= take_last;
      header_address <= {grant, slot_offset[grant]};
      header_word <= formed_header;
      header_region <= grant;
      header_words <= frame_words[grant];
    end
  end

  // Drive the FIFO write port, with the header ahead of any payload word
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      header_write <= 1'b0;
      complete_region <= '0;
      complete_words <= '0;
    end else if (header_pending) begin
      write_enable <= 1'b1;
      write_address <= header_address;
      write_data <= header_word;
      header_write <= 1'b1;
      complete_region <= header_region;
      complete_words <= header_words;
    end else if (pick) begin
      write_enable <= 1'b1;
      write_address <= {grant, payload_offset[grant]};
      write_data <= head_data[grant];
      header_write <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      header_write <= 1'b0;
    end
  end

  // Mark the frame complete in the cycle after its header write, so that a
  // read of the header never meets its write.
  assign queue_push = write_enable && header_write;

  always_ff @(posedge control_clk) begin
    if (queue_push) begin
      queue_region_store[queue_write_pointer[2:0]] <= complete_region;
      queue_words_store[queue_write_pointer[2:0]] <= complete_words;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
    end
  end

  assign queue_valid = queue_write_pointer != queue_read_pointer;
  assign queue_region = queue_region_store[queue_read_pointer[2:0]];
  assign queue_words = queue_words_store[queue_read_pointer[2:0]];

  // Reserve a queue entry when a last word is taken
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      case ({take_last, queue_pop})
        2'b10: reserved <= reserved + 4'd1;
        2'b01: reserved <= reserved - 4'd1;
        default: ;
      endcase
    end
  end

  // Keep the control clock running while any word or header is under way
  assign busy = (|not_empty) || header_pending || write_enable;

endmodule
