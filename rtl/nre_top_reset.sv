// Reset synchronizers and registered resets of both clock domains
module nre_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  output logic core_rst_n_async,
  output logic core_reset,
  output logic partition_rst_n,
  output logic apb_rst_n_async,
  output logic apb_reset
);

  nre_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n_async)
  );

  nre_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .rst_n_sync (apb_rst_n_async)
  );

  // Registered synchronous resets
  always_ff @(posedge clk) begin
    core_reset      <= ~core_rst_n_async;
    partition_rst_n <= core_rst_n_async;
  end

  always_ff @(posedge apb_clk) begin
    apb_reset <= ~apb_rst_n_async;
  end

endmodule
