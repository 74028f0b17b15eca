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

Records: *First synthesis and the lane count* (``first_synthesis.rst``),
*Partition placement timing* (``partition_placement_timing.rst``), *Routed
partition ECO and the power run* (``routed_eco.rst``).
