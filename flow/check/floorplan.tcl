set design $::env(DESIGN)
set stage $::env(CHECK_STAGE)
source [file dirname [file normalize [info script]]]/../floorplan/$design.tcl

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set tolerance 0.01

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set measured [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * $measured}] $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
  lassign $die_size frozen_width frozen_height
  result [expr {abs($die_x1 - $die_x0 - $frozen_width) < 0.001 && abs($die_y1 - $die_y0 - $frozen_height) < 0.001}] \
    [format "die %.3f x %.3f um against the frozen outline %.3f x %.3f um" \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $frozen_width $frozen_height]
  if {[info exists utilization]} {
    puts [format "floorplan utilization %.2f%%, %+.2f points from %.0f%% at freeze" \
      [expr {100 * $measured}] [expr {100 * ($measured - $utilization)}] [expr {100 * $utilization}]]
  }
  if {[info exists die_aspect]} {
    set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    result [expr {abs($aspect - $die_aspect) < 0.005}] [format "die %.3f x %.3f um, aspect %.4f" \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]
  }
  puts "[expr {$misses ? "FAIL" : "PASS"}] floorplan check of $design ($misses misses)"
  exit [expr {$misses ? 1 : 0}]
}

# MACROS
proc macro_box {inst} {
  return [box_um [$inst getBBox]]
}

proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  return [expr {$x0 >= $a0 - 1e-6 && $y0 >= $b0 - 1e-6 && $x1 <= $a1 + 1e-6 && $y1 <= $b1 + 1e-6}]
}

proc overlap {first second} {
  lassign $first x0 y0 x1 y1
  lassign $second a0 b0 a1 b1
  return [expr {$x0 < $a1 - 1e-6 && $a0 < $x1 - 1e-6 && $y0 < $b1 - 1e-6 && $b0 < $y1 - 1e-6}]
}

foreach inst $macros {
  set name [$inst getName]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  result [inside [macro_box $inst] $core] "$name lies inside the core"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [lindex $macros $i]
    set second [lindex $macros $j]
    if {[overlap [macro_box $first] [macro_box $second]]} {
      result 0 "[$first getName] overlaps [$second getName]"
    }
  }
}

proc of_master {name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

if {![info exists partition_master]} {
  # History SRAMs in a row along the north edge, lane 0 nearest the pin
  # edge, each tap memory east of its history SRAM with the pins facing.
  foreach inst [of_master $history_master] {
    regexp $lane_pattern [$inst getName] -> lane
    set history($lane) $inst
  }
  foreach inst [of_master $tap_memory_master] {
    regexp $lane_pattern [$inst getName] -> lane
    set taps($lane) $inst
  }
  set lanes [lsort -integer [array names history]]
  result [expr {[llength $lanes] > 0 && $lanes eq [lsort -integer [array names taps]]}] \
    "history lanes {$lanes} match tap lanes {[lsort -integer [array names taps]]}"
  set previous_x ""
  foreach lane $lanes {
    lassign [macro_box $history($lane)] hx0 hy0 hx1 hy1
    result [expr {[$history($lane) getOrient] eq $history_orient}] \
      "lane $lane history SRAM is $history_orient ([$history($lane) getOrient])"
    result [expr {$core_y1 - $hy1 < 0.54}] [format "lane %s history SRAM on the north edge (%.3f um below it)" $lane [expr {$core_y1 - $hy1}]]
    if {$previous_x ne ""} {
      result [expr {$hx0 < $previous_x}] "lane $lane stands west of lane [expr {$lane - 1}]"
    }
    set previous_x $hx0
    if {[info exists taps($lane)]} {
      lassign [macro_box $taps($lane)] tx0 ty0 tx1 ty1
      result [expr {[$taps($lane) getOrient] eq $tap_memory_orient}] \
        "lane $lane tap memory is $tap_memory_orient ([$taps($lane) getOrient])"
      set gap [expr {$tx0 - $hx1}]
      result [expr {$gap >= $lane_gap_min - $tolerance && $gap <= 3 * $lane_gap_min}] \
        [format "lane %s tap memory %.3f um east of its history SRAM" $lane $gap]
    }
  }
} else {
  # Partitions in 2 x 2 with every pin edge to the column, channels of
  # at most 12 um, capture SRAMs against the column with pins inward.
  set middle_x [expr {($die_x0 + $die_x1) / 2}]
  set middle_y [expr {($die_y0 + $die_y1) / 2}]
  set slots $partition_slots
  set partitions [of_master $partition_master]
  result [expr {[llength $partitions] == [llength $slots] / 2}] "[llength $partitions] partitions"
  foreach inst $partitions {
    lassign [macro_box $inst] x0 y0 x1 y1
    set slot [expr {($y0 + $y1) / 2 > $middle_y ? "N" : "S"}][expr {($x0 + $x1) / 2 > $middle_x ? "E" : "W"}]
    set wanted [dict get $slots $slot]
    result [expr {[$inst getOrient] eq $wanted}] "[$inst getName] in $slot is $wanted ([$inst getOrient])"
  }
  for {set i 0} {$i < [llength $partitions]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
      lassign [macro_box [lindex $partitions $i]] ax0 ay0 ax1 ay1
      lassign [macro_box [lindex $partitions $j]] bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1} {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        result [expr {$gap <= 12.0 + 1e-6}] [format "channel between %s and %s %.3f um" \
          [[lindex $partitions $i] getName] [[lindex $partitions $j] getName] $gap]
      }
    }
  }
  set west_edge $core_x0
  set east_edge $core_x1
  foreach inst $partitions {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {$x1 < $middle_x} {
      set west_edge [expr {max($west_edge, $x1)}]
    } else {
      set east_edge [expr {min($east_edge, $x0)}]
    }
  }
  puts [format "column %.3f um wide" [expr {$east_edge - $west_edge}]]
  foreach inst [of_master $capture_master] {
    lassign [macro_box $inst] x0 y0 x1 y1
    if {($x0 + $x1) / 2 < $middle_x} {
      result [expr {[$inst getOrient] eq [dict get $capture_orient west]}] \
        "[$inst getName] on the west side is [dict get $capture_orient west] ([$inst getOrient])"
      result [expr {$x0 - $west_edge <= 2 * $macro_halo + $tolerance}] \
        [format "[$inst getName] %.3f um from the column's west side" [expr {$x0 - $west_edge}]]
    } else {
      result [expr {[$inst getOrient] eq [dict get $capture_orient east]}] \
        "[$inst getName] on the east side is [dict get $capture_orient east] ([$inst getOrient])"
      result [expr {$east_edge - $x1 <= 2 * $macro_halo + $tolerance}] \
        [format "[$inst getName] %.3f um from the column's east side" [expr {$east_edge - $x1}]]
    }
  }
}

# KEEP-OUTS
# No cell, tap or endcap stands within the halo of a macro.
set intruders 0
foreach inst $macros {
  lassign [macro_box $inst] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $macro_halo + $tolerance}] [expr {$y0 - $macro_halo + $tolerance}] \
    [expr {$x1 + $macro_halo - $tolerance}] [expr {$y1 + $macro_halo - $tolerance}]]
  foreach cell $cells {
    if {[$cell isPlaced] && [overlap [box_um [$cell getBBox]] $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies within the halo of [$inst getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"
set unplaced 0
foreach cell $cells {
  if {![$cell isPlaced]} {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] "$unplaced cells unplaced"

# PINS AND LAYERS
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
set top_signal [lindex [split $signal_layers -] 1]
set limit [expr {[info exists partition_master] ? "M7" : "M6"}]
result [expr {[layer_number $top_signal] <= [layer_number $limit]}] "signal layers $signal_layers end at or below $limit"

proc pin_edge {box} {
  lassign $box x0 y0 x1 y1
  if {abs($x1 - $::die_x1) < 1e-3} {
    return right
  } elseif {abs($x0 - $::die_x0) < 1e-3} {
    return left
  } elseif {abs($y1 - $::die_y1) < 1e-3} {
    return top
  } elseif {abs($y0 - $::die_y0) < 1e-3} {
    return bottom
  }
  return inside
}

proc expected_edge {name} {
  if {![info exists ::partition_master]} {
    return $::pin_edge
  }
  foreach {edge prefixes} $::pin_groups {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        return $edge
      }
    }
  }
  return none
}

set wrong_side 0
set wrong_layer 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        set wanted_layer [expr {[info exists partition_master] ? "M9" : $supply_pin_layer}]
        if {$layer ne $wanted_layer} {
          incr wrong_layer
          puts "  supply pin $name on $layer"
        }
        continue
      }
      set edge [pin_edge [box_um $box]]
      if {[info exists clock_pin_layer] && $name eq $clock_port} {
        if {$layer ne $clock_pin_layer} {
          incr wrong_layer
          puts "  $name on $layer, not $clock_pin_layer"
        }
      } elseif {$edge in {left right} && $layer ni $pin_layers_h || $edge in {top bottom} && $layer ni $pin_layers_v} {
        incr wrong_layer
        puts "  $name on $layer"
      }
      if {[layer_number $layer] > [layer_number $limit]} {
        incr wrong_layer
        puts "  $name on $layer above $limit"
      }
      set wanted [expected_edge $name]
      if {$edge ne $wanted} {
        incr wrong_side
        if {$wrong_side <= 5} {
          puts "  $name on the $edge edge, not $wanted"
        }
      }
      lassign [box_um $box] x0 y0 x1 y1
      if {![info exists partition_master] && $edge eq $pin_edge} {
        set height [expr {$die_y1 - $die_y0}]
        if {($y0 + $y1) / 2 - $die_y0 > $pin_span_share * $height + $tolerance} {
          incr wrong_side
          puts [format "  %s at %.3f um, above the lower %.0f%% of the edge" $name [expr {($y0 + $y1) / 2}] [expr {100 * $pin_span_share}]]
        }
      }
    }
  }
}
result [expr {$wrong_side == 0}] "$wrong_side pins off their edge or span"
result [expr {$wrong_layer == 0}] "$wrong_layer pins on a wrong layer"

# SIGNAL WIRES
# A routed DEF also has its signal wires held to the top signal layer.
set routed 0
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_SEGMENT || $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $limit]} {
        incr high_wires
        break
      }
    }
  }
}
if {$routed > 0} {
  result [expr {$high_wires == 0}] "$high_wires of $routed routed signal nets above $limit"
} else {
  puts "note  no signal wiring yet, so only pins and settings hold the layers"
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set input [single_input $inst]
    }
    if {$input eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
  return unknown
}

proc scan_loads {net} {
  # SI pins and ports reached from a net through repeaters alone.
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match $::scan_out_port* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chained {}
foreach group $scan_groups {
  lassign $group clock bits
  foreach bit $bits {
    set port "$scan_in_port\[$bit\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result 0 "chain $bit: no $port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ok 1
    set clocks {}
    set last ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        puts "  chain $bit forks or stops after $length flops ([llength $loads] scan loads)"
        set ok 0
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        set end [$load getName]
        break
      }
      set inst [$load getInst]
      if {[dict exists $chained $inst]} {
        puts "  chain $bit loops at [$inst getName]"
        set ok 0
        break
      }
      dict set chained $inst $bit
      dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        puts "  chain $bit stops at [$inst getName], whose QN is open"
        set ok 0
        break
      }
    }
    if {$ok} {
      set ok [expr {$end eq "$scan_out_port\[$bit\]"}]
      if {!$ok} {
        puts "  chain $bit ends on $end"
      }
    }
    result $ok "chain $bit from $port: $length flops on [join [dict keys $clocks] {, }]"
    result [expr {[dict keys $clocks] eq [list $clock]}] "chain $bit on $clock alone"
    if {$last ne ""} {
      result [expr {![regexp $sync_first_stage_pattern [$last getName]]}] "chain $bit ends on [$last getName]"
    }
  }
}
set loose 0
foreach inst $scan_flops {
  if {![dict exists $chained $inst]} {
    incr loose
  }
}
result [expr {[llength $scan_flops] > 0 && $loose == 0}] "$loose of [llength $scan_flops] scan flops in no chain"

set enable [$block findBTerm $scan_enable_port]
set enable_loads 0
set open_enables 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set reached 0
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[lsearch -exact [$net getBTerms] $enable] >= 0} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set net [[single_input [$driver getInst]] getNet]
  }
  if {!$reached} {
    incr open_enables
  }
}
set root_loads [llength [[$enable getNet] getITerms]]
result [expr {$open_enables == 0}] "$open_enables scan enables not reached from $scan_enable_port"
result [expr {$root_loads <= 2 * $scan_tree_fanout}] "$scan_enable_port drives $root_loads pins, through a tree"

puts "[expr {$misses ? "FAIL" : "PASS"}] placement check of $design ($misses misses)"
exit [expr {$misses ? 1 : 0}]
