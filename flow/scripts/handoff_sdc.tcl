source [file join [file dirname [info script]] load.tcl]
open_stage final

# CONSTRAINTS ON THE ROUTED TREE
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set raw_sdc $build_dir/reports/handoff_$::env(HANDOFF_MODE)_$corner.raw.sdc
write_sdc -digits 3 $raw_sdc

# PORT BUDGETS AS NUMBERS
# A budget counts from the clock's arrival at its reference pin, which this
# corner's routed tree sets. The late arrival launches inputs and holds
# outputs, the early one launches hold at inputs and captures outputs.
proc clock_arrival {pin clock edge} {
  set mark [expr {$edge eq "fall" ? "v" : "^"}]
  with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\$mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          return [list $early $late]
        }
      }
    }
  }
  error "no arrival of $clock at $pin"
}

set input [open $raw_sdc]
set output [open $::env(HANDOFF_OUT) w]
set resolved 0
while {[gets $input line] >= 0} {
  # Derates name their library by its file, which differs by corner.
  set line [regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/"]
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
          $line -> command delay before pin after]} {
    if {[string match *-reference_pin* $line]} {
      error "reference pin left in: $line"
    }
    puts $output $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock]} {
    error "no clock in: $line"
  }
  set edge [expr {[string match *-clock_fall* $before] ? "fall" : "rise"}]
  lassign [clock_arrival $pin $clock $edge] early late
  set options [regsub -all {\s-(min|max)\y} $before ""]
  set sides [regexp -all -inline {\-(?:min|max)\y} $before]
  if {$sides eq ""} {
    set sides {-min -max}
  }
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set value [expr {$delay + $arrival}]
    } else {
      set arrival [expr {$side eq "-max" ? $early : $late}]
      set value [expr {$delay - $arrival}]
    }
    puts $output [format "%s %.3f %s %s%s" $command $value $options $side $after]
    incr resolved
  }
}
close $input
close $output
if {$resolved == 0} {
  error "no port budget with a reference pin in $::env(HANDOFF_SDC)"
}
puts "resolved $resolved port delays of $::env(HANDOFF_MODE) at $corner into $::env(HANDOFF_OUT)"
