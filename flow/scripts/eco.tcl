source [file join [file dirname [info script]] load.tcl]
source $script_dir/clock.tcl
open_stage_corners 11_route_detail
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_routed $build_dir/11_route_detail.def $build_dir/reports/eco.spef
read_spef $build_dir/reports/eco.spef
# The port budgets follow the tree's mean arrival, which the constraints
# take when they are read: read them again on the extracted wires, as the
# final stage and sign-off do, or input paths read up to 2 ps too good.
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# THRESHOLD SWAP
# Setup misses left after routing are mended by moving cells on the failing
# paths to a faster flavour. The flavours share outline and pins, so the
# routed wires stay as they are. A swap that takes hold below the margin at
# the fast corner is undone.
set flavour_order {R L SL}

proc faster_cell {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return ""
  }
  set next [lindex $::flavour_order [expr {[lsearch -exact $::flavour_order $flavour] + 1}]]
  set cell [get_lib_cells -quiet */$base$next]
  if {[llength $cell] == 0 || [get_property [lindex $cell 0] dont_use]} {
    return ""
  }
  return [lindex $cell 0]
}

proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

# Cells that drive the data path, endpoint first, up to the launching register.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} {
      break
    }
    set name [get_full_name $pin]
    if {[string first / $name] < 0 || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [get_property $inst ref_name]]
        || [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Sign-off's extraction has read an input-port path of the routed partition
# 6.7 ps worse than this session (data path 4 ps slower, the port budget's
# reference 2.5 ps later), so paths within 10 ps are mended.
set setup_margin 10   ;# ps
set hold_limit [expr {min($hold_margin, [worst_hold])}]
set swaps 0
set undone 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
    -endpoint_path_count 1 -scenes $corner]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach path_end $ends {
    foreach inst [path_cells $path_end] {
      set master [get_property $inst ref_name]
      set faster [faster_cell $master]
      if {$faster eq ""} {
        continue
      }
      replace_cell $inst $faster
      if {[worst_hold] < $hold_limit} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        incr undone
        continue
      }
      incr swaps
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco: $swaps cells moved to a faster flavour, $undone swaps undone for hold"

# SLEW
# The last pins near the transition limit are mended here, on the same
# extraction as sign-off's: the driver of each pin within 5% of the limit
# moves to a faster flavour, whose outline and pins are the same, so the
# wires stay. Long top-level wires on M7 over the SRAMs, where no repeater
# can stand, are the usual case. The scan ports are let free, since the timer
# gives a net under case analysis no slew.
set eco_slew_limit 76   ;# ps, 5% inside the constraints' 80 ps
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
set_max_transition $eco_slew_limit [current_design]

# Pins over the limit, from the timer's report, each line of which must parse.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit|-+)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "eco: unparsed slew report line: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      error "eco: slew report names an unknown pin $name"
    }
    lappend pins $pin
  }
  return $pins
}

set slew_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  set swapped {}
  foreach pin [slew_violators] {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [get_cells -of_objects $driver]
    if {[dict exists $swapped [get_full_name $inst]]} {
      continue
    }
    dict set swapped [get_full_name $inst] 1
    set master [get_property $inst ref_name]
    set faster [faster_cell $master]
    if {$faster eq "" || [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
      continue
    }
    replace_cell $inst $faster
    incr slew_swaps
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
set left [llength [slew_violators]]
puts "eco: $slew_swaps drivers moved to a faster flavour for slew, $left pins left within 5% of the limit"
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# RESULT
report_worst_slack -max
report_worst_slack -min
save_stage 12_eco
