// Core half of the register bridge. A change of the synchronized request toggle
// becomes a one-cycle register access, and the acknowledge toggle flips with the
// read data held beside it. While the APB half is in reset the strobe is masked,
// and the acknowledge toggle and read data are cleared only then.
module nre_top_apb_bridge_core (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [4:0]  req_index,
  input  logic [31:0] req_wdata,
  input  logic        apb_half_reset,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        core_half_reset,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [4:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic req_sync;
  logic req_seen;
  logic apb_half_reset_sync;
  logic mask;
  logic strobe;

  // Flags from the APB domain
  nre_sync u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  nre_sync u_apb_half_reset_sync (
    .clk (clk),
    .d   (apb_half_reset),
    .q   (apb_half_reset_sync)
  );

  // Request strobe
  // The edge detector keeps following the toggle while masked, so a toggle
  // cleared by a reset on either side is never taken as a request.
  assign mask   = core_reset | apb_half_reset_sync;
  assign strobe = (req_sync ^ req_seen) & ~mask;

  always_ff @(posedge clk) begin
    req_seen        <= req_sync;
    core_half_reset <= mask;
    reg_valid       <= strobe;
  end

  // Request capture
  always_ff @(posedge clk) begin
    if (strobe) begin
      reg_write <= req_write;
      reg_index <= req_index;
      reg_wdata <= req_wdata;
    end
  end

  // Acknowledge
  // Not cleared by the core reset alone: the APB half may still be waiting on
  // the toggle, and a change now would complete its access.
  always_ff @(posedge clk) begin
    if (apb_half_reset_sync) begin
      ack_toggle <= 1'b0;
      ack_rdata  <= 32'd0;
    end else if (reg_valid && !core_reset) begin
      ack_toggle <= ~ack_toggle;
      ack_rdata  <= reg_write ? 32'd0 : reg_rdata;
    end
  end

endmodule
