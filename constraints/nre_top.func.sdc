# nre_top constraints in ps and fF, functional mode unless nre_mode is set to shift

if {![info exists nre_mode]} {
  set nre_mode func
}
set core_period [expr {$nre_mode eq "shift" ? 10000 : 1111}]
set apb_period 10000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Case analysis holds scan_mode at each mode's value, and scan_en low in the
# functional mode. In shift scan_en is left free, as in the partitions, so
# that the shift and the capture edge are both timed at the shift clock.
set test_value [expr {$nre_mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_mode]
if {$nre_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# Samples, west edge
set sample_inputs [get_ports smp_* -filter "direction == input"]
set sample_outputs [get_ports smp_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 450 $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs
set_output_delay {*}$core_clock -max 450 $sample_outputs
set_output_delay {*}$core_clock -min 0 $sample_outputs

# Decisions, east edge
set decision_inputs [get_ports dec_* -filter "direction == input"]
set decision_outputs [get_ports dec_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 550 $decision_inputs
set_input_delay {*}$core_clock -min 0 $decision_inputs
set_output_delay {*}$core_clock -max 550 $decision_outputs
set_output_delay {*}$core_clock -min 0 $decision_outputs

# Table, east edge
set table_inputs [get_ports tbl_* -filter "direction == input"]
set table_outputs [get_ports tbl_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 500 $table_inputs
set_input_delay {*}$core_clock -min 0 $table_inputs
set_output_delay {*}$core_clock -max 500 $table_outputs
set_output_delay {*}$core_clock -min 0 $table_outputs

# APB, north edge
set apb_inputs [get_ports apb_p* -filter "direction == input"]
set apb_outputs [get_ports apb_p* -filter "direction == output"]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on apb_clk. Each side of a chain gets
# 40% of its clock's period, the tester's share in shift mode.
set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $apb_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# Scan enable
# It reaches the chains of both clocks and is timed against each chain's own
# clock. 300 ps at the port leaves 330 ps of the partitions' scan_en budget of
# 630 ps to the top.
set_input_delay {*}$core_clock -max 300 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max 300 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

# The delay against one clock says nothing of the other clock's chains, whose
# clock arrives some 280 ps apart. Between the clocks scan_en is a crossing:
# it changes only between shift and capture, so it is bounded by one 10 ns
# apb_clk period in either direction and its hold is not checked.
set scan_enable_crossings [list \
  [list -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks clk]] \
  [list -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks apb_clk]]]
foreach crossing $scan_enable_crossings {
  set_max_delay $apb_period -ignore_clock_latency {*}$crossing
  set_false_path -hold {*}$crossing
}

# Resets
# rst_n and apb_rst_n are asynchronous and reach only the two reset
# synchronizers. Each is bounded by one core period so that its release reaches
# both flops of a synchronizer in the same cycle, and its hold is not checked
# against either clock.
set_max_delay 1111 -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Crossings from apb_clk to clk
# The request toggle and the APB half's reset pass two-flop synchronizers, and
# the request's write flag, index and data are held while the toggle crosses.
# Every path is bounded by one core period so that the held data settle before
# the synchronized toggle is seen, and hold is not checked between the clocks.
set apb_to_core [get_pins {u_apb_bridge_core.u_req_sync.stage*/D
                           u_apb_bridge_core.u_apb_half_reset_sync.stage*/D
                           u_apb_bridge_core.reg_write*/D
                           u_apb_bridge_core.reg_index*/D
                           u_apb_bridge_core.reg_wdata*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core

# Crossings from clk to apb_clk
# The acknowledge toggle and the core's reset flags pass two-flop
# synchronizers, and the read data is held beside the toggle. The bound and the
# missing hold check are as for the other direction.
set core_to_apb [get_pins {u_apb_slave.u_ack_sync.stage*/D
                           u_apb_slave.u_core_reset_sync.stage*/D
                           u_apb_slave.u_core_half_reset_sync.stage*/D
                           u_apb_slave.apb_prdata*/D}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $core_to_apb
set_false_path -hold -from [get_clocks clk] -to $core_to_apb
