// Top level of HUNAN-NRE with its four lanes, the estimator and the control logic between them
module nre_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [63:0] smp_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        dec_first,
  output logic [63:0] dec_data,

  output logic        tbl_valid,
  input  logic        tbl_ready,
  output logic        tbl_first,
  output logic [31:0] tbl_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic core_rst_n_async;
  logic core_reset;
  logic partition_rst_n;
  logic apb_rst_n_async;
  logic apb_reset;

  // Register bridge
  logic        req_toggle;
  logic        req_write;
  logic [4:0]  req_index;
  logic [31:0] req_wdata;
  logic        apb_half_reset;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        core_half_reset;
  logic        reg_valid;
  logic        reg_write;
  logic [4:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // Registers and sequencing
  logic              start;
  logic [7:0]        len_units;
  logic [3:0]        passes;
  logic              early_stop;
  logic [15:0]       base_var;
  logic [15:0][31:0] table_entries;
  logic              set_start_busy;
  logic              set_start_config;
  logic              status_busy;
  logic              status_intake;
  logic              status_running;
  logic              status_output;
  logic [3:0]        status_pass;
  logic [3:0]        passes_run;
  logic [15:0]       pass_cycles;
  logic [15:0]       turn_cycles;
  logic [15:0]       flips;
  logic              intake_open;
  logic              intake_phase;
  logic [12:0]       intake_beats;
  logic              intake_done;
  logic              output_start;
  logic              output_phase;
  logic              dec_done;
  logic              tbl_done;

  // Intake
  logic        beat_valid;
  logic [63:0] beat_data;

  // Output streams
  logic        dec_out_valid;
  logic        dec_out_ready;
  logic        dec_out_first;
  logic        dec_out_last;
  logic [63:0] dec_out_data;
  logic        dec_port_valid;
  logic        tbl_out_valid;
  logic        tbl_out_ready;
  logic        tbl_out_first;
  logic        tbl_out_last;
  logic [31:0] tbl_out_data;
  logic        tbl_port_valid;

  // Partition buses
  logic              partition_clk_en;
  logic [3:0]        smp_wr_en;
  logic [3:0][10:0]  smp_wr_addr;
  logic [63:0]       smp_wr_data;
  logic              ctl_start;
  logic              ctl_first_pass;
  logic              ctl_parity;
  logic [7:0]        ctl_len_units;
  logic [3:0]        ctl_out_start;
  logic [3:0]        dec_rd_valid;
  logic [3:0]        dec_rd_ready;
  logic [3:0][63:0]  dec_rd_data;
  logic [3:0]        rec_valid;
  logic [3:0]        rec_last;
  logic [3:0][3:0]   rec_class;
  logic [3:0][11:0]  rec_pos;
  logic [3:0][11:0]  rec_width;
  logic [3:0]        sts_done;
  logic [3:0][13:0]  sts_flips;
  logic [3:0]        sts_bm_start;
  logic              ctl_clear;
  logic              cfg_valid;
  logic [3:0]        cfg_index;
  logic [31:0]       cfg_data;
  logic [15:0]       cfg_base_var;
  logic              bc_valid;
  logic [3:0]        bc_index;
  logic [31:0]       bc_data;
  logic              sts_table_done;

  // Scan chains through the lanes, lane 0 first
  logic [4:0][3:0]   lane_scan;
  logic [3:0]        estimator_scan_out;

  nre_top_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .core_rst_n_async (core_rst_n_async),
    .core_reset       (core_reset),
    .partition_rst_n  (partition_rst_n),
    .apb_rst_n_async  (apb_rst_n_async),
    .apb_reset        (apb_reset)
  );

  // APB slave and register bridge
  // apb_penable is not needed: every access is decoded from its setup phase,
  // and pready is only seen by the master in the access phase.
  nre_top_apb_slave u_apb_slave (
    .apb_clk          (apb_clk),
    .apb_reset        (apb_reset),
    .apb_rst_n_async  (apb_rst_n_async),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_index        (req_index),
    .req_wdata        (req_wdata),
    .apb_half_reset   (apb_half_reset),
    .ack_toggle       (ack_toggle),
    .ack_rdata        (ack_rdata),
    .core_rst_n_async (core_rst_n_async),
    .core_half_reset  (core_half_reset)
  );

  nre_top_apb_bridge_core u_apb_bridge_core (
    .clk             (clk),
    .core_reset      (core_reset),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_index       (req_index),
    .req_wdata       (req_wdata),
    .apb_half_reset  (apb_half_reset),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .core_half_reset (core_half_reset),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

  nre_top_regfile u_regfile (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .start            (start),
    .len_units        (len_units),
    .passes           (passes),
    .early_stop       (early_stop),
    .base_var         (base_var),
    .table_entries    (table_entries),
    .status_busy      (status_busy),
    .status_intake    (status_intake),
    .status_running   (status_running),
    .status_output    (status_output),
    .status_pass      (status_pass),
    .passes_run       (passes_run),
    .pass_cycles      (pass_cycles),
    .turn_cycles      (turn_cycles),
    .flips            (flips),
    .set_start_busy   (set_start_busy),
    .set_start_config (set_start_config)
  );

  nre_top_sequencer u_sequencer (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .start            (start),
    .len_units        (len_units),
    .passes           (passes),
    .early_stop       (early_stop),
    .base_var         (base_var),
    .table_entries    (table_entries),
    .set_start_busy   (set_start_busy),
    .set_start_config (set_start_config),
    .status_busy      (status_busy),
    .status_intake    (status_intake),
    .status_running   (status_running),
    .status_output    (status_output),
    .status_pass      (status_pass),
    .passes_run       (passes_run),
    .pass_cycles      (pass_cycles),
    .turn_cycles      (turn_cycles),
    .flips            (flips),
    .partition_clk_en (partition_clk_en),
    .ctl_clear        (ctl_clear),
    .cfg_valid        (cfg_valid),
    .cfg_index        (cfg_index),
    .cfg_data         (cfg_data),
    .cfg_base_var     (cfg_base_var),
    .sts_table_done   (sts_table_done),
    .ctl_start        (ctl_start),
    .ctl_first_pass   (ctl_first_pass),
    .ctl_parity       (ctl_parity),
    .ctl_len_units    (ctl_len_units),
    .sts_done         (sts_done),
    .sts_flips        (sts_flips),
    .sts_bm_start     (sts_bm_start),
    .intake_open      (intake_open),
    .intake_phase     (intake_phase),
    .intake_beats     (intake_beats),
    .intake_done      (intake_done),
    .output_start     (output_start),
    .output_phase     (output_phase),
    .dec_done         (dec_done),
    .tbl_done         (tbl_done)
  );

  // Sample intake, west strip then control block
  nre_top_intake_west u_intake_west (
    .clk              (clk),
    .core_reset       (core_reset),
    .core_rst_n_async (core_rst_n_async),
    .scan_en          (scan_en),
    .intake_phase     (intake_phase),
    .intake_open      (intake_open),
    .intake_beats     (intake_beats),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_first        (smp_first),
    .smp_data         (smp_data),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data)
  );

  nre_top_intake u_intake (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .intake_phase (intake_phase),
    .intake_open  (intake_open),
    .len_units    (ctl_len_units),
    .intake_beats (intake_beats),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .smp_wr_en    (smp_wr_en),
    .smp_wr_addr  (smp_wr_addr),
    .smp_wr_data  (smp_wr_data),
    .intake_done  (intake_done)
  );

  // Decision output, control block then east strip
  nre_top_dec_output u_dec_output (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .output_phase  (output_phase),
    .output_start  (output_start),
    .len_units     (ctl_len_units),
    .ctl_out_start (ctl_out_start),
    .dec_rd_ready  (dec_rd_ready),
    .dec_rd_valid  (dec_rd_valid),
    .dec_rd_data   (dec_rd_data),
    .out_valid     (dec_out_valid),
    .out_first     (dec_out_first),
    .out_last      (dec_out_last),
    .out_data      (dec_out_data),
    .out_ready     (dec_out_ready)
  );

  nre_top_skid #(
    .WIDTH (64)
  ) u_dec_port (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .output_phase (output_phase),
    .in_valid     (dec_out_valid),
    .in_ready     (dec_out_ready),
    .in_first     (dec_out_first),
    .in_last      (dec_out_last),
    .in_data      (dec_out_data),
    .out_valid    (dec_port_valid),
    .out_ready    (dec_ready),
    .out_first    (dec_first),
    .out_data     (dec_data),
    .last_sent    (dec_done)
  );

  // Table output, control block then east strip
  nre_top_tbl_output u_tbl_output (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .output_phase (output_phase),
    .output_start (output_start),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .out_valid    (tbl_out_valid),
    .out_first    (tbl_out_first),
    .out_last     (tbl_out_last),
    .out_data     (tbl_out_data),
    .out_ready    (tbl_out_ready)
  );

  nre_top_skid #(
    .WIDTH (32)
  ) u_tbl_port (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .output_phase (output_phase),
    .in_valid     (tbl_out_valid),
    .in_ready     (tbl_out_ready),
    .in_first     (tbl_out_first),
    .in_last      (tbl_out_last),
    .in_data      (tbl_out_data),
    .out_valid    (tbl_port_valid),
    .out_ready    (tbl_ready),
    .out_first    (tbl_first),
    .out_data     (tbl_data),
    .last_sent    (tbl_done)
  );

  // No stream offers a beat while the core is in reset
  assign dec_valid = dec_port_valid & core_rst_n_async;
  assign tbl_valid = tbl_port_valid & core_rst_n_async;

  // Lanes
  assign lane_scan[0] = scan_in[3:0];

  nre_lane u_lane0 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .clk_en         (partition_clk_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan[0]),
    .scan_out       (lane_scan[1]),
    .smp_wr_en      (smp_wr_en[0]),
    .smp_wr_addr    (smp_wr_addr[0]),
    .smp_wr_data    (smp_wr_data),
    .ctl_start      (ctl_start),
    .ctl_first_pass (ctl_first_pass),
    .ctl_parity     (ctl_parity),
    .ctl_len_units  (ctl_len_units),
    .ctl_out_start  (ctl_out_start[0]),
    .dec_rd_valid   (dec_rd_valid[0]),
    .dec_rd_ready   (dec_rd_ready[0]),
    .dec_rd_data    (dec_rd_data[0]),
    .rec_valid      (rec_valid[0]),
    .rec_last       (rec_last[0]),
    .rec_class      (rec_class[0]),
    .rec_pos        (rec_pos[0]),
    .rec_width      (rec_width[0]),
    .sts_done       (sts_done[0]),
    .sts_flips      (sts_flips[0]),
    .sts_bm_start   (sts_bm_start[0]),
    .bc_valid       (bc_valid),
    .bc_index       (bc_index),
    .bc_data        (bc_data)
  );

  nre_lane u_lane1 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .clk_en         (partition_clk_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan[1]),
    .scan_out       (lane_scan[2]),
    .smp_wr_en      (smp_wr_en[1]),
    .smp_wr_addr    (smp_wr_addr[1]),
    .smp_wr_data    (smp_wr_data),
    .ctl_start      (ctl_start),
    .ctl_first_pass (ctl_first_pass),
    .ctl_parity     (ctl_parity),
    .ctl_len_units  (ctl_len_units),
    .ctl_out_start  (ctl_out_start[1]),
    .dec_rd_valid   (dec_rd_valid[1]),
    .dec_rd_ready   (dec_rd_ready[1]),
    .dec_rd_data    (dec_rd_data[1]),
    .rec_valid      (rec_valid[1]),
    .rec_last       (rec_last[1]),
    .rec_class      (rec_class[1]),
    .rec_pos        (rec_pos[1]),
    .rec_width      (rec_width[1]),
    .sts_done       (sts_done[1]),
    .sts_flips      (sts_flips[1]),
    .sts_bm_start   (sts_bm_start[1]),
    .bc_valid       (bc_valid),
    .bc_index       (bc_index),
    .bc_data        (bc_data)
  );

  nre_lane u_lane2 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .clk_en         (partition_clk_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan[2]),
    .scan_out       (lane_scan[3]),
    .smp_wr_en      (smp_wr_en[2]),
    .smp_wr_addr    (smp_wr_addr[2]),
    .smp_wr_data    (smp_wr_data),
    .ctl_start      (ctl_start),
    .ctl_first_pass (ctl_first_pass),
    .ctl_parity     (ctl_parity),
    .ctl_len_units  (ctl_len_units),
    .ctl_out_start  (ctl_out_start[2]),
    .dec_rd_valid   (dec_rd_valid[2]),
    .dec_rd_ready   (dec_rd_ready[2]),
    .dec_rd_data    (dec_rd_data[2]),
    .rec_valid      (rec_valid[2]),
    .rec_last       (rec_last[2]),
    .rec_class      (rec_class[2]),
    .rec_pos        (rec_pos[2]),
    .rec_width      (rec_width[2]),
    .sts_done       (sts_done[2]),
    .sts_flips      (sts_flips[2]),
    .sts_bm_start   (sts_bm_start[2]),
    .bc_valid       (bc_valid),
    .bc_index       (bc_index),
    .bc_data        (bc_data)
  );

  nre_lane u_lane3 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .clk_en         (partition_clk_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (lane_scan[3]),
    .scan_out       (lane_scan[4]),
    .smp_wr_en      (smp_wr_en[3]),
    .smp_wr_addr    (smp_wr_addr[3]),
    .smp_wr_data    (smp_wr_data),
    .ctl_start      (ctl_start),
    .ctl_first_pass (ctl_first_pass),
    .ctl_parity     (ctl_parity),
    .ctl_len_units  (ctl_len_units),
    .ctl_out_start  (ctl_out_start[3]),
    .dec_rd_valid   (dec_rd_valid[3]),
    .dec_rd_ready   (dec_rd_ready[3]),
    .dec_rd_data    (dec_rd_data[3]),
    .rec_valid      (rec_valid[3]),
    .rec_last       (rec_last[3]),
    .rec_class      (rec_class[3]),
    .rec_pos        (rec_pos[3]),
    .rec_width      (rec_width[3]),
    .sts_done       (sts_done[3]),
    .sts_flips      (sts_flips[3]),
    .sts_bm_start   (sts_bm_start[3]),
    .bc_valid       (bc_valid),
    .bc_index       (bc_index),
    .bc_data        (bc_data)
  );

  // Estimator
  nre_estimator u_estimator (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .clk_en         (partition_clk_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (estimator_scan_out),
    .rec0_valid     (rec_valid[0]),
    .rec0_last      (rec_last[0]),
    .rec0_class     (rec_class[0]),
    .rec0_pos       (rec_pos[0]),
    .rec0_width     (rec_width[0]),
    .rec1_valid     (rec_valid[1]),
    .rec1_last      (rec_last[1]),
    .rec1_class     (rec_class[1]),
    .rec1_pos       (rec_pos[1]),
    .rec1_width     (rec_width[1]),
    .rec2_valid     (rec_valid[2]),
    .rec2_last      (rec_last[2]),
    .rec2_class     (rec_class[2]),
    .rec2_pos       (rec_pos[2]),
    .rec2_width     (rec_width[2]),
    .rec3_valid     (rec_valid[3]),
    .rec3_last      (rec_last[3]),
    .rec3_class     (rec_class[3]),
    .rec3_pos       (rec_pos[3]),
    .rec3_width     (rec_width[3]),
    .cfg_valid      (cfg_valid),
    .cfg_index      (cfg_index),
    .cfg_data       (cfg_data),
    .cfg_base_var   (cfg_base_var),
    .ctl_clear      (ctl_clear),
    .bc_valid       (bc_valid),
    .bc_index       (bc_index),
    .bc_data        (bc_data),
    .sts_table_done (sts_table_done)
  );

  // Scan outputs
  // Chain 8 and the top's own flops are stitched into the chains in the netlist.
  assign scan_out[3:0] = lane_scan[4];
  assign scan_out[7:4] = estimator_scan_out;
  assign scan_out[8]   = 1'b0;

endmodule
