// Per-class accumulators and the finalization read port
module nre_estimator_stats
  import nre_pkg::*;
#(
  parameter int SQUARE_WIDTH = 2 * JITTER_WIDTH - 1
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               clear,
  input  logic [3:0][NUM_CLASSES-1:0]        class_hit,
  input  logic [3:0][SQUARE_WIDTH-1:0]       pos_save,
  input  logic [3:0][SQUARE_WIDTH-1:0]       pos_carry,
  input  logic [3:0][SQUARE_WIDTH-1:0]       width_save,
  input  logic [3:0][SQUARE_WIDTH-1:0]       width_carry,
  input  logic                               read_valid,
  input  logic [3:0]                         read_pattern,
  input  logic                               read_width,
  output logic                               out_valid,
  output logic [3:0]                         out_pattern,
  output logic                               out_width,
  output logic [SUM_WIDTH-1:0]               out_sum,
  output logic [COUNT_WIDTH-1:0]             out_count
);

  localparam int PAIR_WIDTH = SQUARE_WIDTH + 1;

  // Squares, lane pair sums and class selects
  // Each class takes one addend per lane pair (a square or the pair sum), so
  // four records into one class still cost the accumulator only two addends.
  logic [3:0][SQUARE_WIDTH-1:0]    pos_single;
  logic [3:0][SQUARE_WIDTH-1:0]    width_single;
  logic [1:0][PAIR_WIDTH-1:0]      pos_pair;
  logic [1:0][PAIR_WIDTH-1:0]      width_pair;
  logic [NUM_CLASSES-1:0][1:0]     take_first;
  logic [NUM_CLASSES-1:0][1:0]     take_second;
  logic [NUM_CLASSES-1:0][1:0]     take_both;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    logic [PAIR_WIDTH-1:0] pos_pair_save;
    logic [PAIR_WIDTH-1:0] pos_pair_carry;
    logic [PAIR_WIDTH-1:0] width_pair_save;
    logic [PAIR_WIDTH-1:0] width_pair_carry;

    nre_estimator_compress #(
      .ROWS  (4),
      .WIDTH (PAIR_WIDTH)
    ) u_pos_tree (
      .rows  ({PAIR_WIDTH'(pos_save[2*pair]), PAIR_WIDTH'(pos_carry[2*pair]),
               PAIR_WIDTH'(pos_save[2*pair+1]), PAIR_WIDTH'(pos_carry[2*pair+1])}),
      .save  (pos_pair_save),
      .carry (pos_pair_carry)
    );

    nre_estimator_compress #(
      .ROWS  (4),
      .WIDTH (PAIR_WIDTH)
    ) u_width_tree (
      .rows  ({PAIR_WIDTH'(width_save[2*pair]), PAIR_WIDTH'(width_carry[2*pair]),
               PAIR_WIDTH'(width_save[2*pair+1]), PAIR_WIDTH'(width_carry[2*pair+1])}),
      .save  (width_pair_save),
      .carry (width_pair_carry)
    );

    always_ff @(posedge clk) begin
      pos_pair[pair] <= pos_pair_save + pos_pair_carry;
      width_pair[pair] <= width_pair_save + width_pair_carry;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      pos_single[lane] <= pos_save[lane] + pos_carry[lane];
      width_single[lane] <= width_save[lane] + width_carry[lane];
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_select
    for (genvar pair = 0; pair < 2; pair++) begin : gen_select_pair
      always_ff @(posedge clk) begin
        take_first[c][pair] <= reset_n && class_hit[2*pair][c] && !class_hit[2*pair+1][c];
        take_second[c][pair] <= reset_n && !class_hit[2*pair][c] && class_hit[2*pair+1][c];
        take_both[c][pair] <= reset_n && class_hit[2*pair][c] && class_hit[2*pair+1][c];
      end
    end
  end

  // Class accumulators
  logic [SUM_WIDTH-1:0]   sum_pos [NUM_CLASSES];
  logic [SUM_WIDTH-1:0]   sum_wid [NUM_CLASSES];
  logic [COUNT_WIDTH-1:0] count [NUM_CLASSES];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_class
    nre_estimator_class #(
      .SQUARE_WIDTH (SQUARE_WIDTH),
      .PAIR_WIDTH   (PAIR_WIDTH)
    ) u_class (
      .clk          (clk),
      .clear        (clear),
      .take_first   (take_first[c]),
      .take_second  (take_second[c]),
      .take_both    (take_both[c]),
      .pos_square   (pos_single),
      .width_square (width_single),
      .pos_pair     (pos_pair),
      .width_pair   (width_pair),
      .sum_pos      (sum_pos[c]),
      .sum_wid      (sum_wid[c]),
      .count        (count[c])
    );
  end

  // Read one sum of one pattern's class
  logic [3:0] read_class;

  assign read_class = pattern_class(read_pattern);

  always_ff @(posedge clk) begin
    out_valid <= reset_n && read_valid;
    out_pattern <= read_pattern;
    out_width <= read_width;
    out_sum <= read_width ? sum_wid[read_class] : sum_pos[read_class];
    out_count <= count[read_class];
  end

endmodule
