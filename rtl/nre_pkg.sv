// Shared sizes, constants and arithmetic tables of the re-estimator
package nre_pkg;

  // Jitter classes and survivor depth
  localparam int NUM_CLASSES    = 8;
  localparam int SURVIVOR_DEPTH = 32;
  localparam int SOLVER_SPAN    = 4;

  // Path metrics wrap modulo 2**PM_WIDTH. Two candidates differ by at most
  // 4 x 134,113 = 536,452, which is below 2**20.
  localparam int PM_WIDTH = 21;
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

  // The tables below are functions rather than array parameters because Icarus
  // Verilog, which runs the four-state reset check, cannot hold array parameters.

  // Position regressor over err[k] .. err[k+3]
  function automatic logic signed [2:0] pos_coef(input logic [1:0] index);
    case (index)
      2'd0: pos_coef = 3'sd1;
      2'd1: pos_coef = 3'sd3;
      2'd2: pos_coef = 3'sd3;
      2'd3: pos_coef = 3'sd1;
    endcase
  endfunction

  // Width regressor over err[k] .. err[k+3]
  function automatic logic signed [2:0] wid_coef(input logic [1:0] index);
    case (index)
      2'd0: wid_coef = 3'sd1;
      2'd1: wid_coef = 3'sd1;
      2'd2: wid_coef = -3'sd1;
      2'd3: wid_coef = -3'sd1;
    endcase
  endfunction

  // Sensitivity of a pattern's variance to its class's position jitter
  function automatic logic [4:0] pos_sens(input logic [3:0] index);
    case (index)
      4'd0: pos_sens = 5'd0;
      4'd1: pos_sens = 5'd9;
      4'd2: pos_sens = 5'd18;
      4'd3: pos_sens = 5'd9;
      4'd4: pos_sens = 5'd10;
      4'd5: pos_sens = 5'd19;
      4'd6: pos_sens = 5'd10;
      4'd7: pos_sens = 5'd1;
      4'd8: pos_sens = 5'd1;
      4'd9: pos_sens = 5'd10;
      4'd10: pos_sens = 5'd19;
      4'd11: pos_sens = 5'd10;
      4'd12: pos_sens = 5'd9;
      4'd13: pos_sens = 5'd18;
      4'd14: pos_sens = 5'd9;
      4'd15: pos_sens = 5'd0;
    endcase
  endfunction

  // Sensitivity of a pattern's variance to its class's width jitter
  function automatic logic [1:0] wid_sens(input logic [3:0] index);
    case (index)
      4'd0: wid_sens = 2'd0;
      4'd1: wid_sens = 2'd1;
      4'd2: wid_sens = 2'd2;
      4'd3: wid_sens = 2'd1;
      4'd4: wid_sens = 2'd2;
      4'd5: wid_sens = 2'd3;
      4'd6: wid_sens = 2'd2;
      4'd7: wid_sens = 2'd1;
      4'd8: wid_sens = 2'd1;
      4'd9: wid_sens = 2'd2;
      4'd10: wid_sens = 2'd3;
      4'd11: wid_sens = 2'd2;
      4'd12: wid_sens = 2'd1;
      4'd13: wid_sens = 2'd2;
      4'd14: wid_sens = 2'd1;
      4'd15: wid_sens = 2'd0;
    endcase
  endfunction

  // Reciprocal mantissa, round(4096 / (1 + (i + 0.5) / 64))
  function automatic logic [11:0] recip_table(input logic [5:0] index);
    case (index)
      6'd0: recip_table = 12'd4064;
      6'd1: recip_table = 12'd4002;
      6'd2: recip_table = 12'd3942;
      6'd3: recip_table = 12'd3884;
      6'd4: recip_table = 12'd3827;
      6'd5: recip_table = 12'd3772;
      6'd6: recip_table = 12'd3718;
      6'd7: recip_table = 12'd3666;
      6'd8: recip_table = 12'd3616;
      6'd9: recip_table = 12'd3567;
      6'd10: recip_table = 12'd3519;
      6'd11: recip_table = 12'd3472;
      6'd12: recip_table = 12'd3427;
      6'd13: recip_table = 12'd3383;
      6'd14: recip_table = 12'd3339;
      6'd15: recip_table = 12'd3297;
      6'd16: recip_table = 12'd3256;
      6'd17: recip_table = 12'd3216;
      6'd18: recip_table = 12'd3178;
      6'd19: recip_table = 12'd3139;
      6'd20: recip_table = 12'd3102;
      6'd21: recip_table = 12'd3066;
      6'd22: recip_table = 12'd3031;
      6'd23: recip_table = 12'd2996;
      6'd24: recip_table = 12'd2962;
      6'd25: recip_table = 12'd2929;
      6'd26: recip_table = 12'd2897;
      6'd27: recip_table = 12'd2865;
      6'd28: recip_table = 12'd2834;
      6'd29: recip_table = 12'd2804;
      6'd30: recip_table = 12'd2774;
      6'd31: recip_table = 12'd2745;
      6'd32: recip_table = 12'd2717;
      6'd33: recip_table = 12'd2689;
      6'd34: recip_table = 12'd2661;
      6'd35: recip_table = 12'd2635;
      6'd36: recip_table = 12'd2608;
      6'd37: recip_table = 12'd2583;
      6'd38: recip_table = 12'd2558;
      6'd39: recip_table = 12'd2533;
      6'd40: recip_table = 12'd2509;
      6'd41: recip_table = 12'd2485;
      6'd42: recip_table = 12'd2461;
      6'd43: recip_table = 12'd2439;
      6'd44: recip_table = 12'd2416;
      6'd45: recip_table = 12'd2394;
      6'd46: recip_table = 12'd2372;
      6'd47: recip_table = 12'd2351;
      6'd48: recip_table = 12'd2330;
      6'd49: recip_table = 12'd2310;
      6'd50: recip_table = 12'd2289;
      6'd51: recip_table = 12'd2270;
      6'd52: recip_table = 12'd2250;
      6'd53: recip_table = 12'd2231;
      6'd54: recip_table = 12'd2212;
      6'd55: recip_table = 12'd2194;
      6'd56: recip_table = 12'd2175;
      6'd57: recip_table = 12'd2158;
      6'd58: recip_table = 12'd2140;
      6'd59: recip_table = 12'd2123;
      6'd60: recip_table = 12'd2106;
      6'd61: recip_table = 12'd2089;
      6'd62: recip_table = 12'd2072;
      6'd63: recip_table = 12'd2056;
    endcase
  endfunction

  // Fractional log2 in 1/32 steps, round(32 * log2(1 + (i + 0.5) / 32))
  function automatic logic [5:0] log2_table(input logic [4:0] index);
    case (index)
      5'd0: log2_table = 6'd1;
      5'd1: log2_table = 6'd2;
      5'd2: log2_table = 6'd3;
      5'd3: log2_table = 6'd5;
      5'd4: log2_table = 6'd6;
      5'd5: log2_table = 6'd7;
      5'd6: log2_table = 6'd9;
      5'd7: log2_table = 6'd10;
      5'd8: log2_table = 6'd11;
      5'd9: log2_table = 6'd12;
      5'd10: log2_table = 6'd13;
      5'd11: log2_table = 6'd14;
      5'd12: log2_table = 6'd15;
      5'd13: log2_table = 6'd16;
      5'd14: log2_table = 6'd17;
      5'd15: log2_table = 6'd18;
      5'd16: log2_table = 6'd19;
      5'd17: log2_table = 6'd20;
      5'd18: log2_table = 6'd21;
      5'd19: log2_table = 6'd22;
      5'd20: log2_table = 6'd23;
      5'd21: log2_table = 6'd24;
      5'd22: log2_table = 6'd25;
      5'd23: log2_table = 6'd25;
      5'd24: log2_table = 6'd26;
      5'd25: log2_table = 6'd27;
      5'd26: log2_table = 6'd28;
      5'd27: log2_table = 6'd29;
      5'd28: log2_table = 6'd29;
      5'd29: log2_table = 6'd30;
      5'd30: log2_table = 6'd31;
      5'd31: log2_table = 6'd32;
    endcase
  endfunction

  // Fold a raw 4-bit class to the classes kept. The neighbour bits are taken
  // relative to the transition's polarity (raw bit 2), so with 8 classes a
  // falling transition shares its class with the mirrored rising one.
  function automatic logic [3:0] fold_class(input logic [3:0] raw);
    logic [3:0] canonical;
    canonical = {raw[2], raw[3] ^ raw[2], raw[1] ^ raw[2], raw[0] ^ raw[2]};
    fold_class = 4'(int'(canonical) % NUM_CLASSES);
  endfunction

  // Class whose jitter feeds a pattern's variance
  function automatic logic [3:0] pattern_class(input logic [3:0] pattern);
    pattern_class = 4'(int'(pattern) % NUM_CLASSES);
  endfunction

endpackage
