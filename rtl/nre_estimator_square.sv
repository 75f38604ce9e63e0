// Squared jitter, in carry-save form, and class decode of one lane's record
module nre_estimator_square
  import nre_pkg::*;
#(
  parameter int SQUARE_WIDTH = 2 * JITTER_WIDTH - 1
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    rec_valid,
  input  logic [3:0]              rec_class,
  input  logic [JITTER_WIDTH-1:0] rec_pos,
  input  logic [JITTER_WIDTH-1:0] rec_width,
  output logic [NUM_CLASSES-1:0]  class_hit,
  output logic [SQUARE_WIDTH-1:0] pos_save,
  output logic [SQUARE_WIDTH-1:0] pos_carry,
  output logic [SQUARE_WIDTH-1:0] width_save,
  output logic [SQUARE_WIDTH-1:0] width_carry
);

  localparam int MAGNITUDE_WIDTH = JITTER_WIDTH - 1;
  localparam int ROWS            = MAGNITUDE_WIDTH + 1;

  // A negative value is squared through its ones' complement m, as m*m + 2m + 1.
  // The m*m rows are folded so that each cross product m[i]*m[j] appears once.
  function automatic logic [ROWS-1:0][SQUARE_WIDTH-1:0] square_rows(input logic [JITTER_WIDTH-1:0] value);
    logic                       negative;
    logic [MAGNITUDE_WIDTH-1:0] magnitude;
    logic [SQUARE_WIDTH-1:0]    row;
    negative = value[JITTER_WIDTH-1];
    magnitude = negative ? ~value[MAGNITUDE_WIDTH-1:0] : value[MAGNITUDE_WIDTH-1:0];
    for (int i = 0; i < MAGNITUDE_WIDTH; i++) begin
      row = SQUARE_WIDTH'({magnitude >> (i + 1), 2'b01}) << (2 * i);
      square_rows[i] = {SQUARE_WIDTH{magnitude[i]}} & row;
    end
    square_rows[MAGNITUDE_WIDTH] = {SQUARE_WIDTH{negative}} & SQUARE_WIDTH'({magnitude, 1'b1});
  endfunction

  logic [SQUARE_WIDTH-1:0] pos_save_now;
  logic [SQUARE_WIDTH-1:0] pos_carry_now;
  logic [SQUARE_WIDTH-1:0] width_save_now;
  logic [SQUARE_WIDTH-1:0] width_carry_now;

  nre_estimator_compress #(
    .ROWS  (ROWS),
    .WIDTH (SQUARE_WIDTH)
  ) u_pos_tree (
    .rows  (square_rows(rec_pos)),
    .save  (pos_save_now),
    .carry (pos_carry_now)
  );

  nre_estimator_compress #(
    .ROWS  (ROWS),
    .WIDTH (SQUARE_WIDTH)
  ) u_width_tree (
    .rows  (square_rows(rec_width)),
    .save  (width_save_now),
    .carry (width_carry_now)
  );

  // Lanes send the raw class, folded here to the classes kept
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_hit[c] <= reset_n && rec_valid && (fold_class(rec_class) == 4'(c));
    end
  end

  always_ff @(posedge clk) begin
    pos_save <= pos_save_now;
    pos_carry <= pos_carry_now;
    width_save <= width_save_now;
    width_carry <= width_carry_now;
  end

endmodule
