// Estimator partition. Records from the four lanes are squared and added to
// per-class sums and counts, up to four a cycle into any mix of classes. Once
// every lane has sent its end marker, the 16 patterns are finalized in turn
// (class means, variance, inverse and log) and broadcast in pattern
// order, and the statistics are cleared for the next pass. Configuration
// entries are passed through to the broadcast bus and their ideal values kept.
module nre_estimator
  import nre_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clk_en,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [3:0]                     scan_in,
  output logic [3:0]                     scan_out,

  input  logic                           rec0_valid,
  input  logic                           rec0_last,
  input  logic [3:0]                     rec0_class,
  input  logic [JITTER_WIDTH-1:0]        rec0_pos,
  input  logic [JITTER_WIDTH-1:0]        rec0_width,

  input  logic                           rec1_valid,
  input  logic                           rec1_last,
  input  logic [3:0]                     rec1_class,
  input  logic [JITTER_WIDTH-1:0]        rec1_pos,
  input  logic [JITTER_WIDTH-1:0]        rec1_width,

  input  logic                           rec2_valid,
  input  logic                           rec2_last,
  input  logic [3:0]                     rec2_class,
  input  logic [JITTER_WIDTH-1:0]        rec2_pos,
  input  logic [JITTER_WIDTH-1:0]        rec2_width,

  input  logic                           rec3_valid,
  input  logic                           rec3_last,
  input  logic [3:0]                     rec3_class,
  input  logic [JITTER_WIDTH-1:0]        rec3_pos,
  input  logic [JITTER_WIDTH-1:0]        rec3_width,

  input  logic                           cfg_valid,
  input  logic [3:0]                     cfg_index,
  input  logic [ENTRY_WIDTH-1:0]         cfg_data,
  input  logic [BASE_WIDTH-1:0]          cfg_base_var,
  input  logic                           ctl_clear,

  output logic                           bc_valid,
  output logic [3:0]                     bc_index,
  output logic [ENTRY_WIDTH-1:0]         bc_data,
  output logic                           sts_table_done
);

  localparam int LANES        = 4;
  localparam int SQUARE_WIDTH = 2 * JITTER_WIDTH - 1;
  localparam int LAST_PATTERN = 15;
  localparam int DRAIN_CYCLES = 3 + SUM_WIDTH / 2;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Clock gate and reset
  logic gated_clk;
  logic reset_n;

  nre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    reset_n <= rst_n;
  end

  // Record input registers
  logic [LANES-1:0]                   rec_valid_port;
  logic [LANES-1:0]                   rec_last_port;
  logic [LANES-1:0][3:0]              rec_class_port;
  logic [LANES-1:0][JITTER_WIDTH-1:0] rec_pos_port;
  logic [LANES-1:0][JITTER_WIDTH-1:0] rec_width_port;

  assign rec_valid_port = {rec3_valid, rec2_valid, rec1_valid, rec0_valid};
  assign rec_last_port = {rec3_last, rec2_last, rec1_last, rec0_last};
  assign rec_class_port = {rec3_class, rec2_class, rec1_class, rec0_class};
  assign rec_pos_port = {rec3_pos, rec2_pos, rec1_pos, rec0_pos};
  assign rec_width_port = {rec3_width, rec2_width, rec1_width, rec0_width};

  logic [LANES-1:0]                   rec_valid_q;
  logic [LANES-1:0]                   rec_last_q;
  logic [LANES-1:0][3:0]              rec_class_q;
  logic [LANES-1:0][JITTER_WIDTH-1:0] rec_pos_q;
  logic [LANES-1:0][JITTER_WIDTH-1:0] rec_width_q;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      rec_valid_q <= '0;
      rec_last_q <= '0;
    end else begin
      rec_valid_q <= rec_valid_port;
      rec_last_q <= rec_last_port;
    end
  end

  always_ff @(posedge gated_clk) begin
    rec_class_q <= rec_class_port;
    rec_pos_q <= rec_pos_port;
    rec_width_q <= rec_width_port;
  end

  // Configuration and control input registers
  logic                   cfg_valid_q;
  logic [3:0]             cfg_index_q;
  logic [ENTRY_WIDTH-1:0] cfg_data_q;
  logic [BASE_WIDTH-1:0]  base_var_q;
  logic                   clear_q;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      clear_q <= ctl_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    cfg_index_q <= cfg_index;
    cfg_data_q <= cfg_data;
    base_var_q <= cfg_base_var;
  end

  // Ideal values of the initial table
  logic [IDEAL_WIDTH-1:0] ideal0 [16];

  always_ff @(posedge gated_clk) begin
    if (cfg_valid_q) begin
      ideal0[cfg_index_q] <= cfg_data_q[ENTRY_WIDTH-1:ENTRY_WIDTH-IDEAL_WIDTH];
    end
  end

  // Squares and class decode
  logic [LANES-1:0][NUM_CLASSES-1:0]  class_hit;
  logic [LANES-1:0][SQUARE_WIDTH-1:0] pos_save;
  logic [LANES-1:0][SQUARE_WIDTH-1:0] pos_carry;
  logic [LANES-1:0][SQUARE_WIDTH-1:0] width_save;
  logic [LANES-1:0][SQUARE_WIDTH-1:0] width_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    nre_estimator_square #(
      .SQUARE_WIDTH (SQUARE_WIDTH)
    ) u_square (
      .clk          (gated_clk),
      .reset_n      (reset_n),
      .rec_valid    (rec_valid_q[lane]),
      .rec_class    (rec_class_q[lane]),
      .rec_pos      (rec_pos_q[lane]),
      .rec_width    (rec_width_q[lane]),
      .class_hit    (class_hit[lane]),
      .pos_save     (pos_save[lane]),
      .pos_carry    (pos_carry[lane]),
      .width_save   (width_save[lane]),
      .width_carry  (width_carry[lane])
    );
  end

  // End markers and finalization sequence
  // The last records take three cycles to reach the accumulators, which then
  // need SUM_WIDTH / 2 cycles to settle their carries, so reading starts
  // DRAIN_CYCLES after the last end marker is registered. Each pattern takes
  // two reads, its class's position sum and then its width sum.
  logic [LANES-1:0] end_seen;
  logic             all_ended;
  logic [4:0]       drain_count;
  logic             draining;
  logic             finalize_start;
  logic             reading;
  logic [4:0]       read_step;
  logic             last_read;
  logic             clear_stats;

  assign all_ended = &(end_seen | rec_last_q);
  assign draining = (drain_count != '0);
  assign finalize_start = all_ended && !draining && !reading;
  assign last_read = reading && (read_step == 5'(2 * LAST_PATTERN + 1));
  assign clear_stats = !reset_n || clear_q || last_read;

  always_ff @(posedge gated_clk) begin
    if (!reset_n || clear_q) begin
      end_seen <= '0;
      drain_count <= '0;
      reading <= 1'b0;
      read_step <= '0;
    end else begin
      if (finalize_start) begin
        end_seen <= '0;
        drain_count <= 5'(DRAIN_CYCLES - 1);
      end else begin
        end_seen <= end_seen | rec_last_q;
      end
      if (draining) begin
        drain_count <= drain_count - 5'd1;
      end
      if (drain_count == 5'd1) begin
        reading <= 1'b1;
      end else if (last_read) begin
        reading <= 1'b0;
      end
      if (reading) begin
        read_step <= read_step + 5'd1;
      end
    end
  end

  // Class statistics
  logic                   stats_valid;
  logic [3:0]             stats_pattern;
  logic                   stats_width;
  logic [SUM_WIDTH-1:0]   stats_sum;
  logic [COUNT_WIDTH-1:0] stats_count;

  nre_estimator_stats #(
    .SQUARE_WIDTH (SQUARE_WIDTH)
  ) u_stats (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .clear        (clear_stats),
    .class_hit    (class_hit),
    .pos_save     (pos_save),
    .pos_carry    (pos_carry),
    .width_save   (width_save),
    .width_carry  (width_carry),
    .read_valid   (reading),
    .read_pattern (read_step[4:1]),
    .read_width   (read_step[0]),
    .out_valid    (stats_valid),
    .out_pattern  (stats_pattern),
    .out_width    (stats_width),
    .out_sum      (stats_sum),
    .out_count    (stats_count)
  );

  // Class means
  logic                 mean_valid;
  logic [3:0]           mean_pattern;
  logic                 mean_width;
  logic [MSQ_WIDTH-1:0] mean_msq;

  nre_estimator_mean u_mean (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .in_valid    (stats_valid),
    .in_pattern  (stats_pattern),
    .in_width    (stats_width),
    .in_sum      (stats_sum),
    .in_count    (stats_count),
    .out_valid   (mean_valid),
    .out_pattern (mean_pattern),
    .out_width   (mean_width),
    .out_msq     (mean_msq)
  );

  // Table entries
  logic                    entry_valid;
  logic [3:0]              entry_pattern;
  logic [INVVAR_WIDTH-1:0] entry_invvar;
  logic [LOGVAR_WIDTH-1:0] entry_logvar;

  nre_estimator_entry u_entry (
    .clk         (gated_clk),
    .reset_n     (reset_n),
    .base_var    (base_var_q),
    .in_valid    (mean_valid),
    .in_pattern  (mean_pattern),
    .in_width    (mean_width),
    .in_msq      (mean_msq),
    .out_valid   (entry_valid),
    .out_pattern (entry_pattern),
    .out_invvar  (entry_invvar),
    .out_logvar  (entry_logvar)
  );

  // Broadcast
  // A finalized entry wins the bus over a configuration entry. The two never
  // meet in operation, because entries are only written at a start.
  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      bc_valid <= 1'b0;
      bc_index <= '0;
      bc_data <= '0;
    end else if (entry_valid) begin
      bc_valid <= 1'b1;
      bc_index <= entry_pattern;
      bc_data <= {ideal0[entry_pattern], entry_invvar, entry_logvar};
    end else begin
      bc_valid <= cfg_valid_q;
      bc_index <= cfg_index_q;
      bc_data <= cfg_data_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      sts_table_done <= 1'b0;
    end else begin
      sts_table_done <= bc_valid && (bc_index == 4'(LAST_PATTERN));
    end
  end

endmodule
