proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design $::env(DESIGN)
set build_root [env_or BUILD_ROOT build]
set build_dir $build_root/$design
set platform_dir $::env(PLATFORM_DIR)
set corner [env_or CORNER SS_aged]
set hold_corner [env_or HOLD_CORNER FF]
set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../floorplan/$design.tcl
file mkdir $build_dir/reports
set_thread_count [env_or NUM_CORES 6]

# HOOKS
# A tool may add its own steps at named points, from the file in
# PNR_HOOKS, as procs named hook_POINT.
if {[env_or PNR_HOOKS ""] ne ""} {
  source $::env(PNR_HOOKS)
}

proc hook {point} {
  if {[info commands hook_$point] ne ""} {
    hook_$point
  }
}

# VIEWS
# The make include passes the LEF and Liberty lists, blocks apart, and
# one corner's Liberty per session.
proc read_libraries {} {
  foreach lib [concat $::env(PNR_LIBS) [env_or PNR_BLOCK_LIBS ""]] {
    read_liberty $lib
  }
  foreach master $::macro_masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      error "corner $::corner has no view of $master"
    }
  }
}

proc read_physical {} {
  foreach lef [concat $::env(PNR_LEFS) [env_or PNR_BLOCK_LEFS ""]] {
    read_lef $lef
  }
}

proc open_netlist {} {
  read_physical
  read_libraries
  read_verilog $::build_dir/synth.v
  link_design $::design
}

proc open_stage {name} {
  read_db $::build_dir/$name.odb
  read_libraries
}

# From the clock tree on, a stage times the slow corner and the fast one
# together, so that hold is repaired where sign-off checks it.
proc open_stage_corners {name} {
  read_db $::build_dir/$name.odb
  define_corners $::corner $::hold_corner
  foreach lib [concat $::env(PNR_LIBS) [env_or PNR_BLOCK_LIBS ""]] {
    read_liberty -corner $::corner $lib
  }
  foreach lib [concat $::env(PNR_HOLD_LIBS) [env_or PNR_HOLD_BLOCK_LIBS ""]] {
    read_liberty -corner $::hold_corner $lib
  }
  foreach master $::macro_masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      error "no view of $master"
    }
  }
}

# Shift mode times what the functional constraints hold still, from the
# scan inputs and along the chains. Its hold is repaired under the shift
# constraints alone, at the end of a stage, because they replace the
# functional ones for the rest of the session.
proc repair_shift_hold {} {
  set_mode shift
  read_sdc $::env(PNR_SDC_SHIFT)
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::hold_margin
}

proc read_constraints {} {
  read_sdc $::env(PNR_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use

  # With the buffer choice pruned, the repairs build two INVx1 where one
  # BUFx2 serves, some 17,000 such pairs in the partition.
  set_opt_config -disable_buffer_pruning 1
}

# EXTRACTION
# A routed level's wires are extracted by OpenROAD from the DEF that its stage
# wrote (extract.tcl gives the reason), in a process of its own.
proc extract_routed {def spef} {
  set lefs [concat $::env(PNR_LEFS) [env_or PNR_BLOCK_LEFS ""]]
  set log [file rootname $spef].extract.log
  if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
      PLATFORM_DIR=$::platform_dir openroad -no_splash -no_init -threads 1 \
      -exit $::script_dir/extract.tcl > $log 2>@1} err]} {
    error "extraction of $def failed ($err); see $log"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no parasitics; see $log"
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# AREA
proc block_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  return [list $cells $macros $core_area]
}

proc report_stage {name} {
  set report [open $::build_dir/reports/$name.rpt w]
  lassign [block_areas] cells macros core
  puts $report [format "cell_area_um2 %.1f" $cells]
  puts $report [format "macro_area_um2 %.1f" $macros]
  puts $report [format "core_area_um2 %.1f" $core]
  if {$core > 0} {
    puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cells + $macros) / $core}]]
  }
  close $report
}

proc report_timing_stage {name} {
  set path $::build_dir/reports/$name.timing.rpt
  report_worst_slack -max > $path
  report_tns >> $path
  report_checks -path_delay max -group_path_count 20 -format end >> $path
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# Hold by corner, then between registers alone, where the margin for flat
# timing counts.
proc report_hold_stage {name} {
  set path $::build_dir/reports/$name.timing.rpt
  foreach scene [list $::corner $::hold_corner] {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format end >> $path
    report_checks -path_delay min -scenes $scene -from [all_registers -clock_pins] \
      -to [all_registers -data_pins] -group_path_count 3 -format end >> $path
  }
  report_worst_slack -min >> $path
  report_tns -min >> $path
}
