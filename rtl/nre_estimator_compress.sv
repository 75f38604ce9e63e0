// Carry-save adder tree that reduces ROWS addends to a save and a carry vector
module nre_estimator_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           save,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    rows_after = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  function automatic int level_count();
    level_count = 0;
    while (rows_after(level_count) > 2) begin
      level_count++;
    end
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : gen_input
    assign tree[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third = tree[level][3*group+2];
      assign tree[level+1][2*group] = first ^ second ^ third;
      assign tree[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : gen_pass
      assign tree[level+1][rest - GROUPS] = tree[level][rest];
    end

    for (genvar unused = COUNT - GROUPS; unused < ROWS; unused++) begin : gen_unused
      assign tree[level+1][unused] = '0;
    end
  end

  if (LEVELS == 0 && ROWS == 1) begin : gen_single
    assign save = tree[0][0];
    assign carry = '0;
  end else begin : gen_pair
    assign save = tree[LEVELS][0];
    assign carry = tree[LEVELS][1];
  end

endmodule
