proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [env_or NUM_CORES 4]

# ESTIMATED VIEWS
# Before the routed netlist and SPEF exist, a session of this script writes
# a level's netlist and the placement's wire estimates from a stage's
# database, in the form that the flat session reads.
if {[env_or FLAT_ESTIMATE_DB ""] ne ""} {
  read_db $::env(FLAT_ESTIMATE_DB)
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  write_verilog $::env(FLAT_ESTIMATE_NETLIST)
  exit 0
}

set misses 0
proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

proc verdict {} {
  puts "[expr {$::misses ? "FAIL" : "PASS"}] flat timing on $::env(FLAT_DATA) ($::misses misses)"
  exit [expr {$::misses ? 1 : 0}]
}

# INPUTS
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set partitions $::env(FLAT_PARTITIONS)
set inputs {}
foreach name {FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_SDC} {
  set path [env_or $name ""]
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    result 0 "$name is missing ($path)"
    verdict
  }
  lappend inputs $path
}
lassign $inputs top_netlist block_netlist top_spef block_spef sdc
puts "data: $::env(FLAT_DATA)"
if {[env_or FLAT_ESTIMATED 0]} {
  puts "note  parasitics are placement estimates, not extracted wires, so these figures are not final"
}

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $block_netlist
link_design $top
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  result [expr {$cell ne "" && [get_property $cell ref_name] eq $block}] "$partition is an instance of $block"
}
if {$misses} {
  verdict
}

# PARASITICS
# A driver without parasitics counts only where its net has loads and the
# driver has inputs, since the extractor leaves out nets on unconnected
# outputs and the estimates leave out tie cells.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $block_spef
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare 0
set partial 0
foreach line [split $text \n] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  }
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_pins -of_objects [$pin instance] -filter "direction == input"]] == 0} {
    continue
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "NULL" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
    if {$bare <= 5} {
      puts "  no parasitics on $name, which drives [get_full_name $net]"
    }
  }
}
result [expr {$bare == 0}] "$bare loaded nets without parasitics ($partial partly annotated)"

# CONSTRAINTS
# The port budgets follow the tree's mean arrival once a tree is built.
set ::clock_tree_built [env_or FLAT_TREE 0]
read_sdc $sdc
set_propagated_clock [all_clocks]

# DELAY MODEL
# Each input of a gate is timed on its own, as sign-off times it. The timer's
# setting for that comes from the hook file, which must define it.
set hooks [env_or FLAT_HOOKS ""]
if {$hooks ne "" && [file readable $hooks]} {
  source $hooks
}
if {[info commands hook_flat_joint_inputs] eq ""} {
  result 0 "no delay model setting in [env_or FLAT_HOOKS none]"
  verdict
}

# SETUP AND HOLD
# Hold is read at the slow corner too, as this session loads no other.
proc worst_path {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    result 0 "no $delay path"
    verdict
  }
  return $path
}

proc path_text {path} {
  return [format "%.1f ps from %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

hook_flat_joint_inputs 1
foreach delay {max min} {
  set joint($delay) [path_text [worst_path $delay]]
}
hook_flat_joint_inputs 0
foreach {check delay} {setup max hold min} {
  set path [worst_path $delay]
  result [expr {[get_property $path slack] >= 0}] "worst $check slack [path_text $path]"
  puts "note  with inputs that carry one signal switching together: $joint($delay)"
}

# CLOCK NETWORK
# The network is walked from the port through buffers, inverters and clock
# gates. Every other pin that it reaches is a sink, a register's or a macro's
# clock pin.
set cell_kinds {}
set gate_clock_pins {}
proc cell_kind {inst} {
  set name [get_property $inst ref_name]
  if {![dict exists $::cell_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      set kind block
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind repeater
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
      foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
          dict set ::gate_clock_pins $name [get_property $port name] 1
        }
      }
    } else {
      set kind sink
    }
    dict set ::cell_kinds $name $kind
  }
  return [dict get $::cell_kinds $name]
}

# The walk also keeps the tree: each driver pin, or the port, with its loads,
# each a sink or the output of the next buffer or gate.
proc clock_network {port} {
  set pins {}
  set sinks {}
  set ::children {}
  set ::inverted [dict create port 0]
  set queue [list [list [get_nets -of_objects [get_ports $port]] port]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net node
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$inner ne "" && $inner ne $net} {
          lappend queue [list $inner $node]
        }
        continue
      }
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set inst [$pin instance]
      set kind [cell_kind $inst]
      if {$kind eq "gate" && ![dict exists $::gate_clock_pins [get_property $inst ref_name] [get_property $pin lib_pin_name]]} {
        continue
      }
      if {$kind in {repeater gate}} {
        set flip [get_property [lindex [get_lib_cells */[get_property $inst ref_name]] 0] is_inverter]
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "NULL" && $next ne ""} {
            dict lappend ::children $node [list node $output]
            dict set ::inverted $output [expr {[dict get $::inverted $node] ^ $flip}]
            lappend queue [list $next $output]
          }
        }
      } else {
        lappend sinks $pin
        dict lappend ::children $node [list sink $pin]
      }
    }
  }
  return [list $pins $sinks]
}

proc level_of {pin} {
  foreach partition $::partitions {
    if {[string match $partition/* [get_full_name $pin]]} {
      return $partition
    }
  }
  return $::top
}

set clock $::env(FLAT_CLOCK)
lassign [clock_network $clock] clock_pins sinks
puts "$clock network: [llength $clock_pins] pins, [llength $sinks] sinks"
result [expr {[llength $sinks] > 0}] "$clock reaches register clock pins"

# INSERTION
# Insertion is the late arrival of the rising edge at each sink, with the
# 5% derates.
set untimed 0
set latest -1e30
set levels {}
set late_at {}
set early_at {}
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr untimed
    if {$untimed <= 5} {
      puts "  no $clock arrival at [get_full_name $pin]"
    }
    continue
  }
  dict set late_at $pin $late
  dict set early_at $pin $early
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  set level [level_of $pin]
  if {![dict exists $levels $level]} {
    dict set levels $level [list 0 1e30 -1e30]
  }
  lassign [dict get $levels $level] count low high
  dict set levels $level [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
}
result [expr {$untimed == 0}] "$untimed sinks without a $clock arrival"
if {$untimed == [llength $sinks]} {
  verdict
}
foreach level [lsort [dict keys $levels]] {
  lassign [dict get $levels $level] count low high
  puts [format "  %-12s %6d sinks, early %7.1f ps, late %7.1f ps" $level $count $low $high]
}
set insertion_limit $::env(FLAT_INSERTION_PS)
result [expr {$latest <= $insertion_limit}] \
  [format "%s insertion %.1f ps at %s, limit %s ps" $clock $latest $latest_pin $insertion_limit]

# SKEW
# Skew is the late arrival at one sink less the early arrival at another,
# over every pair. The difference between late and early arrival at the
# last pin that the two share is credited back, as OCV there moves both
# sinks alike. Each driver pin gives the largest late and the smallest
# early arrival below it.
set worst_skew -1e30
proc below {node} {
  set items {}
  foreach child [dict get $::children $node] {
    lassign $child kind pin
    if {$kind eq "sink"} {
      if {[dict exists $::late_at $pin]} {
        lappend items [list [dict get $::late_at $pin] $pin [dict get $::early_at $pin] $pin]
      }
    } elseif {[dict exists $::children $pin]} {
      set item [below $pin]
      if {$item ne ""} {
        lappend items $item
      }
    }
  }
  if {[llength $items] == 0} {
    return ""
  }
  set credit 0.0
  if {$node ne "port"} {
    set edge [expr {[dict get $::inverted $node] ? "fall" : "rise"}]
    set credit [expr {[get_property $node arrival_max_$edge] - [get_property $node arrival_min_$edge]}]
  }
  set by_late [lrange [lsort -real -decreasing -index 0 $items] 0 1]
  set by_early [lrange [lsort -real -increasing -index 2 $items] 0 1]
  foreach first $by_late {
    foreach second $by_early {
      if {$first ne $second} {
        set skew [expr {[lindex $first 0] - [lindex $second 2] - $credit}]
        if {$skew > $::worst_skew} {
          set ::worst_skew $skew
          set ::worst_pair [list [lindex $first 1] [lindex $second 3] $credit]
        }
      }
    }
  }
  lassign [lindex $by_late 0] late late_pin
  lassign [lindex $by_early 0] - - early early_pin
  return [list $late $late_pin $early $early_pin]
}
lassign [below port] - - earliest earliest_pin
puts [format "  late %.1f ps at the latest sink less early %.1f ps at %s, with no credit: %.1f ps" \
  $latest $earliest [get_full_name $earliest_pin] [expr {$latest - $earliest}]]
set skew_limit $::env(FLAT_SKEW_PS)
lassign $worst_pair late_pin early_pin credit
result [expr {$worst_skew <= $skew_limit}] [format "%s skew %.1f ps, late at %s, early at %s, %.1f ps credited, limit %s ps" \
  $clock $worst_skew [get_full_name $late_pin] [get_full_name $early_pin] $credit $skew_limit]

# CLOCK TRANSITION
set slew_limit $::env(FLAT_CLOCK_SLEW_PS)
set network_pins {}
foreach name $::env(FLAT_CLOCKS) {
  lassign [clock_network $name] pins
  foreach pin $pins {
    lappend network_pins $name $pin
  }
}
set slow 0
set worst 0.0
set worst_pin none
foreach {name pin} $network_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    incr slow
    puts "  no transition at [get_full_name $pin]"
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin "[get_full_name $pin] ($name)"
  }
  if {$slew > $slew_limit} {
    incr slow
    if {$slow <= 5} {
      puts [format "  %.1f ps at %s (%s)" $slew [get_full_name $pin] $name]
    }
  }
}
foreach name $::env(FLAT_CLOCKS) {
  set slew [get_property [get_ports $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin "port $name"
  }
  if {$slew > $slew_limit} {
    incr slow
    puts [format "  %.1f ps at port %s" $slew $name]
  }
}
result [expr {$slow == 0}] [format "%d of %d clock pins over %s ps, largest %.1f ps at %s" \
  $slow [expr {[llength $network_pins] / 2}] $slew_limit $worst $worst_pin]

# REPORT
set report [env_or FLAT_REPORT ""]
if {$report ne ""} {
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 20 -format end
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
    report_clock_latency -digits 1
  }
  set output [open $report w]
  puts $output "data: $::env(FLAT_DATA)"
  puts $output $text
  close $output
}

verdict
