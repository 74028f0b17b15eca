# TRUNK
# The trunk is every net from the clock port to the trunk's ends (the root
# gate's clock pin in a partition, the partitions' clock pins at the top),
# found by walking back from each end through the buffers that drive it.
proc trunk_end_pins {} {
  set pins {}
  foreach end $::clock_trunk_ends {
    lassign $end pattern pin_name
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [$inst findITerm $pin_name] ne "NULL"} {
        lappend pins [$inst findITerm $pin_name]
        incr found
      }
    }
    if {$found == 0} {
      error "no trunk end $pattern/$pin_name"
    }
  }
  return $pins
}

proc clock_trunk_nets {} {
  set nets {}
  foreach end [trunk_end_pins] {
    set net [$end getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {$net eq "NULL"} {
        error "[[$end getInst] getName] is cut off from the clock port"
      }
      if {[lsearch -exact $nets [$net getName]] < 0} {
        lappend nets [$net getName]
      }
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set inputs {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend inputs $input
            }
          }
        }
      }
      if {[llength $inputs] != 1} {
        error "trunk net [$net getName] is not driven by a buffer"
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return $nets
}

# Brackets in a name are escaped, so that get_pins and get_cells take them
# as they stand.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_pattern {iterm} {
  return [escaped [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# REGISTER AND BLOCK ARRIVALS
# Late arrivals at a corner: the mean over the level's own registers, and
# the partitions' registers as a block's clock pin plus the middle of the
# clock tree paths that its timing view at that corner gives.
proc late_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp [string cat {\(} $clock { \^\) r [-0-9.]+:([-0-9.]+)}] $text -> late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return $late
}

# Registers of the trunk's clock alone, as the port budgets count them.
proc mean_register_arrival {scene {pattern *}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $::clock_port -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![string match $pattern $name] || [[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [late_arrival $pin $::clock_port $scene]}]
    incr count
  }
  if {$count == 0} {
    error "no registers match $pattern"
  }
  return [expr {$sum / $count}]
}

# A view's clock tree path table, rise, at an input slew, interpolated.
proc view_tree_path {library pin_name type slew} {
  set input [open $library]
  set text [read $input]
  close $input
  if {![regexp [string cat {pin\("} $pin_name {"\) \{(.*?)\n    \}}] $text -> pin_text]} {
    error "no pin $pin_name in $library"
  }
  if {![regexp [string cat {timing_type : } $type {;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}] \
      $pin_text -> template values]} {
    error "no $type on $pin_name in $library"
  }
  if {![regexp [string cat {lu_table_template\(} $template {\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}] \
      $text -> index]} {
    error "no slew template $template in $library"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc block_register_arrival {scene} {
  set sum 0.0
  set count 0
  foreach end [trunk_end_pins] {
    set master [[$end getInst] getMaster]
    if {![$master isBlock]} {
      continue
    }
    set views [concat $::env(PNR_BLOCK_LIBS) [env_or PNR_HOLD_BLOCK_LIBS ""]]
    set library [lsearch -inline -glob $views "*/[$master getName]_$scene.lib"]
    if {$library eq ""} {
      error "no timing view of [$master getName] at $scene"
    }
    set pin [get_pins [pin_pattern $end]]
    set slew [get_property $pin slew_max]
    if {$slew <= 1.0 || $slew > 80.0} {
      error "unlikely slew $slew at [get_full_name $pin]"
    }
    set pin_name [[$end getMTerm] getName]
    set inside [expr {([view_tree_path $library $pin_name min_clock_tree_path $slew] \
      + [view_tree_path $library $pin_name max_clock_tree_path $slew]) / 2}]
    set sum [expr {$sum + [late_arrival $pin $::clock_port $scene] + $inside}]
    incr count
  }
  if {$count == 0} {
    error "no block clock pins on the trunk"
  }
  return [expr {$sum / $count}]
}

# CLOCK REPORT
# Latency and skew at both corners, the arrival at the trunk's ends and the
# largest slew on a clock pin. The trunk's wire by layer goes to the log.
proc report_clock_tree {name} {
  set report [open $::build_dir/reports/$name.clock.rpt w]
  foreach scene [list $::corner $::hold_corner] {
    foreach command {report_clock_latency report_clock_skew} {
      with_output_to_variable text [list $command -scenes $scene -digits 1]
      puts $report $text
    }
  }

  foreach end [trunk_end_pins] {
    set pin [get_pins [pin_pattern $end]]
    foreach scene [list $::corner $::hold_corner] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
      puts $report [format "trunk end %s %s %s" [get_full_name $pin] $scene [lindex [split [string trim $text] \n] 0]]
    }
  }

  set worst 0.0
  set worst_pin none
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [pin_pattern $iterm]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $report [format "largest clock pin slew %.1f at %s" $worst $worst_pin]

  # The port budgets count from the mean arrival, so the port registers
  # should stand near it.
  if {[info exists ::port_register_groups]} {
    foreach scene [list $::corner $::hold_corner] {
      set mean [mean_register_arrival $scene]
      puts $report [format "mean register arrival %.1f ps at %s, partitions' registers %.1f ps" \
        $mean $scene [block_register_arrival $scene]]
      foreach pattern $::port_register_groups {
        set group [mean_register_arrival $scene $pattern]
        puts $report [format "port registers %s: mean arrival %.1f ps at %s, %+.1f ps from the mean" \
          $pattern $group $scene [expr {$group - $mean}]]
      }
    }
  }

  set trunk [clock_trunk_nets]
  puts $report "trunk nets: $trunk"
  close $report
  report_wire_length -net $trunk -verbose
}
