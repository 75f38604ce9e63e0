// Add-compare-select and register-exchange survivors of the 8-state detector.
// Every state picks the smaller of its two candidate path metrics modulo
// 2**PM_WIDTH, and its survivor register takes the chosen predecessor's bits
// plus the new decision. Once the survivors are full, the oldest bit of state 0
// is the decision of each sample. After the last sample the best state is found
// by a scan of one state a cycle, and its survivor gives the final decision.
module nre_lane_acs
  import nre_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      pass_start,

  input  logic                      metric_valid,
  input  logic                      metric_last,
  input  logic [7:0]                metric_sample,
  input  logic [15:0][BM_WIDTH-1:0] metric,

  output logic                      decision_valid,
  output logic                      decision,
  output logic                      decision_last,
  output logic [13:0]               decision_index,
  output logic [7:0]                line_sample
);

  localparam int D = SURVIVOR_DEPTH;
  localparam int WARMUP = D + 2;

  logic [7:0][PM_WIDTH-1:0] path_metric;
  logic [7:0][D-1:0]        survivor;
  logic [7:0][PM_WIDTH-1:0] next_path_metric;
  logic [7:0][D-1:0]        next_survivor;

  logic [5:0]               warmup_count;
  logic                     step_done;
  logic                     step_emits;
  logic                     step_last;
  logic [7:0]               step_sample;

  logic                     scan_active;
  logic [2:0]               scan_state;
  logic [2:0]               best_state;
  logic [PM_WIDTH-1:0]      best_metric;
  logic [PM_WIDTH-1:0]      scan_difference;
  logic [D-1:0]             best_survivor;
  logic                     flush_pending;

  // Add-compare-select
  for (genvar s = 0; s < 8; s++) begin : g_state
    localparam int FROM_ZERO = (2 * s) % 8;
    localparam int FROM_ONE = (2 * s + 1) % 8;

    logic [PM_WIDTH-1:0] metric_zero;
    logic [PM_WIDTH-1:0] metric_one;
    logic [PM_WIDTH-1:0] candidate_zero;
    logic [PM_WIDTH-1:0] candidate_one;
    logic [PM_WIDTH-1:0] path_zero_inverted;
    logic [PM_WIDTH-1:0] metric_zero_inverted;
    logic [PM_WIDTH-1:0] first_sum;
    logic [PM_WIDTH-1:0] first_carry;
    logic [PM_WIDTH-1:0] second_sum;
    logic [PM_WIDTH-1:0] second_carry;
    logic [PM_WIDTH-2:0] carry_generate;
    logic [PM_WIDTH-2:0] carry_propagate;
    logic                take_one;

    assign metric_zero = PM_WIDTH'(metric[2*s]);
    assign metric_one = PM_WIDTH'(metric[2*s+1]);
    assign candidate_zero = path_metric[FROM_ZERO] + metric_zero;
    assign candidate_one = path_metric[FROM_ONE] + metric_one;

    // The sign of candidate_one - candidate_zero, taken as the top bit of
    // pm_one + ~pm_zero + bm_one + ~bm_zero + 2 modulo 2**PM_WIDTH. Two
    // carry-save rows, each with a carry-in of one, and a prefix tree for the
    // top carry run beside the candidate adders instead of after them.
    assign path_zero_inverted = ~path_metric[FROM_ZERO];
    assign metric_zero_inverted = ~metric_zero;
    assign first_sum = path_metric[FROM_ONE] ^ path_zero_inverted ^ metric_one;
    assign first_carry = {(path_metric[FROM_ONE][PM_WIDTH-2:0] & path_zero_inverted[PM_WIDTH-2:0]) | (path_metric[FROM_ONE][PM_WIDTH-2:0] & metric_one[PM_WIDTH-2:0]) | (path_zero_inverted[PM_WIDTH-2:0] & metric_one[PM_WIDTH-2:0]), 1'b1};
    assign second_sum = first_sum ^ first_carry ^ metric_zero_inverted;
    assign second_carry = {(first_sum[PM_WIDTH-2:0] & first_carry[PM_WIDTH-2:0]) | (first_sum[PM_WIDTH-2:0] & metric_zero_inverted[PM_WIDTH-2:0]) | (first_carry[PM_WIDTH-2:0] & metric_zero_inverted[PM_WIDTH-2:0]), 1'b1};

    always_comb begin
      carry_generate = second_sum[PM_WIDTH-2:0] & second_carry[PM_WIDTH-2:0];
      carry_propagate = second_sum[PM_WIDTH-2:0] ^ second_carry[PM_WIDTH-2:0];
      for (int level = 0; (1 << level) < PM_WIDTH - 1; level++) begin
        for (int bit_index = PM_WIDTH - 2; bit_index >= (1 << level); bit_index--) begin
          carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index-(1<<level)]);
          carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-(1<<level)];
        end
      end
    end

    assign take_one = second_sum[PM_WIDTH-1] ^ second_carry[PM_WIDTH-1] ^ carry_generate[PM_WIDTH-2];

    assign next_path_metric[s] = take_one ? candidate_one : candidate_zero;
    assign next_survivor[s] = take_one ? {survivor[FROM_ONE][D-2:0], 1'b1} : {survivor[FROM_ZERO][D-2:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      path_metric <= '0;
      survivor <= '0;
    end else if (metric_valid) begin
      path_metric <= next_path_metric;
      survivor <= next_survivor;
    end
  end

  // Survivor fill
  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      warmup_count <= '0;
    end else if (metric_valid && (warmup_count != 6'(WARMUP))) begin
      warmup_count <= warmup_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_done <= 1'b0;
      step_emits <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_done <= metric_valid;
      step_emits <= metric_valid && (warmup_count == 6'(WARMUP));
      step_last <= metric_valid && metric_last;
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      step_sample <= metric_sample;
    end
  end

  // Best state scan
  assign scan_difference = path_metric[scan_state] - best_metric;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      scan_active <= step_last || (scan_active && (scan_state != 3'd7));
      flush_pending <= scan_active && (scan_state == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (step_last) begin
      scan_state <= 3'd1;
      best_state <= 3'd0;
      best_metric <= path_metric[0];
    end else if (scan_active) begin
      scan_state <= scan_state + 3'd1;
      if (scan_difference[PM_WIDTH-1]) begin
        best_state <= scan_state;
        best_metric <= path_metric[scan_state];
      end
    end
  end

  // Sample for the solver's line
  assign line_sample = step_sample;

  // Decisions. The trellis ends at N_END = Q + 256 + D + S, which makes the
  // first decision after the last sample, surv[best][D-2], exactly the last
  // one that records need, so only that one is flushed.
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      decision_last <= 1'b0;
    end else begin
      decision_valid <= step_emits || flush_pending;
      decision_last <= flush_pending;
    end
  end

  assign best_survivor = survivor[best_state];

  always_ff @(posedge clk) begin
    if (flush_pending) begin
      decision <= best_survivor[D-2];
    end else if (step_done) begin
      decision <= survivor[0][D-1];
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      decision_index <= '1;
    end else if (step_emits || flush_pending) begin
      decision_index <= decision_index + 14'd1;
    end
  end

endmodule
