// Mean squared jitter of one class sum, one sum a cycle.
// The count is normalized to pick a reciprocal from recip_table, the 36-bit
// sum is multiplied by it into carry-save form, the two vectors are added in
// two halves, and the product is shifted down by 12 plus the count's leading
// bit position.
module nre_estimator_mean
  import nre_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   in_valid,
  input  logic [3:0]             in_pattern,
  input  logic                   in_width,
  input  logic [SUM_WIDTH-1:0]   in_sum,
  input  logic [COUNT_WIDTH-1:0] in_count,
  output logic                   out_valid,
  output logic [3:0]             out_pattern,
  output logic                   out_width,
  output logic [MSQ_WIDTH-1:0]   out_msq
);

  localparam int RECIP_WIDTH   = 12;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + RECIP_WIDTH;
  localparam int HALF_WIDTH    = PRODUCT_WIDTH / 2;
  localparam int RECIP_SHIFT   = 12;

  function automatic logic [3:0] count_msb(input logic [COUNT_WIDTH-1:0] value);
    count_msb = '0;
    for (int bit_index = 0; bit_index < COUNT_WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        count_msb = 4'(bit_index);
      end
    end
  endfunction

  // Count normalization and reciprocal
  logic [3:0]             msb_now;
  logic [COUNT_WIDTH-1:0] count_normalized;
  logic [5:0]             recip_index;

  logic                   norm_valid;
  logic [3:0]             norm_pattern;
  logic                   norm_width;
  logic [SUM_WIDTH-1:0]   norm_sum;
  logic [RECIP_WIDTH-1:0] norm_recip;
  logic [3:0]             norm_msb;
  logic                   norm_empty;

  assign msb_now = count_msb(in_count);
  assign count_normalized = in_count << (4'd15 - msb_now);
  assign recip_index = count_normalized[14:9];

  always_ff @(posedge clk) begin
    norm_valid <= reset_n && in_valid;
    norm_pattern <= in_pattern;
    norm_width <= in_width;
    norm_sum <= in_sum;
    norm_recip <= recip_table(recip_index);
    norm_msb <= msb_now;
    norm_empty <= (in_count == '0);
  end

  // Product in carry-save form
  logic [RECIP_WIDTH-1:0][PRODUCT_WIDTH-1:0] product_rows;
  logic [PRODUCT_WIDTH-1:0]                  tree_save;
  logic [PRODUCT_WIDTH-1:0]                  tree_carry;

  for (genvar row = 0; row < RECIP_WIDTH; row++) begin : gen_row
    assign product_rows[row] = {PRODUCT_WIDTH{norm_recip[row]}} & (PRODUCT_WIDTH'(norm_sum) << row);
  end

  nre_estimator_compress #(
    .ROWS  (RECIP_WIDTH),
    .WIDTH (PRODUCT_WIDTH)
  ) u_product_tree (
    .rows  (product_rows),
    .save  (tree_save),
    .carry (tree_carry)
  );

  logic                     tree_valid;
  logic [3:0]               tree_pattern;
  logic                     tree_width;
  logic [3:0]               tree_msb;
  logic                     tree_empty;
  logic [PRODUCT_WIDTH-1:0] product_save;
  logic [PRODUCT_WIDTH-1:0] product_carry;

  always_ff @(posedge clk) begin
    tree_valid <= reset_n && norm_valid;
    tree_pattern <= norm_pattern;
    tree_width <= norm_width;
    tree_msb <= norm_msb;
    tree_empty <= norm_empty;
    product_save <= tree_save;
    product_carry <= tree_carry;
  end

  // Lower half of the final add
  logic                  low_valid;
  logic [3:0]            low_pattern;
  logic                  low_width;
  logic [3:0]            low_msb;
  logic                  low_empty;
  logic [HALF_WIDTH:0]   product_low;
  logic [HALF_WIDTH-1:0] high_save;
  logic [HALF_WIDTH-1:0] high_carry;

  always_ff @(posedge clk) begin
    low_valid <= reset_n && tree_valid;
    low_pattern <= tree_pattern;
    low_width <= tree_width;
    low_msb <= tree_msb;
    low_empty <= tree_empty;
    product_low <= (HALF_WIDTH+1)'(product_save[HALF_WIDTH-1:0]) + (HALF_WIDTH+1)'(product_carry[HALF_WIDTH-1:0]);
    high_save <= product_save[PRODUCT_WIDTH-1:HALF_WIDTH];
    high_carry <= product_carry[PRODUCT_WIDTH-1:HALF_WIDTH];
  end

  // Upper half of the final add
  logic                     add_valid;
  logic [3:0]               add_pattern;
  logic                     add_width;
  logic [3:0]               add_msb;
  logic                     add_empty;
  logic [PRODUCT_WIDTH-1:0] product;

  always_ff @(posedge clk) begin
    add_valid <= reset_n && low_valid;
    add_pattern <= low_pattern;
    add_width <= low_width;
    add_msb <= low_msb;
    add_empty <= low_empty;
    product[HALF_WIDTH-1:0] <= product_low[HALF_WIDTH-1:0];
    product[PRODUCT_WIDTH-1:HALF_WIDTH] <= high_save + high_carry + HALF_WIDTH'(product_low[HALF_WIDTH]);
  end

  // Scale
  logic [PRODUCT_WIDTH-1:0] scaled;

  assign scaled = (product >> RECIP_SHIFT) >> add_msb;

  always_ff @(posedge clk) begin
    out_valid <= reset_n && add_valid;
    out_pattern <= add_pattern;
    out_width <= add_width;
    out_msq <= add_empty ? '0 : scaled[MSQ_WIDTH-1:0];
  end

endmodule
