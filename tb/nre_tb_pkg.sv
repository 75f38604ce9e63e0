`timescale 1ns/1ps

// Register map and constants for the top-level testbench
package nre_tb_pkg;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_SECTOR_LEN = 12'h010;
  localparam logic [11:0] ADDR_PASS_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_BASE_VAR = 12'h018;
  localparam logic [11:0] ADDR_PASSES_RUN = 12'h01C;
  localparam logic [11:0] ADDR_PASS_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_TURN_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_FLIPS = 12'h028;
  localparam logic [11:0] ADDR_TABLE = 12'h040;

  // Reset values and writable bits
  localparam logic [31:0] ID_VALUE = 32'h4E52_4501;
  localparam logic [31:0] SECTOR_LEN_RESET = 32'd160;
  localparam logic [31:0] PASS_CONFIG_RESET = 32'h003;
  localparam logic [31:0] BASE_VAR_RESET = 32'd64;
  localparam logic [31:0] SECTOR_LEN_MASK = 32'h0000_00FF;
  localparam logic [31:0] PASS_CONFIG_MASK = 32'h0000_010F;
  localparam logic [31:0] BASE_VAR_MASK = 32'h0000_FFFF;

  // STATUS and ERROR fields
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_INTAKE = 1;
  localparam int STATUS_RUNNING = 2;
  localparam int STATUS_OUTPUT = 3;
  localparam int ERROR_START_BUSY = 0;
  localparam int ERROR_START_CONFIG = 1;

  // Sector geometry
  localparam int MAX_SAMPLE_BEATS = 5184;
  localparam int MAX_DECISION_BEATS = 640;
  localparam int TABLE_ENTRIES = 16;
  localparam int SURVIVOR_DEPTH = 32;
  localparam int SOLVER_SPAN = 4;

  // Limits of the workload figures
  localparam int PASS_CYCLES_LIMIT = 11000;
  localparam int TURN_CYCLES_LIMIT = 256;

  // Reset length and bridge timing
  localparam realtime RESET_HOLD_NS = 80.0;
  localparam realtime APB_PERIOD_NS = 10.0;
  localparam int POST_RESET_GRACE_PERIODS = 4;

  // The core-in-reset flag reaches the APB half through a synchronizer with
  // synchronized assertion, so an access in flight can still complete
  // normally this many apb_clk periods after rst_n falls
  localparam int RESET_FLAG_PERIODS = 3;

endpackage
