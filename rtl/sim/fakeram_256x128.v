// Simulation model of the fakeram_256x128 macro, written from its LEF pins
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  // A read in a write cycle returns the old word, in the same order as the
  // kit's model. The output is unknown after a cycle with ce_in low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
