Runs
====

One row per run that reached a stage worth recording. Slack is at SS_aged
(setup) and FF (hold) from the flow's own reports, with OCV and uncertainty;
area is standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 14 10 10 10 9 7 12

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis, LANES 4
     - before d4e09d4
     - channel
     - synthesis
     - -64 (estimate)
     - 
     - 
     - 
     - 
     - 25,638
   * - first placement, LANES 4
     - before d4e09d4
     - channel
     - detailed placement
     - -37.2
     - -3,500
     - not timed
     - 
     - 
     - 26,956
   * - first placement
     - before d4e09d4
     - lacework
     - detailed placement
     - +14.6
     - 0
     - not timed
     - 
     - 
     - 4,830
   * - RTL timing fix, LANES 2
     - 36d8b9a
     - channel
     - detailed placement
     - +10.1
     - 0
     - not timed
     - 
     - 
     - 21,314
   * - CI flow at full size
     - ec8be0b
     - channel
     - routed, GDS
     - -0.17
     - -0.17
     - +11.95
     - 0
     - 0
     - 24,586
   * - CI flow at full size
     - ec8be0b
     - lacework
     - routed, GDS
     - +25.6
     - 0
     - +10.1
     - 0
     - 0
     - 27,450
   * - ECO stage and port-buffer names (copy of the CI tree, layout from 9_cts on)
     - 4d850cf
     - channel
     - routed, ECO, GDS
     - +5.59
     - 0
     - +11.95
     - 0
     - 0
     - 24,586
   * - ECO stage and port-buffer names, on that partition
     - 4d850cf
     - lacework
     - routed, GDS
     - +23.97
     - 0
     - +12.32
     - 0
     - 0
     - 27,450
   * - RTL freeze: the RTL of 36d8b9a is frozen
     - 36d8b9a
     - both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - assertions wait for the first reset (gate-level runs from a random start); netlist byte-identical
     - 23386e2
     - channel
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - packed delay lines in the channel filters (sign-off rtl check); ECO reads the constraints on extracted wires
     - f99224c
     - channel
     - routed, ECO, GDS
     - +2.16
     - 0
     - +10.15
     - 0
     - 0
     - 24,593
   * - on that partition
     - f99224c
     - lacework
     - routed, GDS
     - +24.19
     - 0
     - +12.38
     - 0
     - 0
     - 27,422
   * - whole sign-off runs of 2364649 on those layouts (sign-off's own figures)
     - 2364649
     - both
     - sign-off
     - channel -0.82, top +27.6
     - 
     - channel +9.5, top +11.9
     - 
     - 0
     - 
   * - ECO mends setup within 10 ps; ICGx8DC as the strongest clock gate, slew repair from 40 ps
     - b873c62
     - channel
     - routed, ECO, GDS
     - +6.09
     - 0
     - +8.83
     - 0
     - 0
     - 24,593
   * - on that partition, with two BUFx12f ahead of the top's register branch
     - 7ce7852
     - lacework
     - routed, GDS
     - +10.24
     - 0
     - +12.44
     - 0
     - 0
     - 27,422
   * - trials at the top, not kept: skew limit 55 and 0 ps, 5% slew margin on global routes, wires cut to 70 um, routed repair to 65 and 55 ps
     - uncommitted
     - lacework
     - routed, GDS
     - +1.09 to +22.91
     - 0
     - +12.23 to +12.44
     - 0
     - 0
     - 
   * - whole sign-off run of the partition (sign-off's own figures): SIGNOFF PASS
     - ab6eeba
     - channel
     - sign-off
     - +7.0
     - 
     - +7.9
     - 
     - 0
     - 21,608
   * - whole sign-off run of the top (sign-off's own figures): SIGNOFF OPEN on mutants and one slew miss
     - fbad4b4
     - lacework
     - sign-off
     - +17.1
     - 
     - +12.5
     - 
     - 0
     - 
   * - trial, not kept: partition outputs driven for 10 fF, and the top on its views
     - uncommitted
     - both
     - routed, GDS
     - channel +10.21, top -54.38
     - 
     - channel +10.04, top +9.29
     - 0
     - not read
     - 
   * - taps 0 to 4 reloaded while idle (R3-2), second bit in TAP_INJECT (R3-8); 78,263 cells against 77,758 at 9f7c2ea
     - 913d9de
     - channel
     - synthesis
     - -131.1 (estimate before repair; -51.0 at 9f7c2ea, both in the downconverter's multipliers)
     - 
     - 
     - 
     - 
     - 18,202 (18,147 at 9f7c2ea)
   * - reference build: the layouts of b873c62 and 7ce7852 rebuilt with the outlines as fixed figures
     - 9f7c2ea
     - both
     - routed, GDS
     - channel +6.09, top +10.24
     - 0
     - channel +8.83
     - 0
     - 0
     - 
   * - every partition port buffered at its pin, 12 fF output budget; top register branches from the views (RTL of 913d9de)
     - uncommitted, as a9c1f3c and caee1f5
     - both
     - routed, GDS; sign-off slack and electrical
     - channel +7.58 (sign-off +7.0), top +44.47 (sign-off +47.6)
     - 0
     - channel +10.03 (sign-off +9.3), top +11.76 (sign-off +11.8)
     - 0
     - 0
     - 
   * - status_tap_error pulse for each word (RTL of 51d3c52); top register branches over core_clk registers alone, aimed 14 ps past the partitions'
     - b50f618
     - both
     - routed, GDS; sign-off slack and electrical at the top
     - channel +5.22, top +41.64 (sign-off +47.9)
     - 0
     - channel +10.65, top +12.30 (sign-off +12.0)
     - 0
     - 0
     - 
   * - closing make signoff on a clean checkout, whole run of the partition (sign-off's own figures): SIGNOFF PASS
     - c5745d0
     - channel
     - sign-off
     - +4.2
     - 
     - +10.9
     - 
     - 0
     - 21,832
   * - closing make signoff, whole run of the top (sign-off's own figures): SIGNOFF FAIL on mutants alone (22 of 30, 13 of 20)
     - c5745d0
     - lacework
     - sign-off
     - +47.9
     - 
     - +12.0
     - 
     - 0
     - 7,182
   * - closing make signoff on a clean checkout, alone on the machine, whole run of the partition (sign-off's own figures): SIGNOFF PASS
     - ad50e1b (release 1.0)
     - channel
     - sign-off
     - +4.2
     - 
     - +10.9
     - 
     - 0
     - 21,832
   * - closing make signoff, whole run of the top (sign-off's own figures): SIGNOFF OPEN on mutants alone (23 of 30, 13 of 20, both pending)
     - ad50e1b (release 1.0)
     - lacework
     - sign-off
     - +47.9
     - 
     - +12.0
     - 
     - 0
     - 7,182
   * - make release, partition: SIGNOFF PASS (29 checks)
     - ad50e1b (release 1.0)
     - channel
     - release sign-off
     - +4.2
     - 
     - +10.9
     - 
     - 0
     - 21,832
   * - make release, top: SIGNOFF FAIL on mutants alone (23 of 30, 13 of 20)
     - ad50e1b (release 1.0)
     - lacework
     - release sign-off
     - +47.9
     - 
     - +12.0
     - 
     - 0
     - 7,182
   * - trials, not kept: inverters barred from the repairs, synthesis without FAx1, settings of the placer's repair, larger scan flops, the top with the placer's repair
     - scratch copies of 982bcfb
     - both
     - placement to GDS
     - channel -58 to +9 at GDS
     - 
     - 
     - 
     - 
     - channel 20,919 to 22,056
   * - full buffer list, placer without its own repair, chains by clock net, top area recovery, slew margin on global routes
     - c38c6df
     - both
     - routed, GDS; sign-off slack and electrical
     - channel +1.83 (sign-off +2.8), top +10.23 (sign-off +13.9)
     - 0
     - channel +10.17 (sign-off +10.4), top +11.73 (sign-off +11.7)
     - 0
     - 0
     - channel 21,304, top 7,179
   * - make signoff in the working checkout, whole run of the partition (sign-off's own figures): SIGNOFF PASS
     - c38c6df
     - channel
     - sign-off
     - +2.8
     - 
     - +10.4
     - 
     - 0
     - 21,304
   * - make signoff in the working checkout, whole run of the top (sign-off's own figures): SIGNOFF OPEN on mutants alone (23 of 30, 13 of 20, both pending)
     - c38c6df
     - lacework
     - sign-off
     - +13.9
     - 
     - +11.7
     - 
     - 0
     - 7,179
   * - top without threshold swaps after the tree, no area recovery; then a second slew repair on global routes
     - 5b3f2f4, c412793
     - lacework
     - routed, GDS; sign-off slack and electrical: 5, then 3 slew misses
     - +12.42 (sign-off +18.7), +13.40 (sign-off +19.1)
     - 0
     - +11.92 (sign-off +11.9), +11.93 (sign-off +11.9)
     - 0
     - 0
     - 7,073

   * - extraction by OpenROAD in the ECO and final stages; the top's electrical repair reads M7 as crowded; sign-off slack and electrical
     - 610c573, d1e63b6
     - lacework
     - routed, GDS; transition passes
     - +12.90 (sign-off +13.5)
     - 0
     - +12.17 (sign-off +12.2)
     - 0
     - not read
     - not read
   * - top power by instance: release 1.0 laid out again, then d1e63b6 (signoff run --only power)
     - ad50e1b, d1e63b6
     - lacework
     - sign-off power: 143.25 mW, 147.48 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - scratch try, a power price in the repairs (area_per_power 1)
     - 85ca705 and the change
     - lacework
     - GDS; sign-off power 147.19 mW
     - +12.07
     - 0
     - +11.97
     - 0
     - not read
     - not read
   * - SDFHx4 kept out of the repairs (scratch try on the top, then both levels)
     - b1ff363
     - channel
     - GDS; sign-off slack, electrical, power 30.727 mW
     - +4.26 (sign-off +3.7)
     - 0
     - +10.46 (sign-off +10.5)
     - 0
     - not read
     - not read
   * - SDFHx4 kept out of the repairs; partition taken at 30.8 mW
     - b1ff363, 7847813
     - lacework
     - GDS; sign-off slack, electrical, power 141.92 mW
     - +11.89 (sign-off +11.9)
     - 0
     - +12.00 (sign-off +12.0)
     - 0
     - not read
     - not read
   * - make signoff on a clean checkout, alone, before CI ran on the commit: partition SIGNOFF PASS, 28 checks
     - 7847813
     - channel
     - sign-off
     - +3.7
     - 0
     - +10.5
     - 0
     - 0
     - 21,136
   * - the same run, top: SIGNOFF OPEN on its two mutant rows alone (23 of 30, 13 of 20, both pending); own checks all pass
     - 7847813
     - lacework
     - sign-off
     - +11.9
     - 0
     - +12.0
     - 0
     - 0
     - 7,036
   * - power and IR over strobes 480 to 560 on the old grid: IR 0.76% (limit 0.5%), power 68.94 mW
     - 7847813, 0360eb1
     - channel
     - sign-off power and IR alone
     - 
     - 
     - 
     - 
     - 
     - 
   * - the same window, partitions at 69.0 mW: IR 2.31% (limit 1.5%), power 294.85 mW
     - 7847813, 0360eb1
     - lacework
     - sign-off power and IR alone
     - 
     - 
     - 
     - 
     - 
     - 
   * - SRAM straps 0.216 um every 1.08 um (scratch checkout): IR 0.48%, power 69.83 mW; routing, slack, electrical and DRC pass
     - 0d2e049
     - channel
     - GDS; sign-off checks alone
     - +4.77 (sign-off +5.0)
     - 0
     - +10.04 (sign-off +10.6)
     - 0
     - 0
     - 
   * - M8 and M9 every 10.8 um (scratch checkout), partitions at 69.0 mW: IR 1.31%, power 294.66 mW; routing, slack, electrical pass
     - 0d2e049
     - lacework
     - GDS; sign-off checks alone
     - +10.28 (sign-off +10.8)
     - 0
     - +11.94 (sign-off +12.3)
     - 0
     - 0
     - 
   * - make signoff on a clean checkout: partition SIGNOFF PASS, 28 checks, power 69.83 mW, IR 0.48%; the top's whole run and the own checks stopped unfinished
     - f5430fe
     - channel
     - sign-off
     - +5.0
     - 0
     - +10.6
     - 0
     - 0
     - 20,763
   * - power and IR alone on the same checkout, partitions at 69.9 mW: IR 1.33%, power 298.3 mW
     - f5430fe
     - lacework
     - sign-off power and IR alone
     - 
     - 
     - 
     - 
     - 
     - 
   * - the same make signoff, continued later in the same checkout: top SIGNOFF FAIL on DRC (M4.W.3, 9,045 markers on the M4 pads under the partitions' 0.216 um SRAM straps), mutants open, 27 checks pass; make own-checks all pass
     - f5430fe
     - lacework
     - sign-off
     - +10.8
     - 0
     - +12.3
     - 0
     - 0
     - 7,039
   * - SRAM straps 0.12 um every 0.54 um; sign-off checks alone (slack, electrical, routing, grid, power, IR, DRC, LVS) pass: power 69.44 mW, IR 0.39%; 124,147 placed cells
     - 0efd965
     - channel
     - GDS; sign-off checks alone
     - +7.82 (sign-off +7.8)
     - 0
     - +10.01 (sign-off +9.9)
     - 0
     - 0
     - 
   * - on the new partition, partitions at 69.9 mW: sign-off checks alone (slack, electrical, routing, grid, power, IR, DRC, LVS) pass: power 298.55 mW, IR 1.33%
     - 0efd965
     - lacework
     - GDS; sign-off checks alone
     - +16.63 (sign-off +17.0)
     - 0
     - +11.71 (sign-off +11.8)
     - 0
     - 0
     - 
   * - workload of 2,448 strobes, power window at strobes 2,368 to 2,448: sign-off power and IR alone pass, 79.95 mW, IR 0.430% on VSS (layout of 0efd965)
     - 8a3fb9c
     - channel
     - GDS; sign-off checks alone
     - +7.82
     - 0
     - +10.01
     - 0
     - 0
     - 
   * - M8 and M9 straps every 7.2 um, partitions at 80.0 mW: sign-off power, IR, slack, electrical and grid alone pass, 339.31 mW, IR 1.01% on VDD
     - 513319d
     - lacework
     - GDS; sign-off checks alone
     - +10.65 (sign-off +11.2)
     - 0
     - +11.81 (sign-off +11.4)
     - 0
     - 0
     - 27,422
   * - clean make signoff: SIGNOFF PASS, 28 checks; 79.95 mW, IR 0.430%
     - 513319d
     - channel
     - sign-off
     - +7.8
     - 0
     - +9.9
     - 0
     - 0
     - 21,240
   * - clean make signoff: SIGNOFF OPEN, 28 checks pass with DRC, mutants open; 339.31 mW, IR 1.01%; own checks pass
     - 513319d
     - lacework
     - sign-off
     - +11.2
     - 0
     - +11.4
     - 0
     - 0
     - 7,052

Records: *First synthesis and the lane count* (``first_synthesis.rst``),
*Partition placement timing* (``partition_placement_timing.rst``), *Routed
partition ECO and the power run* (``routed_eco.rst``), *Partition sign-off
and the top's clock* (``partition_signoff_top_clock.rst``), *Partition pin
buffers and the top's register branches* (``port_buffers_top_tree.rst``),
*Closing run and release 1.0* (``closing_release.rst``), *Repair and
scan-link waste* (``layout_recovery.rst``), *Static drop at full load and
scan shift on the final netlist* (``full_load_ir.rst``), *Power and IR
with every history filled* (``full_history_power.rst``).
