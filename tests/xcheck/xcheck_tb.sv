`timescale 1ns/1ps

// Four-state reset check of nre_top: no control output or cleared register is
// unknown after reset, and the first sector after the reset is known and right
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

  // One register write over APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error, output bit done);
    int waits;
    @(posedge apb_clk);
    #0.1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #0.1;
    apb_penable = 1'b1;
    done = 1'b0;
    error = 1'b1;
    waits = 0;
    while (!done && waits < 40) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        error = apb_pslverr;
      end
      waits = waits + 1;
    end
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // A sector after the reset: the case named by +case=FOLDER (files as in
  // the case folders' README), programmed over APB and streamed in with no
  // gaps, with dec_ready and tbl_ready held high. The decision and table
  // beats are compared with the case's expected beats.
  localparam int MAX_SAMPLE_BEATS = 512;
  localparam int MAX_DECISION_BEATS = 64;
  localparam int SECTOR_CYCLES = 6000;
  localparam logic [63:0] MISSING = 64'hDEAD_BEEF_DEAD_BEEF;

  logic [31:0] case_config [8];
  logic [31:0] case_table0 [16];
  logic [63:0] case_samples [MAX_SAMPLE_BEATS];
  logic [63:0] case_decisions [MAX_DECISION_BEATS];
  logic [31:0] case_table [16];
  int sample_beats = 0;
  int decision_beats = 0;

  bit sector_on = 1'b0;
  int sample_index = 0;
  int dec_count = 0;
  int tbl_count = 0;
  int dec_errors = 0;
  int tbl_errors = 0;
  logic smp_ready_seen;
  logic dec_valid_seen;
  logic dec_first_seen;
  logic [63:0] dec_data_seen;
  logic tbl_valid_seen;
  logic tbl_first_seen;
  logic [31:0] tbl_data_seen;

  // Handshake and APB outputs in every cycle of the sector. The first flags
  // qualify beats, so they are checked on beats, and unknown values while
  // their valid is low are only counted.
  bit sector_checking = 1'b0;
  int sector_samples = 0;
  int idle_first_unknown = 0;

  always @(negedge clk) begin
    if (sector_checking) begin
      sector_samples = sector_samples + 1;
      report_known("smp_ready", {8'd0, smp_ready}, 1);
      report_known("dec_valid", {8'd0, dec_valid}, 1);
      report_known("tbl_valid", {8'd0, tbl_valid}, 1);
      report_known("apb_pready", {8'd0, apb_pready}, 1);
      report_known("apb_pslverr", {8'd0, apb_pslverr}, 1);
      report_known("scan_out", scan_out, 9);
      if ((dec_valid === 1'b0 && dec_first !== 1'b0 && dec_first !== 1'b1)
          || (tbl_valid === 1'b0 && tbl_first !== 1'b0 && tbl_first !== 1'b1)) begin
        idle_first_unknown = idle_first_unknown + 1;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (sector_checking) begin
      report_known("apb_pready", {8'd0, apb_pready}, 1);
      report_known("apb_pslverr", {8'd0, apb_pslverr}, 1);
    end
  end

  // Outputs are sampled mid-cycle and a transfer is taken at the next rising
  // edge; the bench's own inputs change 0.1 ns after that edge.
  always @(negedge clk) begin
    smp_ready_seen = smp_ready;
    dec_valid_seen = dec_valid;
    dec_first_seen = dec_first;
    dec_data_seen = dec_data;
    tbl_valid_seen = tbl_valid;
    tbl_first_seen = tbl_first;
    tbl_data_seen = tbl_data;
  end

  always @(posedge clk) begin
    if (sector_on) begin
      if (smp_valid === 1'b1 && smp_ready_seen === 1'b1) begin
        sample_index = sample_index + 1;
      end
      if (dec_valid_seen !== 1'b0) begin
        if (dec_valid_seen !== 1'b1 || dec_count >= decision_beats
            || dec_first_seen !== (dec_count == 0) || dec_data_seen !== case_decisions[dec_count]) begin
          dec_errors = dec_errors + 1;
          if (dec_errors <= 5) begin
            $display("  %t: decision beat %0d: dec_valid %b dec_first %b dec_data 0x%016h", $realtime,
                     dec_count, dec_valid_seen, dec_first_seen, dec_data_seen);
          end
        end
        dec_count = dec_count + 1;
      end
      if (tbl_valid_seen !== 1'b0) begin
        if (tbl_valid_seen !== 1'b1 || tbl_count >= 16
            || tbl_first_seen !== (tbl_count == 0) || tbl_data_seen !== case_table[tbl_count]) begin
          tbl_errors = tbl_errors + 1;
          if (tbl_errors <= 5) begin
            $display("  %t: table beat %0d: tbl_valid %b tbl_first %b tbl_data 0x%08h", $realtime,
                     tbl_count, tbl_valid_seen, tbl_first_seen, tbl_data_seen);
          end
        end
        tbl_count = tbl_count + 1;
      end
      #0.1;
      if (sample_index < sample_beats) begin
        smp_valid = 1'b1;
        smp_first = (sample_index == 0);
        smp_data = case_samples[sample_index];
      end else begin
        smp_valid = 1'b0;
        smp_first = 1'b0;
        smp_data = '0;
      end
    end
  end

  function automatic bit load_case(input string folder);
    for (int i = 0; i < 8; i++) case_config[i] = MISSING[31:0];
    for (int i = 0; i < 16; i++) begin
      case_table0[i] = MISSING[31:0];
      case_table[i] = MISSING[31:0];
    end
    for (int i = 0; i < MAX_SAMPLE_BEATS; i++) case_samples[i] = MISSING;
    for (int i = 0; i < MAX_DECISION_BEATS; i++) case_decisions[i] = MISSING;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/table0.hex"}, case_table0);
    $readmemh({folder, "/smp.hex"}, case_samples);
    $readmemh({folder, "/dec.hex"}, case_decisions);
    $readmemh({folder, "/tbl.hex"}, case_table);
    sample_beats = case_config[5];
    decision_beats = case_config[6];
    if (case_config[7] !== 32'd0) return 1'b0;
    if (sample_beats < 1 || sample_beats > MAX_SAMPLE_BEATS) return 1'b0;
    if (decision_beats < 1 || decision_beats > MAX_DECISION_BEATS) return 1'b0;
    if (case_samples[sample_beats - 1] === MISSING || case_decisions[decision_beats - 1] === MISSING) return 1'b0;
    if (case_table0[15] === MISSING[31:0] || case_table[15] === MISSING[31:0]) return 1'b0;
    return 1'b1;
  endfunction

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
    #15000;
    $display("check watchdog: FAIL (simulation did not end by 15000 ns)");
    $display("bench done: failures 1");
    $finish;
  end

  task automatic sector_after_reset();
    string folder;
    logic write_error;
    bit write_done;
    int refused;
    int cycles;
    logic [31:0] passes_run;
    logic read_error;
    bit read_done;

    if (!$value$plusargs("case=%s", folder)) begin
      result("sector_after_reset", 1'b0, "no +case=FOLDER given");
      result("outputs_known_in_sector", 1'b0, "no sector run");
      return;
    end
    if (!load_case(folder)) begin
      result("sector_after_reset", 1'b0, $sformatf("case files in %s missing or short", folder));
      result("outputs_known_in_sector", 1'b0, "no sector run");
      return;
    end

    refused = 0;
    apb_write(12'h010, case_config[0], write_error, write_done);
    refused = refused + (write_done && write_error === 1'b0 ? 0 : 1);
    apb_write(12'h014, case_config[1], write_error, write_done);
    refused = refused + (write_done && write_error === 1'b0 ? 0 : 1);
    apb_write(12'h018, case_config[2], write_error, write_done);
    refused = refused + (write_done && write_error === 1'b0 ? 0 : 1);
    for (int p = 0; p < 16; p++) begin
      apb_write(12'h040 + 12'(4 * p), case_table0[p], write_error, write_done);
      refused = refused + (write_done && write_error === 1'b0 ? 0 : 1);
    end

    known_errors = 0;
    sector_checking = 1'b1;
    sector_on = 1'b1;
    apb_write(12'h004, 32'h1, write_error, write_done);
    refused = refused + (write_done && write_error === 1'b0 ? 0 : 1);
    cycles = 0;
    while ((dec_count < decision_beats || tbl_count < 16) && cycles < SECTOR_CYCLES) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    repeat (20) @(posedge clk);
    sector_on = 1'b0;
    #0.1;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    sector_checking = 1'b0;
    apb_read(12'h01C, passes_run, read_error, read_done);
    if (!read_done || read_error !== 1'b0) begin
      refused = refused + 1;
    end

    result("sector_after_reset",
           refused == 0 && sample_index == sample_beats && dec_count == decision_beats && tbl_count == 16
           && dec_errors == 0 && tbl_errors == 0 && passes_run === case_config[3],
           $sformatf("%s: %0d refused accesses, %0d of %0d sample beats taken, %0d of %0d decision beats (%0d wrong), %0d of 16 table beats (%0d wrong), PASSES_RUN 0x%08h of 0x%08h, %0d cycles",
                     folder, refused, sample_index, sample_beats, dec_count, decision_beats, dec_errors,
                     tbl_count, tbl_errors, passes_run, case_config[3], cycles));
    result("outputs_known_in_sector", known_errors == 0 && sector_samples > 0,
           $sformatf("%0d clk cycles, %0d unknown samples", sector_samples, known_errors));
    $display("note: dec_first or tbl_first unknown with its valid low in %0d of %0d clk cycles of the sector",
             idle_first_unknown, sector_samples);
  endtask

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

    // The first sector after the reset, with the same output checks on
    sector_after_reset();
`ifdef REGISTER_CHECK
    check_registers("at the end of the run");
    result("registers_known_at_run_end", register_errors == 0,
           $sformatf("%0d of %0d registers unknown at %0.3f ns", register_errors, CHECKED_REGISTERS, $realtime));
`endif

    $display("bench done: failures %0d", failures);
    $finish;
  end

endmodule
