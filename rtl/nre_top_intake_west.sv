// Sample port register in the west strip. Ready comes from a flop, beats before
// smp_first are taken and dropped, and ready falls after the last counted beat.
// The control block never stalls the intake, so one register stage is enough
// for one beat a cycle.
module nre_top_intake_west (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_rst_n_async,
  input  logic        scan_en,
  input  logic        intake_phase,
  input  logic        intake_open,
  input  logic [12:0] intake_beats,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [63:0] smp_data,
  output logic        beat_valid,
  output logic [63:0] beat_data
);

  logic        intake_clk;
  logic        ready_q;
  logic        seen_first;
  logic [12:0] beats_left;
  logic        counted;

  nre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (intake_phase | core_reset),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  assign counted = smp_valid & ready_q & (seen_first | smp_first);

  always_ff @(posedge intake_clk) begin
    if (core_reset) begin
      ready_q    <= 1'b0;
      seen_first <= 1'b0;
      beats_left <= 13'd0;
      beat_valid <= 1'b0;
    end else if (intake_open) begin
      ready_q    <= 1'b1;
      seen_first <= 1'b0;
      beats_left <= intake_beats;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= counted;
      if (counted) begin
        seen_first <= 1'b1;
        beats_left <= beats_left - 13'd1;
      end
      if (counted && (beats_left == 13'd1)) begin
        ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge intake_clk) begin
    beat_data <= smp_data;
  end

  assign smp_ready = ready_q & core_rst_n_async;

endmodule
