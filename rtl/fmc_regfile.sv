// Register file
module fmc_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [11:0] status_set,
  input  logic        tx_started,
  input  logic        tx_dropped,
  input  logic        firing_abandoned,
  input  logic        frame_sent,

  output logic        enable,
  output logic [11:0] gate_start,
  output logic [5:0]  gate_blocks,
  output logic [7:0]  step,
  output logic [7:0]  tag,
  output logic [7:0]  deskew_timeout
);

  localparam logic [31:0] ID_VALUE = 32'h464D4301;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_GATE_START = 8'h02;
  localparam logic [7:0] ADDR_GATE_BLOCKS = 8'h03;
  localparam logic [7:0] ADDR_LMS_STEP = 8'h04;
  localparam logic [7:0] ADDR_SETTINGS_TAG = 8'h05;
  localparam logic [7:0] ADDR_DESKEW_TIMEOUT = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h07;
  localparam logic [7:0] ADDR_TX_COUNT = 8'h08;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h09;
  localparam logic [7:0] ADDR_ABANDON_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0B;

  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [1:0]  busy;
  logic        accept;
  logic        accept_write;

  logic [11:0] staged_start;
  logic [5:0]  staged_blocks;
  logic [7:0]  staged_step;
  logic [11:0] status;

  logic [31:0] tx_count;
  logic [31:0] drop_count;
  logic [31:0] abandon_count;
  logic [31:0] frame_count;

  logic [5:0]  commit_blocks;
  logic [31:0] read_value;

  // Register the request at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= reg_req;
      write <= reg_write;
      address <= reg_addr;
      write_data <= reg_wdata;
    end
  end

  // Ignore requests until the acknowledge has gone
  assign accept = request && (busy == 2'd0);
  assign accept_write = accept && write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'd0;
    end else if (accept) begin
      busy <= 2'd2;
    end else if (busy != 2'd0) begin
      busy <= busy - 2'd1;
    end
  end

  // Clamp the block count as it is committed
  always_comb begin
    commit_blocks = staged_blocks;
    if (staged_blocks == 6'd0 || staged_blocks > 6'd32) begin
      commit_blocks = 6'd32;
    end
  end

  // Control, staged and committed settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      staged_start <= 12'd0;
      staged_blocks <= 6'd32;
      staged_step <= 8'd16;
      gate_start <= 12'd0;
      gate_blocks <= 6'd32;
      step <= 8'd16;
      tag <= 8'd0;
      deskew_timeout <= 8'd16;
    end else if (accept_write) begin
      case (address)
        ADDR_CONTROL: enable <= write_data[0];
        ADDR_GATE_START: staged_start <= write_data[11:0];
        ADDR_GATE_BLOCKS: staged_blocks <= write_data[5:0];
        ADDR_LMS_STEP: staged_step <= write_data[7:0];
        ADDR_SETTINGS_TAG: begin
          tag <= write_data[7:0];
          gate_start <= staged_start;
          gate_blocks <= commit_blocks;
          step <= staged_step;
        end
        ADDR_DESKEW_TIMEOUT: deskew_timeout <= write_data[7:0];
        default: ;
      endcase
    end
  end

  // Sticky status, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (accept_write && address == ADDR_STATUS) begin
      status <= (status & ~write_data[11:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  // Saturating event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_count <= '0;
      drop_count <= '0;
      abandon_count <= '0;
      frame_count <= '0;
    end else begin
      if (tx_started && tx_count != '1) begin
        tx_count <= tx_count + 32'd1;
      end
      if (tx_dropped && drop_count != '1) begin
        drop_count <= drop_count + 32'd1;
      end
      if (firing_abandoned && abandon_count != '1) begin
        abandon_count <= abandon_count + 32'd1;
      end
      if (frame_sent && frame_count != '1) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // Select the read value
  always_comb begin
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, enable};
      ADDR_GATE_START: read_value = {20'd0, staged_start};
      ADDR_GATE_BLOCKS: read_value = {26'd0, staged_blocks};
      ADDR_LMS_STEP: read_value = {24'd0, staged_step};
      ADDR_SETTINGS_TAG: read_value = {24'd0, tag};
      ADDR_DESKEW_TIMEOUT: read_value = {24'd0, deskew_timeout};
      ADDR_STATUS: read_value = {20'd0, status};
      ADDR_TX_COUNT: read_value = tx_count;
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_ABANDON_COUNT: read_value = abandon_count;
      ADDR_FRAME_COUNT: read_value = frame_count;
      default: read_value = 32'd0;
    endcase
  end

  // Answer two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= accept;
      reg_rdata <= (accept && !write) ? read_value : 32'd0;
    end
  end

endmodule
