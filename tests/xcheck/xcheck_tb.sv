`timescale 1ns/1ps

// Four-state reset check of nre_top: no control output or cleared register is unknown after reset
module xcheck_tb;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [63:0] smp_data = '0;
  logic smp_ready;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic dec_first;
  logic [63:0] dec_data;
  logic tbl_valid;
  logic tbl_ready = 1'b1;
  logic tbl_first;
  logic [31:0] tbl_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  nre_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_first   (smp_first),
    .smp_data    (smp_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_first   (dec_first),
    .dec_data    (dec_data),
    .tbl_valid   (tbl_valid),
    .tbl_ready   (tbl_ready),
    .tbl_first   (tbl_first),
    .tbl_data    (tbl_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, the APB clock offset by an arbitrary 2.3 ns
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  initial begin
    #2.3;
    forever begin
      #5.0 apb_clk = ~apb_clk;
    end
  end

  // Run settings
  localparam realtime RESET_LENGTH_NS = 80.0;
  localparam int CHECK_CYCLES = 600;
  localparam int ID_VALUE = 32'h4E52_4501;

  bit core_reset_skipped;
  bit apb_reset_skipped;
  bit in_core_reset = 1'b0;
  bit in_apb_reset = 1'b0;
  bit checking = 1'b0;
  int failures = 0;
  int reset_samples = 0;
  int known_samples = 0;
  int reset_errors = 0;
  int known_errors = 0;

  task automatic report_reset_value(input string name, input logic value);
    if (value !== 1'b0) begin
      reset_errors = reset_errors + 1;
      if (reset_errors <= 10) begin
        $display("  %t: %s is %b during reset", $realtime, name, value);
      end
    end
  endtask

  task automatic report_known(input string name, input logic [8:0] value, input int width);
    if ((^value) === 1'bx) begin
      known_errors = known_errors + 1;
      if (known_errors <= 20) begin
        if (width == 1) begin
          $display("  %t: %s is %b after reset", $realtime, name, value[0]);
        end else begin
          $display("  %t: %s is %b after reset", $realtime, name, value);
        end
      end
    end
  endtask

  // Handshake outputs during reset
  task automatic sample_core_reset();
    reset_samples = reset_samples + 1;
    report_reset_value("smp_ready", smp_ready);
    report_reset_value("dec_valid", dec_valid);
    report_reset_value("tbl_valid", tbl_valid);
  endtask

  task automatic sample_apb_reset();
    reset_samples = reset_samples + 1;
    report_reset_value("apb_pready", apb_pready);
  endtask

  always @(negedge clk) begin
    if (in_core_reset) begin
      sample_core_reset();
    end
  end

  always @(negedge apb_clk) begin
    if (in_apb_reset) begin
      sample_apb_reset();
    end
  end

  // Control outputs after reset
  always @(negedge clk) begin
    if (checking) begin
      known_samples = known_samples + 1;
      report_known("smp_ready", {8'd0, smp_ready}, 1);
      report_known("dec_valid", {8'd0, dec_valid}, 1);
      report_known("dec_first", {8'd0, dec_first}, 1);
      report_known("tbl_valid", {8'd0, tbl_valid}, 1);
      report_known("tbl_first", {8'd0, tbl_first}, 1);
      report_known("apb_pready", {8'd0, apb_pready}, 1);
      report_known("apb_pslverr", {8'd0, apb_pslverr}, 1);
      report_known("scan_out", scan_out, 9);
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      report_known("apb_pready", {8'd0, apb_pready}, 1);
      report_known("apb_pslverr", {8'd0, apb_pslverr}, 1);
    end
  end

`ifdef REGISTER_CHECK
  // Flip-flops that reset must clear, listed from the RTL by registers.py
  int register_errors = 0;

  task automatic check_register(input string moment, input string domain, input string name, input logic parity);
    if (parity === 1'bx) begin
      register_errors = register_errors + 1;
      $display("register %s %s unknown %s", domain, name, moment);
    end
  endtask

  `include "xcheck_registers.svh"
`endif

  // One register read over APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error, output bit done);
    int waits;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    done = 1'b0;
    waits = 0;
    while (!done && waits < 40) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        data = apb_prdata;
        error = apb_pslverr;
      end
      waits = waits + 1;
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic result(input string name, input bit passed, input string detail);
    if (passed) begin
      $display("check %s: PASS (%s)", name, detail);
    end else begin
      $display("check %s: FAIL (%s)", name, detail);
      failures = failures + 1;
    end
  endtask

  // Watchdog
  initial begin
    #5000;
    $display("check watchdog: FAIL (simulation did not end by 5000 ns)");
    $display("bench done: failures 1");
    $finish;
  end

  initial begin
    logic [31:0] read_data;
    logic read_error;
    bit read_done;
    realtime release_time;

    $timeformat(-9, 3, " ns", 0);
    core_reset_skipped = $test$plusargs("skip_core_reset");
    apb_reset_skipped = $test$plusargs("skip_apb_reset");
    if (core_reset_skipped) begin
      $display("note: rst_n is never asserted in this run");
    end
    if (apb_reset_skipped) begin
      $display("note: apb_rst_n is never asserted in this run");
    end

    // Both resets from an unknown start, at the minimum length
    #23.7;
    $display("note: before reset smp_ready %b dec_valid %b dec_first %b tbl_valid %b tbl_first %b apb_pready %b apb_pslverr %b scan_out %b",
             smp_ready, dec_valid, dec_first, tbl_valid, tbl_first, apb_pready, apb_pslverr, scan_out);
    if (!core_reset_skipped) begin
      rst_n = 1'b0;
    end
    if (!apb_reset_skipped) begin
      apb_rst_n = 1'b0;
    end
    #0.001;
    if (!core_reset_skipped) begin
      in_core_reset = 1'b1;
      sample_core_reset();
    end
    if (!apb_reset_skipped) begin
      in_apb_reset = 1'b1;
      sample_apb_reset();
    end
    #(RESET_LENGTH_NS - 0.001);
`ifdef REGISTER_CHECK
    check_registers("at the end of reset");
    result("registers_known_at_reset_end", register_errors == 0,
           $sformatf("%0d of %0d registers unknown after %0.1f ns", register_errors, CHECKED_REGISTERS, RESET_LENGTH_NS));
    register_errors = 0;
`endif
    in_core_reset = 1'b0;
    in_apb_reset = 1'b0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;
    result("handshake_low_in_reset", reset_errors == 0 && reset_samples > 0,
           $sformatf("%0d samples over %0.1f ns, %0d not 0", reset_samples, RESET_LENGTH_NS, reset_errors));

    // First access once the core has left reset
    repeat (20) @(posedge apb_clk);
    apb_read(12'h000, read_data, read_error, read_done);
    if (read_done) begin
      result("apb_read_after_reset", read_error === 1'b0 && read_data === ID_VALUE,
             $sformatf("ID read 0x%08h, pslverr %b", read_data, read_error));
    end else begin
      result("apb_read_after_reset", 1'b0, "no apb_pready within 40 apb_clk cycles");
    end

    while (known_samples < CHECK_CYCLES) begin
      @(posedge clk);
    end
    checking = 1'b0;
    result("outputs_known_after_reset", known_errors == 0,
           $sformatf("%0d clk cycles from %0.3f ns, %0d unknown samples", known_samples, release_time, known_errors));
`ifdef REGISTER_CHECK
    check_registers("at the end of the run");
    result("registers_known_at_run_end", register_errors == 0,
           $sformatf("%0d of %0d registers unknown at %0.3f ns", register_errors, CHECKED_REGISTERS, $realtime));
`endif

    $display("bench done: failures %0d", failures);
    $finish;
  end

endmodule
