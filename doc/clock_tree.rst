Lacework-ICS clock tree
=======================

``core_clk`` reaches every register of the chip through one tree built in
two levels. At the top a trunk carries the clock from the south pin up the
centre column on M7 and out on M6 to the four partition clock pins, and the
top's own registers branch off near the die centre. Inside each partition a
trunk on M5 and M6 runs from the clock pin at the inner corner to the root
clock gate, which stands at the centroid of the registers it gates, and a
balanced tree grows from the gate. ``fabric_clk`` has a small tree of its own
at the north end of the column. These notes describe the tree as the layout
stages build it, the settings behind it, and what the routed runs measured
against the specification's budgets.

Partition
---------

Root gate
~~~~~~~~~

The clock tree stage walks from the root gate (``u_root_gate.u_icg``) through
the inferred gates to every register behind it, takes the centroid of those
registers and moves the gate there before the tree is built. The gate is then
locked, so that neither the tree builder nor the repairs move it. In the
current netlist the gate serves 33,435 registers with a centroid at
(146.4, 69.1) um, which falls on the history SRAM of lane 0. Legalization puts
the gate on the nearest free site, at (142.1, 68.9) um, in the rows between
that SRAM and the tap memory of lane 1.

Trunk
~~~~~

The tree builder buffers the way from the pin to the gate with three cells,
and every net of the trunk is held to M5 and M6 from global routing on.

.. list-table::
   :header-rows: 1
   :widths: 28 26 20 26

   * - net
     - driver
     - at (um)
     - loads
   * - ``core_clk``
     - clock pin, M6
     - 277.6, 2.0
     - first buffer
   * - ``clknet_0_core_clk``
     - BUFx16f (SLVT)
     - 274.6, 17.6
     - second buffer
   * - ``clknet_1_0__f_core_clk``
     - BUFx12f (SLVT)
     - 199.3, 32.4
     - third buffer
   * - ``clknet_leaf_0_core_clk``
     - BUFx6f (SLVT)
     - 141.8, 67.2
     - root gate, ungated slice

The ungated slice (the register port, the sequencer and the gate control,
108 registers and 19 inferred gates) hangs on the last trunk net through a
chain of small buffers, which delays it to the arrival of the gated registers.

Tree
~~~~

Below the root gate the tree builder made 1,061 buffers, with 12 to 15 cells
from the port to a register, counting the inferred gates. The SRAM clocks come
from their access-enable gates in the wrappers, and these gates are sinks of
the register tree like any other gate, so the SRAMs get no macro tree of their
own. The routed SRAM clock pins arrive 324 to 355 ps after the clock port at
SS_aged without OCV, inside the 321 to 365 ps of the registers.

After global routing a few branches whose routes ran longer than the tree
builder had reckoned came near the clock slew limit. Their drivers, inferred
gates and tree buffers, are swapped for the strongest gate (the double-height
``ICGx8DC``) or buffer of the tree before the repairs. Routed and extracted,
a branch reads up to 13 ps more than on its global route. The filter's widest
gated branch spans 80 um of M6 to six leaf buffers, and behind an ``ICGx5``
it read 57 ps at SS_aged, over the 50 ps limit. Behind the ``ICGx8DC`` it
reads 39 ps, and the partition's largest clock transition is 39.6 ps.

Top
---

The top is built on the routed partition. Its abstract comes from the final
database, and its timing views from the extracted partition, one corner a
session and from the SDC without its driving cells. The tree builder places
the partitions' pins early in its tree by the clock tree delay in those views,
so the trunk to them has few cells and the top's registers are delayed to meet
the partitions' registers. The trunk runs up the column as planned.

The builder balances the top's registers against the shortest clock path of
the partition's view (284 ps at SS_aged), not its longest (348 ps). On the
layouts of b873c62 that left the top's 5,410 registers 324 to 402 ps after
the port against the partitions' 375 to 460 ps, and flat skew read 125.3 ps
against the limit of 120. The one branch that leaves the trunk for the top's
own registers (``clkbuf_3_0_0_core_clk``) therefore starts with a chain of
``BUFx12f`` cells (``register_branch_delay``), added right after the tree is
built and ahead of the repairs. The clock tree stage counts the stages from
the views: it reads each partition clock pin's arrival plus the middle of the
view's shortest and longest clock tree paths at the pin's slew, and the mean
arrival of the top's own ``core_clk`` registers, and puts in as many stages
as bring that mean nearest the partitions' registers plus an aim of 14 ps.
The aim covers what routing takes off the estimate of the deep register tree
more than off the trunk (21 ps against 7 ps on the layouts of b50f618). On
those layouts one stage was put in, the top's registers arrive 383 to 413 ps
after the port at SS_aged (mean 395.9 ps, the partitions' registers 400.7 ps),
the port registers of the input stage and the combiner sit within 8 ps of
the mean, and flat skew reads 94.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 26 20 26

   * - net
     - driver
     - at (um)
     - loads
   * - ``core_clk``
     - clock pin, M7
     - 325.1, 0.0
     - first buffer
   * - ``clknet_0_core_clk``
     - BUFx16f (SLVT)
     - 326.8, 0.5
     - buffer in the south half of the column
   * - ``clknet_1_0_0_core_clk``
     - BUFx12f (SLVT)
     - 336.9, 79.1
     - buffer near the die centre
   * - ``clknet_2_0__f_core_clk``
     - BUFx12f (SLVT)
     - 339.5, 164.2
     - the two pin buffers, the top's register tree
   * - ``clknet_leaf_0_core_clk``
     - BUFx12f (SLVT)
     - 277.2, 164.4
     - ``u_channel0``, ``u_channel1``
   * - ``clknet_leaf_1_core_clk``
     - BUFx6f (SLVT)
     - 372.0, 162.0
     - ``u_channel2``, ``u_channel3``

The two pin buffers stand in the rows of the channel between the north and
south partitions, at the partitions' inner corners. The capture SRAMs and their
halos leave no rows in the column beside the pins, so the M6 run from the die
centre crosses the SRAMs. The western run is the longer one, and the builder
gave it the larger buffer, so the four pins arrive within 0.5 ps of each
other.

The tree builder gives the upper nets of a tree a rule with wider spacing. A
partition's clock pin sits at the edge of the abstract, where the global
router finds room for one track only, and the nets into the western pins
overflowed by two tracks each with that rule. The nets that end on a block's
pin therefore keep the default rule.

``fabric_clk`` clocks 181 registers and gates at the north end of the column
through 25 buffers, with 6.4 ps of skew by the tree builder's own estimate.

Settings
--------

The settings are in ``flow/floorplan/LEVEL.tcl``, in the clock tree section.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - setting
     - value
     - reason
   * - tree cells
     - BUFx4f to BUFx16f, SLVT
     - the root on BUFx16f; in a trial SLVT cells took about 50 ps off the
       partition's insertion against LVT ones
   * - clock wire estimate
     - M5
     - the tree's upper nets are routed on M4 to M6, and the platform's mean
       clock wire is 2.7 times as resistive as M5
   * - skew limit of the tree builder
     - 30 ps
     - the partition's share of the skew budget; without a limit the builder
       trades skew for slack
   * - slew limit
     - 50 ps on clock pins
     - taken from the SDC; the builder aims at 38.5 ps on register pins
   * - slew repair after global routing
     - 40 ps
     - leaves 10 ps for what detailed routing and extraction add
   * - trunk layers
     - M5 and M6 in a partition, M6 and M7 at the top
     - the specification's trunk layers
   * - hold margin
     - 10 ps
     - see below

Hold is repaired at SS_aged and FF together from the clock tree on, with a
margin of 10 ps. Flat timing reads hold inside a partition up to 6 ps worse
than the partition's own timing, and the remaining 4 ps cover the difference
between the repair's parasitics and the sign-off extraction. The SRAM pins'
50 ps hold is part of their views at every corner, so the repair meets it like
any other check. The clock tree and global routing stages end with a hold
repair under the shift constraints, because shift mode times the paths from
the scan inputs that the functional constraints hold constant.

Budgets against the measurements
--------------------------------

All figures are at SS_aged on the routed layouts, extracted with the
platform's rules. Early and late figures carry the 5% derates of the
constraints, and the figures without OCV come from the same timing with the
derates removed. The totals come from flat timing of the top with the four
partitions' netlists and parasitics in place of their views.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - insertion
     - plan (ps)
     - measured (ps)
   * - top trunk, clock port to the partition pins
     - 120
     - 108 early, 125 late
   * - partition pin to root gate
     - 80
     - 87 early, 100 late, 93 without OCV
   * - partition tree, root gate to register
     - 300
     - 228 to 272 without OCV
   * - clock port to register, without OCV
     - 500
     - 425 to 475
   * - clock port to register, with OCV
     - 525, limit 650
     - 404 early to 498 late

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - skew
     - budget (ps)
     - measured (ps)
   * - inside a partition, without OCV
     - 30
     - 44
   * - between partition pins
     - 10
     - under 1
   * - whole chip, without OCV
     - 74
     - 50
   * - whole chip, with OCV
     - limit 120
     - 82, after 12 ps of common-path credit

The partition's pin-to-gate leg exceeds its plan by 13 ps. The trunk is
207 um long and already has only three cells, and fewer, larger cells would
lose in their own delay what they save in wire. The partition's skew exceeds
its 30 ps share because routing stretched branches that the tree builder had
balanced to 16 ps. The partition's tree comes in well under its plan, so the
totals meet theirs, and the chip's skew with OCV leaves 38 ps to the limit.
The top's own 5,191 sinks arrive 411 to 490 ps after the port, between the
partitions' earliest and latest registers (404 to 498 ps).

Trunk layers, from the routed wire of the trunk nets:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - level
     - length (um)
     - on the trunk layers
     - on lower layers (pin access)
   * - partition
     - 206.6
     - 206.2 um on M5 and M6, 99.8%
     - 0.4 um
   * - top
     - 308.0
     - 307.0 um on M6 and M7, 99.7%
     - 1.0 um

The largest clock pin transition at SS_aged is 43.5 ps in the partition and
38.0 ps at the top.

Routing and timing
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - result
     - ``channel``
     - ``lacework``
   * - global routing overflow
     - 0
     - 0
   * - router violations after detailed routing
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - cell use before fill, macros included
     - 85.3%
     - 83.7%
   * - SLVT share of the cells
     - 15.6%
     - 23.9%
   * - setup slack
     - 4.0 ps
     - 4.5 ps
   * - hold slack between registers, FF
     - 10.1 ps
     - 12.2 ps
   * - hold slack at input ports, FF
     - 8.5 ps
     - 14.9 ps

These are the layout's own figures after extraction. Flat timing of the whole
chip gives 5.0 ps of setup slack and 10.1 ps of hold slack.

The partition's setup met after the repairs that follow the tree, although
its placement had missed by 37 ps. The repair swapped thresholds and rebuilt
cones on the late paths. The partition's input ports are the tightest ends for
hold and setup at once, because their budgets count from the mean clock
arrival and the OCV on 330 ps of tree falls on both sides of the window.

The timer gives a net under case analysis no slew, while sign-off times the
scan enable tree and the scan inputs as they stand. The global routing stage
therefore releases the scan enable tree, which placement had kept from repair,
and lifts the case analysis on ``scan_en`` and ``scan_in`` for the electrical
repair. In the partition that repair found 1,677 nets over the slew limit,
mostly the tree's leaf nets of 24 scan enables each, and added 2,226 buffers.
The clock tree stage also buffers every input that placement had left on
gates (42 in the partition, 43 at the top), since sign-off wants a buffer
between each switching port and its logic.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - stage, wall time (s), 6 threads
     - ``channel``
     - ``lacework``
   * - clock tree and its repairs
     - 226
     - 46
   * - global routing and repair
     - 81
     - 33
   * - detailed routing and routed repair
     - 223
     - 47
   * - fill, final database, GDS
     - 30
     - 18
   * - partition views, one corner each
     - 12 to 18
     -

Open points
-----------

- The runs above are on the partition netlist synthesized before the RTL
  dropped its constant registers. In it 244 registers of the tap decoders
  have their clock tied low. The layout's timer gives their outputs no slew,
  while sign-off finds 230 pins in their fan-out over the data slew limit, the
  only electrical fault left in the partition. A new synthesis removes them.
- The partition's pin-to-gate leg (100 ps late against 80 planned) and its
  skew without OCV (44 ps against 30) are over their shares, while the totals
  hold. A wider rule on the trunk, or evening out the routed tree, may win
  part of it back.
- The partition's inputs meet hold with 8.5 ps and the setup of the same ports
  is as tight, because their budgets count from the mean arrival. The margin
  does not grow without moving the budgets.
- Hold in shift mode is repaired after the clock tree and after global
  routing, but not on the routed wires, where the repair runs in functional
  mode alone.
