# Lane partition, scan shift (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Mode
# Shift runs with scan_mode high. scan_en is left free, so that the shift
# and the capture edge are both timed at the shift clock.
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Control block and estimator, both ways
set inputs [get_ports {rst_n scan_en scan_mode scan_in[*] smp_wr_* ctl_* dec_rd_ready bc_*}]
set_input_delay {*}$outside -max 630 $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max 630 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Clock gate enable
set_input_delay {*}$outside -max 500 [get_ports clk_en]
set_input_delay {*}$outside -min 20 [get_ports clk_en]
