// Register file of the core domain. Settings and the initial table are written
// through their own clock gates, which open only for a write to them or during
// reset. Reads are a plain multiplexer, registered by the bridge in the cycle of
// the access, so a counter is always read as the value of one cycle.
module nre_top_regfile (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [4:0]        reg_index,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,
  output logic              start,
  output logic [7:0]        len_units,
  output logic [3:0]        passes,
  output logic              early_stop,
  output logic [15:0]       base_var,
  output logic [15:0][31:0] table_entries,
  input  logic              status_busy,
  input  logic              status_intake,
  input  logic              status_running,
  input  logic              status_output,
  input  logic [3:0]        status_pass,
  input  logic [3:0]        passes_run,
  input  logic [15:0]       pass_cycles,
  input  logic [15:0]       turn_cycles,
  input  logic [15:0]       flips,
  input  logic              set_start_busy,
  input  logic              set_start_config
);

  localparam logic [31:0] BLOCK_ID = 32'h4E52_4501;

  localparam logic [4:0] INDEX_ID          = 5'd0;
  localparam logic [4:0] INDEX_CONTROL     = 5'd1;
  localparam logic [4:0] INDEX_STATUS      = 5'd2;
  localparam logic [4:0] INDEX_ERROR       = 5'd3;
  localparam logic [4:0] INDEX_SECTOR_LEN  = 5'd4;
  localparam logic [4:0] INDEX_PASS_CONFIG = 5'd5;
  localparam logic [4:0] INDEX_BASE_VAR    = 5'd6;
  localparam logic [4:0] INDEX_PASSES_RUN  = 5'd7;
  localparam logic [4:0] INDEX_PASS_CYCLES = 5'd8;
  localparam logic [4:0] INDEX_TURN_CYCLES = 5'd9;
  localparam logic [4:0] INDEX_FLIPS       = 5'd10;

  logic       write;
  logic       write_settings;
  logic       settings_clk;
  logic [1:0] error;
  logic [1:0] error_clear;

  assign write = reg_valid & reg_write;

  // Start pulse
  always_ff @(posedge clk) begin
    if (core_reset) begin
      start <= 1'b0;
    end else begin
      start <= write & (reg_index == INDEX_CONTROL) & reg_wdata[0];
    end
  end

  // Error flags, a new error wins over a clear in the same cycle
  assign error_clear = (write && (reg_index == INDEX_ERROR)) ? reg_wdata[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error <= 2'b00;
    end else begin
      error[0] <= set_start_busy | (error[0] & ~error_clear[0]);
      error[1] <= set_start_config | (error[1] & ~error_clear[1]);
    end
  end

  // Sector settings
  assign write_settings = write & ((reg_index == INDEX_SECTOR_LEN) || (reg_index == INDEX_PASS_CONFIG) || (reg_index == INDEX_BASE_VAR));

  nre_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (write_settings | core_reset),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (core_reset) begin
      len_units  <= 8'd160;
      passes     <= 4'd3;
      early_stop <= 1'b0;
      base_var   <= 16'd64;
    end else begin
      if (reg_index == INDEX_SECTOR_LEN) begin
        len_units <= reg_wdata[7:0];
      end
      if (reg_index == INDEX_PASS_CONFIG) begin
        passes     <= reg_wdata[3:0];
        early_stop <= reg_wdata[8];
      end
      if (reg_index == INDEX_BASE_VAR) begin
        base_var <= reg_wdata[15:0];
      end
    end
  end

  // Initial table, one gate per entry
  for (genvar p = 0; p < 16; p++) begin : g_table
    logic        entry_clk;
    logic [31:0] entry;

    nre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((write & (reg_index == 5'(16 + p))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (core_reset) begin
        entry <= 32'd0;
      end else begin
        entry <= reg_wdata;
      end
    end

    assign table_entries[p] = entry;
  end

  // Read multiplexer
  always_comb begin
    reg_rdata = 32'd0;
    if (reg_index[4]) begin
      reg_rdata = table_entries[reg_index[3:0]];
    end else begin
      case (reg_index)
        INDEX_ID:          reg_rdata = BLOCK_ID;
        INDEX_STATUS:      reg_rdata = {24'd0, status_pass, status_output, status_running, status_intake, status_busy};
        INDEX_ERROR:       reg_rdata = {30'd0, error};
        INDEX_SECTOR_LEN:  reg_rdata = {24'd0, len_units};
        INDEX_PASS_CONFIG: reg_rdata = {23'd0, early_stop, 4'd0, passes};
        INDEX_BASE_VAR:    reg_rdata = {16'd0, base_var};
        INDEX_PASSES_RUN:  reg_rdata = {28'd0, passes_run};
        INDEX_PASS_CYCLES: reg_rdata = {16'd0, pass_cycles};
        INDEX_TURN_CYCLES: reg_rdata = {16'd0, turn_cycles};
        INDEX_FLIPS:       reg_rdata = {16'd0, flips};
        default:           reg_rdata = 32'd0;
      endcase
    end
  end

endmodule
