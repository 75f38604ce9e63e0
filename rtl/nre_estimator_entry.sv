// Variance, inverse variance and log variance of each pattern.
// The position and width means of the pattern's class arrive in turn, are
// weighted by the pattern's sensitivities and added to the base variance. The
// variance is then normalized to its leading bit, and its top bits index
// recip_table and log2_table.
module nre_estimator_entry
  import nre_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic [BASE_WIDTH-1:0]   base_var,
  input  logic                    in_valid,
  input  logic [3:0]              in_pattern,
  input  logic                    in_width,
  input  logic [MSQ_WIDTH-1:0]    in_msq,
  output logic                    out_valid,
  output logic [3:0]              out_pattern,
  output logic [INVVAR_WIDTH-1:0] out_invvar,
  output logic [LOGVAR_WIDTH-1:0] out_logvar
);

  localparam int SENS_WIDTH     = 5;
  localparam int MSQ_LOW_WIDTH  = 11;
  localparam int MSQ_HIGH_WIDTH = MSQ_WIDTH - MSQ_LOW_WIDTH;
  localparam int WEIGHT_WIDTH   = MSQ_WIDTH + SENS_WIDTH;
  localparam int SPLIT          = 13;
  localparam int LOW_WIDTH      = SPLIT + 2;
  localparam int HIGH_WIDTH     = WEIGHT_WIDTH - SPLIT;
  localparam int MSB_WIDTH      = 5;
  localparam int LOG_WIDTH      = 16;

  // Leading bit position and LOG2_TABLE, each times LOG_SCALE
  function automatic logic [LOG_WIDTH-1:0] scaled_msb(input logic [MSB_WIDTH-1:0] msb);
    scaled_msb = LOG_WIDTH'(LOG_SCALE * 32) * LOG_WIDTH'(msb);
  endfunction

  function automatic logic [LOG_WIDTH-1:0] scaled_log2(input logic [4:0] index);
    scaled_log2 = LOG_WIDTH'(LOG_SCALE) * LOG_WIDTH'(log2_table(index));
  endfunction

  function automatic logic [MSB_WIDTH-1:0] var_msb(input logic [VAR_WIDTH-1:0] value);
    var_msb = '0;
    for (int bit_index = 0; bit_index < VAR_WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        var_msb = MSB_WIDTH'(bit_index);
      end
    end
  endfunction

  // Sensitivity products, in two pieces
  logic [SENS_WIDTH-1:0] sensitivity;

  logic                                 part_valid;
  logic [3:0]                           part_pattern;
  logic                                 part_width;
  logic [SENS_WIDTH+MSQ_LOW_WIDTH-1:0]  part_low;
  logic [SENS_WIDTH+MSQ_HIGH_WIDTH-1:0] part_high;

  assign sensitivity = in_width ? SENS_WIDTH'(wid_sens(in_pattern)) : pos_sens(in_pattern);

  always_ff @(posedge clk) begin
    part_valid <= reset_n && in_valid;
    part_pattern <= in_pattern;
    part_width <= in_width;
    part_low <= sensitivity * in_msq[MSQ_LOW_WIDTH-1:0];
    part_high <= sensitivity * in_msq[MSQ_WIDTH-1:MSQ_LOW_WIDTH];
  end

  logic                    weight_valid;
  logic [3:0]              weight_pattern;
  logic                    weight_width;
  logic [WEIGHT_WIDTH-1:0] weighted;

  always_ff @(posedge clk) begin
    weight_valid <= reset_n && part_valid;
    weight_pattern <= part_pattern;
    weight_width <= part_width;
    weighted <= WEIGHT_WIDTH'(part_low) + (WEIGHT_WIDTH'(part_high) << MSQ_LOW_WIDTH);
  end

  // Noise variance
  // The position term of a pattern always arrives in the cycle before its
  // width term and is held. The sum base * 256 + pos + width is formed in two
  // stages split at bit SPLIT, and its bits from VAR_SHIFT up are the variance.
  logic [WEIGHT_WIDTH-1:0] pos_weighted;

  always_ff @(posedge clk) begin
    if (weight_valid && !weight_width) begin
      pos_weighted <= weighted;
    end
  end

  logic                  sum_valid;
  logic [3:0]            sum_pattern;
  logic [LOW_WIDTH-1:0]  sum_low;
  logic [HIGH_WIDTH-1:0] pos_high;
  logic [HIGH_WIDTH-1:0] wid_high;

  always_ff @(posedge clk) begin
    sum_valid <= reset_n && weight_valid && weight_width;
    sum_pattern <= weight_pattern;
    sum_low <= LOW_WIDTH'(pos_weighted[SPLIT-1:0])
             + LOW_WIDTH'(weighted[SPLIT-1:0])
             + (LOW_WIDTH'(base_var[SPLIT-VAR_SHIFT-1:0]) << VAR_SHIFT);
    pos_high <= pos_weighted[WEIGHT_WIDTH-1:SPLIT];
    wid_high <= weighted[WEIGHT_WIDTH-1:SPLIT];
  end

  logic [HIGH_WIDTH:0]  sum_high;
  logic [VAR_WIDTH-1:0] variance_now;

  logic                 var_valid;
  logic [3:0]           var_pattern;
  logic [VAR_WIDTH-1:0] variance;

  assign sum_high = (HIGH_WIDTH+1)'(pos_high)
                  + (HIGH_WIDTH+1)'(wid_high)
                  + (HIGH_WIDTH+1)'(base_var[BASE_WIDTH-1:SPLIT-VAR_SHIFT])
                  + (HIGH_WIDTH+1)'(sum_low[LOW_WIDTH-1:SPLIT]);
  assign variance_now = VAR_WIDTH'({sum_high, sum_low[SPLIT-1:VAR_SHIFT]});

  always_ff @(posedge clk) begin
    var_valid <= reset_n && sum_valid;
    var_pattern <= sum_pattern;
    variance <= variance_now;
  end

  // Normalize to the leading bit
  logic [MSB_WIDTH-1:0] msb_now;
  logic [VAR_WIDTH-1:0] var_normalized;

  logic                 norm_valid;
  logic [3:0]           norm_pattern;
  logic [MSB_WIDTH-1:0] norm_msb;
  logic [5:0]           recip_index;
  logic [4:0]           log_index;
  logic                 var_small;
  logic                 var_zero;

  assign msb_now = var_msb(variance);
  assign var_normalized = variance << (MSB_WIDTH'(VAR_WIDTH - 1) - msb_now);

  always_ff @(posedge clk) begin
    norm_valid <= reset_n && var_valid;
    norm_pattern <= var_pattern;
    norm_msb <= msb_now;
    recip_index <= var_normalized[VAR_WIDTH-2:VAR_WIDTH-7];
    log_index <= var_normalized[VAR_WIDTH-2:VAR_WIDTH-6];
    var_small <= (variance < VAR_WIDTH'(32));
    var_zero <= (variance == '0);
  end

  // Table lookups
  // Neither result can pass 4095 (the table tops out at 4064 and the shift
  // only divides, and the log product peaks at 801), so no clamp is built.
  logic [INVVAR_WIDTH-1:0] recip_shifted;
  logic [LOG_WIDTH-1:0]    log_product;

  assign recip_shifted = recip_table(recip_index) >> (norm_msb - MSB_WIDTH'(5));
  assign log_product = scaled_msb(norm_msb) + scaled_log2(log_index);

  always_ff @(posedge clk) begin
    out_valid <= reset_n && norm_valid;
    out_pattern <= norm_pattern;
    out_invvar <= var_small ? '1 : recip_shifted;
    out_logvar <= var_zero ? '0 : LOGVAR_WIDTH'(log_product >> LOG_SHIFT);
  end

endmodule
