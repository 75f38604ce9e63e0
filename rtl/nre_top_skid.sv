// Port register with a skid entry in the east strip. Ready towards the control
// block comes from a flop, so the long wire back costs a full cycle, and the
// port still moves one beat a cycle. A pulse marks the last beat of the stream.
module nre_top_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             output_phase,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic             out_first,
  output logic [WIDTH-1:0] out_data,
  output logic             last_sent
);

  logic             skid_clk;
  logic             main_last;
  logic             main_free;
  logic             accept;
  logic             skid_valid;
  logic             skid_first;
  logic             skid_last;
  logic [WIDTH-1:0] skid_data;

  nre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (output_phase | core_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  assign in_ready  = ~skid_valid;
  assign accept    = in_valid & ~skid_valid;
  assign main_free = ~out_valid | out_ready;

  // Main register, which drives the port
  always_ff @(posedge skid_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      main_last <= 1'b0;
      out_data  <= '0;
    end else if (main_free) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_first <= skid_first;
        main_last <= skid_last;
        out_data  <= skid_data;
      end else begin
        out_valid <= accept;
        out_first <= in_first;
        main_last <= in_last;
        out_data  <= in_data;
      end
    end
  end

  // Skid entry, filled when the port stalls
  always_ff @(posedge skid_clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else if (main_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Loaded whenever it is empty, which keeps out_ready off its enable
  always_ff @(posedge skid_clk) begin
    if (!skid_valid) begin
      skid_first <= in_first;
      skid_last  <= in_last;
      skid_data  <= in_data;
    end
  end

  // End of stream
  always_ff @(posedge skid_clk) begin
    if (core_reset) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= out_valid & out_ready & main_last;
    end
  end

endmodule
