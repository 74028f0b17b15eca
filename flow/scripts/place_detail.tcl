source [file join [file dirname [info script]] load.tcl]
open_stage 7_place_global
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement

# Setup repair leaves some long nets over the slew limit, so the
# electrical repair runs once more on the final places.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 8_place_detail
report_timing_stage 8_place_detail
hook place_detail_reports

save_stage 8_place_detail
