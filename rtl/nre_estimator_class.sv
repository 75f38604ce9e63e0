// Jitter sums and record count of one class.
// Each sum is kept in carry-save form, so a cycle costs two full-adder levels
// and no carry propagation. Once the records stop, the addends are zero and
// every cycle moves the carries up two places, so the sum vector holds the
// binary total after SUM_WIDTH / 2 cycles and the carry vector is zero.
module nre_estimator_class
  import nre_pkg::*;
#(
  parameter int SQUARE_WIDTH = 2 * JITTER_WIDTH - 1,
  parameter int PAIR_WIDTH   = SQUARE_WIDTH + 1
) (
  input  logic                         clk,
  input  logic                         clear,
  input  logic [1:0]                   take_first,
  input  logic [1:0]                   take_second,
  input  logic [1:0]                   take_both,
  input  logic [3:0][SQUARE_WIDTH-1:0] pos_square,
  input  logic [3:0][SQUARE_WIDTH-1:0] width_square,
  input  logic [1:0][PAIR_WIDTH-1:0]   pos_pair,
  input  logic [1:0][PAIR_WIDTH-1:0]   width_pair,
  output logic [SUM_WIDTH-1:0]         sum_pos,
  output logic [SUM_WIDTH-1:0]         sum_wid,
  output logic [COUNT_WIDTH-1:0]       count
);

  typedef struct packed {
    logic [SUM_WIDTH-1:0] save;
    logic [SUM_WIDTH-1:0] carry;
  } redundant_t;

  // Two carry-save levels, one addend each
  function automatic redundant_t accumulate(input redundant_t sum,
                                            input logic [PAIR_WIDTH-1:0] first,
                                            input logic [PAIR_WIDTH-1:0] second);
    logic [SUM_WIDTH-1:0] first_wide;
    logic [SUM_WIDTH-1:0] second_wide;
    logic [SUM_WIDTH-1:0] level_save;
    logic [SUM_WIDTH-1:0] level_carry;
    first_wide = SUM_WIDTH'(first);
    second_wide = SUM_WIDTH'(second);
    level_save = sum.save ^ sum.carry ^ first_wide;
    level_carry = ((sum.save & sum.carry) | (sum.save & first_wide) | (sum.carry & first_wide)) << 1;
    accumulate.save = level_save ^ level_carry ^ second_wide;
    accumulate.carry = ((level_save & level_carry) | (level_save & second_wide) | (level_carry & second_wide)) << 1;
  endfunction

  // Each lane pair adds its first square, its second, or the pair sum
  logic [1:0][PAIR_WIDTH-1:0] pos_addend;
  logic [1:0][PAIR_WIDTH-1:0] width_addend;
  logic [1:0][1:0]            pair_count;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    assign pos_addend[pair] = ({PAIR_WIDTH{take_both[pair]}} & pos_pair[pair])
                            | ({PAIR_WIDTH{take_first[pair]}} & PAIR_WIDTH'(pos_square[2*pair]))
                            | ({PAIR_WIDTH{take_second[pair]}} & PAIR_WIDTH'(pos_square[2*pair+1]));
    assign width_addend[pair] = ({PAIR_WIDTH{take_both[pair]}} & width_pair[pair])
                              | ({PAIR_WIDTH{take_first[pair]}} & PAIR_WIDTH'(width_square[2*pair]))
                              | ({PAIR_WIDTH{take_second[pair]}} & PAIR_WIDTH'(width_square[2*pair+1]));
    assign pair_count[pair] = {take_both[pair], take_first[pair] || take_second[pair]};
  end

  // Accumulators
  redundant_t pos_total;
  redundant_t width_total;

  always_ff @(posedge clk) begin
    if (clear) begin
      pos_total <= '0;
      width_total <= '0;
      count <= '0;
    end else begin
      pos_total <= accumulate(pos_total, pos_addend[0], pos_addend[1]);
      width_total <= accumulate(width_total, width_addend[0], width_addend[1]);
      count <= count + COUNT_WIDTH'(pair_count[0]) + COUNT_WIDTH'(pair_count[1]);
    end
  end

  assign sum_pos = pos_total.save;
  assign sum_wid = width_total.save;

endmodule
