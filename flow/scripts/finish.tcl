source [file join [file dirname [info script]] load.tcl]
source $script_dir/clock.tcl
open_stage_corners 12_eco
set ::clock_tree_built 1
read_constraints
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
check_antennas -report_file $build_dir/reports/final.antenna.rpt
report_wire_length -summary

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final.v

# ABSTRACT
# Every layer in use is blocked over the whole block, which leaves the
# pins and the supply straps open to the level above.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

# GDS
hook finish_gds

# REPORTS
extract_routed $build_dir/final.def $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
report_stage final
report_timing_stage final
report_hold_stage final
report_clock_tree final
hook final_reports
