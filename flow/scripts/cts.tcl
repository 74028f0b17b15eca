source [file join [file dirname [info script]] load.tcl]
source $script_dir/clock.tcl
open_stage_corners 8_place_detail
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
# Sign-off wants a buffer between every switching input and its logic, and
# placement left some inputs straight on gates. A partition buffers every
# port at its pin instead: the top then sees one small input pin, and each
# output drives the top's wire from a cell sized for the load on it.
proc pin_location {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Brackets stay out of the new names, which a SPEF reader would take for a bus index.
proc port_base {name} {
  return [string map {[ _ ] {}} $name]
}

set buffered 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  # scan_en keeps the buffer tree that scan stitching built for it.
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set direct [info exists buffer_every_port]
  foreach iterm [$net getITerms] {
    foreach cell [get_lib_cells */[[[$iterm getInst] getMaster] getName]] {
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        set direct 1
      }
      break
    }
  }
  if {$direct} {
    set base [port_base $name]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [escaped [$net getName]]] \
      -buffer_name ${base}_port -net_name ${base}_port -location [pin_location $bterm]]
    if {[info exists buffer_every_port]} {
      set_dont_touch $buffer
    }
    incr buffered
  }
}
puts "$buffered inputs buffered"

if {[info exists buffer_every_port]} {
  set buffered 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set base [port_base $name]
    set buffer [insert_buffer -buffer_cell $output_buffer -net [get_nets [escaped [$net getName]]] \
      -buffer_name ${base}_out -net_name ${base}_out -location [pin_location $bterm]]
    set_dont_touch $buffer
    incr buffered
  }
  puts "$buffered outputs buffered"
}
detailed_placement

if {[info exists root_clock_gate]} {
  # ROOT GATE
  # The gate stands at the centroid of the registers behind it, reached
  # through the inferred gates, and stays there while the tree is built.
  set gate [$block findInst $root_clock_gate]
  if {$gate eq "NULL"} {
    error "no root clock gate $root_clock_gate"
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set queue [list [$iterm getNet]]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set registers 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      # A cell passes the clock on when its output reaches a clock pin.
      set passes 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load getIoType] eq "INPUT" && [[$load getMTerm] getSigType] eq "CLOCK"} {
            lappend queue [$output getNet]
            set passes 1
            break
          }
        }
      }
      if {!$passes} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr registers
      }
    }
  }
  set master [$gate getMaster]
  set x [expr {round($sum_x / $registers - [$master getWidth] / 2.0)}]
  set y [expr {round($sum_y / $registers - [$master getHeight] / 2.0)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  detailed_placement
  $gate setPlacementStatus LOCKED
  set box [$gate getBBox]
  puts [format "root gate %s for %d registers, centroid %.2f %.2f um, placed at %.2f %.2f um" \
    $root_clock_gate $registers [expr {$sum_x / $registers / $dbu}] [expr {$sum_y / $registers / $dbu}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# NETS INTO BLOCKS
# A block's clock pin sits at the edge of its abstract, where a wire with
# the tree's wider spacing finds no room, so these nets keep the default
# rule.
foreach end [trunk_end_pins] {
  if {[[[$end getInst] getMaster] isBlock]} {
    [$end getNet] setNonDefaultRule NULL
  }
}

# REGISTER BRANCH DELAY
# The tree builder balances a level's own registers against the shortest
# clock path of a block's timing view, which leaves the top's registers
# ahead of the partitions' registers. Each branch that leaves the trunk for
# them gets as many delay cells as bring their mean arrival nearest the
# middle of the partitions' registers, as the views give it, plus an aim
# for what routing takes off the register tree's estimate more than off
# the trunk's. A trial stage, taken back, measures what one stage adds.
proc delay_register_branches {entries cell} {
  foreach pin $entries {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name branch_delay -net_name branch_delay
  }
  estimate_parasitics -placement
}

if {[info exists register_branch_delay]} {
  set trunk [clock_trunk_nets]
  set entries {}
  foreach name $trunk {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set leaves 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
            && [lsearch -exact $trunk [[$output getNet] getName]] >= 0} {
          set leaves 0
        }
      }
      if {$leaves} {
        lappend entries [pin_pattern $iterm]
      }
    }
  }
  lassign $register_branch_delay delay_cell aim
  estimate_parasitics -placement
  set target [expr {[block_register_arrival $corner] + $aim}]
  set before [mean_register_arrival $corner]
  begin_trial
  delay_register_branches $entries $delay_cell
  set stage_delay [expr {[mean_register_arrival $corner] - $before}]
  end_trial -undo
  if {$stage_delay <= 1.0} {
    error [format "a stage of %s adds %.1f ps" $delay_cell $stage_delay]
  }
  set stages [expr {max(0, round(($target - $before) / $stage_delay))}]
  if {$stages > 6} {
    error [format "%d stages asked to reach %.1f ps from %.1f ps" $stages $target $before]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    delay_register_branches $entries $delay_cell
  }
  puts [format "register branches: %d entries, %d stages of %s (%.1f ps each), mean register arrival %.1f -> %.1f ps, aim %.1f ps (partitions' registers and %.1f ps)" \
    [llength $entries] $stages $delay_cell $stage_delay $before [mean_register_arrival $corner] $target $aim]
  detailed_placement
}

# REPAIR BEHIND THE TREE
# The port budgets count from the tree's mean arrival, so the constraints
# are read again once the tree and its wires stand.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
repair_design
repair_timing -setup -hold -hold_margin $hold_margin {*}$cts_repair_args
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 9_cts
report_timing_stage 9_cts
report_hold_stage 9_cts
report_clock_tree 9_cts

# HOLD IN SHIFT MODE
repair_shift_hold
detailed_placement
check_placement -verbose

save_stage 9_cts
