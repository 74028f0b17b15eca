source [file join [file dirname [info script]] load.tcl]
open_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [block_areas] cell_area macro_area
puts [format "synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

if {![info exists partition_master]} {
  # PARTITION OUTLINE
  # The outline was frozen at RTL freeze. It came from 63% utilization, with
  # four copies standing 2 x 2 beside the top's column for a 2:1 die.
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "partition core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%% (%.0f%% at freeze)" \
    $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $utilization}]]
} else {
  # TOP OUTLINE
  # The outline was frozen at RTL freeze: a 2:1 die around the four
  # partitions and the column that holds the capture SRAMs and the top's cells.
  lassign [master_size $partition_master] partition_width partition_height
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set column_width [expr {$core_width - 2 * $partition_width}]
  set edge_band [expr {($core_height - 2 * $partition_height - $partition_channel) / 2}]
  if {$edge_band < $edge_band_min} {
    error [format "edge bands of %.3f um, under %.3f um" $edge_band $edge_band_min]
  }
  puts [format "top die %.3f x %.3f um, column %.3f um, edge bands %.3f um" \
    $die_width $die_height $column_width $edge_band]
}

# ROWS
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# TRACKS
# Offset and pitch in x, then in y. M2 carries seven tracks in every row,
# spaced to the cells' pins rather than at one pitch.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set tracks {
  M1 {0.009 0.036 0.009 0.036}
  M3 {0.009 0.036 0.009 0.036}
  M4 {0.009 0.036 0.012 0.048}
  M5 {0.012 0.048 0.012 0.048}
  M6 {0.012 0.048 0.016 0.064}
  M7 {0.016 0.064 0.016 0.064}
  M8 {0.116 0.080 0.116 0.080}
  M9 {0.116 0.080 0.116 0.080}
}
foreach {layer grid} $tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

report_stage 1_floorplan
save_stage 1_floorplan
