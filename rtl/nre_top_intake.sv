// Intake in the control block. Beats are numbered from smp_first, and each lane
// gets a beat when it lies in that lane's window, at the beat's offset in the
// window. The windows overlap, so a beat can go to up to three lanes at once.
module nre_top_intake (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              intake_phase,
  input  logic              intake_open,
  input  logic [7:0]        len_units,
  input  logic [12:0]       intake_beats,
  input  logic              beat_valid,
  input  logic [63:0]       beat_data,
  output logic [3:0]        smp_wr_en,
  output logic [3:0][10:0]  smp_wr_addr,
  output logic [63:0]       smp_wr_data,
  output logic              intake_done
);

  logic              intake_clk;
  logic              in_valid;
  logic [63:0]       in_data;
  logic [12:0]       in_index;
  logic [12:0]       next_index;
  logic [12:0]       last_index;
  logic [12:0]       quarter_beats;
  logic [3:0][12:0]  window_start;
  logic [3:0][12:0]  window_end;

  nre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (intake_phase | core_reset),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  // Window bounds, Q/8 = 8 * LEN_UNITS beats apart and Q/8 + 64 beats long
  assign quarter_beats = {2'd0, len_units, 3'd0};

  always_ff @(posedge intake_clk) begin
    if (intake_open) begin
      window_start[0] <= 13'd0;
      window_start[1] <= quarter_beats;
      window_start[2] <= {quarter_beats[11:0], 1'b0};
      window_start[3] <= {quarter_beats[11:0], 1'b0} + quarter_beats;
      window_end[0]   <= quarter_beats + 13'd64;
      window_end[1]   <= {quarter_beats[11:0], 1'b0} + 13'd64;
      window_end[2]   <= {quarter_beats[11:0], 1'b0} + quarter_beats + 13'd64;
      window_end[3]   <= {quarter_beats[10:0], 2'd0} + 13'd64;
      last_index      <= intake_beats - 13'd1;
    end
  end

  // Beat register and numbering
  always_ff @(posedge intake_clk) begin
    if (core_reset || intake_open) begin
      in_valid   <= 1'b0;
      next_index <= 13'd0;
    end else begin
      in_valid <= beat_valid;
      if (beat_valid) begin
        next_index <= next_index + 13'd1;
      end
    end
  end

  always_ff @(posedge intake_clk) begin
    in_data  <= beat_data;
    in_index <= next_index;
  end

  // Lane write ports
  always_ff @(posedge intake_clk) begin
    if (core_reset) begin
      smp_wr_en   <= 4'd0;
      intake_done <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        smp_wr_en[k] <= in_valid && (in_index >= window_start[k]) && (in_index < window_end[k]);
      end
      intake_done <= in_valid && (in_index == last_index);
    end
  end

  always_ff @(posedge intake_clk) begin
    for (int k = 0; k < 4; k++) begin
      smp_wr_addr[k] <= 11'(in_index - window_start[k]);
    end
    smp_wr_data <= in_data;
  end

endmodule
