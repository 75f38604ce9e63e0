`timescale 1ns/1ps

// Test of the project's simulation models of both SRAM macros
module sram_tb;

  logic clk = 1'b0;
  bit   done_wide;
  bit   done_narrow;
  int   failures_wide;
  int   failures_narrow;

  always #5 clk = ~clk;

  sram_check #(.WIDTH(128)) u_wide (
    .clk      (clk),
    .done     (done_wide),
    .failures (failures_wide)
  );

  sram_check #(.WIDTH(64)) u_narrow (
    .clk      (clk),
    .done     (done_narrow),
    .failures (failures_narrow)
  );

  initial begin
    fork
      wait (done_wide && done_narrow);
      #100000;
    join_any
    if (!(done_wide && done_narrow)) begin
      $display("check watchdog: FAIL (tests did not end by 100 us)");
      $display("bench done: failures 1");
    end else begin
      $display("bench done: failures %0d", failures_wide + failures_narrow);
    end
    $finish;
  end

endmodule
