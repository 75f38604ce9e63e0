// Table output buffer. Every broadcast is shifted in, in pattern order, so after
// the last pass the buffer holds the final table with entry 0 at its head. The
// same shift sends the entries out, so the buffer needs no multiplexer.
module nre_top_tbl_output (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        output_phase,
  input  logic        output_start,
  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  input  logic        out_ready
);

  logic              capture_clk;
  logic              buffer_clk;
  logic              output_clk;
  logic              bc_valid_q;
  logic [31:0]       bc_data_q;
  logic [15:0][31:0] buffer;
  logic              sending;
  logic [3:0]        sent;
  logic              pop;

  // Broadcast register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
    end
  end

  nre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bc_data_q <= bc_data;
  end

  // Shift buffer
  nre_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (bc_valid_q | pop),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= {bc_data_q, buffer[15:1]};
  end

  // Sending
  nre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_phase | core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  assign pop = sending && (!out_valid || out_ready);

  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      sending <= 1'b0;
      sent    <= 4'd0;
    end else if (output_start) begin
      sending <= 1'b1;
      sent    <= 4'd0;
    end else if (pop) begin
      sent <= sent + 4'd1;
      if (sent == 4'd15) begin
        sending <= 1'b0;
      end
    end
  end

  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge output_clk) begin
    if (pop) begin
      out_first <= (sent == 4'd0);
      out_last  <= (sent == 4'd15);
      out_data  <= buffer[0];
    end
  end

endmodule
