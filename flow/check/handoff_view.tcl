proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [env_or NUM_CORES 1]
set top $::env(VIEW_TOP)
set report_path $::env(VIEW_REPORT)
foreach name {VIEW_LIBS VIEW_SDC} {
  foreach path $::env($name) {
    if {![file readable $path] || [file size $path] == 0} {
      error "$name: $path is missing"
    }
  }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

if {$::env(VIEW_ROLE) eq "routed"} {
  # ROUTED TOP
  # Its own database, wires and constraints, with the helper's reference
  # pins, as sign-off times it.
  read_db $::env(VIEW_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      lappend ports [$term getName] [string tolower [$term getIoType]]
    }
  }
} else {
  # BLACK BOX
  # The wrapper brings out every signal pin of the abstract, buses whole.
  foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
  }
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "no $top in $::env(VIEW_LEFS)"
  }
  set buses {}
  set ports {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set direction [string tolower [$term getIoType]]
    lappend ports $name $direction
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
      if {[dict exists $buses $base]} {
        lassign [dict get $buses $base] direction low high
        dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set buses $base [list $direction $index $index]
      }
    } else {
      dict set buses $name [list $direction {} {}]
    }
  }
  set wrapper_path [file rootname $report_path].v
  set wrapper [open $wrapper_path w]
  set declarations {}
  set connections {}
  dict for {name shape} $buses {
    lassign $shape direction low high
    set range [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  puts $wrapper "module ${top}_wrapper (\n[join $declarations ",\n"]\n);\n"
  puts $wrapper "  $top u_$top (\n[join $connections ",\n"]\n  );\nendmodule"
  close $wrapper
  read_verilog $wrapper_path
  link_design ${top}_wrapper
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
}

# PORT TIMES
proc write_port_times {path} {
  set report [open $path w]
  puts $report "top $::top"
  foreach {name direction} $::ports {
    puts $report "port $name $direction"
    set port [get_ports $name]
    with_output_to_variable arrival {report_arrival -digits 3 $port}
    with_output_to_variable required {report_required -digits 3 $port}
    puts $report "arrival\n[string trim $arrival]"
    puts $report "required\n[string trim $required]"
    puts $report "end"
  }
  close $report
  puts "wrote [expr {[llength $::ports] / 2}] ports to $path"
}

write_port_times $report_path

# A black box has no clock path in common with the reference pins, so the
# routed top is also timed without the credit for them.
if {$::env(VIEW_ROLE) eq "routed"} {
  set ::sta_crpr_enabled 0
  write_port_times $::env(VIEW_PLAIN_REPORT)
}
