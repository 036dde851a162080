// Sign-sign LMS predictor
module fmc_predictor
  import fmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [STEP_BITS-1:0] start_step,
  input  logic                 run,
  input  logic                 sample_valid,
  input  logic                 sample_pending,
  input  logic [SUM_BITS-1:0]  sample,
  input  logic                 sample_first,
  input  logic                 sample_last,
  input  logic [1:0]           sample_channel,
  output logic                 sample_take,
  output logic                 residual_write,
  output logic [SUM_BITS-1:0]  residual,
  output logic                 residual_first,
  output logic                 residual_last,
  output logic [1:0]           residual_channel
);

  localparam int DELAY = UPDATE_DELAY;
  localparam int HISTORY = UPDATE_DELAY + ORDER;
  localparam int PRODUCT_BITS = SUM_BITS + WEIGHT_FRACTION;
  localparam int PAIRS = (ORDER + 1) / 2;
  localparam int SPLIT = 8;
  localparam int LOW_BITS = WEIGHT_BITS + SPLIT;
  localparam int HIGH_BITS = PRODUCT_BITS - SPLIT;
  localparam logic signed [WEIGHT_BITS-1:0] WEIGHT_ONE = WEIGHT_BITS'(1 << WEIGHT_FRACTION);
  localparam logic signed [WEIGHT_BITS-1:0] WEIGHT_MAX = {1'b0, {(WEIGHT_BITS - 1){1'b1}}};
  localparam logic signed [WEIGHT_BITS-1:0] WEIGHT_MIN = {1'b1, {(WEIGHT_BITS - 1){1'b0}}};

  logic                            advance;
  logic [STEP_BITS-1:0]            step;
  logic [DELAY:0]                  stage_valid;
  logic [DELAY:0]                  stage_first;
  logic [DELAY:0]                  stage_last;
  logic [1:0]                      stage_channel [DELAY+1];
  logic signed [SUM_BITS-1:0]      stage_sample [4];
  logic signed [SUM_BITS-1:0]      history [1:ORDER];
  logic [HISTORY:1]                history_negative;
  logic [HISTORY:1]                history_nonzero;
  logic signed [WEIGHT_BITS-1:0]   weight [1:ORDER];
  logic signed [WEIGHT_BITS-1:0]   next_weight [1:ORDER];
  logic signed [LOW_BITS-1:0]      low_product [1:ORDER];
  logic signed [LOW_BITS-1:0]      high_product [1:ORDER];
  logic [LOW_BITS-1:0]             low_part [1:ORDER];
  logic [HIGH_BITS-1:0]            high_part [1:ORDER];
  logic [PRODUCT_BITS-1:0]         product [1:ORDER];
  logic [PRODUCT_BITS-1:0]         partial [PAIRS];
  logic [PRODUCT_BITS-1:0]         total;
  logic [SUM_BITS-1:0]             prediction;
  logic [SUM_BITS-1:0]             difference;
  logic [SUM_BITS-1:0]             residual_line [DELAY-3];
  logic [DELAY-4:0]                negative_line;
  logic [DELAY-4:0]                nonzero_line;
  logic                            error_negative;
  logic                            error_nonzero;

  // Hold the pipeline within a trace until the next sample is there, so the
  // residual D stages ahead always belongs to the sample D earlier. Bubbles
  // enter only between traces, where nothing reads across them.
  assign advance = run && (sample_valid || !sample_pending);
  assign sample_take = advance && sample_valid;

  // Keep the step for the half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= start_step;
    end
  end

  // Shift the sample tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      for (int s = 0; s <= DELAY; s++) begin
        stage_channel[s] <= 2'd0;
      end
    end else if (start) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[DELAY-1:0], sample_valid};
      stage_first <= {stage_first[DELAY-1:0], sample_first};
      stage_last <= {stage_last[DELAY-1:0], sample_last};
      stage_channel[0] <= sample_channel;
      for (int s = 1; s <= DELAY; s++) begin
        stage_channel[s] <= stage_channel[s-1];
      end
    end
  end

  // Step the weights by old residual and sample signs. The history is cleared
  // at a trace start, so no weight moves before sample D and no residual of
  // the previous trace is used.
  assign error_negative = negative_line[DELAY-4];
  assign error_nonzero = nonzero_line[DELAY-4];

  for (genvar i = 1; i <= ORDER; i++) begin : gen_update
    logic                          step_nonzero;
    logic                          step_negative;
    logic signed [WEIGHT_BITS:0]   raised;
    logic signed [WEIGHT_BITS:0]   lowered;
    logic signed [WEIGHT_BITS-1:0] raised_clamped;
    logic signed [WEIGHT_BITS-1:0] lowered_clamped;

    assign step_nonzero = error_nonzero && history_nonzero[DELAY+i];
    assign step_negative = error_negative ^ history_negative[DELAY+i];

    // Form both steps ahead of the sign
    assign raised = {weight[i][WEIGHT_BITS-1], weight[i]} + (WEIGHT_BITS + 1)'(step);
    assign lowered = {weight[i][WEIGHT_BITS-1], weight[i]} - (WEIGHT_BITS + 1)'(step);
    assign raised_clamped = (raised[WEIGHT_BITS] != raised[WEIGHT_BITS-1]) ? WEIGHT_MAX : raised[WEIGHT_BITS-1:0];
    assign lowered_clamped = (lowered[WEIGHT_BITS] != lowered[WEIGHT_BITS-1]) ? WEIGHT_MIN : lowered[WEIGHT_BITS-1:0];

    assign next_weight[i] = !step_nonzero ? weight[i] :
                            step_negative ? lowered_clamped : raised_clamped;
  end

  // Stage 0: sample, history and weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample[0] <= '0;
      history_negative <= '0;
      history_nonzero <= '0;
      for (int i = 1; i <= ORDER; i++) begin
        history[i] <= '0;
        weight[i] <= '0;
      end
    end else if (sample_take) begin
      stage_sample[0] <= sample;
      if (sample_first) begin
        history_negative <= '0;
        history_nonzero <= '0;
        for (int i = 1; i <= ORDER; i++) begin
          history[i] <= '0;
          weight[i] <= (i == 1) ? WEIGHT_ONE : '0;
        end
      end else begin
        history_negative <= {history_negative[HISTORY-1:1], stage_sample[0][SUM_BITS-1]};
        history_nonzero <= {history_nonzero[HISTORY-1:1], |stage_sample[0]};
        history[1] <= stage_sample[0];
        for (int i = 2; i <= ORDER; i++) begin
          history[i] <= history[i-1];
        end
        for (int i = 1; i <= ORDER; i++) begin
          weight[i] <= next_weight[i];
        end
      end
    end
  end

  // Stage 1: products in two halves of the sample, which halves the
  // multiplier depth. Only the low 28 bits of a product reach the residual.
  for (genvar i = 1; i <= ORDER; i++) begin : gen_product
    assign low_product[i] = weight[i] * $signed({1'b0, history[i][SPLIT-1:0]});
    assign high_product[i] = weight[i] * $signed(history[i][SUM_BITS-1:SPLIT]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample[1] <= '0;
      for (int i = 1; i <= ORDER; i++) begin
        low_part[i] <= '0;
        high_part[i] <= '0;
      end
    end else if (advance) begin
      stage_sample[1] <= stage_sample[0];
      for (int i = 1; i <= ORDER; i++) begin
        low_part[i] <= low_product[i];
        high_part[i] <= high_product[i][HIGH_BITS-1:0];
      end
    end
  end

  // Stage 2: join the halves and add pairs
  for (genvar i = 1; i <= ORDER; i++) begin : gen_join
    assign product[i] = {high_part[i], SPLIT'(0)} + PRODUCT_BITS'(signed'(low_part[i]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample[2] <= '0;
      for (int j = 0; j < PAIRS; j++) begin
        partial[j] <= '0;
      end
    end else if (advance) begin
      stage_sample[2] <= stage_sample[1];
      for (int j = 0; j < PAIRS; j++) begin
        if (2 * j + 2 <= ORDER) begin
          partial[j] <= product[2*j+1] + product[2*j+2];
        end else begin
          partial[j] <= product[2*j+1];
        end
      end
    end
  end

  // Stage 3: sum and drop the weight fraction
  always_comb begin
    total = '0;
    for (int j = 0; j < PAIRS; j++) begin
      total = total + partial[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sample[3] <= '0;
      prediction <= '0;
    end else if (advance) begin
      stage_sample[3] <= stage_sample[2];
      prediction <= total[PRODUCT_BITS-1:WEIGHT_FRACTION];
    end
  end

  // Stage 4 to D: residual and its sign
  assign difference = stage_sample[3] - prediction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_line <= '0;
      nonzero_line <= '0;
      for (int s = 0; s <= DELAY - 4; s++) begin
        residual_line[s] <= '0;
      end
    end else if (advance) begin
      residual_line[0] <= difference;
      negative_line[0] <= difference[SUM_BITS-1];
      nonzero_line[0] <= difference != '0;
      for (int s = 1; s <= DELAY - 4; s++) begin
        residual_line[s] <= residual_line[s-1];
        negative_line[s] <= negative_line[s-1];
        nonzero_line[s] <= nonzero_line[s-1];
      end
    end
  end

  assign residual_write = advance && stage_valid[DELAY];
  assign residual = residual_line[DELAY-4];
  assign residual_first = stage_first[DELAY];
  assign residual_last = stage_last[DELAY];
  assign residual_channel = stage_channel[DELAY];

endmodule
