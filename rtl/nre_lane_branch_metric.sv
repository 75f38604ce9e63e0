// Branch metrics of the 16 trellis patterns, one sample a cycle.
// Each pattern forms ((y - ideal)^2 * invvar >> 11) + logvar in three stages:
// the square of the error magnitude, its product with the low half of invvar,
// then the product with the high half added to the first with logvar.
module nre_lane_branch_metric
  import nre_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic [15:0][ENTRY_WIDTH-1:0] table_entry,

  input  logic                         sample_valid,
  input  logic                         sample_last,
  input  logic [7:0]                   sample,

  output logic                         metric_valid,
  output logic                         metric_last,
  output logic [7:0]                   metric_sample,
  output logic [15:0][BM_WIDTH-1:0]    metric
);

  localparam int SQUARE_WIDTH = 16;
  localparam int HALF_WIDTH = INVVAR_WIDTH / 2;
  localparam int LOW_WIDTH = SQUARE_WIDTH;
  localparam int SUM_SHIFT = BM_SHIFT - HALF_WIDTH;
  localparam int HIGH_SUM_WIDTH = SQUARE_WIDTH + HALF_WIDTH + 1;

  logic [2:1]      stage_valid;
  logic [2:1]      stage_last;
  logic [2:1][7:0] stage_sample;

  logic [15:0][SQUARE_WIDTH-1:0] square;
  logic [15:0][SQUARE_WIDTH-1:0] square_delayed;
  logic [15:0][LOW_WIDTH-1:0]    product_low;

  // Valid, last and sample along the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_last <= '0;
      metric_valid <= 1'b0;
      metric_last <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1], sample_valid};
      stage_last <= {stage_last[1], sample_last};
      metric_valid <= stage_valid[2];
      metric_last <= stage_last[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_sample <= {stage_sample[1], sample};
    metric_sample <= stage_sample[2];
  end

  for (genvar p = 0; p < 16; p++) begin : g_pattern
    logic signed [IDEAL_WIDTH:0]     sample_extended;
    logic signed [IDEAL_WIDTH:0]     ideal_extended;
    logic signed [IDEAL_WIDTH:0]     error;
    logic [7:0]                      magnitude;
    logic [SQUARE_WIDTH-1:0]         square_sum;
    logic [INVVAR_WIDTH-1:0]         invvar;
    logic [LOGVAR_WIDTH-1:0]         logvar;
    logic [LOW_WIDTH+HALF_WIDTH-1:0] low_product;
    logic [HIGH_SUM_WIDTH-1:0]       high_sum;

    assign sample_extended = {sample[7], sample};
    assign ideal_extended = {table_entry[p][31], table_entry[p][31:24]};
    assign invvar = table_entry[p][23:12];
    assign logvar = table_entry[p][11:0];

    // Error magnitude, at most 255
    assign error = sample_extended - ideal_extended;
    assign magnitude = error[IDEAL_WIDTH] ? 8'(-error) : 8'(error);

    // Square from the diagonal bits and the doubled cross products, which
    // needs about half the partial products of a general multiplier
    always_comb begin
      square_sum = '0;
      for (int i = 0; i < 8; i++) begin
        square_sum = square_sum + (SQUARE_WIDTH'(magnitude[i]) << (2 * i));
        for (int j = i + 1; j < 8; j++) begin
          square_sum = square_sum + (SQUARE_WIDTH'(magnitude[i] & magnitude[j]) << (i + j + 1));
        end
      end
    end

    always_ff @(posedge clk) begin
      square[p] <= square_sum;
    end

    // Low half. No other term of the sum reaches its bottom HALF_WIDTH bits,
    // so they can never carry into the result and are dropped.
    assign low_product = (LOW_WIDTH + HALF_WIDTH)'(square[p]) * (LOW_WIDTH + HALF_WIDTH)'(invvar[HALF_WIDTH-1:0]);

    always_ff @(posedge clk) begin
      product_low[p] <= low_product[HALF_WIDTH +: LOW_WIDTH];
      square_delayed[p] <= square[p];
    end

    // High half, with logvar placed above the shift
    assign high_sum = HIGH_SUM_WIDTH'(square_delayed[p]) * HIGH_SUM_WIDTH'(invvar[INVVAR_WIDTH-1:HALF_WIDTH]) + HIGH_SUM_WIDTH'(product_low[p]) + (HIGH_SUM_WIDTH'(logvar) << SUM_SHIFT);

    always_ff @(posedge clk) begin
      metric[p] <= high_sum[SUM_SHIFT +: BM_WIDTH];
    end
  end

endmodule
