// Sector and pass sequencer. An accepted start copies the settings and initial
// table into working registers, streams the table to the estimator and opens
// the intake. Passes then run, each after the new table has arrived, until
// PASSES or an early stop, and the two output streams finish the sector.
module nre_top_sequencer
  import nre_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  // Register file
  input  logic              start,
  input  logic [7:0]        len_units,
  input  logic [3:0]        passes,
  input  logic              early_stop,
  input  logic [15:0]       base_var,
  input  logic [15:0][31:0] table_entries,
  output logic              set_start_busy,
  output logic              set_start_config,
  output logic              status_busy,
  output logic              status_intake,
  output logic              status_running,
  output logic              status_output,
  output logic [3:0]        status_pass,
  output logic [3:0]        passes_run,
  output logic [15:0]       pass_cycles,
  output logic [15:0]       turn_cycles,
  output logic [15:0]       flips,

  // Partition clock enable
  output logic              partition_clk_en,

  // Estimator
  output logic              ctl_clear,
  output logic              cfg_valid,
  output logic [3:0]        cfg_index,
  output logic [31:0]       cfg_data,
  output logic [15:0]       cfg_base_var,
  input  logic              sts_table_done,

  // Lanes
  output logic              ctl_start,
  output logic              ctl_first_pass,
  output logic              ctl_parity,
  output logic [7:0]        ctl_len_units,
  input  logic [3:0]        sts_done,
  input  logic [3:0][13:0]  sts_flips,
  input  logic [3:0]        sts_bm_start,

  // Intake and output streams
  output logic              intake_open,
  output logic              intake_phase,
  output logic [12:0]       intake_beats,
  input  logic              intake_done,
  output logic              output_start,
  output logic              output_phase,
  input  logic              dec_done,
  input  logic              tbl_done
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] LOAD   = 3'd1;
  localparam logic [2:0] FILL   = 3'd2;
  localparam logic [2:0] PASS   = 3'd3;
  localparam logic [2:0] TABLE  = 3'd4;
  localparam logic [2:0] OUTPUT = 3'd5;

  logic [2:0]        state;
  logic              busy;
  logic              config_ok;
  logic              accept;
  logic [4:0]        load_count;
  logic              samples_in;
  logic              table_ready;
  logic [3:0]        lanes_done;
  logic [3:0]        lanes_done_next;
  logic              pass_end;
  logic              last_pass;
  logic              start_pass;
  logic              start_output;
  logic              dec_sent;
  logic              tbl_sent;

  logic [3:0]        sts_done_q;
  logic              sts_bm_start_q;
  logic              sts_table_done_q;
  logic [3:0][13:0]  lane_flips;

  logic              work_clk;
  logic [15:0][31:0] work_table;
  logic [3:0]        work_passes;
  logic              work_early_stop;

  logic              count_clk;
  logic [15:0]       pass_counter;
  logic [15:0]       turn_counter;
  logic              turn_armed;
  logic [1:0]        flips_step;
  logic [14:0]       flips_pair0;
  logic [14:0]       flips_pair1;
  logic              flips_ready;

  // Start checks
  assign busy             = (state != IDLE);
  assign config_ok        = (len_units >= 8'(MIN_LEN_UNITS)) && (len_units <= 8'(MAX_LEN_UNITS)) && (passes != 4'd0);
  assign accept           = start & ~busy & config_ok;
  assign set_start_busy   = start & busy;
  assign set_start_config = start & ~config_ok;

  // Partition status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      sts_done_q       <= 4'd0;
      sts_bm_start_q   <= 1'b0;
      sts_table_done_q <= 1'b0;
    end else begin
      sts_done_q       <= sts_done;
      sts_bm_start_q   <= |sts_bm_start;
      sts_table_done_q <= sts_table_done;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_flips
    always_ff @(posedge count_clk) begin
      if (sts_done[k]) begin
        lane_flips[k] <= sts_flips[k];
      end
    end
  end

  // Pass decisions
  assign lanes_done_next = lanes_done | sts_done_q;
  assign pass_end        = (state == PASS) && (lanes_done_next == 4'hF);
  assign last_pass       = (passes_run == work_passes) || (work_early_stop && (passes_run >= 4'd2) && (flips == 16'd0));
  assign start_pass      = ((state == FILL) && samples_in && table_ready) || ((state == TABLE) && table_ready && flips_ready && !last_pass);
  assign start_output    = (state == TABLE) && table_ready && flips_ready && last_pass;

  // Sector state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state          <= IDLE;
      load_count     <= 5'd0;
      ctl_clear      <= 1'b0;
      intake_open    <= 1'b0;
      intake_phase   <= 1'b0;
      samples_in     <= 1'b0;
      table_ready    <= 1'b0;
      lanes_done     <= 4'd0;
      ctl_start      <= 1'b0;
      ctl_first_pass <= 1'b0;
      ctl_parity     <= 1'b0;
      status_pass    <= 4'd0;
      output_start   <= 1'b0;
      output_phase   <= 1'b0;
      dec_sent       <= 1'b0;
      tbl_sent       <= 1'b0;
    end else begin
      ctl_clear    <= (state == LOAD) && (load_count == 5'd0);
      intake_open  <= 1'b0;
      ctl_start    <= 1'b0;
      output_start <= 1'b0;

      if (intake_done) begin
        intake_phase <= 1'b0;
        samples_in   <= 1'b1;
      end

      if (start_pass || start_output) begin
        table_ready <= 1'b0;
      end else if (busy && sts_table_done_q) begin
        table_ready <= 1'b1;
      end

      if (start_pass) begin
        state          <= PASS;
        lanes_done     <= 4'd0;
        ctl_start      <= 1'b1;
        ctl_first_pass <= (passes_run == 4'd0);
        ctl_parity     <= passes_run[0];
        status_pass    <= passes_run;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state       <= LOAD;
            load_count  <= 5'd0;
            samples_in  <= 1'b0;
            table_ready <= 1'b0;
            status_pass <= 4'd0;
            dec_sent    <= 1'b0;
            tbl_sent    <= 1'b0;
          end
        end
        LOAD: begin
          load_count <= load_count + 5'd1;
          if (load_count == 5'd16) begin
            state        <= FILL;
            intake_open  <= 1'b1;
            intake_phase <= 1'b1;
          end
        end
        PASS: begin
          lanes_done <= lanes_done_next;
          if (pass_end) begin
            state <= TABLE;
          end
        end
        TABLE: begin
          if (start_output) begin
            state        <= OUTPUT;
            output_start <= 1'b1;
            output_phase <= 1'b1;
          end
        end
        OUTPUT: begin
          dec_sent <= dec_sent | dec_done;
          tbl_sent <= tbl_sent | tbl_done;
          if ((dec_sent || dec_done) && (tbl_sent || tbl_done)) begin
            state        <= IDLE;
            output_phase <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign status_busy    = busy;
  assign status_intake  = (state == LOAD) || (state == FILL);
  assign status_running = (state == PASS) || (state == TABLE);
  assign status_output  = (state == OUTPUT);

  // Partition clock enable
  // One flop serves all five partitions, whose pins meet at the centre. It is
  // held high in reset so that the partitions see the reset and its release.
  always_ff @(posedge clk) begin
    partition_clk_en <= core_reset | busy | accept;
  end

  // Working registers and table stream
  nre_clock_gate u_work_gate (
    .clk         (clk),
    .enable      ((state == LOAD) | cfg_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= (state == LOAD) && (load_count != 5'd0);
    end
  end

  always_ff @(posedge work_clk) begin
    if ((state == LOAD) && (load_count == 5'd0)) begin
      work_table      <= table_entries;
      work_passes     <= passes;
      work_early_stop <= early_stop;
      intake_beats    <= {len_units + 8'd2, 5'd0};
    end else begin
      work_table <= {32'd0, work_table[15:1]};
    end
  end

  // Partition-facing settings and table entries
  always_ff @(posedge work_clk) begin
    if (core_reset) begin
      ctl_len_units <= 8'd0;
      cfg_base_var  <= 16'd0;
      cfg_index     <= 4'd0;
      cfg_data      <= 32'd0;
    end else begin
      if ((state == LOAD) && (load_count == 5'd0)) begin
        ctl_len_units <= len_units;
        cfg_base_var  <= base_var;
      end
      cfg_index <= load_count[3:0] - 4'd1;
      cfg_data  <= work_table[0];
    end
  end

  // Pass counters for APB
  nre_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (busy | start | core_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_reset || accept) begin
      pass_counter <= 16'd0;
      turn_counter <= 16'd0;
      turn_armed   <= 1'b0;
      pass_cycles  <= 16'd0;
      turn_cycles  <= 16'd0;
      passes_run   <= 4'd0;
      flips_step   <= 2'd0;
      flips_ready  <= 1'b0;
      flips        <= 16'd0;
    end else begin
      pass_counter <= start_pass ? 16'd0 : pass_counter + 16'd1;
      turn_counter <= pass_end ? 16'd1 : turn_counter + 16'd1;

      if (pass_end) begin
        passes_run <= passes_run + 4'd1;
        turn_armed <= 1'b1;
        if (pass_counter > pass_cycles) begin
          pass_cycles <= pass_counter;
        end
      end

      if (turn_armed && sts_bm_start_q) begin
        turn_armed <= 1'b0;
        if (turn_counter > turn_cycles) begin
          turn_cycles <= turn_counter;
        end
      end

      // Flip sum over two cycles, ready long before the new table
      flips_step <= {flips_step[0], pass_end};
      if (flips_step[0]) begin
        flips_pair0 <= {1'b0, lane_flips[0]} + {1'b0, lane_flips[1]};
        flips_pair1 <= {1'b0, lane_flips[2]} + {1'b0, lane_flips[3]};
      end
      if (flips_step[1]) begin
        flips       <= {1'b0, flips_pair0} + {1'b0, flips_pair1};
        flips_ready <= 1'b1;
      end
      if (start_pass) begin
        flips_ready <= 1'b0;
      end
    end
  end

endmodule
