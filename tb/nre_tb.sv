`timescale 1ns/1ps

// Self-checking testbench of nre_top, one scenario per +test run
module nre_tb;
  import nre_tb_pkg::*;

  // Block ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_first = 1'b0;
  logic [63:0] smp_data = '0;
  logic smp_ready;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic dec_first;
  logic [63:0] dec_data;
  logic tbl_valid;
  logic tbl_ready = 1'b0;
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
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_first(dec_first),
    .dec_data(dec_data),
    .tbl_valid(tbl_valid),
    .tbl_ready(tbl_ready),
    .tbl_first(tbl_first),
    .tbl_data(tbl_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.111;
  realtime core_high_ns = 0.556;
  realtime core_low_ns = 0.555;
  realtime apb_phase_ns = 0.0;
  bit clocks_ready = 1'b0;
  int unsigned rng_state = 32'h2545_F491;
  int apb_period_cycles = 9;

  // Loops that hold an APB access run to this variable rather than to the
  // constant, because Verilator unrolls constant loops and copies the
  // access into every turn, which makes the build many times slower
  int table_entries = TABLE_ENTRIES;

  // Own generator, so that a reseeded $urandom cannot change the stimulus
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) return 0;
    return random_word() % limit;
  endfunction

  initial begin : settings
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = (seed + 32'd1) * 32'h9E37_79B9;
    if (rng_state == 0) rng_state = 32'h2545_F491;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    apb_period_cycles = $rtoi(APB_PERIOD_NS / period_ns) + 1;
    apb_phase_ns = random_below(10000) / 1000.0;
    $display("test %s, seed %0d, clk period %0.3f ns, apb_clk phase %0.3f ns", test_name, seed, period_ns, apb_phase_ns);
    clocks_ready = 1'b1;
  end

  // Inputs change a little after each rising edge, and every check and
  // handshake reads port values as they stand just ahead of the edge, so no
  // outcome depends on the order in which the simulator runs processes. A
  // reset counts as held once it was low at two samples in a row, because
  // one asserted at the very instant of a sample has not yet reached the
  // outputs (its immediate effect is checked separately).
  localparam realtime SAMPLE_LEAD_NS = 0.010;
  localparam realtime DRIVE_DELAY_NS = 0.100;
  logic smp_valid_seen = 1'b0;
  logic smp_first_seen = 1'b0;
  logic [63:0] smp_data_seen = '0;
  logic smp_ready_seen = 1'b0;
  logic dec_valid_seen = 1'b0;
  logic dec_ready_seen = 1'b0;
  logic dec_first_seen = 1'b0;
  logic [63:0] dec_data_seen = '0;
  logic tbl_valid_seen = 1'b0;
  logic tbl_ready_seen = 1'b0;
  logic tbl_first_seen = 1'b0;
  logic [31:0] tbl_data_seen = '0;
  logic rst_n_seen = 1'b0;
  logic core_reset_settled = 1'b0;
  logic apb_rst_n_seen = 1'b0;
  logic apb_reset_settled = 1'b0;
  logic apb_pready_seen = 1'b0;
  logic apb_pslverr_seen = 1'b0;
  logic [31:0] apb_prdata_seen = '0;

  // Clocks
  initial begin : core_clock
    wait (clocks_ready);
    forever begin
      #(core_low_ns - SAMPLE_LEAD_NS);
      core_reset_settled = !rst_n_seen && !rst_n;
      rst_n_seen = rst_n;
      smp_valid_seen = smp_valid;
      smp_first_seen = smp_first;
      smp_data_seen = smp_data;
      smp_ready_seen = smp_ready;
      dec_valid_seen = dec_valid;
      dec_ready_seen = dec_ready;
      dec_first_seen = dec_first;
      dec_data_seen = dec_data;
      tbl_valid_seen = tbl_valid;
      tbl_ready_seen = tbl_ready;
      tbl_first_seen = tbl_first;
      tbl_data_seen = tbl_data;
      #(SAMPLE_LEAD_NS) clk = 1'b1;
      #(core_high_ns) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (clocks_ready);
    #(apb_phase_ns);
    forever begin
      #(APB_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      apb_reset_settled = !apb_rst_n_seen && !apb_rst_n;
      apb_rst_n_seen = apb_rst_n;
      apb_pready_seen = apb_pready;
      apb_pslverr_seen = apb_pslverr;
      apb_prdata_seen = apb_prdata;
      #(SAMPLE_LEAD_NS) apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0) apb_clk = 1'b0;
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Verdict
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (errors == 41) $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_bench(input string message);
    fail(message);
    finish_bench();
  endtask

  // Case data
  string case_name = "";
  logic [31:0] case_config [8];
  logic [31:0] case_table0 [TABLE_ENTRIES];
  logic [63:0] case_samples [MAX_SAMPLE_BEATS];
  logic [63:0] case_decisions [MAX_DECISION_BEATS];
  logic [31:0] case_table [TABLE_ENTRIES];
  logic [31:0] case_flips [TABLE_ENTRIES];
  int sample_beats = 0;
  int decision_beats = 0;
  int quarter_bits = 0;
  logic [31:0] next_config [8];
  logic [31:0] next_table0 [TABLE_ENTRIES];

  localparam logic [63:0] MISSING = 64'hDEAD_BEEF_DEAD_BEEF;

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic check_config(input string name, input logic [31:0] config_words [8]);
    int units;
    units = config_words[0];
    if (units < 4 || units > 160) abort_bench($sformatf("case %s: config.hex missing or LEN_UNITS %0d out of range", name, units));
    if (config_words[5] != (units * 256 + 512) / 8) abort_bench($sformatf("case %s: %0d sample beats listed for LEN_UNITS %0d", name, config_words[5], units));
    if (config_words[6] != units * 4) abort_bench($sformatf("case %s: %0d decision beats listed for LEN_UNITS %0d", name, config_words[6], units));
    if (config_words[7] != 0) abort_bench($sformatf("case %s: config word 7 is not 0", name));
  endtask

  task automatic load_case(input string name);
    for (int i = 0; i < 8; i++) case_config[i] = MISSING[31:0];
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      case_table0[i] = MISSING[31:0];
      case_table[i] = MISSING[31:0];
      case_flips[i] = MISSING[31:0];
    end
    for (int i = 0; i < MAX_SAMPLE_BEATS; i++) case_samples[i] = MISSING;
    for (int i = 0; i < MAX_DECISION_BEATS; i++) case_decisions[i] = MISSING;

    $readmemh(case_file(name, "config.hex"), case_config);
    $readmemh(case_file(name, "table0.hex"), case_table0);
    $readmemh(case_file(name, "smp.hex"), case_samples);
    $readmemh(case_file(name, "dec.hex"), case_decisions);
    $readmemh(case_file(name, "tbl.hex"), case_table);
    $readmemh(case_file(name, "flips.hex"), case_flips);

    check_config(name, case_config);
    sample_beats = case_config[5];
    decision_beats = case_config[6];
    quarter_bits = case_config[0] * 64;
    if (case_samples[sample_beats - 1] === MISSING) abort_bench($sformatf("case %s: smp.hex holds fewer than %0d beats", name, sample_beats));
    if (case_decisions[decision_beats - 1] === MISSING) abort_bench($sformatf("case %s: dec.hex holds fewer than %0d beats", name, decision_beats));
    if (case_table0[TABLE_ENTRIES - 1] === MISSING[31:0]) abort_bench($sformatf("case %s: table0.hex is short", name));
    if (case_table[TABLE_ENTRIES - 1] === MISSING[31:0]) abort_bench($sformatf("case %s: tbl.hex is short", name));
    if (case_flips[TABLE_ENTRIES - 1] === MISSING[31:0]) abort_bench($sformatf("case %s: flips.hex is short", name));
    case_name = name;
  endtask

  task automatic load_next_settings(input string name);
    for (int i = 0; i < 8; i++) next_config[i] = MISSING[31:0];
    for (int i = 0; i < TABLE_ENTRIES; i++) next_table0[i] = MISSING[31:0];
    $readmemh(case_file(name, "config.hex"), next_config);
    $readmemh(case_file(name, "table0.hex"), next_table0);
    check_config(name, next_config);
    if (next_table0[TABLE_ENTRIES - 1] === MISSING[31:0]) abort_bench($sformatf("case %s: table0.hex is short", name));
  endtask

  // Expected register contents
  logic [31:0] shadow_sector_len = SECTOR_LEN_RESET;
  logic [31:0] shadow_pass_config = PASS_CONFIG_RESET;
  logic [31:0] shadow_base_var = BASE_VAR_RESET;
  logic [31:0] shadow_table [TABLE_ENTRIES];

  function automatic void shadow_reset();
    shadow_sector_len = SECTOR_LEN_RESET;
    shadow_pass_config = PASS_CONFIG_RESET;
    shadow_base_var = BASE_VAR_RESET;
    for (int p = 0; p < TABLE_ENTRIES; p++) shadow_table[p] = '0;
  endfunction

  function automatic logic [11:0] table_address(input int p);
    return ADDR_TABLE + 12'(4 * p);
  endfunction

  function automatic bit is_table(input logic [11:0] address);
    return address[11:6] == 6'd1;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_SECTOR_LEN) shadow_sector_len = data & SECTOR_LEN_MASK;
    else if (word == ADDR_PASS_CONFIG) shadow_pass_config = data & PASS_CONFIG_MASK;
    else if (word == ADDR_BASE_VAR) shadow_base_var = data & BASE_VAR_MASK;
    else if (is_table(word)) shadow_table[word[5:2]] = data;
  endfunction

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDR_ID) return ID_VALUE;
    if (word == ADDR_SECTOR_LEN) return shadow_sector_len;
    if (word == ADDR_PASS_CONFIG) return shadow_pass_config;
    if (word == ADDR_BASE_VAR) return shadow_base_var;
    if (is_table(word)) return shadow_table[word[5:2]];
    return '0;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      ADDR_ID: return "ID";
      ADDR_CONTROL: return "CONTROL";
      ADDR_STATUS: return "STATUS";
      ADDR_ERROR: return "ERROR";
      ADDR_SECTOR_LEN: return "SECTOR_LEN";
      ADDR_PASS_CONFIG: return "PASS_CONFIG";
      ADDR_BASE_VAR: return "BASE_VAR";
      ADDR_PASSES_RUN: return "PASSES_RUN";
      ADDR_PASS_CYCLES: return "PASS_CYCLES";
      ADDR_TURN_CYCLES: return "TURN_CYCLES";
      ADDR_FLIPS: return "FLIPS";
      default: begin
        if (is_table(word)) return $sformatf("TABLE[%0d]", word[5:2]);
        return $sformatf("address 0x%03h", address);
      end
    endcase
  endfunction

  // APB master, one process that serves every register access. The tasks
  // below only post a request, so that their many call sites stay small.
  localparam int OP_RAW = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_REFUSED = 4;

  bit apb_request = 1'b0;
  int apb_request_op = OP_RAW;
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  bit apb_request_abort = 1'b0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  bit apb_response_completed = 1'b0;
  realtime apb_setup_time = 0.0;
  realtime apb_done_time = 0.0;
  int unsigned apb_done_cycle = 0;

  // An access that meets apb_rst_n is dropped when abort is requested, as a
  // master on the same reset would drop it. Otherwise it is held through the
  // reset, which is how an access begun inside the reset is tested.
  initial begin : apb_master
    int waited;
    bit finished;
    string name;
    forever begin
      wait (apb_request);
      apb_response_data = '0;
      apb_response_error = 1'b0;
      apb_response_completed = 1'b0;
      name = register_name(apb_request_address);

      @(posedge apb_clk);
      apb_setup_time = $realtime;
      #(DRIVE_DELAY_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_write ? apb_request_data : random_word();

      waited = 0;
      finished = 1'b0;
      while (!finished) begin
        if (apb_request_abort) @(posedge apb_clk or negedge apb_rst_n);
        else @(posedge apb_clk);
        if (apb_request_abort && !apb_rst_n) begin
          finished = 1'b1;
        end else if (!apb_penable) begin
          #(DRIVE_DELAY_NS);
          apb_penable = 1'b1;
        end else if (apb_pready_seen === 1'b1) begin
          if ($isunknown(apb_pslverr_seen)) fail($sformatf("apb_pslverr unknown on %s", name));
          apb_response_error = apb_pslverr_seen === 1'b1;
          apb_response_data = apb_prdata_seen;
          apb_response_completed = 1'b1;
          apb_done_time = $realtime;
          apb_done_cycle = cycle;
          if (!apb_request_write) begin
            if ($isunknown(apb_prdata_seen)) fail($sformatf("apb_prdata unknown on a read of %s", name));
            if (apb_response_error && apb_prdata_seen !== '0) fail($sformatf("read of %s with apb_pslverr returned 0x%08h, not 0", name, apb_prdata_seen));
          end
          finished = 1'b1;
        end else begin
          waited++;
          if (waited > 400) abort_bench($sformatf("APB access to %s not completed after 400 apb_clk cycles", name));
        end
      end
      if (apb_rst_n) #(DRIVE_DELAY_NS);
      apb_psel = 1'b0;
      apb_penable = 1'b0;

      // Judge the outcome
      case (apb_request_op)
        OP_WRITE: begin
          if (apb_response_error) fail($sformatf("write of 0x%08h to %s refused with apb_pslverr", apb_request_data, name));
          else shadow_write(apb_request_address, apb_request_data);
        end
        OP_READ: begin
          if (apb_response_error) fail($sformatf("read of %s refused with apb_pslverr", name));
        end
        OP_EXPECT: begin
          if (apb_response_error) fail($sformatf("read of %s refused with apb_pslverr", name));
          else if (apb_response_data !== apb_request_data) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, apb_response_data, apb_request_data));
        end
        OP_REFUSED: begin
          if (!apb_response_error && apb_request_write) fail($sformatf("write of %s completed without apb_pslverr", name));
          if (!apb_response_error && !apb_request_write) fail($sformatf("read of %s completed without apb_pslverr", name));
        end
        default: ;
      endcase
      apb_request = 1'b0;
    end
  end

  task automatic apb_post(input int op, input bit write, input logic [11:0] address, input logic [31:0] data, input bit abort_on_reset);
    apb_request_op = op;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_abort = abort_on_reset;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input bit abort_on_reset, output logic [31:0] read_data, output bit slave_error,
                            output bit completed);
    apb_post(OP_RAW, write, address, write_data, abort_on_reset);
    read_data = apb_response_data;
    slave_error = apb_response_error;
    completed = apb_response_completed;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    apb_post(OP_WRITE, 1'b1, address, data, 1'b0);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    apb_post(OP_READ, 1'b0, address, '0, 1'b0);
    data = apb_response_data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected);
    apb_post(OP_EXPECT, 1'b0, address, expected, 1'b0);
  endtask

  // Access that must be refused with no effect
  task automatic reg_refused(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_post(OP_REFUSED, write, address, data, 1'b0);
  endtask

  task automatic program_case(input logic [31:0] config_words [8], input logic [31:0] table0 [TABLE_ENTRIES]);
    int order [TABLE_ENTRIES];
    int swap;
    int other;
    for (int p = 0; p < table_entries; p++) order[p] = p;
    for (int p = table_entries - 1; p > 0; p--) begin
      other = random_below(p + 1);
      swap = order[p];
      order[p] = order[other];
      order[other] = swap;
    end
    reg_write(ADDR_SECTOR_LEN, config_words[0]);
    reg_write(ADDR_PASS_CONFIG, config_words[1]);
    reg_write(ADDR_BASE_VAR, config_words[2]);
    for (int p = 0; p < table_entries; p++) reg_write(table_address(order[p]), table0[order[p]]);
  endtask

  // Rewrite only the settings and entries that differ from the active case
  task automatic restore_case_settings();
    if (shadow_sector_len != case_config[0]) reg_write(ADDR_SECTOR_LEN, case_config[0]);
    if (shadow_pass_config != case_config[1]) reg_write(ADDR_PASS_CONFIG, case_config[1]);
    if (shadow_base_var != case_config[2]) reg_write(ADDR_BASE_VAR, case_config[2]);
    for (int p = 0; p < table_entries; p++) begin
      if (shadow_table[p] != case_table0[p]) reg_write(table_address(p), case_table0[p]);
    end
  endtask

  task automatic check_settings(input int table_reads);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_SECTOR_LEN, shadow_sector_len);
    reg_expect(ADDR_PASS_CONFIG, shadow_pass_config);
    reg_expect(ADDR_BASE_VAR, shadow_base_var);
    if (table_reads >= TABLE_ENTRIES) begin
      for (int p = 0; p < table_entries; p++) reg_expect(table_address(p), shadow_table[p]);
    end else begin
      for (int i = 0; i < table_reads; i++) begin
        int p;
        p = random_below(TABLE_ENTRIES);
        reg_expect(table_address(p), shadow_table[p]);
      end
    end
  endtask

  task automatic check_counters_reset();
    reg_expect(ADDR_STATUS, '0);
    reg_expect(ADDR_ERROR, '0);
    reg_expect(ADDR_PASSES_RUN, '0);
    reg_expect(ADDR_PASS_CYCLES, '0);
    reg_expect(ADDR_TURN_CYCLES, '0);
    reg_expect(ADDR_FLIPS, '0);
  endtask

  // Stream bookkeeping, shared by the monitors and the tests
  bit checks_on = 1'b0;
  bit intake_open = 1'b0;
  bit sector_open = 1'b0;
  bit first_seen = 1'b0;
  int sample_count = 0;
  int discarded_count = 0;
  int unsigned first_beat_cycle = 0;
  int unsigned intake_end_cycle = 0;
  int dec_count = 0;
  int tbl_count = 0;
  int unsigned dec_last_cycle = 0;
  int unsigned tbl_last_cycle = 0;
  bit smp_waiting = 1'b0;
  bit dec_waiting = 1'b0;
  bit tbl_waiting = 1'b0;
  logic [64:0] smp_held = '0;
  logic [64:0] dec_held = '0;
  logic [32:0] tbl_held = '0;

  // Sample port monitor
  always @(posedge clk) begin : sample_monitor
    if (!rst_n_seen) begin
      if (checks_on && core_reset_settled && smp_ready_seen !== 1'b0) fail("smp_ready high during core reset");
      smp_waiting = 1'b0;
      intake_open = 1'b0;
    end else if (checks_on) begin
      if ($isunknown(smp_ready_seen)) fail("smp_ready unknown");
      if (smp_waiting && (smp_valid_seen !== 1'b1 || {smp_first_seen, smp_data_seen} !== smp_held)) fail("sample source changed its beat before the transfer");
      if (smp_ready_seen === 1'b1 && !intake_open) fail("smp_ready high outside the intake of a started sector");
      if (smp_valid_seen && smp_ready_seen === 1'b1 && intake_open) begin
        if (!first_seen) begin
          if (smp_first_seen) begin
            first_seen = 1'b1;
            sample_count = 1;
            first_beat_cycle = cycle;
          end else begin
            discarded_count++;
          end
        end else begin
          sample_count++;
        end
        if (first_seen && sample_count == sample_beats) begin
          intake_open = 1'b0;
          intake_end_cycle = cycle;
        end
      end
      smp_waiting = smp_valid_seen && smp_ready_seen !== 1'b1;
      smp_held = {smp_first_seen, smp_data_seen};
    end
  end

  // Decision port monitor
  always @(posedge clk) begin : decision_monitor
    if (!rst_n_seen) begin
      if (checks_on && core_reset_settled && dec_valid_seen !== 1'b0) fail("dec_valid high during core reset");
      dec_waiting = 1'b0;
    end else if (checks_on) begin
      if ($isunknown(dec_valid_seen)) fail("dec_valid unknown");
      if (dec_waiting && (dec_valid_seen !== 1'b1 || {dec_first_seen, dec_data_seen} !== dec_held)) fail($sformatf("decision beat %0d dropped or changed before its transfer", dec_count));
      if (dec_valid_seen === 1'b1) begin
        if ($isunknown({dec_first_seen, dec_data_seen})) fail($sformatf("decision beat %0d unknown", dec_count));
        if (!sector_open) fail("dec_valid high with no sector started");
        else if (intake_open) fail("dec_valid high during intake");
      end
      if (dec_valid_seen === 1'b1 && dec_ready_seen) begin
        if (dec_count >= decision_beats) begin
          fail($sformatf("decision beat %0d is beyond the %0d of the sector", dec_count, decision_beats));
        end else begin
          if (dec_data_seen !== case_decisions[dec_count]) fail($sformatf("case %s decision beat %0d is 0x%016h, expected 0x%016h", case_name, dec_count, dec_data_seen, case_decisions[dec_count]));
          if (dec_first_seen !== (dec_count == 0)) fail($sformatf("dec_first is %b on decision beat %0d", dec_first_seen, dec_count));
        end
        dec_count++;
        dec_last_cycle = cycle;
      end
      dec_waiting = dec_valid_seen === 1'b1 && !dec_ready_seen;
      dec_held = {dec_first_seen, dec_data_seen};
    end
  end

  // Table port monitor
  always @(posedge clk) begin : table_monitor
    if (!rst_n_seen) begin
      if (checks_on && core_reset_settled && tbl_valid_seen !== 1'b0) fail("tbl_valid high during core reset");
      tbl_waiting = 1'b0;
    end else if (checks_on) begin
      if ($isunknown(tbl_valid_seen)) fail("tbl_valid unknown");
      if (tbl_waiting && (tbl_valid_seen !== 1'b1 || {tbl_first_seen, tbl_data_seen} !== tbl_held)) fail($sformatf("table beat %0d dropped or changed before its transfer", tbl_count));
      if (tbl_valid_seen === 1'b1) begin
        if ($isunknown({tbl_first_seen, tbl_data_seen})) fail($sformatf("table beat %0d unknown", tbl_count));
        if (!sector_open) fail("tbl_valid high with no sector started");
        else if (intake_open) fail("tbl_valid high during intake");
      end
      if (tbl_valid_seen === 1'b1 && tbl_ready_seen) begin
        if (tbl_count >= TABLE_ENTRIES) begin
          fail($sformatf("table beat %0d is beyond the 16 of a table", tbl_count));
        end else begin
          if (tbl_data_seen !== case_table[tbl_count]) fail($sformatf("case %s table beat %0d is 0x%08h, expected 0x%08h", case_name, tbl_count, tbl_data_seen, case_table[tbl_count]));
          if (tbl_first_seen !== (tbl_count == 0)) fail($sformatf("tbl_first is %b on table beat %0d", tbl_first_seen, tbl_count));
        end
        tbl_count++;
        tbl_last_cycle = cycle;
      end
      tbl_waiting = tbl_valid_seen === 1'b1 && !tbl_ready_seen;
      tbl_held = {tbl_first_seen, tbl_data_seen};
    end
  end

  // APB handshake monitors
  always @(posedge clk) begin : apb_unknown_monitor
    if (checks_on && apb_rst_n && $isunknown(apb_pready)) fail("apb_pready unknown");
  end

  always @(posedge apb_clk) begin : apb_reset_monitor
    if (checks_on && apb_reset_settled && apb_pready_seen !== 1'b0) fail("apb_pready high during APB reset");
  end

  // Output ready drivers
  int dec_stall_percent = 0;
  int tbl_stall_percent = 0;
  bit dec_hold_low = 1'b0;
  bit tbl_hold_low = 1'b0;

  always @(posedge clk) begin : ready_drivers
    #(DRIVE_DELAY_NS);
    dec_ready = !dec_hold_low && (dec_stall_percent == 0 || random_below(100) >= dec_stall_percent);
    tbl_ready = !tbl_hold_low && (tbl_stall_percent == 0 || random_below(100) >= tbl_stall_percent);
  end

  // Sector start and sample source
  task automatic start_sector();
    first_seen = 1'b0;
    sample_count = 0;
    discarded_count = 0;
    dec_count = 0;
    tbl_count = 0;
    intake_open = 1'b1;
    sector_open = 1'b1;
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  // Sample source process. Garbage beats go ahead of the beat with
  // smp_first, and first noise raises smp_first on later beats, which the
  // block must ignore. A core reset ends the stream.
  bit stream_request = 1'b0;
  int stream_garbage = 0;
  int stream_gap_percent = 0;
  int stream_first_noise = 0;

  initial begin : sample_source
    int total;
    int index;
    bit stall_reported;
    bit accepted;
    forever begin
      wait (stream_request);
      total = stream_garbage + sample_beats;
      index = 0;
      stall_reported = 1'b0;
      @(posedge clk);
      while (index < total && rst_n) begin
        #(DRIVE_DELAY_NS);
        if (stream_gap_percent != 0 && random_below(100) < stream_gap_percent) begin
          smp_valid = 1'b0;
          smp_first = 1'b0;
          @(posedge clk);
          continue;
        end

        smp_valid = 1'b1;
        if (index < stream_garbage) begin
          smp_first = 1'b0;
          smp_data = {random_word(), random_word()};
        end else begin
          smp_first = index == stream_garbage || (stream_first_noise != 0 && random_below(100) < stream_first_noise);
          smp_data = case_samples[index - stream_garbage];
        end

        accepted = 1'b0;
        while (!accepted && rst_n) begin
          @(posedge clk);
          accepted = rst_n && smp_ready_seen === 1'b1;
          if (!accepted && rst_n && index > stream_garbage && !stall_reported) begin
            fail($sformatf("intake stalled at sample beat %0d", index - stream_garbage));
            stall_reported = 1'b1;
          end
        end
        if (accepted) index++;
      end
      #(DRIVE_DELAY_NS);
      smp_valid = 1'b0;
      smp_first = 1'b0;
      stream_request = 1'b0;
    end
  end

  task automatic stream_begin(input int garbage_beats, input int gap_percent, input int first_noise_percent);
    wait (!stream_request);
    stream_garbage = garbage_beats;
    stream_gap_percent = gap_percent;
    stream_first_noise = first_noise_percent;
    stream_request = 1'b1;
  endtask

  task automatic stream_sector(input int garbage_beats, input int gap_percent, input int first_noise_percent);
    stream_begin(garbage_beats, gap_percent, first_noise_percent);
    wait (!stream_request);
  endtask

  int pass_starts = 0;
  int unsigned pass_start_cycle [TABLE_ENTRIES + 1];
  int unsigned detect_gap_max = 0;
  bit pass0_timed = 1'b0;

  // Poll STATUS until the passes are over. A pass start is timed at the
  // poll that first shows it, and the gap to the poll before bounds the
  // error of that time.
  task automatic poll_passes(input bit check_flips);
    logic [31:0] status;
    logic [31:0] flips;
    int unsigned previous_poll;
    int current_pass;
    int polls;
    pass_starts = 0;
    detect_gap_max = 0;
    pass0_timed = 1'b0;
    current_pass = -1;
    polls = 0;
    previous_poll = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (polls == 1 && !status[STATUS_BUSY]) begin
        fail("STATUS.BUSY clear after a start");
        return;
      end
      if (current_pass < 0) begin
        if (status[STATUS_RUNNING]) begin
          if (status[7:4] != 0) fail($sformatf("STATUS.PASS is %0d when the passes begin", status[7:4]));
          current_pass = 0;
          pass0_timed = polls > 1;
          pass_start_cycle[0] = apb_done_cycle;
          pass_starts = 1;
          if (polls > 1 && apb_done_cycle - previous_poll > detect_gap_max) detect_gap_max = apb_done_cycle - previous_poll;
        end
      end else if (int'(status[7:4]) != current_pass) begin
        if (int'(status[7:4]) != current_pass + 1) fail($sformatf("STATUS.PASS went from %0d to %0d", current_pass, status[7:4]));
        current_pass = int'(status[7:4]);
        pass_start_cycle[pass_starts] = apb_done_cycle;
        pass_starts++;
        if (apb_done_cycle - previous_poll > detect_gap_max) detect_gap_max = apb_done_cycle - previous_poll;
        if (check_flips && current_pass >= 1) begin
          reg_read(ADDR_FLIPS, flips);
          if (flips !== case_flips[current_pass - 1]) fail($sformatf("case %s FLIPS is %0d after pass %0d, expected %0d", case_name, flips, current_pass - 1, case_flips[current_pass - 1]));
        end
      end
      if (current_pass >= 0 && status[STATUS_BUSY] && !status[STATUS_OUTPUT] && !status[STATUS_RUNNING]) begin
        fail($sformatf("STATUS.RUNNING clear in pass %0d before the output streams started", current_pass));
      end
      previous_poll = apb_done_cycle;
      if (!status[STATUS_BUSY] || status[STATUS_OUTPUT]) break;
      if (polls > 20000) abort_bench("STATUS polled 20000 times without the passes ending");
    end
    if (current_pass < 0) fail("STATUS.RUNNING never seen during the sector");
  endtask

  function automatic int sector_timeout();
    int passes;
    passes = int'(case_config[1][3:0]);
    return 2 * (sample_beats + passes * (quarter_bits + 600) + decision_beats) + 4000;
  endfunction

  task automatic wait_outputs(input int timeout_cycles);
    int unsigned limit;
    limit = cycle + timeout_cycles;
    while ((dec_count < decision_beats || tbl_count < TABLE_ENTRIES) && cycle < limit) @(posedge clk);
    if (dec_count < decision_beats || tbl_count < TABLE_ENTRIES) begin
      abort_bench($sformatf("case %s stopped: %0d of %0d sample beats, %0d of %0d decision beats, %0d of 16 table beats", case_name, sample_count, sample_beats, dec_count, decision_beats, tbl_count));
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        sector_open = 1'b0;
        return;
      end
    end
    fail("STATUS.BUSY still set after both output streams ended");
    sector_open = 1'b0;
  endtask

  int last_pass_cycles = 0;
  int last_turn_cycles = 0;

  // Counters and status after a completed sector
  task automatic check_sector_results();
    logic [31:0] value;
    int passes_run;
    int minimum_pass;
    passes_run = case_config[3];
    minimum_pass = quarter_bits + 256 + SURVIVOR_DEPTH + SOLVER_SPAN;

    if (sample_count != sample_beats) fail($sformatf("%0d sample beats taken, expected %0d", sample_count, sample_beats));
    if (dec_count != decision_beats) fail($sformatf("%0d decision beats sent, expected %0d", dec_count, decision_beats));
    if (tbl_count != TABLE_ENTRIES) fail($sformatf("%0d table beats sent, expected 16", tbl_count));

    reg_expect(ADDR_PASSES_RUN, passes_run);
    reg_expect(ADDR_FLIPS, case_config[4]);
    reg_expect(ADDR_STATUS, (passes_run - 1) << 4);

    reg_read(ADDR_PASS_CYCLES, value);
    last_pass_cycles = value;
    if (value < minimum_pass) fail($sformatf("PASS_CYCLES is %0d, below the %0d samples of a lane window", value, minimum_pass));

    reg_read(ADDR_TURN_CYCLES, value);
    last_turn_cycles = value;
    if (value > TURN_CYCLES_LIMIT) fail($sformatf("TURN_CYCLES is %0d, above %0d", value, TURN_CYCLES_LIMIT));
    if (passes_run > 1 && value == 0) fail("TURN_CYCLES is 0 after more than one pass");
    $display("case %s: %0d passes, PASS_CYCLES %0d, TURN_CYCLES %0d", case_name, passes_run, last_pass_cycles, last_turn_cycles);
  endtask

  // One complete sector of the active case, programmed and started here
  task automatic run_case(input int garbage_beats, input int gap_percent, input int first_noise_percent, input bit poll);
    program_case(case_config, case_table0);
    start_sector();
    fork
      stream_sector(garbage_beats, gap_percent, first_noise_percent);
      if (poll) poll_passes(1'b1);
    join
    wait_outputs(sector_timeout());
    wait_not_busy();
    if (discarded_count != garbage_beats) fail($sformatf("%0d beats before smp_first taken, expected %0d", discarded_count, garbage_beats));
    check_sector_results();
  endtask

  // Resets
  realtime reset_assert_time = 0.0;
  realtime reset_release_time = 0.0;

  task automatic pulse_resets(input bit core, input bit apb);
    if (core) rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    reset_assert_time = $realtime;
    if (core) shadow_reset();
    #0.2;
    if (core && (smp_ready !== 1'b0 || dec_valid !== 1'b0 || tbl_valid !== 1'b0)) fail("smp_ready, dec_valid or tbl_valid did not fall at once with rst_n");
    if (apb && apb_pready !== 1'b0) fail("apb_pready did not fall at once with apb_rst_n");
    #(RESET_HOLD_NS - 0.2);

    // The monitors see the reset from the next edge on, so the stream flags
    // are cleared only at the release
    if (core) begin
      intake_open = 1'b0;
      sector_open = 1'b0;
    end
    if (core) rst_n = 1'b1;
    if (apb) apb_rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // Access on the first apb_clk edge after the release. After a core reset
  // alone it may be refused. After an APB reset it must be served.
  task automatic access_after_reset(input bit core, input bit apb);
    logic [31:0] value;
    logic [31:0] read_data;
    bit slave_error;
    bit completed;
    bit refusal_allowed;
    refusal_allowed = core && !apb;
    if (random_below(2) == 0) begin
      value = random_word() & BASE_VAR_MASK;
      apb_access(1'b1, ADDR_BASE_VAR, value, 1'b0, read_data, slave_error, completed);
      if (!slave_error) shadow_write(ADDR_BASE_VAR, value);
      else if (!refusal_allowed) fail("first write after the reset refused with apb_pslverr");
    end else begin
      apb_access(1'b0, ADDR_SECTOR_LEN, '0, 1'b0, read_data, slave_error, completed);
      if (slave_error && !refusal_allowed) fail("first read after the reset refused with apb_pslverr");
      if (!slave_error && read_data !== shadow_sector_len) fail($sformatf("first read of SECTOR_LEN after the reset gave 0x%08h, expected 0x%08h", read_data, shadow_sector_len));
    end
    if (refusal_allowed) begin
      while ($realtime < reset_release_time + POST_RESET_GRACE_PERIODS * APB_PERIOD_NS) @(posedge apb_clk);
    end
  endtask

  // Core reset, alone or with the APB reset, in intake, passes or output,
  // then a restarted sector that must match again
  task automatic core_reset_in_traffic(input bit apb, input int phase);
    int target;
    int unsigned limit;
    logic [31:0] read_data;
    bit slave_error;
    bit completed;
    int garbage;

    load_case("short");
    program_case(case_config, case_table0);
    dec_stall_percent = 30;
    tbl_stall_percent = 30;
    start_sector();
    fork
      stream_sector(0, 0, 0);
      begin
        limit = cycle + sector_timeout();
        if (phase == 0) begin
          target = 1 + random_below(sample_beats - 2);
          while (sample_count < target && cycle < limit) @(posedge clk);
        end else if (phase == 1) begin
          while (!(first_seen && !intake_open) && cycle < limit) @(posedge clk);
          repeat (1 + random_below(2 * (quarter_bits + 256))) @(posedge clk);
        end else if (phase == 2) begin
          target = 1 + random_below(decision_beats - 2);
          while (dec_count < target && cycle < limit) @(posedge clk);
        end else begin
          // Table beat offered and held, so tbl_valid must fall with rst_n alone
          tbl_hold_low = 1'b1;
          while (tbl_valid !== 1'b1 && cycle < limit) @(posedge clk);
          repeat (1 + random_below(4)) @(posedge clk);
        end
        if (cycle >= limit) abort_bench($sformatf("sector stopped before the reset in phase %0d", phase));
        if (dec_count == decision_beats && tbl_count == TABLE_ENTRIES) fail($sformatf("sector ended before the reset in phase %0d", phase));
        #(random_below(1000) / 1000.0);
        $display("reset in phase %0d (APB reset too: %0d) after %0d sample, %0d decision and %0d table beats", phase, apb, sample_count, dec_count, tbl_count);
        fork
          pulse_resets(1'b1, apb);
          if (!apb) begin
            #(4.0 * APB_PERIOD_NS);
            apb_access(1'b0, ADDR_STATUS, '0, 1'b0, read_data, slave_error, completed);
            if (!slave_error) fail("APB access during the core reset completed without apb_pslverr");
          end
        join
      end
    join
    dec_stall_percent = 0;
    tbl_stall_percent = 0;
    tbl_hold_low = 1'b0;

    access_after_reset(1'b1, apb);
    check_settings(TABLE_ENTRIES);
    check_counters_reset();
    repeat (50) @(posedge clk);

    garbage = 1 + random_below(5);
    program_case(case_config, case_table0);
    start_sector();
    stream_sector(garbage, 0, 10);
    wait_outputs(sector_timeout());
    wait_not_busy();
    if (discarded_count != garbage) fail($sformatf("%0d beats before smp_first taken after the reset, expected %0d", discarded_count, garbage));
    check_sector_results();
  endtask

  // A random state ahead of a reset: setting and table writes, reads, or a
  // sector started and streaming when the reset arrives
  task automatic random_setting_write();
    int choice;
    choice = random_below(4);
    if (choice == 0) reg_write(ADDR_SECTOR_LEN, random_word());
    else if (choice == 1) reg_write(ADDR_PASS_CONFIG, random_word());
    else if (choice == 2) reg_write(ADDR_BASE_VAR, random_word());
    else reg_write(table_address(random_below(TABLE_ENTRIES)), random_word());
  endtask

  task automatic random_prelude(input bit allow_sector);
    int choice;
    logic [31:0] data;
    choice = random_below(allow_sector ? 4 : 3);
    if (choice == 1) begin
      repeat (1 + random_below(2)) random_setting_write();
    end else if (choice == 2) begin
      random_setting_write();
      reg_read(table_address(random_below(TABLE_ENTRIES)), data);
    end else if (choice == 3) begin
      reg_write(ADDR_SECTOR_LEN, case_config[0]);
      reg_write(ADDR_PASS_CONFIG, case_config[1]);
      start_sector();
      stream_begin(0, 0, 0);
    end
    repeat (random_below(20)) @(posedge clk);
  endtask

  // One point of the sweep: the reset edge lands offset_ns after the setup
  // edge of an access, whose kind rotates over a start, a write and a read
  task automatic sweep_point(input bit core, input bit apb, input realtime offset_ns, input int point);
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] read_data;
    logic [31:0] status;
    bit slave_error;
    bit completed;
    bit done_before;
    bit start_possible;

    random_prelude(core);
    kind = point % 3;
    start_possible = 1'b0;
    if (kind == 0) begin
      address = ADDR_CONTROL;
      data = 32'h1;
      if (!core) begin
        restore_case_settings();
        start_possible = 1'b1;
      end
      first_seen = 1'b0;
      sample_count = 0;
      discarded_count = 0;
      dec_count = 0;
      tbl_count = 0;
      intake_open = 1'b1;
      sector_open = 1'b1;
    end else if (kind == 1) begin
      address = random_below(2) == 0 ? ADDR_BASE_VAR : table_address(random_below(TABLE_ENTRIES));
      data = random_word();
      if (address == ADDR_BASE_VAR) data = data & BASE_VAR_MASK;
    end else begin
      address = random_below(2) == 0 ? ADDR_ID : ADDR_PASS_CONFIG;
      data = '0;
    end
    old_value = shadow_value(address);

    fork
      apb_access(kind != 2, address, data, apb, read_data, slave_error, completed);
      begin
        @(posedge apb_clk);
        #(offset_ns);
        pulse_resets(core, apb);
      end
    join

    // Outcome of the swept access
    done_before = completed && apb_done_time < reset_assert_time;
    if (!completed) sweep_dropped++;
    else if (done_before) sweep_before++;
    else if (slave_error) sweep_refused++;
    else begin
      sweep_late++;
      if (apb_done_time - reset_assert_time > sweep_late_ns) sweep_late_ns = apb_done_time - reset_assert_time;
    end
    if (done_before) begin
      if (slave_error) fail($sformatf("access to %s completed before the reset but with apb_pslverr", register_name(address)));
      else if (kind == 2 && read_data !== old_value) fail($sformatf("read of %s gave 0x%08h, expected 0x%08h", register_name(address), read_data, old_value));
      else if (kind == 1 && !core) shadow_write(address, data);
    end else if (core && !apb) begin
      if (!completed) fail("access in flight at the core reset never completed");
      else if (!slave_error && apb_done_time > reset_assert_time + RESET_FLAG_PERIODS * APB_PERIOD_NS) fail($sformatf("access to %s completed %0.1f ns into the core reset without apb_pslverr", register_name(address), apb_done_time - reset_assert_time));
      else if (!slave_error && kind == 2 && read_data !== old_value) fail($sformatf("read of %s at the core reset gave 0x%08h", register_name(address), read_data));
    end

    // A write in flight at an APB reset lands once or not at all, which the
    // first access after the reset reads back
    if (!core && kind == 1 && !done_before) begin
      apb_access(1'b0, address, '0, 1'b0, read_data, slave_error, completed);
      if (slave_error) fail("first read after the APB reset refused with apb_pslverr");
      else if (read_data === data) shadow_write(address, data);
      else if (read_data !== old_value) fail($sformatf("%s is 0x%08h after the APB reset, neither the old 0x%08h nor the written 0x%08h", register_name(address), read_data, old_value, data));
    end else begin
      access_after_reset(core, apb);
    end

    if (kind == 0 && start_possible) begin
      reg_read(ADDR_STATUS, status);
      reg_expect(ADDR_ERROR, '0);
      if (done_before && !status[STATUS_BUSY]) fail("start completed before the APB reset but STATUS.BUSY is clear");
      if (status[STATUS_BUSY]) begin
        sweep_starts++;
        stream_sector(0, 0, 0);
        wait_outputs(sector_timeout());
        wait_not_busy();
        check_sector_results();
      end else begin
        intake_open = 1'b0;
        sector_open = 1'b0;
      end
    end

    check_settings(2);
    if (core) check_counters_reset();
    else reg_expect(ADDR_ERROR, '0);
  endtask

  int sweep_before = 0;
  int sweep_refused = 0;
  int sweep_dropped = 0;
  int sweep_late = 0;
  int sweep_starts = 0;
  realtime sweep_late_ns = 0.0;

  task automatic sweep_resets(input bit core, input bit apb);
    logic [31:0] data;
    realtime access_ns;
    int points;
    string which;
    load_case("small");
    program_case(case_config, case_table0);
    reg_read(ADDR_PASS_CONFIG, data);
    access_ns = apb_done_time - apb_setup_time;
    points = $rtoi((access_ns + APB_PERIOD_NS) / period_ns) + 1;
    if (core && apb) which = "core and APB";
    else if (core) which = "core";
    else which = "APB";
    $display("sweeping the %s reset over %0d points, one clk period apart, across a %0.1f ns access", which, points, access_ns);
    for (int k = 0; k < points; k++) sweep_point(core, apb, k * period_ns, k);
    $display("swept accesses: %0d done before the reset, %0d refused, %0d dropped, %0d done normally up to %0.1f ns after it; %0d starts taken", sweep_before, sweep_refused, sweep_dropped, sweep_late, sweep_late_ns, sweep_starts);
  endtask

  // APB reset alone during intake, passes and output: the sector must go on
  task automatic apb_reset_in_traffic();
    logic [31:0] read_data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] address;
    bit slave_error;
    bit completed;
    int unsigned limit;

    load_case("short");
    program_case(case_config, case_table0);
    dec_stall_percent = 30;
    dec_hold_low = 1'b1;
    start_sector();
    fork
      stream_sector(0, 0, 0);
      begin
        limit = cycle + sector_timeout();

        // During intake, with an access begun inside the reset
        while (sample_count < sample_beats / 4 && cycle < limit) @(posedge clk);
        if (!intake_open) fail("intake over before the first APB reset");
        fork
          pulse_resets(1'b0, 1'b1);
          begin
            #(3.0 * APB_PERIOD_NS);
            apb_access(1'b0, ADDR_BASE_VAR, '0, 1'b0, read_data, slave_error, completed);
            if (slave_error) fail("access begun during the APB reset refused with apb_pslverr");
            else if (read_data !== shadow_base_var) fail($sformatf("access begun during the APB reset read BASE_VAR as 0x%08h", read_data));
            if (apb_done_time < reset_release_time) fail("access begun during the APB reset completed inside the reset");
          end
        join

        // During the passes, with a read in flight
        while (!(first_seen && !intake_open) && cycle < limit) @(posedge clk);
        repeat (random_below(quarter_bits + 256)) @(posedge clk);
        fork
          apb_access(1'b0, ADDR_STATUS, '0, 1'b1, read_data, slave_error, completed);
          begin
            @(posedge apb_clk);
            #(random_below(50000) / 1000.0);
            pulse_resets(1'b0, 1'b1);
          end
        join
        access_after_reset(1'b0, 1'b1);

        // During output, with a table write in flight
        while (dec_valid_seen !== 1'b1 && cycle < limit) @(posedge clk);
        address = table_address(random_below(TABLE_ENTRIES));
        old_value = shadow_table[address[5:2]];
        new_value = ~old_value;
        fork
          apb_access(1'b1, address, new_value, 1'b1, read_data, slave_error, completed);
          begin
            @(posedge apb_clk);
            #(random_below(50000) / 1000.0);
            pulse_resets(1'b0, 1'b1);
          end
        join
        if (completed && !slave_error) shadow_write(address, new_value);
        access_after_reset(1'b0, 1'b1);
        reg_read(address, read_data);
        if (read_data === new_value) shadow_write(address, new_value);
        else if (read_data !== old_value) fail($sformatf("%s is 0x%08h after the APB reset, neither old nor new", register_name(address), read_data));
        if (cycle >= limit) abort_bench("sector stopped during the APB resets");
        dec_hold_low = 1'b0;
      end
    join
    wait_outputs(sector_timeout());
    wait_not_busy();
    check_sector_results();
    check_settings(TABLE_ENTRIES);
    reg_expect(ADDR_ERROR, '0);
    dec_stall_percent = 0;
  endtask

  // Tests
  task automatic test_workload();
    int tolerance;
    int interval;
    int longest;
    int unsigned sector_end;
    load_case("full");
    program_case(case_config, case_table0);
    reg_expect(ADDR_STATUS, '0);
    start_sector();
    $display("FIGURE workload_from_ns %0d", $rtoi($realtime));
    fork
      stream_sector(0, 0, 0);
      poll_passes(1'b1);
    join
    wait_outputs(sector_timeout());
    sector_end = dec_last_cycle > tbl_last_cycle ? dec_last_cycle : tbl_last_cycle;
    $display("FIGURE workload_to_ns %0d", $rtoi($realtime));
    wait_not_busy();
    check_sector_results();

    $display("FIGURE pass_cycles %0d", last_pass_cycles);
    $display("FIGURE turnaround_cycles %0d", last_turn_cycles);
    $display("FIGURE cycles %0d", sector_end - first_beat_cycle + 1);
    if (last_pass_cycles > PASS_CYCLES_LIMIT) fail($sformatf("PASS_CYCLES %0d above %0d", last_pass_cycles, PASS_CYCLES_LIMIT));
    if (last_turn_cycles > TURN_CYCLES_LIMIT) fail($sformatf("TURN_CYCLES %0d above %0d", last_turn_cycles, TURN_CYCLES_LIMIT));

    // Pass starts seen by polling against the counters
    tolerance = detect_gap_max + 2 * apb_period_cycles;
    longest = 0;
    if (pass_starts != case_config[3]) fail($sformatf("%0d pass starts seen in STATUS, expected %0d", pass_starts, case_config[3]));
    for (int i = 1; i < pass_starts; i++) begin
      if (i == 1 && !pass0_timed) continue;
      interval = pass_start_cycle[i] - pass_start_cycle[i - 1];
      $display("pass %0d to pass %0d: %0d cycles between STATUS.PASS changes", i - 1, i, interval);
      if (interval > last_pass_cycles + last_turn_cycles + tolerance) fail($sformatf("pass %0d to %0d took %0d cycles, more than PASS_CYCLES + TURN_CYCLES = %0d by over %0d", i - 1, i, interval, last_pass_cycles + last_turn_cycles, tolerance));
      if (interval > longest) longest = interval;
    end
    if (longest == 0) fail("no interval between pass starts was timed");
    else if (longest < last_pass_cycles + last_turn_cycles - tolerance) fail($sformatf("longest interval between pass starts %0d is short of PASS_CYCLES + TURN_CYCLES = %0d by over %0d", longest, last_pass_cycles + last_turn_cycles, tolerance));
    $display("PASS_CYCLES + TURN_CYCLES = %0d, longest polled interval %0d, tolerance %0d (longest poll gap %0d plus two apb_clk periods)", last_pass_cycles + last_turn_cycles, longest, tolerance, detect_gap_max);
  endtask

  task automatic test_two_sectors();
    logic [31:0] value;
    load_case("full_b");
    load_next_settings("short");
    program_case(case_config, case_table0);
    start_sector();
    fork
      stream_sector(0, 0, 0);
      begin
        // Settings rewritten during intake take effect at once in the registers
        reg_expect(ADDR_PASSES_RUN, '0);
        repeat (3) random_setting_write();
        reg_write(ADDR_SECTOR_LEN, case_config[0] == 4 ? 32'd5 : 32'd4);
        reg_write(ADDR_PASS_CONFIG, case_config[1] ^ 32'h103);
        reg_write(ADDR_BASE_VAR, case_config[2] ^ 32'h0055);
        for (int p = 0; p < table_entries; p++) reg_write(table_address(p), ~case_table0[p]);
        check_settings(TABLE_ENTRIES);

        // The next sector's settings, written during the passes
        while (!(first_seen && !intake_open)) @(posedge clk);
        repeat (quarter_bits) @(posedge clk);
        program_case(next_config, next_table0);
        check_settings(TABLE_ENTRIES);
      end
    join
    wait_outputs(sector_timeout());
    wait_not_busy();
    check_sector_results();

    // Second sector runs on what was written during the first
    load_case("short");
    for (int i = 0; i < 3; i++) begin
      if (next_config[i] !== case_config[i]) abort_bench("case short changed between its two loads");
    end
    start_sector();
    reg_read(ADDR_STATUS, value);
    if (!value[STATUS_BUSY] || !value[STATUS_INTAKE]) fail($sformatf("STATUS is 0x%08h after a start with no beat sent", value));
    reg_expect(ADDR_PASSES_RUN, '0);
    reg_expect(ADDR_PASS_CYCLES, '0);
    reg_expect(ADDR_TURN_CYCLES, '0);
    reg_expect(ADDR_FLIPS, '0);
    stream_sector(0, 0, 0);
    wait_outputs(sector_timeout());
    wait_not_busy();
    check_sector_results();
  endtask

  task automatic test_backpressure();
    int small_pass_cycles;
    logic [31:0] status;
    int unsigned limit;

    // Random stalls on every stream
    load_case("short");
    dec_stall_percent = 50;
    tbl_stall_percent = 50;
    run_case(1 + random_below(4), 20, 10, 1'b0);

    // Table held low across the end of the decisions, with a refused start
    load_case("small");
    dec_stall_percent = 30;
    tbl_stall_percent = 0;
    tbl_hold_low = 1'b1;
    program_case(case_config, case_table0);
    start_sector();
    stream_sector(0, 0, 0);
    limit = cycle + sector_timeout();
    while (dec_count < decision_beats && cycle < limit) @(posedge clk);
    repeat (100) @(posedge clk);
    if (dec_count != decision_beats) fail($sformatf("%0d of %0d decision beats sent while tbl_ready was low", dec_count, decision_beats));
    if (tbl_valid_seen !== 1'b1) fail("tbl_valid low while the table waits for tbl_ready");
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY]) fail("STATUS.BUSY clear before the table was sent");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_BUSY);
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY]) fail("STATUS.BUSY clear after a refused start");
    repeat (50) @(posedge clk);
    tbl_hold_low = 1'b0;
    tbl_stall_percent = 30;
    wait_outputs(sector_timeout());
    wait_not_busy();
    check_sector_results();
    small_pass_cycles = last_pass_cycles;
    reg_write(ADDR_ERROR, 32'h1 << ERROR_START_BUSY);
    reg_expect(ADDR_ERROR, '0);

    // Decisions held low: the table and the passes go on
    dec_hold_low = 1'b1;
    tbl_stall_percent = 0;
    start_sector();
    stream_sector(0, 0, 0);
    limit = cycle + sector_timeout();
    while (tbl_count < TABLE_ENTRIES && cycle < limit) @(posedge clk);
    if (tbl_count != TABLE_ENTRIES) fail("table not sent while dec_ready was held low");
    if (dec_count != 0) fail("decision beat sent while dec_ready was low");
    reg_read(ADDR_STATUS, status);
    if (!status[STATUS_BUSY] || !status[STATUS_OUTPUT]) fail($sformatf("STATUS is 0x%08h while the decisions wait", status));
    repeat (30) @(posedge clk);
    dec_hold_low = 1'b0;
    dec_stall_percent = 0;
    wait_outputs(sector_timeout());
    wait_not_busy();
    check_sector_results();
    if (last_pass_cycles != small_pass_cycles) fail($sformatf("PASS_CYCLES %0d with decisions held, %0d without", last_pass_cycles, small_pass_cycles));
  endtask

  task automatic test_apb();
    logic [31:0] value;
    int passes_run;
    int pass_cycles;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [6];
    logic [31:0] bad_units [3];
    bad_units = '{32'd0, 32'd161, 32'd255};
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h080, 12'h084, 12'h100, 12'h800, 12'hFFC};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_PASSES_RUN, ADDR_PASS_CYCLES, ADDR_TURN_CYCLES, ADDR_FLIPS};

    // Reset values and writable bits
    check_settings(TABLE_ENTRIES);
    check_counters_reset();
    reg_write(ADDR_SECTOR_LEN, 32'hFFFF_FFFF);
    reg_write(ADDR_PASS_CONFIG, 32'hFFFF_FFFF);
    reg_write(ADDR_BASE_VAR, 32'hFFFF_FFFF);
    reg_write(table_address(5), 32'hFFFF_FFFF);
    reg_write(ADDR_ERROR, 32'hFFFF_FFFF);
    check_settings(TABLE_ENTRIES);
    reg_expect(ADDR_ERROR, '0);
    reg_expect(12'h013, shadow_sector_len);
    reg_write(12'h01A, 32'h0000_1234);
    reg_expect(ADDR_BASE_VAR, 32'h0000_1234);

    // Refused accesses
    foreach (unmapped[i]) begin
      reg_refused(1'b0, unmapped[i], '0);
      reg_refused(1'b1, unmapped[i], random_word());
    end
    foreach (read_only[i]) reg_refused(1'b1, read_only[i], 32'hFFFF_FFFF);
    reg_refused(1'b0, ADDR_CONTROL, '0);
    check_settings(TABLE_ENTRIES);
    check_counters_reset();

    // Writes of CONTROL without bit 0 start nothing
    reg_write(ADDR_CONTROL, 32'h0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    repeat (20) @(posedge clk);
    check_counters_reset();

    // Starts with bad settings
    load_case("small");
    program_case(case_config, case_table0);
    reg_write(ADDR_SECTOR_LEN, 32'd3);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_CONFIG);
    reg_expect(ADDR_STATUS, '0);
    reg_write(ADDR_ERROR, 32'h1 << ERROR_START_BUSY);
    reg_write(ADDR_ERROR, 32'h0);
    reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_CONFIG);
    reg_write(ADDR_ERROR, 32'h1 << ERROR_START_CONFIG);
    reg_expect(ADDR_ERROR, '0);
    foreach (bad_units[i]) begin
      reg_write(ADDR_SECTOR_LEN, bad_units[i]);
      reg_write(ADDR_CONTROL, 32'h1);
      reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_CONFIG);
      reg_write(ADDR_ERROR, 32'h3);
    end
    reg_write(ADDR_SECTOR_LEN, case_config[0]);
    reg_write(ADDR_PASS_CONFIG, 32'h100);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_CONFIG);
    reg_expect(ADDR_STATUS, '0);
    reg_write(ADDR_ERROR, 32'h3);
    reg_expect(ADDR_ERROR, '0);

    // A good sector, with starts refused in intake and passes
    reg_write(ADDR_PASS_CONFIG, case_config[1]);
    start_sector();
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_BUSY);
    reg_write(ADDR_ERROR, 32'h1);
    fork
      stream_sector(0, 0, 0);
      begin
        while (!(first_seen && !intake_open)) @(posedge clk);
        reg_write(ADDR_CONTROL, 32'h1);
        reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_BUSY);
      end
    join
    wait_outputs(sector_timeout());
    wait_not_busy();
    check_sector_results();
    reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_BUSY);
    reg_write(ADDR_ERROR, 32'h1);
    reg_expect(ADDR_ERROR, '0);

    // A refused start leaves the counters of the last sector
    passes_run = case_config[3];
    pass_cycles = last_pass_cycles;
    reg_write(ADDR_SECTOR_LEN, 32'd161);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_ERROR, 32'h1 << ERROR_START_CONFIG);
    reg_expect(ADDR_PASSES_RUN, passes_run);
    reg_expect(ADDR_PASS_CYCLES, pass_cycles);
    reg_expect(ADDR_FLIPS, case_config[4]);
    reg_expect(ADDR_STATUS, (passes_run - 1) << 4);
    reg_write(ADDR_ERROR, 32'h2);
    reg_expect(ADDR_ERROR, '0);
    repeat (20) @(posedge clk);
  endtask

  task automatic test_reset(input bit core, input bit apb);
    if (core) begin
      for (int phase = 0; phase < 4; phase++) core_reset_in_traffic(apb, phase);
    end else begin
      apb_reset_in_traffic();
    end
    sweep_resets(core, apb);
  endtask

  // Short sectors at the edges of the arithmetic, one after another
  task automatic test_stress();
    string names [8];
    names = '{"noisy", "null_ends", "wide_width", "max_var", "rounding", "low_rail", "mid_length", "rail_table"};
    foreach (names[i]) begin
      load_case(names[i]);
      run_case(0, 0, 0, 1'b1);
    end
  endtask

  task automatic test_idle();
    load_case("small");
    program_case(case_config, case_table0);
    repeat (20) @(posedge clk);
    $display("FIGURE idle_from_ns %0d", $rtoi($realtime));
    repeat (4000) @(posedge clk);
    $display("FIGURE idle_to_ns %0d", $rtoi($realtime));
    check_settings(TABLE_ENTRIES);
    check_counters_reset();
  endtask

  // Watchdog
  initial begin : watchdog
    realtime limit_ns;
    wait (clocks_ready);
    if (test_name == "workload" || test_name == "two_sectors") limit_ns = 100_000.0;
    else if (test_name.substr(0, 4) == "reset") limit_ns = 250_000.0;
    else limit_ns = 50_000.0;
    #(limit_ns);
    $display("ERROR watchdog expired after %0.0f ns in test %s", limit_ns, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin : main
    wait (clocks_ready);
    shadow_reset();
    #(RESET_HOLD_NS + 20.0);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (4) @(posedge apb_clk);

    case (test_name)
      "workload": test_workload();
      "two_sectors": test_two_sectors();
      "const_lane": begin
        load_case("const_lane");
        run_case(0, 0, 0, 1'b1);
      end
      "early": begin
        load_case("early");
        run_case(0, 0, 0, 1'b1);
      end
      "table_b": begin
        load_case("table_b");
        run_case(0, 0, 0, 1'b1);
      end
      "rail_table": begin
        load_case("rail_table");
        run_case(0, 0, 0, 1'b1);
      end
      "backpressure": test_backpressure();
      "apb": test_apb();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_apb": test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "idle": test_idle();
      "stress": test_stress();
      default: abort_bench($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    finish_bench();
  end

endmodule
