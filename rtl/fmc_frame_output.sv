// Frame output
module fmc_frame_output (
  input  logic             clk,
  input  logic             control_clk,
  input  logic             rst_n,

  input  logic             queue_valid,
  input  logic [1:0]       queue_region,
  input  logic [6:0]       queue_words,
  output logic             queue_pop,
  output logic [3:0][7:0]  read_pointer,

  output logic             read_enable,
  output logic [8:0]       read_address,
  input  logic [63:0]      read_data,

  output logic [63:0]      frame_data,
  output logic             frame_valid,
  output logic             frame_last,
  input  logic             frame_ready,

  output logic             frame_sent,
  output logic             busy
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd2;

  // Six entries cover the five cycles from issuing a slot to getting its
  // credit back, so a word can leave in every cycle.
  localparam int SLICE_DEPTH = 6;

  logic        active;
  logic [1:0]  region;
  logic [6:0]  remaining;

  logic        slot_start;
  logic        slot_header;
  logic        slot_payload;
  logic        slot_trailer;
  logic [1:0]  slot_kind;
  logic [1:0]  read_region;
  logic [7:0]  region_pointer;

  logic        access_valid;
  logic [1:0]  access_kind;
  logic        arrive_valid;
  logic [1:0]  arrive_kind;
  logic        word_valid;
  logic [1:0]  word_kind;
  logic [63:0] word_data;

  logic [31:0] crc;
  logic [31:0] crc_base;
  logic [31:0] crc_next;
  logic [63:0] push_data;
  logic        push_last;

  logic [63:0] slice_data [SLICE_DEPTH];
  logic        slice_last [SLICE_DEPTH];
  logic [2:0]  slice_write;
  logic [2:0]  slice_read;
  logic [2:0]  slice_count;
  logic [2:0]  credits;
  logic        load;
  logic        shift;

  // Start one slot a cycle while the slice has a free entry for it
  assign slot_header = !active && queue_valid && credits != 3'd0;
  assign slot_payload = active && remaining != 7'd0 && credits != 3'd0;
  assign slot_trailer = active && remaining == 7'd0 && credits != 3'd0;
  assign slot_start = slot_header || slot_payload || slot_trailer;
  assign queue_pop = slot_header;
  assign read_region = active ? region : queue_region;
  assign region_pointer = read_pointer[read_region];

  always_comb begin
    slot_kind = KIND_TRAILER;
    if (slot_header) begin
      slot_kind = KIND_HEADER;
    end else if (slot_payload) begin
      slot_kind = KIND_PAYLOAD;
    end
  end

  // Walk through the frame at the head of the completion queue
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      region <= '0;
      remaining <= '0;
    end else if (slot_header) begin
      active <= 1'b1;
      region <= queue_region;
      remaining <= queue_words;
    end else if (slot_payload) begin
      remaining <= remaining - 7'd1;
    end else if (slot_trailer) begin
      active <= 1'b0;
    end
  end

  // Drive the FIFO read port and free each word as it is read
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_pointer <= '0;
    end else if (slot_header || slot_payload) begin
      read_enable <= 1'b1;
      read_address <= {read_region, region_pointer[6:0]};
      read_pointer[read_region] <= region_pointer + 8'd1;
    end else begin
      read_enable <= 1'b0;
    end
  end

  // Follow each slot through the SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_kind <= '0;
      arrive_valid <= 1'b0;
      arrive_kind <= '0;
      word_valid <= 1'b0;
      word_kind <= '0;
    end else begin
      access_valid <= slot_start;
      access_kind <= slot_kind;
      arrive_valid <= access_valid;
      arrive_kind <= access_kind;
      word_valid <= arrive_valid;
      word_kind <= arrive_kind;
    end
  end

  // Register the read data at the SRAM pins. It arrives late in the cycle, so
  // the flop takes it in every cycle without an enable in the path.
  always_ff @(posedge clk) begin
    word_data <= read_data;
  end

  // Run the CRC over header and payload as they leave the FIFO
  assign crc_base = (word_kind == KIND_HEADER) ? 32'hFFFF_FFFF : crc;

  fmc_crc32 u_crc (
    .crc_in  (crc_base),
    .data    (word_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (word_valid && word_kind != KIND_TRAILER) begin
      crc <= crc_next;
    end
  end

  assign push_data = (word_kind == KIND_TRAILER) ? {32'd0, ~crc} : word_data;
  assign push_last = word_kind == KIND_TRAILER;

  // Slice storage
  always_ff @(posedge clk) begin
    if (word_valid) begin
      slice_data[slice_write] <= push_data;
      slice_last[slice_write] <= push_last;
    end
  end

  // Load the output register straight from frame_ready, which arrives late
  assign load = frame_ready || !frame_valid;
  assign shift = load && slice_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_write <= '0;
      slice_read <= '0;
      slice_count <= '0;
      credits <= 3'(SLICE_DEPTH);
    end else begin
      if (word_valid) begin
        slice_write <= (slice_write == 3'(SLICE_DEPTH - 1)) ? 3'd0 : slice_write + 3'd1;
      end
      if (shift) begin
        slice_read <= (slice_read == 3'(SLICE_DEPTH - 1)) ? 3'd0 : slice_read + 3'd1;
      end
      slice_count <= slice_count + 3'(word_valid) - 3'(shift);
      credits <= credits - 3'(slot_start) + 3'(shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_data <= '0;
      frame_last <= 1'b0;
    end else if (load) begin
      frame_valid <= slice_count != 3'd0;
      if (shift) begin
        frame_data <= slice_data[slice_read];
        frame_last <= slice_last[slice_read];
      end
    end
  end

  // Count the trailer one cycle after it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= frame_valid && frame_last && frame_ready;
    end
  end

  assign busy = queue_valid || active || read_enable;

endmodule
