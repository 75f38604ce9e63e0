// Shared sizes, constants and arithmetic tables of the re-estimator
package nre_pkg;

  // Jitter classes and survivor depth
  localparam int NUM_CLASSES    = 16;
  localparam int SURVIVOR_DEPTH = 32;
  localparam int SOLVER_SPAN    = 4;

  // Path metrics wrap modulo 2**PM_WIDTH; the spread between states stays below 2**19
  localparam int PM_WIDTH = 20;
  localparam int BM_WIDTH = 18;
  localparam int BM_SHIFT = 11;

  // Sector geometry
  localparam int LEAD_SAMPLES     = 256;
  localparam int MAX_LEN_UNITS    = 160;
  localparam int MIN_LEN_UNITS    = 4;
  localparam int SAMPLE_BANKS     = 3;

  // Table entry {ideal, invvar, logvar}
  localparam int IDEAL_WIDTH  = 8;
  localparam int INVVAR_WIDTH = 12;
  localparam int LOGVAR_WIDTH = 12;
  localparam int ENTRY_WIDTH  = 32;

  // Record fields
  localparam int JITTER_WIDTH = 12;
  localparam int SUM_WIDTH    = 36;
  localparam int COUNT_WIDTH  = 16;
  localparam int MSQ_WIDTH    = 21;
  localparam int VAR_WIDTH    = 18;
  localparam int BASE_WIDTH   = 16;
  localparam int VAR_SHIFT    = 8;
  localparam int LOG_SCALE    = 89;
  localparam int LOG_SHIFT    = 6;

  // Position and width regressors over the error window err[k] .. err[k+3]
  localparam logic signed [2:0] POS_COEF [SOLVER_SPAN] = '{3'sd1, 3'sd3, 3'sd3, 3'sd1};
  localparam logic signed [2:0] WID_COEF [SOLVER_SPAN] = '{3'sd1, 3'sd1, -3'sd1, -3'sd1};

  // Sensitivity of each pattern's variance to its class's jitter
  localparam logic [4:0] POS_SENS [16] = '{5'd0, 5'd9, 5'd18, 5'd9, 5'd10, 5'd19, 5'd10, 5'd1,
                                          5'd1, 5'd10, 5'd19, 5'd10, 5'd9, 5'd18, 5'd9, 5'd0};
  localparam logic [1:0] WID_SENS [16] = '{2'd0, 2'd1, 2'd2, 2'd1, 2'd2, 2'd3, 2'd2, 2'd1,
                                          2'd1, 2'd2, 2'd3, 2'd2, 2'd1, 2'd2, 2'd1, 2'd0};

  // Reciprocal mantissa, round(4096 / (1 + (i + 0.5) / 64))
  localparam logic [11:0] RECIP_TABLE [64] = '{
    12'd4064, 12'd4002, 12'd3942, 12'd3884, 12'd3827, 12'd3772, 12'd3718, 12'd3666,
    12'd3616, 12'd3567, 12'd3519, 12'd3472, 12'd3427, 12'd3383, 12'd3339, 12'd3297,
    12'd3256, 12'd3216, 12'd3178, 12'd3139, 12'd3102, 12'd3066, 12'd3031, 12'd2996,
    12'd2962, 12'd2929, 12'd2897, 12'd2865, 12'd2834, 12'd2804, 12'd2774, 12'd2745,
    12'd2717, 12'd2689, 12'd2661, 12'd2635, 12'd2608, 12'd2583, 12'd2558, 12'd2533,
    12'd2509, 12'd2485, 12'd2461, 12'd2439, 12'd2416, 12'd2394, 12'd2372, 12'd2351,
    12'd2330, 12'd2310, 12'd2289, 12'd2270, 12'd2250, 12'd2231, 12'd2212, 12'd2194,
    12'd2175, 12'd2158, 12'd2140, 12'd2123, 12'd2106, 12'd2089, 12'd2072, 12'd2056};

  // Fractional log2 in 1/32 steps, round(32 * log2(1 + (i + 0.5) / 32))
  localparam logic [5:0] LOG2_TABLE [32] = '{
    6'd1,  6'd2,  6'd3,  6'd5,  6'd6,  6'd7,  6'd9,  6'd10,
    6'd11, 6'd12, 6'd13, 6'd14, 6'd15, 6'd16, 6'd17, 6'd18,
    6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd25,
    6'd26, 6'd27, 6'd28, 6'd29, 6'd29, 6'd30, 6'd31, 6'd32};

  // Fold a raw 4-bit class to the classes kept
  function automatic logic [3:0] fold_class(input logic [3:0] raw);
    fold_class = 4'(int'(raw) % NUM_CLASSES);
  endfunction

  // Class whose jitter feeds a pattern's variance
  function automatic logic [3:0] pattern_class(input logic [3:0] pattern);
    pattern_class = 4'(int'(pattern) % NUM_CLASSES);
  endfunction

endpackage
