Repair and scan-link waste
==========================

Release 1.0 placed 145,216 cells in a partition for 78,045 synthesized, and
55,970 at the top for 32,155. Most of the growth did no work that a single
cell could not do. We traced it to three causes in the layout flow and one
in the cell library, changed the flow at each cause, and left the RTL and
synthesis as released. The layouts below are those of commit c38c6df
(``make pnr-final``, six threads a session), counted by ``make cell-count``.

Causes
------

- **Pruned buffer list.** The placement repairs prune the buffers that
  they may insert, and with the pruned list they build two INVx1 wherever
  a small buffer serves. Of the partition's 17,628 inverter pairs, 13,821
  stood within 1 um of each other, almost all INVx1 into INVx1. Global
  placement alone put in 32,838 INVx1 of the RVT flavour. A BUFx2 is one
  cell, 17% smaller than the pair, and loads its driver less (0.51 fF
  against 0.58 fF). With the full list (``set_opt_config
  -disable_buffer_pruning 1``) the same placement took 28,372 BUFx2 and
  1,859 INVx1 (from the new scan stitch).
- **The placer's own repair.** Timing-driven global placement plans a
  buffer tree for every net and adds 18.4% of cell area (GPL-0107 in its
  log). In release 1.0 it buffered 32,026 nets of the partition, where the
  placement before it had 13,625 data outputs over the 80 ps transition
  limit (17,301 with the clock gates' outputs, which the clock tree
  serves). The electrical repair of the next stage buffers only
  the nets that break a limit. Global placement now runs with
  ``-keep_resize_below_overflow 0``, which keeps its timing weights and
  leaves the netlist alone.
- **Weak drivers at the aged corner.** The nets that need a repeater are
  set by the library, not by wire length. FAx1, the kit's only full adder,
  reaches 80 ps at its CON output at 1.5 fF at SS_aged, and its own inputs
  take 1.4 to 1.8 fF, so every adder-to-adder link breaks the limit and
  gets a buffer. The scan flop SDFHx1 reaches 80 ps at about 4 fF, which
  two or three loads and the next flop's SI pin exceed. In release 1.0's
  global placement these gave 17,628 and 16,031 repair inverters in the partition, and at
  the top 8,168 of the 20,275 repair buffers sit on adder outputs.
- **Scan links across leaf clock nets.** The chains were ordered by
  location only, so 19,645 of the partition's 29,997 links joined flops
  behind different clock gates, and those links carried 4,083 hold buffers.
  The stitch now keeps the flops of one clock net together, in serpentine
  order of the nets' centres and of the flops within each net, and still
  cuts the chains to equal lengths.

At the top, long wires on low layers are not the cause. The nets over
80 um carry 3,437 of the 20,275 repair buffers in release 1.0 and already
run mostly on M5 to M7. The top's buffers by the kind of net they serve,
with the routed length of each repair tree:

.. list-table:: Top repair buffers by net kind, release 1.0 and c38c6df
   :header-rows: 1
   :widths: 30 14 14 42

   * - net kind
     - 1.0
     - c38c6df
     - routed layers (c38c6df)
   * - full adder outputs
     - 8,168
     - 8,066
     - M2 and M3 (77%), under 80 um
   * - top logic, under 80 um
     - 7,591
     - 5,019
     - M2 to M5
   * - top logic, 80 um and over
     - 2,517
     - 3,055
     - M5 41%, M7 25% (80 to 200 um)
   * - partition inputs and outputs
     - 1,367
     - 1,274
     - M5 to M7 over half
   * - chip ports
     - 480
     - 490
     - M4 and M6 on the longest
   * - capture SRAMs
     - 152
     - 38
     - M3 to M5
   * - total
     - 20,275
     - 17,942
     -

Fixes
-----

Both levels take the full buffer list in every repair and global
placement without its own repair. At c38c6df the top also gave the setup
slack left after placement back for area (``repair_timing -recover_power
50``), because without it the top's cell area came out 35 um2 over release
1.0's. That run's own checks then showed the top at 46.6% SLVT against the
specification's 35%. Without its placer's repair the top reaches the clock
tree with less slack, and the repair after the tree swapped thresholds on
about 17,000 cells (SLVT from 15.7% to 49.9% in that stage). From 5b3f2f4
that repair swaps no thresholds at the top, the later repairs on global
and detailed routes close setup, and the area recovery is gone, since the
top's area then falls to 7,072.7 um2 without it. The electrical repair on global routes keeps 10% of the
slew limit in hand in the partition and 20% at the top. The first run
without a margin left ten repeaters on the scan inputs, which run from the
top's pins to the partitions, at up to 118 ps once extracted, and one with
10% still left four pins (partition scan inputs and two scan enables of the
capture) at up to 84 ps. The scan
enable tree is built of BUFx8 in place of BUFx4. In a trial without the
slew margin that cut the repair's additions to the tree by about 1,100,
but with the margin the partition's repair still adds 1,862 to its 1,466
tree buffers, so the larger buffer now buys nothing that we measured.

.. list-table:: Cells by kind, release 1.0 (ad50e1b) and c38c6df
   :header-rows: 1
   :widths: 32 12 12 12 12

   * - kind
     - partition, 1.0
     - partition, c38c6df
     - top, 1.0
     - top, c38c6df
   * - flops and clock gates
     - 33,694
     - 33,694
     - 5,716
     - 5,716
   * - logic, ties, buffers and inverters of the netlist
     - 43,484
     - 45,822
     - 26,442
     - 26,389
   * - repair buffers
     - 18,043
     - 20,824
     - 21,202
     - 17,343
   * - repair inverters
     - 39,554
     - 2,661
     - 161
     - 82
   * - hold buffers
     - 6,180
     - 4,173
     - 1,245
     - 1,662
   * - scan enable buffers
     - 3,174
     - 3,328
     - 765
     - 848
   * - clock tree and port buffers
     - 1,087
     - 740
     - 439
     - 486
   * - placed cells (taps and fill aside)
     - 145,216
     - 111,242
     - 55,970
     - 52,526
   * - cell area (um2)
     - 21,831.7
     - 21,303.9
     - 7,182.3
     - 7,178.6
   * - scan links across two leaf clock nets (their hold buffers)
     - 19,645 (4,083)
     - 5,366 (680)
     - 2,157 (682)
     - 1,786 (332)
   * - inverter pairs
     - 17,628
     - 524
     - 132
     - 134

.. list-table:: Cells added by stage (buffers and inverters of every kind), partition
   :header-rows: 1
   :widths: 24 12 12 12 12 14 14

   * - layout
     - scan stitch
     - global placement
     - placement repairs
     - clock tree
     - global route
     - detailed route
   * - release 1.0
     - 1,466
     - 47,718
     - 4,517
     - 5,733
     - 6,552
     - 2,052
   * - c38c6df
     - 1,466
     - 0
     - 18,834
     - 3,743
     - 5,739
     - 1,944

.. list-table:: Cells added by stage (buffers and inverters of every kind), top
   :header-rows: 1
   :widths: 24 12 12 12 12 14 14

   * - layout
     - scan stitch
     - global placement
     - placement repairs
     - clock tree
     - global route
     - detailed route
   * - release 1.0
     - 249
     - 19,568
     - 1,530
     - 893
     - 1,258
     - 314
   * - c38c6df
     - 249
     - 0
     - 16,331
     - 1,816
     - 1,763
     - 262

The hold buffers on flop data inputs rose in the partition, from 1,424 to
2,721, most of them added by the routed repair. We have not traced why.
At the top the hold buffers before the capture registers rose from about
130 to about 230, behind the partition's new output timing.

Tries that failed
-----------------

Each try was a scratch copy of 982bcfb with the change named, laid out to
the stage given.

- **Inverters barred from the repairs** (``set_dont_use`` on every INV and
  CKINV cell, to GDS). The partition came to 117,083 placed cells, but the
  flow's final setup slack fell to -58 ps, and -47 ps with the scan order
  added. Over the 100 um from the output registers to the pins, a chain of
  BUFx6f took 154 ps where release 1.0's inverter repeaters took 109 ps,
  and the placer left the register port's output registers 90 um from
  their pins, where release 1.0 had them beside the pins. One run also
  buffered a shifter's select as a chain of twelve BUFx2 (-430 ps at
  placement). Inverters are the right repeater for long wires, so the bar
  was dropped for the full buffer list. ``-virtual_cts`` in global
  placement did not bring the registers back (-56 ps).
- **Synthesis without FAx1.** Barring the full adder gave 88,848 cells for
  78,049 and 6.9% more synthesized area, and 134,894 placed cells with
  22,056 um2 at GDS, above release 1.0's area.
- **Settings of the placer's repair** (global placement alone): a lower
  area price per period (0.3, 0.6) or ``-spend_slack 1`` changed the count
  by at most 2,600. Keeping only its second pass (``-keep_resize_below_overflow
  0.2``) gave 131,808 placed cells at GDS.
- **Larger scan flops before placement.** Sizing each SDFH that broke the
  limit after the stitch (4,187 flops) saved 231 cells, because the
  placer's repair sized most of them down again. Holding them gave 2,660
  fewer cells and 37 ps less slack at placement.
- **The placer without its repair but with the pruned list** gave 138,566
  placed cells (31,447 repair inverters) and -8.6 ps, so both changes are
  needed.
- **The top with the placer's repair and the full list** gave 55,818
  placed cells and 7,330 um2.

Sign-off
--------

``make signoff`` on the layouts of c38c6df, in the working checkout and
not alone on the machine, took 147 minutes:

- Partition: SIGNOFF PASS, 28 checks. Setup +2.8 ps, hold +10.4 ps,
  111,242 placed cells (goal 128,000), 21,303.9 um2, 31.43 mW against
  31.87 mW, IR 0.30%, mutants 28 of 30 and 17 of 20.
- Top: SIGNOFF OPEN, 28 checks pass, mutants open as before (23 of 30,
  13 of 20). Setup +13.9 ps, hold +11.7 ps, 7,178.6 um2, 147.7 mW against
  143.2 mW in release 1.0 (146.4 mW with the partition taken at 31.9 mW, as
  now), IR 1.08%.
- Own checks: all pass but ``vt-check``, which read 46.6% SLVT at the top.
  Idle power 4.1% (7.78 mW against 189.35 mW at full load, 191.37 mW in
  release 1.0), flat setup +10.9 ps and hold +11.1 ps, both routed
  netlists proved equal to the RTL.

The top's power is above release 1.0's. Its own cells drew 14.9 mW against
13.6 mW, leakage among them 0.66 mW against 0.51 mW.

The top was then laid out again at 5b3f2f4 (no threshold swaps after the
tree) and c412793 (a second slew repair after legalization on global
routes), with ``signoff run --only slack,electrical`` alone:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - top at
     - placed cells
     - cell area (um2)
     - SLVT
     - setup, hold (ps)
     - transition
   * - c38c6df
     - 52,526
     - 7,178.6
     - 46.6%
     - +13.9, +11.7
     - passes
   * - 5b3f2f4
     - 52,565
     - 7,072.7
     - 21.9%
     - +18.7, +11.9
     - 5 pins over, up to 121 ps
   * - c412793
     - 52,562
     - 7,072.9
     - 21.9%
     - +19.1, +11.9
     - 3 pins over, up to 85.4 ps

The pins over the limit are on the scan inputs that run from the top's
pins to the partitions, behind repeaters chosen on global routes with
40 um or more of routed wire after them. A trial that kept BUFx2 out of
the repairs on global routes still left two pins over (87.2 ps at channel
0's scan input, behind a BUFx12 in the first such layout), so the weak
repeater is not the cause. The cause is traced in section Transition
at the top's scan inputs.

Chains are still ordered before the clock tree, so 1,615 links inside the
4,385 flops behind the delay lines' gate, which the tree splits into about
240 leaf nets, still cross leaf nets.

Transition at the top's scan inputs
-----------------------------------

The pins over the limit at c412793 were read on the layout of 610c573's
flow and on sign-off's own parasitics (``signoff run --only
slack,electrical``, its ``parasitics/SS_aged.spef``, loaded into a timing
session of the flow). Three causes stood behind them, one after the other.

- **The flow read other parasitics than sign-off.** Sign-off extracts with
  OpenROAD from the DEF, with the cut layers' resistances of the kit's RC
  file set on the technology. The flow's ECO and final stages extracted
  with the layout tool's own extractor, and the kit's technology LEF gives
  the cuts no resistance. On the 83 um M7 net from a BUFx6f repeater to
  channel 1's scan input, both gave about 1,220 ohm, but the layout tool's
  extractor read 19.8 fF in 27 segments where sign-off read 21.0 fF in 7,
  and its slew at the far pin 74 ps where sign-off read 85 ps. From
  610c573 both stages extract with OpenROAD from the stage's DEF, with the
  kit's cut resistances (``flow/scripts/extract.tcl``), and the top's
  final SPEF equals sign-off's byte for byte but for the date line (read on
  the layouts of 610c573 and d1e63b6 at both levels). The ECO stage now also
  moves the driver of each pin within 5% of the limit to a faster
  flavour, on those parasitics.
- **M7 over the partitions and SRAMs is crowded.** The partitions route up
  to M6, so the top's wires over them run on M7 alone, at its tightest
  pitch. Fitted over the top's 6,160 nets longer than 20 um, extraction
  reads M7 at 0.163 fF/um, near the kit's mean of 0.147, but the nets that
  run mostly on M7 read up to 1.75 times the estimate (about 0.25 fF/um).
  The scan inputs come from pins on the south edge, and those of the north
  partitions cross the centre column over the capture's two SRAMs, where no
  repeater can stand: channel 2's scan input ran 90 um on M7 from a
  BUFx6f below the SRAM and read 82 ps, where the repair on global routes
  had reckoned 50 ps. From d1e63b6 the top's electrical repair on global
  routes reads M7 at 0.25 fF/um (``slew_layer_capacitance``), and the
  timing repair the kit's mean. That repair then sizes the drivers before
  the SRAMs up; it still reports 15 drivers short of the 64 ps that its
  margin aims at, but none is over the limit once extracted.
- **Incremental global routes keep overflow.** With the new repair the
  incremental routes left two gcell edges over by one track at the mouth
  above the SRAMs, which stopped the flow before detailed routing. A
  whole new global route has none, so the stage now routes all nets again
  where the incremental routes leave overflow, after clearing the earlier
  routes' markers (the router's report otherwise repeats them).

Flop sizes and power
--------------------

With the top's transition mended (d1e63b6), ``signoff run --only power``
read the top at 147.48 mW, against release 1.0's 143.25 mW. To compare by
instance, release 1.0 (ad50e1b) was laid out again in a scratch checkout on
this machine, and its top's power run gave 143.25 mW, its closing run's
figure. By kind, at TT on the workload (mW; counts in brackets):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - top, own cells
     - 1.0 (ad50e1b)
     - d1e63b6
     - b1ff363
   * - SDFHx1 flops
     - 7.03 (4,830)
     - 4.05 (2,879)
     - 4.83 (3,380)
   * - SDFHx2 flops
     - 0.78 (536)
     - 1.95 (1,298)
     - 3.17 (2,157)
   * - SDFHx4 flops
     - 0.28 (188)
     - 2.89 (1,394)
     - 0 (0)
   * - clock buffers
     - 4.77
     - 5.02
     - 4.53
   * - other buffers and inverters
     - 0.49
     - 0.50
     - 0.66
   * - SRAMs (leakage only), logic, clock gates and other flops
     - 0.50
     - 0.48
     - 0.54
   * - all own cells
     - 13.85
     - 14.88
     - 13.72

The top's data logic hardly switches on the workload, so clock edges at the
flops and in the tree are most of its power. Since global placement lost its
own repair, the repairs after it drive a flop's loads by sizing the flop up
where the placer used to buffer: the top held 1,394 SDFHx4 against 188, the
partition 7,345 against 315. SDFHx4's clock pin has 0.58 fF against
SDFHx1's 0.45 fF, and each one drew 2.1 uW against SDFHx1's 1.4 uW. Two
tries on the top's layout, each in a scratch copy of 85ca705:

- **A power price in the repairs** (``set_opt_config -area_per_power 1``,
  which prices registers' clock pins): 147.19 mW. Threshold swaps at
  placement fell from 69,670 to 18,804, but flops were sized up as before.
  Not kept.
- **SDFHx4 kept out of the repairs**: 146.11 mW with the partition still at
  31.9 mW; the flops went to SDFHx2 and SDFHx1, and the top's own cells drew
  13.51 mW. Kept at both levels from b1ff363.

In the partition the same bar gave 30.727 mW against 31.429 (``signoff run
--only power``), setup +3.7 ps and hold +10.5 ps against +2.8 and +10.4,
with 20,864 SDFHx1 of the RVT flavour against 9,179. From 7847813 the top's
power run takes each partition at 30.8 mW, its own run's figure rounded up,
where it took 31.9 mW, release 1.0's partition figure. Release 1.0's top
run took the partition at 31.1 mW, an earlier run's figure, while its own
partition run read 31.87 mW, so its 143.25 mW is 3.1 mW below what the same
top reads with its own partition's power. The top of b1ff363 reads
141.92 mW with the partition at 30.8 mW (setup +11.9 ps, hold +12.0 ps,
transition passing), with 33.3% SLVT cells against the specification's
35% (``make vt-check``).

Clean run of 7847813
--------------------

``make signoff`` on a clean checkout of 7847813 (empty ``build/``, alone
on the machine, before CI had run on that commit) built both levels and
ran both whole runs with ``--record`` and the own checks (excerpts in
*Sign-off report excerpts*, section Clean run of 7847813):

- Partition: SIGNOFF PASS, 28 checks, in 77 minutes. 122,650 placed cells
  (goal 128,000), 21,136.0 um2, 30.73 mW, setup +3.7 ps, hold +10.5 ps,
  IR 0.30%, mutants 28 of 30 and 17 of 20.
- Top: SIGNOFF OPEN on its two mutant rows alone (23 of 30, 13 of 20, as
  before; the mutant check, tried again, printed the same limit as the
  row's 'tool:' reason), 28 checks passing, in 52 minutes. 52,568 placed
  cells, 7,035.9 um2, 141.92 mW with the partition at 30.8 mW, setup
  +11.9 ps, hold +12.0 ps, IR 1.04%.
- Own checks: all pass. SLVT 13.1% and 33.3% (limit 35%); flat timing
  setup +11.9 ps, hold +10.5 ps, insertion 434.5 and 271.5 ps, skew 70.6
  and 52.6 ps, clock transition at most 45.2 ps; full-load standard-cell
  power 180.65 mW at TT (release 1.0: 191.37 mW), idle 6.88 mW (3.8%);
  both routed netlists proved equal to the RTL. The whole ``make
  signoff``, build included, took 163 minutes and ended with exit 0.

Cells by kind (``make cell-count`` on the same layouts, built again in the
working checkout, whose final DEFs equal the clean run's byte for byte): the partition holds 32,422 repair buffers, 5,536 repair
inverters, 3,003 hold buffers, 3,126 scan enable buffers and 800 clock
tree and port buffers; the top 17,671 repair buffers, 36 repair
inverters, 1,370 hold buffers, 837 scan enable buffers and 476 clock tree
and port buffers. Against c38c6df the partition has 11,408 more placed
cells, most of them repair buffers on flop outputs where the repairs had
sized flops up to SDFHx4, for 168 um2 less cell area and 0.70 mW less
power. Its scan links across two leaf clock nets are 5,729, with 602 hold
buffers.
