# FLOORPLAN
set site asap7sc7p5t
set core_margin 0.54
set die_size {564.84 282.42}    ;# frozen at RTL freeze
set die_aspect 2.0              ;# width over height
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set partition_master channel
set partition_channel 10.8      ;# between the north and south partitions
set edge_band_min 10.8          ;# partition to the north and south die edges

# MACROS
set partition_slots {NW R0 SW MX NE MY SE R180}
set capture_master fakeram7_2048x39
set macro_masters [list $capture_master]
set capture_west_pattern {rx}   ;# the received-sample SRAM stands on the west side
set macro_halo 2.16
set capture_orient {west MY east R0}

# PINS
set pin_groups {
  left   {wbi_}
  right  {wbo_}
  top    {fabric_clk fabric_rst_n h irq}
  bottom {core_clk core_rst_n scan_}
}
set pin_margin 2.16             ;# from the partitions' corners and the column's sides
set clock_port core_clk
set clock_pin_layer M7
set pin_layers_h {M4 M6}
set pin_layers_v {M5 M7}

# POWER
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 1.0}
# M8 and M9 carry power alone, and the partitions' current reaches the bumps
# over them. Their straps are at the kit's widest (2.0 um), so the drop is
# cut by a tighter pitch: 7.2 um, with the 1.6 um gap that a 2 um strap
# needs, gives each net 28% of both layers, and six pitches make the bump
# pitch.
set strap_m8 {width 2.0 spacing 1.6 pitch 7.2 offset 2.0}
set strap_m9 {width 2.0 spacing 1.6 pitch 7.2 offset 2.0}
set strap_sram_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set sram_grid_halo 1.08         ;# inside the row cut, so the rails beside a macro still meet core straps
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}   ;# kOhm/um, from the extraction rules
set route_slew_margin 20       ;# extraction read long nets across the centre column 16% over global routes
set route_slew_passes 2
# Over the partitions the top routes on M7 alone, at its tightest pitch.
# Extraction read up to 0.25 fF/um on such wires against the kit's mean
# of 0.147, and a 90 um scan input from a BUFx6f stood at 82 ps, where the
# electrical repair had reckoned 50 ps. That repair reads M7 as crowded.
set slew_layer_capacitance {M7 0.25}   ;# fF/um

# PLACEMENT
# The repairs upsized flops to drive their loads once the placer no longer
# buffered every net: 1,394 SDFHx4 where release 1.0 had 188. SDFHx4's clock
# pin has 30% more capacitance than SDFHx1's and draws more on every edge,
# and clock edges are most of the top's own power; without it the top's own
# cells drew 13.51 mW against 14.88.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFHx4_*}
set place_density 0.55
set place_seed 7

# SCAN
set scan_groups {{core_clk {32 33 34}} {fabric_clk {35}}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_tree_fanout 24
set scan_buffer BUFx8_ASAP7_75t_R
set sync_first_stage_pattern {stage1}
set scan_band_height 8.1

# CLOCK TREE
set cts_repair_args {-skip_vt_swap}   ;# after the tree, threshold swaps took SLVT from 16% to 50% of the cells
set clock_trunk_ends {{u_channel* core_clk}}
set clock_trunk_layers M6-M7
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# A gated branch whose leaf buffers stand 80 um from its gate read 57 ps
# behind an ICGx5 once routed, and 39 ps behind the double-height gate.
set clock_gate_strong ICGx8DC_ASAP7_75t_SL
set port_buffer BUFx4_ASAP7_75t_R   ;# between an input and its logic, where placement left none
set clock_slew_repair 40        ;# ps on global routes; routed and extracted, a gated branch read 13 ps more
set clock_max_skew 30
# Delay stages ahead of the top's own registers, aimed 14 ps past the
# partitions' registers: routed and extracted, the register tree of the
# top came out 21 ps faster than its placement estimate, the trunk to the
# partitions 7 ps faster, and the views' paths are extracted already.
set register_branch_delay {BUFx12f_ASAP7_75t_SL 14}
set port_register_groups {u_input.* u_combiner.*}   ;# reported against the mean arrival
set hold_margin 10

# FINISH
# Each threshold flavour has its own fillers, and no decaps, whose M1 would
# meet routed wires.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
