// Jitter solver of a lane: one record for each central transition.
// A sample line that runs at the detector's rate hands every decision its own
// sample, and a copy taken before the best-state scan serves the final one. The ideal value of the decided pattern is subtracted to give
// the error, and a window of four errors is reduced by the fixed position and
// width regressors, signed by the polarity of the transition.
module nre_lane_solver
  import nre_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic [15:0][ENTRY_WIDTH-1:0] table_entry,

  input  logic [7:0]                   line_sample,
  input  logic                         decision_valid,
  input  logic                         decision,
  input  logic                         decision_last,
  input  logic [13:0]                  decision_index,

  output logic                         end_next,
  output logic                         record_valid,
  output logic                         record_last,
  output logic [3:0]                   record_class,
  output logic [JITTER_WIDTH-1:0]      record_position,
  output logic [JITTER_WIDTH-1:0]      record_width
);

  localparam int LINE_DEPTH = SURVIVOR_DEPTH + 3;
  localparam int ERROR_WIDTH = IDEAL_WIDTH + 1;

  // A record for transition k needs b[k+3], so the first central transition
  // (k = 256) is evaluated with decision 259. Decisions end with b[Q + 258],
  // the last central transition's window, so no upper bound is needed.
  localparam logic [13:0] FIRST_WINDOW_INDEX = 14'(LEAD_SAMPLES + SOLVER_SPAN - 1);

  logic [LINE_DEPTH-1:0][7:0]     sample_line;
  logic [7:0]                     final_sample;
  logic [7:0]                     decided_sample;
  logic [3:0]                     pattern;
  logic [ENTRY_WIDTH-1:0]         pattern_entry;
  logic signed [IDEAL_WIDTH:0]    sample_extended;
  logic signed [IDEAL_WIDTH:0]    ideal_extended;

  logic                           error_valid;
  logic                           error_last;
  logic                           error_central;
  logic signed [ERROR_WIDTH-1:0]  error_current;
  logic signed [ERROR_WIDTH-1:0]  error_window [SOLVER_SPAN-1];
  logic [6:0]                     history;

  logic signed [JITTER_WIDTH-1:0] error_term [SOLVER_SPAN];
  logic signed [JITTER_WIDTH-1:0] position_sum;
  logic signed [JITTER_WIDTH-1:0] width_sum;

  logic                           sum_record;
  logic                           sum_last;
  logic                           sum_polarity;
  logic [3:0]                     sum_class;
  logic signed [JITTER_WIDTH-1:0] sum_position;
  logic signed [JITTER_WIDTH-1:0] sum_width;
  logic signed [JITTER_WIDTH-1:0] signed_position;
  logic signed [JITTER_WIDTH-1:0] signed_width;

  // Sample line. The final decision comes after the best-state scan, once
  // the line has moved on, so its sample is kept from the cycle of the
  // decision before it.
  always_ff @(posedge clk) begin
    sample_line <= {sample_line[LINE_DEPTH-2:0], line_sample};
  end

  always_ff @(posedge clk) begin
    if (decision_valid && !decision_last) begin
      final_sample <= sample_line[LINE_DEPTH-2];
    end
  end

  assign decided_sample = decision_last ? final_sample : sample_line[LINE_DEPTH-1];

  // Error against the ideal of the decided pattern
  assign pattern = {decision, history[0], history[1], history[2]};
  assign sample_extended = {decided_sample[7], decided_sample};
  assign pattern_entry = table_entry[pattern];
  assign ideal_extended = {pattern_entry[31], pattern_entry[31:24]};

  always_ff @(posedge clk) begin
    if (reset) begin
      error_valid <= 1'b0;
      error_last <= 1'b0;
    end else begin
      error_valid <= decision_valid;
      error_last <= decision_valid && decision_last;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      error_current <= sample_extended - ideal_extended;
      error_central <= decision_index >= FIRST_WINDOW_INDEX;
      history <= {history[5:0], decision};
    end
  end

  // Error window, oldest first in the sums
  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_window[0] <= error_current;
      error_window[1] <= error_window[0];
      error_window[2] <= error_window[1];
    end
  end

  assign error_term[0] = JITTER_WIDTH'(error_window[2]);
  assign error_term[1] = JITTER_WIDTH'(error_window[1]);
  assign error_term[2] = JITTER_WIDTH'(error_window[0]);
  assign error_term[3] = JITTER_WIDTH'(error_current);

  always_comb begin
    position_sum = '0;
    width_sum = '0;
    for (int tap = 0; tap < SOLVER_SPAN; tap++) begin
      position_sum = position_sum + signed'(pos_coef(2'(tap))) * error_term[tap];
      width_sum = width_sum + signed'(wid_coef(2'(tap))) * error_term[tap];
    end
  end

  // Transition at k, with history[0] = b[k+3] down to history[6] = b[k-3]
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_record <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_record <= error_valid && error_central && (history[3] != history[4]);
      sum_last <= error_last;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid) begin
      sum_polarity <= history[3];
      sum_class <= {history[2], history[3], history[5], history[6]};
      sum_position <= position_sum;
      sum_width <= width_sum;
    end
  end

  assign end_next = sum_last;

  // Record
  assign signed_position = sum_polarity ? -sum_position : sum_position;
  assign signed_width = sum_polarity ? -sum_width : sum_width;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_last <= 1'b0;
      record_class <= '0;
      record_position <= '0;
      record_width <= '0;
    end else begin
      record_valid <= sum_record;
      record_last <= sum_last;
      if (sum_record) begin
        record_class <= sum_class;
        record_position <= signed_position >>> 1;
        record_width <= signed_width >>> 1;
      end
    end
  end

endmodule
