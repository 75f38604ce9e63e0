// Decision output in the control block. The lanes are read in order 0 to 3,
// each for its LEN_UNITS central words. The next lane is started as soon as the
// current one delivers its first word, but its dec_rd_ready stays low until the
// current lane is finished, so the words never interleave. A lane can deliver
// two words after its ready falls, so ready is only given while the FIFO and the
// input register hold at most four words.
module nre_top_dec_output (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              output_phase,
  input  logic              output_start,
  input  logic [7:0]        len_units,
  output logic [3:0]        ctl_out_start,
  output logic [3:0]        dec_rd_ready,
  input  logic [3:0]        dec_rd_valid,
  input  logic [3:0][63:0]  dec_rd_data,
  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic [63:0]       out_data,
  input  logic              out_ready
);

  localparam int DEPTH = 8;

  logic              output_clk;
  logic              receiving;
  logic [1:0]        lane;
  logic [7:0]        count;
  logic              lane_last_word;
  logic              arrive;
  logic              in_valid;
  logic              in_first;
  logic              in_last;
  logic [63:0]       in_data;
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [3:0]        fill;
  logic              pop;
  logic              space;
  logic [DEPTH-1:0][65:0] entry;
  logic [65:0]            head;

  nre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (output_phase | core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Lane order and word count
  assign arrive         = receiving & dec_rd_valid[lane];
  assign lane_last_word = (count == len_units - 8'd1);

  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      receiving     <= 1'b0;
      lane          <= 2'd0;
      count         <= 8'd0;
      ctl_out_start <= 4'd0;
    end else begin
      ctl_out_start <= 4'd0;
      if (output_start) begin
        receiving        <= 1'b1;
        lane             <= 2'd0;
        count            <= 8'd0;
        ctl_out_start[0] <= 1'b1;
      end else if (arrive) begin
        if ((count == 8'd0) && (lane != 2'd3)) begin
          ctl_out_start[lane + 2'd1] <= 1'b1;
        end
        if (lane_last_word) begin
          count <= 8'd0;
          lane  <= lane + 2'd1;
          if (lane == 2'd3) begin
            receiving <= 1'b0;
          end
        end else begin
          count <= count + 8'd1;
        end
      end
    end
  end

  // Input register
  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= arrive;
    end
  end

  always_ff @(posedge output_clk) begin
    in_data  <= dec_rd_data[lane];
    in_first <= (lane == 2'd0) && (count == 8'd0);
    in_last  <= (lane == 2'd3) && lane_last_word;
  end

  // Flow control towards the lanes
  assign space = ({3'd0, in_valid} + fill) <= 4'(DEPTH - 4);

  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      dec_rd_ready <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        dec_rd_ready[k] <= receiving && (lane == 2'(k)) && space;
      end
    end
  end

  // FIFO, one clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [65:0] word;

    nre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid & (write_ptr == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {in_first, in_last, in_data};
    end

    assign entry[e] = word;
  end

  assign pop = (fill != 4'd0) && (!out_valid || out_ready);

  always_ff @(posedge output_clk) begin
    if (core_reset || output_start) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      fill      <= 4'd0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      fill <= fill + {3'd0, in_valid} - {3'd0, pop};
    end
  end

  // Output register towards the east strip
  always_ff @(posedge output_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign head = entry[read_ptr];

  always_ff @(posedge output_clk) begin
    if (pop) begin
      out_first <= head[65];
      out_last  <= head[64];
      out_data  <= head[63:0];
    end
  end

endmodule
