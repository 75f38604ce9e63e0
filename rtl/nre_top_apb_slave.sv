// APB slave and the APB half of the register bridge. Illegal accesses are
// answered here at once. A legal access flips the request toggle with its index
// and data held, and completes when the acknowledge toggle comes back equal to
// it. During a core reset every access ends with an error, and while the core
// half is still leaving a reset an access is held.
module nre_top_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_rst_n_async,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req_toggle,
  output logic        req_write,
  output logic [4:0]  req_index,
  output logic [31:0] req_wdata,
  output logic        apb_half_reset,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        core_rst_n_async,
  input  logic        core_half_reset
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] WAIT    = 2'd1;
  localparam logic [1:0] RESPOND = 2'd2;

  logic [1:0]  state;
  logic        pready_q;
  logic        ack_sync;
  logic        ack_seen;
  logic        core_running_sync;
  logic        core_reset_sync;
  logic        core_half_reset_sync;
  logic [9:0]  word;
  logic        in_table;
  logic        readable;
  logic        writable;
  logic        legal;
  logic        hold;
  logic        launch;
  logic        acked;

  // Flags from the core domain
  nre_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // The core reset is taken from its asynchronously asserted flag and the
  // acknowledge waits one more cycle, so a core reset that begins before an
  // acknowledge crosses is seen first and the access ends with an error.
  nre_sync u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_rst_n_async),
    .q   (core_running_sync)
  );

  assign core_reset_sync = ~core_running_sync;

  always_ff @(posedge apb_clk) begin
    ack_seen <= ack_sync;
  end

  nre_sync u_core_half_reset_sync (
    .clk (apb_clk),
    .d   (core_half_reset),
    .q   (core_half_reset_sync)
  );

  // Address decode
  assign word     = apb_paddr[11:2];
  assign in_table = (word[9:4] == 6'd1);
  assign readable = ((word <= 10'd10) && (word != 10'd1)) || in_table;
  assign writable = (word == 10'd1) || (word == 10'd3) || (word == 10'd4) || (word == 10'd5) || (word == 10'd6) || in_table;
  assign legal    = apb_pwrite ? writable : readable;

  // Bridge half reset
  always_ff @(posedge apb_clk) begin
    apb_half_reset <= apb_reset | core_reset_sync;
  end

  assign hold   = apb_half_reset | core_half_reset_sync;
  assign launch = ~apb_reset & (state == IDLE) & apb_psel & legal & ~core_reset_sync & ~hold;
  assign acked  = (ack_seen == req_toggle);

  // Request toggle, index and data
  // They stay as they are until the core half is in reset as well, so that
  // clearing the toggle can never look like a new request.
  always_ff @(posedge apb_clk) begin
    if (apb_half_reset && core_half_reset_sync) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_index  <= 5'd0;
      req_wdata  <= 32'd0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
      req_write  <= apb_pwrite;
      req_index  <= word[4:0];
      req_wdata  <= apb_pwdata;
    end
  end

  // Access phases
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state       <= IDLE;
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && (!legal || core_reset_sync)) begin
            state       <= RESPOND;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (launch) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_sync) begin
            state       <= RESPOND;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (acked) begin
            state       <= RESPOND;
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= ack_rdata;
          end
        end
        default: begin
          state       <= IDLE;
          pready_q    <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_prdata  <= 32'd0;
        end
      endcase
    end
  end

  assign apb_pready = pready_q & apb_rst_n_async;

endmodule
