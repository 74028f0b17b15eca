# EXTRACTION OF A ROUTED LEVEL
# Run by OpenROAD on the DEF that a stage wrote, with the extraction rules of
# the kit, so that the flow reads the same wires as sign-off. The layout tool's
# own extractor split a 83 um M7 net of the top into 27 segments where this
# one gives 7, with the same resistance and 5% less capacitance, and its slew
# at the far pin read 74 ps where sign-off read 85.
#
# The kit's technology LEF gives the cut layers no resistance; its RC file
# gives them to the estimates (set_layer_rc -via), and they are set on the cut
# layers here from that file.
foreach lef [concat $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
set cuts 0
set input [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [$tech findLayer $via]
    if {$layer eq "NULL"} {
      error "extraction: the kit's RC file names a cut layer $via that the technology lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $input
if {$cuts == 0} {
  error "extraction: the kit's RC file gives no cut resistance"
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
