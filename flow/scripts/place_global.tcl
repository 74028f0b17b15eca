source [file join [file dirname [info script]] load.tcl]
open_stage 6_scan_stitch
read_constraints

# TIMING-DRIVEN PLACEMENT
# The placer's own repair plans a buffer tree for every net, where the
# electrical repair of the next stage buffers only the nets that break a
# limit. It is left out, and the placer only weights nets by timing.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0

report_stage 7_place_global
save_stage 7_place_global
