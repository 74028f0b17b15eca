source [file join [file dirname [info script]] load.tcl]
read_db $build_dir/final.odb

# PHYSICAL-ONLY CELLS
# Fillers and taps are the masters without signal pins.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name] || [$master isBlock]} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical $name [$master getType]
  }
}
dict for {name type} $physical {
  puts "physical-only $name ($type)"
}
if {![dict size $physical]} {
  error "no fillers or taps in $build_dir/final.odb"
}

# NETLISTS
write_verilog -remove_cells [dict keys $physical] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
