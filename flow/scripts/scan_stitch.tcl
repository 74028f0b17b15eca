source [file join [file dirname [info script]] load.tcl]
open_stage 5_scan_swap

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]

# FIRST PLACEMENT
# A plain placement gives the flops a place to order the chains by.
global_placement -density $place_density -random_seed $place_seed

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  # Follows a clock net back through buffers, inverters and clock gates
  # to its port.
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    set input NULL
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 1} {
        set input [lindex $inputs 0]
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
  return unknown
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sorted_by_band {items band_height} {
  # Serpentine order over horizontal bands, eastward in even bands and
  # westward in odd ones. items are {x y payload}.
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set band [expr {int(($y - $::core_y0) / $band_height)}]
    lappend keyed [list [expr {$band % 2 ? -$x : $x}] $band $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops on one clock net (a gate's output, or the port's net) follow one
# another in a chain, so that a link joins flops whose clock arrives at
# the same time and needs no hold buffer. The nets come in serpentine
# order of their flops' centre, and each net's flops in serpentine order.
proc sorted_by_clock_net {insts band_height} {
  array set members {}
  foreach inst $insts {
    lappend members([[[$inst findITerm CLK] getNet] getName]) $inst
  }
  set groups {}
  foreach net [lsort [array names members]] {
    set sum_x 0
    set sum_y 0
    set items {}
    foreach inst $members($net) {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
      lappend items [list $x $y $inst]
    }
    set count [llength $items]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      [sorted_by_band $items $band_height]]
  }
  set ordered {}
  foreach group [sorted_by_band $groups $band_height] {
    lappend ordered {*}$group
  }
  return $ordered
}

# SCAN FLOPS BY CLOCK
set band_height [expr {round($scan_band_height * $dbu)}]
array set domain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set clock_of($inst) $clock
  lappend domain_flops($clock) $inst
}
foreach clock [array names domain_flops] {
  puts "$clock: [llength $domain_flops($clock)] scan flops"
}

# SYNCHRONIZER FIRST STAGES
# A first stage is named so in the wrappers, or takes its D straight from
# a flop of another clock.
foreach inst [array names clock_of] {
  set d_net [[$inst findITerm D] getNet]
  set from_other 0
  if {$d_net ne "NULL"} {
    set driver [driver_of $d_net]
    if {$driver ne "NULL"} {
      set source [$driver getInst]
      if {[info exists clock_of($source)] && $clock_of($source) ne $clock_of($inst)} {
        set from_other 1
      }
    }
  }
  if {$from_other || [regexp $sync_first_stage_pattern [$inst getName]]} {
    set first_stage($inst) 1
  }
}
puts "[array size first_stage] synchronizer first stages"

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $qn connect $net
  }
  return $net
}

# STITCH
# SDFH has only QN, so every stage inverts the shifted data.
set chain_file [open $build_dir/scan_chains.txt w]
set chain_report [open $build_dir/reports/scan_chains.rpt w]
set unclaimed [array names domain_flops]
foreach group $scan_groups {
  lassign $group clock chains
  if {![info exists domain_flops($clock)]} {
    error "no scan flops on $clock"
  }
  set unclaimed [lsearch -all -inline -not -exact $unclaimed $clock]
  set ordered [sorted_by_clock_net $domain_flops($clock) $band_height]
  set total [llength $ordered]
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

    # A chain must not end on a synchronizer's first stage.
    set end [expr {[llength $chain] - 1}]
    if {[info exists first_stage([lindex $chain $end])]} {
      for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
        if {![info exists first_stage([lindex $chain $i])]} {
          set moved [lindex $chain $i]
          set chain [linsert [lreplace $chain $i $i] end $moved]
          break
        }
      }
    }
    if {[info exists first_stage([lindex $chain end])]} {
      error "chain $k on $clock has only synchronizer stages"
    }

    set bit [lindex $chains $k]
    set previous [port_net "$scan_in_port\[$bit\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set out_port [$block findBTerm "$scan_out_port\[$bit\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    $out_port connect $previous

    set names {}
    foreach inst $chain {
      lappend names [$inst getName]
    }
    puts $chain_file "$bit $clock [llength $chain] $names"
    puts $chain_report [format "%-14s %-12s %6d flops  %s ... %s" "$scan_in_port\[$bit\]" $clock \
      [llength $chain] [lindex $names 0] [lindex $names end]]
  }
}
close $chain_file
close $chain_report
foreach clock $unclaimed {
  puts "WARNING: [llength $domain_flops($clock)] scan flops on $clock are in no chain"
}

# SCAN ENABLE TREE
# Every SE pin and the clock gates' test enables hang on a tree of
# buffers, each driving a cluster of nearby loads. The tree is kept from
# later repairs: scan_en is a constant in both modes, and repair otherwise
# rebuilds it as a chain of buffers dozens deep.
set enable_net [port_net $scan_enable_port]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
foreach clock [array names domain_flops] {
  foreach inst $domain_flops($clock) {
    lappend sinks [$inst findITerm SE]
  }
}

# Synthesis ties the test enable of the clock gates it infers low, which
# would stop every flop behind them in shift.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $enable_net} {
      lappend sinks $test_enable
    }
  }
}

set buffer_master [$db findMaster $scan_buffer]
set tree {}
set level 0
while {[llength $sinks] > $scan_tree_fanout} {
  set items {}
  foreach iterm $sinks {
    lappend items [concat [centre [$iterm getInst]] $iterm]
  }
  set ordered [sorted_by_band $items [expr {$band_height * (1 << $level)}]]
  set drivers {}
  for {set i 0} {$i < [llength $ordered]} {incr i $scan_tree_fanout} {
    set cluster [lrange $ordered $i [expr {$i + $scan_tree_fanout - 1}]]
    set name scan_en_tree_${level}_[llength $drivers]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    lappend tree $buffer $net
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  puts "scan_en tree level $level: [llength $drivers] buffers"
  set sinks $drivers
  incr level
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $enable_net
}
global_connect
foreach object [concat $tree $enable_net] {
  $object setDoNotTouch 1
}

report_stage 6_scan_stitch
save_stage 6_scan_stitch
