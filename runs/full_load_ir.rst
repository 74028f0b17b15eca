Static drop at full load and scan shift on the final netlist
============================================================

Two own settings let checks pass on an easier case than the block meets
in use. Sign-off's power and IR checks averaged the whole workload run,
and the scan shift check read the database written just after stitching.
Both now read what is delivered, and the power grid was changed at both
levels to meet the drop limits at full load.

Power window
------------

Neither sign-off configuration set a ``[power]`` window, so power was the
average over the whole ``workload`` run. About 25.7 of its 35.9 us load and
read back every tap over the bus with one channel enabled at a time, and
only the last 8.7 us carry traffic on all four channels. The partition
read 30.73 mW there (clean run of 7847813), and the top carried each
partition at 30.8 mW.

We ran the partition's power check on the layouts of 7847813 over three
windows of the traffic. The strobe times are those that
``tests/idle/workload_activity.sv`` prints for the strobes named.

.. list-table:: Partition power on the layout of 7847813 (``signoff run --only power,ir``)
   :header-rows: 1

   * - window
     - strobes
     - power (mW)
   * - whole run
     - all
     - 30.73
   * - 28,788.5 to 30,030.5 ns
     - 200 to 280
     - 66.66
   * - 28,788.5 to 34,377.5 ns
     - 200 to 560
     - 67.72
   * - 33,135.5 to 34,377.5 ns
     - 480 to 560
     - 68.94

Power rises through the traffic, because the lanes' history fills and more
taps multiply data. Both levels now take the last 20 sample periods,
strobes 480 to 560. The run never fills lane 1's history, whose slice
starts 256 samples back, so its multipliers see zeros throughout. Full
load with every slice filled is therefore somewhat higher than this
window, and no run of the bench measures it.

IR drop on the old grid
-----------------------

Over strobes 480 to 560 both levels failed on the layouts of 7847813:

.. code-block:: text

   channel   fail drop/VDD: 0.76257 % (at most 0.5), 5.34 mV at u_canceller.g_lane[1].u_lane.u_taps.u_macro (40.36, 109.776)
   channel   fail drop/VSS: 0.73843 % (at most 0.5), 5.17 mV at u_canceller.g_lane[0].u_lane.u_taps.u_macro (88.636, 109.776)
   lacework  fail drop/VDD: 2.3147 % (at most 1.5), 16.2 mV at u_channel2 (445.572, 208.859)
   lacework  fail drop/VSS: 2.233 % (at most 1.5), 15.6 mV at u_channel2 (446.66, 208.859)

The top's run took each partition at 69.0 mW and read 294.85 mW in all.

**Partition.** The worst nodes are the tap register files, and the drop was
the same over all three windows, so the SRAMs' current sets it, not the
logic's. Sign-off draws each macro's current from the M4 rails under it,
and those rails met the M5 straps over the macro (0.12 um every 2.16 um)
at few via crossings. We compared strap settings with OpenROAD's drop
analysis on the partition's power-grid database, with the SRAMs' currents
of the window alone and every M7 pin as a source. It read 0.67% (VDD) and
0.91% (VSS) on the old grid, and the routed database with every cell gave
the same worst figures.

.. list-table:: SRAM straps over the partition's macros, own analysis
   :header-rows: 1

   * - M5 width, pitch (um)
     - VDD
     - VSS
   * - 0.12, 2.16 (old)
     - 0.67%
     - 0.91%
   * - 0.12, 1.08
     - 0.46%
     - 0.49%
   * - 0.216, 2.16
     - 0.41%
     - 0.57%
   * - 0.12, 0.54
     - 0.32%
     - 0.34%
   * - 0.216, 1.08 (chosen)
     - 0.30%
     - 0.32%

We chose 0.216 um every 1.08 um, which leaves more of M5 over the macros
for signals than 0.54 um would.

**Top.** Sign-off draws each partition's current from its M7 pins along a
line through the partition's centre. From there the current ran along
each M7 pin strap, 0.544 um wide, up to 13 um to the nearest M8 strap of
its net (21.6 um apart), about 1.1 to 1.8 mA in each segment. M8 and M9
carry power alone at the top, so both now repeat every 10.8 um at 2.0 um,
the kit's widest. The bumps stay 43.2 um apart on every fourth strap
crossing. The nets' bump rows are staggered by half the bump pitch, which
leaves VSS six rows (78 bumps) inside the die. The old index pattern had
given it seven (91), because one VSS strap near the die's centre line stood
off the pitch.

After
-----

.. list-table:: Sign-off ``--only`` runs on the new grid (layouts of the flow of 0d2e049)
   :header-rows: 1

   * - level
     - power
     - IR drop (limit)
     - other checks run
   * - partition
     - 69.83 mW
     - 0.33% VDD (2.33 mV), 0.48% VSS (3.34 mV at ``clkbuf_leaf_38__030382_``) (0.5%)
     - routing, slack, electrical, DRC pass
   * - top, partitions at 69.0 mW
     - 294.66 mW
     - 1.31% VDD (9.18 mV at ``u_channel3``), 1.16% VSS (1.5%)
     - routing, slack, electrical pass

The partition's worst node is no longer at an SRAM but among the cells
around a clock leaf buffer, and VSS leaves 0.02% of margin. The
partition's power rose from 68.94 to 69.83 mW with the new layout, and
the top now takes it at 69.9 mW. The flow's own slack on the new layouts
was +4.8 ps (setup) and +10.0 ps (hold) in the partition, and +10.3 ps and
+11.9 ps at the top.

Scan shift on the final netlist
-------------------------------

``make scan-check`` read ``6_scan_stitch``, before placement. The clock
tree and global-route stages then add hold buffers on scan links and
release the ``scan_en`` tree to electrical repair, and the ECO stage swaps
cells, so nothing checked the chains of the netlist that is handed off.
The check now reads the final database. On the final layouts of the flow of
7847813 all 8 chains of the partition and all 36 of the top shift, every
scan flop is in a chain, and the cut-chain case still fails chain 3 alone.
In those netlists repair buffers drive the test enables of 1,217 clock
gates in the partition and 84 at the top, and the chains behind them
shift. On the layouts of f5430fe (clean checkout) the result is the same,
with 1,973 and 88 such gates.

Clean run of f5430fe
--------------------

``make signoff`` started on a clean checkout of f5430fe with an empty
``build/``. Its final DEFs at both levels are byte for byte those of the
scratch runs above, and its bump file matches the routed top. The
partition's whole run passed, among others, slack (+5.0 ps setup, +10.6 ps
hold), electrical, routing, DRC, LVS, gate-level runs (24 of 24), bench,
coverage, power (69.83 mW) and IR:

.. code-block:: text

   PASS  power        3 of 3 items passed, 5117 s
   PASS  ir           2 of 2 items passed, 6098 s
   PASS  gatesim      24 of 24 items passed, 7438 s
   PASS  drc          3 of 3 items passed, 7481 s

The partition's run ended SIGNOFF PASS with 28 checks (mutants 28 of 30
and 17 of 20) after 134 minutes at ``-j 4``. It placed 112,120 cells
(122,650 at 7847813) in 20,763.2 um2 of cells (21,136.0).

The top's power and IR checks ran alone on the same layout with each
partition at 69.9 mW: 298.3 mW, and 1.33% on ``VDD``
(9.30 mV at ``u_channel3``) and 1.16% on ``VSS``, against 1.5%.

``make scan-check`` on the same checkout passed at both levels. The top's
whole run was stopped after 28 minutes, with 21 checks passed and none
failed.

Later the rest of the target's recipe ran in the same checkout and build,
alone on the machine: the top's whole run
(``signoff run -j 8 --record signoff/lacework.toml``), then ``make
own-checks``. A clean checkout of 65e5269, whose later commits change
documents and the survivor proofs' time limit only, had laid out both
levels byte for byte as f5430fe's (final DEF and GDS of both levels, both
netlists and the partition's views). The top's run took 116 minutes and
ended SIGNOFF FAIL, on DRC:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2444 s
   OPEN  mutants      0 of 2 items passed, 2552 s
   PASS  lvs          7 of 7 items passed, 2878 s
   FAIL  drc          3 of 4 items passed, 6901 s
           fail rule/M4.W.3: 9045 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (16.91, 238.59) in lacework, (16.69, 238.59) in lacework, (10.21, 238.59) in lacework and 9042 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lacework (not signed off): 27 passed; failed: drc; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Its other figures: setup +10.8 ps, hold +12.3 ps, 298.25 mW with the
partitions at 69.9 mW, IR 1.33% on ``VDD`` and 1.16% on ``VSS``, 53,434
placed cells, gate-level runs 24 of 24, mutants 23 of 30 and 13 of 20 as
before (the proofs still stop at 20 s of CPU time). The own checks of that
run are in the section after next.

DRC at the top: M4 pads under the SRAM straps
---------------------------------------------

Every marker lies inside a partition, on the M4 power pins of its SRAMs.
Under the 0.216 um M5 straps over the macros the grid had used the kit's
wide power via (``M5_M4widePWR0p864``), 7,088 of them in a partition, whose
two cut rows leave an M4 pad 0.216 um wide and 96 nm tall. The deck's
M4.W.3 forbids an M4 edge of 48, 96, 144 nm and so on up to 480 nm (an even
multiple of the 24 nm minimum); 38 three-cut vias (``VIA45_1_3_58_58``)
left pads of the same height. At 0.12 um the grid uses the two-cut
via ``VIA45_1_2_58_58``, whose M4 pad is 24 nm tall, as on the old grid.

The partition's own DRC check passed the same GDS: it takes its SRAMs as
black boxes from their LEF pins and reads no marker inside them, while at
the top the partition is a GDS cell whose SRAMs are empty cells, so the
deck sees the pads there. The deck ran on a fifth of each level's windows
(63 of 312 and 331 of 1,653), and 30 of the top's 331 held such pads.

The SRAM straps now keep the core's width and are denser instead:
0.12 um every 0.54 um, the setting that the own drop analysis read as
0.32% (``VDD``) and 0.34% (``VSS``) against 0.30% and 0.32% for the
0.216 um straps (table above). It takes 44% of M5 over the macros, against
40%.

Own checks on the layouts of f5430fe
------------------------------------

``make own-checks`` after the top's run, in the same checkout, passed
every check, each also failing on its bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result on the layouts of f5430fe
   * - floorplan, placement
     - pass at both levels
   * - scan shift, final netlists
     - pass, every chain of both levels
   * - reset (synthesized netlist and RTL)
     - pass at both levels
   * - Vt
     - SLVT 13.6% of 112,120 cells in the partition, 19.8% of 53,434 at
       the top (35%)
   * - equivalence, final netlists to RTL
     - both proved; the flipped gate is found
   * - bump feed points
     - ``signoff/lacework_bumps.toml`` matches the routed top
   * - flat timing
     - setup +11.0 ps at SS_aged, hold +12.1 ps at FF; insertion 467.4 and
       288.4 ps, skew 86.4 and 55.7 ps, clock transition at most 43.1 and
       35.7 ps over 163,101 clock pins
   * - trunk layers
     - 99.8% at both levels
   * - idle power
     - 7.18 mW, 3.9% of 184.16 mW of standard-cell power at full load
       (TT)

The make target's recipe exited 1, because the top's run failed.

New layouts with 0.12 um SRAM straps
------------------------------------

Commit 0efd965 lays out both levels again with the new SRAM straps. Only
the partition's grid changed, and the top was laid out on the new
partition. The flow's own slack after the ECO stage: +7.82 ps and +10.01 ps
in the partition, +16.63 ps and +11.71 ps at the top. Sign-off checks
then ran alone on the layouts, each level with its own ``--out``
(``--only slack,electrical,routing,grid,power,ir,drc,lvs``), the
partition at ``-j 4`` and the top at ``-j 8`` side by side:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - figure
     - partition
     - top
   * - checks
     - all 8 pass (66 minutes)
     - all 8 pass (104 minutes)
   * - setup, hold
     - +7.8 ps, +9.9 ps
     - +17.0 ps, +11.8 ps
   * - power
     - 69.44 mW (69.83 on f5430fe)
     - 298.55 mW, partitions at 69.9 mW
   * - IR drop
     - 0.37% ``VDD`` (2.62 mV at ``u_canceller.g_lane[0].u_lane.u_taps.u_macro``),
       0.39% ``VSS`` (2.70 mV at ``clkbuf_leaf_5__030382_``)
     - 1.33% ``VDD`` (9.30 mV), 1.12% ``VSS`` (7.85 mV)
   * - worst data transition at SS_aged
     - 68.1 ps
     - 66.0 ps

The partition's worst ``VDD`` node is at a tap register file again; the
own analysis had read 0.32% there from the SRAMs' current alone. The
``VSS`` margin grew from 0.02% to 0.11%.

The partition placed 124,147 cells, against 112,120 on f5430fe. Up to the
placement stage's timing repair both runs are alike (the same 17,251
electrical repair buffers and a starting slack of -144.4 ps over 820
endpoints); the repair then added 10,919 buffers and made 15,314
threshold swaps, against 982 and 5,078, and ended at +16.1 ps against
+12.6 ps. The cause is not traced.

The own checks on these layouts: floorplan and placement, bump feed
points, scan shift (8 of 8 and 36 of 36 chains, polarity as before),
Vt (SLVT 13.1% and 16.9%), equivalence of both final netlists with the RTL,
trunk layers (99.8% in the partition, 99.6% to 99.7% at the top) and flat
timing (setup +15.0 ps at SS_aged, hold +10.1 ps at FF; insertion 462.4 and
286.7 ps, skew 87.4 and 58.2 ps, clock transition at most 46.0 and
35.4 ps over 162,685 clock pins) pass, as do idle power (7.09 mW, 3.9% of 182.74 mW at full load) and
the reset check.

A mutant check alone on the top with ``patience = 10`` (a scratch
configuration, not committed) still wrote each proof's command with
``prlimit --cpu=20``; it was stopped once the proofs' commands were
written, so the pending row's reason stands.

Not run
-------

The whole sign-off runs of both levels and ``make signoff`` on a clean
checkout were not made on the layouts of 0efd965. They were made on those
of 513319d, whose partition is 0efd965's and whose top has denser M8 and
M9 straps (run record *Power and IR with every history filled*).
