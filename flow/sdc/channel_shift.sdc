# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TRANSITION LIMITS
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so the macros take 10% each way at every corner.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# MODE
# Shift mode holds scan_en high, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 12 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {
  core_rst_n chan_id* chan_en
  wb_*
  xterm_*
  reg_valid reg_write reg_addr* reg_wdata*
  scan_in*
}]
set_input_delay {*}$core -max 2000 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {
  up_*
  tx_*
  cap_*
  reg_rdata* reg_ready reg_error status_*
  scan_out*
}]
set_output_delay {*}$core -max 2000 $outputs
set_output_delay {*}$core -min 0 $outputs
