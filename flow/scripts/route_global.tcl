source [file join [file dirname [info script]] load.tcl]
source $script_dir/clock.tcl
open_stage_corners 9_cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port budgets follow the mean clock arrival, which depends on the
# wires, so the constraints are read again once these are estimated.
estimate_parasitics -placement
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# The kit gives M8 and M9 no resistance, which stops drop analysis and the
# final reports wherever the top's straps stand on them.
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# CLOCK TRUNK
set clock_trunk [clock_trunk_nets]
puts "clock trunk: $clock_trunk"
hook clock_trunk

# ROUTE
set congestion $build_dir/reports/10_route_global.congestion.rpt
global_route -congestion_report_file $congestion -verbose

# SCAN ENABLE TREE
# The tree was kept from repair in placement. Its upper nets cross the
# partition, and a constant net gets no wire in placement estimates, so
# their slew shows only on global routes. The tree is released here for
# the electrical repair, which adds repeaters where a net is too long.
set block [ord::get_db_block]
set queue [list [[$block findBTerm $scan_enable_port] getNet]]
set released 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      incr released
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "released $released scan enable buffers"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# CLOCK SLEW
# A branch whose global route runs longer than the tree builder reckoned
# can break the clock slew limit. Its driver then becomes the strongest
# clock gate or clock buffer of the tree.
set stronger 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[$iterm getInst] isBlock]} {
      set worst [expr {max($worst, [get_property [get_pins [pin_pattern $iterm]] slew_max])}]
    }
  }
  if {$driver eq "NULL" || $worst <= $clock_slew_repair} {
    continue
  }
  foreach cell [get_lib_cells */[[$driver getMaster] getName]] {
    if {[get_property $cell is_clock_gate]} {
      replace_cell [get_cells [escaped [$driver getName]]] $clock_gate_strong
      incr stronger
    } elseif {[get_property $cell is_buffer]} {
      replace_cell [get_cells [escaped [$driver getName]]] $clock_root_buffer
      incr stronger
    }
    break
  }
}
puts "$stronger clock drivers made stronger"

# ELECTRICAL REPAIR
# The timer gives a net under case analysis no slew, while sign-off times
# the scan enable tree and the scan inputs as they are. They are let free
# for this repair and held again after it.
# Where the floorplan names a crowded layer (slew_layer_capacitance), the
# repair reads its wires at that capacitance, and the timing repair at the
# kit's mean again: see the floorplan file.
proc repair_slew {} {
  set crowded [llength $::slew_layer_capacitance]
  if {$crowded} {
    foreach {layer capacitance} $::slew_layer_capacitance {
      set_layer_rc -layer $layer -capacitance $capacitance
    }
    estimate_parasitics -global_routing
  }
  unset_case_analysis [get_ports [list $::scan_enable_port $::scan_in_port*]]
  repair_design -slew_margin $::route_slew_margin
  if {$crowded} {
    source $::platform_dir/setRC.tcl
    foreach {layer resistance} $::supply_layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance
    }
    estimate_parasitics -global_routing
  }
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
}
repair_slew

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement

# Legalization can move a repeater far from where the repair put it, in
# the narrow column between the partitions, so the top repairs slew once
# more on the legal places.
if {$route_slew_passes > 1} {
  repair_slew
  detailed_placement
}
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_stage 10_route_global
report_timing_stage 10_route_global
report_hold_stage 10_route_global
report_clock_tree 10_route_global
hook route_global_reports

# HOLD IN SHIFT MODE
global_route -start_incremental
repair_shift_hold
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

# Detailed routing starts only from global routes without overflow. The
# incremental routes keep overflow that they met, which a whole new global
# route can remove.
file delete -force $build_dir/reports/10_route_global.incremental_congestion.rpt
if {[file exists $congestion]} {
  puts "incremental global routes left overflow: routing all nets again"
  file rename -force $congestion $build_dir/reports/10_route_global.incremental_congestion.rpt
  # The report would otherwise repeat the markers of the earlier routes.
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $congestion -verbose
}
if {[file exists $congestion]} {
  error "global routing left overflow, listed in $congestion"
}

save_stage 10_route_global
