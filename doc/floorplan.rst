Lacework-ICS floorplan
======================

The top, ``lacework``, is a 2:1 rectangle that holds four copies of the
hardened ``channel`` partition in a 2 x 2 arrangement either side of a
centre column. The column carries the top's own logic and the two capture
SRAMs, and every partition faces it with its pin edge. These notes derive
the outlines, macro places, pins, power grid and scan structure that the
layout scripts build. The outlines were frozen at RTL freeze, and the
scripts take the other sizes from the netlist when they run.

Partition
---------

Outline
~~~~~~~

The outline was frozen at RTL freeze, and the floorplan takes it as fixed
figures: a die of 235.386 x 124.470 um (29,298.5 um2) with a core margin of
0.54 um on each side. Later changes to the netlist move the utilization,
which the floorplan check reports against the 63% the outline was derived
from.

The derivation, done once at freeze, started from 63% utilization, macros
included:

    A = (A_cells + A_macros) / 0.63

where A_cells is the synthesized standard-cell area and A_macros the
``LANES`` history SRAMs (16.72 x 84 um) and as many tap memories (8.36 x
28 um), 3,277 um2 at ``LANES`` = 2.

The shape follows from the top. Four partitions of width W and height H,
the column Wc, the channel c between north and south partitions, the bands
e above and below them and the core margin m must make a 2:1 die:

    2 (2H + c + 2e + 2m) = 2W + Wc + 2m,  so  H = W / 2 + k,
    k = (Wc - 2c - 4e - 2m) / 4

With Wc = 90 um, c = e = 10.8 um and m = 0.54 um, k is 6.03 um, and with
W H = A the width is W = -k + sqrt(k^2 + 2A). The height was kept at 112 um
or more, so that the history row (84 um) leaves at least a quarter of the
height for the datapath under it, rounded up to whole rows (0.27 um), and
the width then to whole sites (0.054 um).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - planned, 72,000 instances
     - frozen outline
   * - standard-cell area (um2)
     - 9,360
     - 14,936
   * - core area (um2)
     - 25,261
     - 28,911
   * - core (um)
     - 218.6 x 115.6
     - 234.306 x 123.390
   * - die (um)
     - 219.7 x 116.6
     - 235.386 x 124.470

The planned figures assume 0.13 um2 per instance. The netlist at freeze had
77,758 cells and about twice that area, and *Lacework-ICS specification*,
section Sizing, gives the corrected size.

Macros
~~~~~~

The history SRAMs stand in a row along the north edge, flush with the
core, and lane 0 is nearest the pin edge (east), so the loop write and the
cascade run westward. Each lane is a unit of four parts, west to east:

- the history SRAM, placed MY, so that its pins (on M4, all on one edge)
  face east into the lane's logic;
- a gap of 18.9 um for the lane logic, which the pins of both memories
  face;
- the tap memory, placed R0, pins facing west into the same gap, top
  aligned with the history SRAM;
- a back gap of 4.32 um to the next lane's history SRAM.

Every macro has a halo of 2.16 um (8 rows, 40 sites) in which rows are cut,
so nothing is placed against the pins and the hold buffers that the SRAM
inputs will need stand just outside. A row piece narrower than about 14 um
between two macros gets no tap cell, so the gap must be at least
14 + 2 x 2.16 = 18.3 um, rounded to 18.9 um (350 sites). The back gap is
exactly two halos and holds no rows.

The lane pitch is 16.72 + 18.9 + 8.36 + 4.32 = 48.3 um, and the two lanes
take 92.3 um from the west edge. The gap grows beyond 18.9 um when the
lanes' share of the area (their cells, found by the lane number in the
instance names, and their macros) calls for more width. In the netlist of
the routed run at commit 1f497e0 the lanes hold 26.3% of the area and the
minimum gap is taken, which leaves a band of 142 um along the pin edge for
the converters, the cross-term band filter and the lane adder. Below the history row a band of
39.2 um runs the full width.

Pins
~~~~

All 289 signal pins, the clock among them, are on the east edge, in its
lower half, which at the top is the half nearest mid-height. The clock pin is on M6 at 2 um above
the south-east corner, the partition's inner corner at the top, so that the
top's trunk ends a few microns from each clock pin. From there the
partition's trunk runs on M5 and M6 to its root clock gate.

Every signal pin is on M6 too. A partition placed MX or R180 at the top has
its pins mirrored about its own height, and a pin stays on a track only if
Z = y0 + H is at the layer's doubled track offset, modulo the pitch. M4
(offset 0.012 um, pitch 0.048 um) and M6 (0.016 um, 0.064 um) would need
Z = 0.024 mod 0.048 and Z = 0.032 mod 0.064 together, which no Z meets, so
one layer serves all pins. At two tracks (0.128 um) between pins the lower
half of the edge holds about 530 pins.

Top
---

Die and column
~~~~~~~~~~~~~~

The top's outline was frozen with the partition's: a 2:1 die of 564.84 x
282.42 um (159,522 um2). The die height holds two partitions, the channel
and two bands of 10.8 um for the bus slave and the test pins, and the
column is what the width leaves beside four partitions. At freeze the
column had to hold the two capture SRAMs (20.33 x 166.6 um each) with their
halos, 2 x (20.33 + 4.32) = 49.3 um, and the top's own cells at 45%
density in what the SRAMs leave, and the partitions' height was the binding
figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - planned
     - frozen outline
   * - die (um)
     - 533.5 x 266.8
     - 564.84 x 282.42
   * - column (um)
     - 93.0
     - 92.988
   * - channel between partitions (um)
     - 10.8
     - 10.8
   * - bands north and south (um)
     - 10.8
     - 10.8

Partitions and SRAMs
~~~~~~~~~~~~~~~~~~~~

The partitions are placed in name order into the four slots, each turned
so that its pin edge (east in its own frame) faces the column and its pin
half faces mid-height.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - instance
     - slot
     - orientation
     - pin edge at the top
   * - ``u_channel0``
     - NW
     - R0
     - east side, lower half
   * - ``u_channel1``
     - SW
     - MX
     - east side, upper half
   * - ``u_channel2``
     - NE
     - MY
     - west side, lower half
   * - ``u_channel3``
     - SE
     - R180
     - west side, upper half

The north and south partitions are 10.8 um apart (40 rows), within the
12 um limit, and the channel keeps 6.48 um of rows between the halos for
the repeaters of the wideband buses. The capture SRAMs stand against the
column's sides, two halos (4.32 um) from the partitions, centred on the
channel height. The received-sample SRAM is on the west side, placed MY,
and the transmitted-sample SRAM on the east side, placed R0, so both face
inward. Partition signals cross them on M5 to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - edge
     - ports
     - span
   * - west
     - ``wbi_*``
     - the channel height, less 2.16 um at each end
   * - east
     - ``wbo_*``
     - the channel height, less 2.16 um at each end
   * - north
     - ``fabric_clk``, ``fabric_rst_n``, AHB-Lite, ``irq``
     - the column, less 2.16 um at each side
   * - south
     - ``core_clk`` (M7, centre of the column), ``core_rst_n``, scan
     - the column, less 2.16 um at each side

Horizontal pins are on M4 and M6, vertical ones on M5 and M7.

Power grid
----------

Both levels have rails on M1 and M2 along the rows and straps on M5 and M6.
A partition adds M7 straps, which are its supply pins. The top adds M7
straps in its own area and M8 and M9 straps over the whole die, whose M9
shapes are its pins for the bump array. The top's M8 straps meet each
partition's M7 pins through a grid of its own that joins M7 and M8 over the
partition. Every SRAM has M5 straps of its own over its M4 rails, joined to
them and to the M6 straps above. That grid keeps 1.08 um around the macro,
inside the row cut, so that the rails of the row beside a macro still meet
core straps.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 16 34

   * - layer
     - width (um)
     - pitch (um)
     - share of layer
     - where
   * - M1, M2
     - 0.018
     - 0.54
     - rails
     - rows of both levels
   * - M5
     - 0.12
     - 2.7 / 5.4
     - 8.9% / 4.4%
     - partition / top
   * - M5 (SRAM)
     - 0.12
     - 0.54 / 2.16
     - 44% / 11% over macros
     - partition's SRAMs / top's SRAMs
   * - M6
     - 0.288
     - 5.4
     - 10.7%
     - both levels
   * - M7
     - 0.544
     - 5.4 / 10.8
     - 20% / 10%
     - partition (pins) / top
   * - M8, M9
     - 2.0
     - 7.2
     - 56%
     - top, whole die

The pitch is that of a VDD and VSS pair. Vias between M6 and M7 and
between M7 and M8 are cut at a pitch of 0.078 um and those between M8 and
M9 at 0.114 um, because the default arrays break the kit's cut spacing
above M6.

IR budget
~~~~~~~~~

The drops of the two levels add, so the 2% limit is split into 0.5% inside
a partition and 1.5% at the top: 3.5 mV and 10.5 mV at the typical 0.70 V.
A partition is measured from its M7 pins, which the top feeds.

For a uniform current density J (uA/um2) the partition's drop comes from
three wires, each fed at both ends by the layer above. With the kit's
wire resistances (M1 and M2 rails in parallel 27.9 ohm/um, an M5 strap
3.86 ohm/um, an M6 strap 1.32 ohm/um):

- rails, each serving 0.54 um of height between M5 straps: 0.54 J x 2.7^2 / 8 x 27.9 = 13.7 J uV;
- M5 straps, each serving 2.7 um between M6 straps: 2.7 J x 5.4^2 / 8 x 3.86 = 38 J uV;
- M6 straps, each serving 5.4 um between M7 straps: 5.4 J x 5.4^2 / 8 x 1.32 = 26 J uV.

That is about 78 J uV in the wires. The stacked vias from M2 to M5 add
about as much again, so 3.5 mV allows some 20 uA/um2, or 14 W/mm2 at
0.70 V. We halved the M5 and M7 pitches from 5.4 and 10.8 um after a drop
analysis of the placed partition (default activity, 14.8 mW) read 2.1 mV
away from the root clock gate with the wider pitches and 1.1 mV with these.
Before the clock tree the root gate alone drives every gated register, so
that analysis shows 4.9 mV at the gate itself, which the tree spreads out.

Sign-off draws each SRAM's whole current from the M4 rails under the
macro, so the partition's SRAMs get M5 straps every 0.54 um, against
2.7 um in the core. With straps every 2.16 um the drop at the tap register
files read 0.76% at full load. The SRAM straps keep the core's 0.12 um
width: under a wider strap the grid takes the kit's wide power via, whose
two cut rows leave M4 pads 96 nm tall, and the DRC deck forbids an M4
width that is an even multiple of its 24 nm minimum (M4.W.3).

The top's 10.5 mV covers the M9 and M8 mesh from the bumps down to the
partitions' M7 pins and the top's own rows. Sign-off draws a partition's
current from its M7 pins along a line through its centre, and each M7 pin
carries it to the nearest M8 strap of its net. M8 and M9 carry power alone,
so both use the kit's widest strap (2.0 um), 1.6 um apart, and repeat
every 7.2 um, so that no point of a pin is more than
3.6 um from an M8 strap of its net. A bump array at 43.2 um, six
pitches, lands every bump on a crossing of its own net. The sign-off IR
run, with the bump array as its sources and the power of sustained full
load, is the measure at both levels.

Scan
----

After the floorplan every flop is swapped for its scan twin (DFFHQN to
SDFH of the same drive and flavour). SDFH has only QN, so each stage of a
chain inverts the shifted data. Flops with an asynchronous reset, the
reset synchronizers' four at the top, have no twin and stay out of the
chains.

After a first global placement the flops of each clock are grouped by
the clock net at their CLK pin (the output of a clock gate, or the clock
port's net), so that neighbours in a chain share a leaf of the clock tree
and their link needs no hold buffer. The groups follow one another along
serpentine bands 8.1 um high, east in even bands and west in odd ones, by
the centre of their flops, and the flops of each group follow the same
bands. The order is then cut into chains of equal length. No chain ends on a synchronizer's first
stage: a flop named ``stage1`` or one whose D comes from a flop of the
other clock is moved away from the end. Each chain runs from its own
``scan_in`` bit to the ``scan_out`` bit of the same number, and the tie
cell that drove that output in the RTL is removed.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - level
     - clock
     - bits
     - flops per chain (current netlists)
   * - ``channel``
     - ``core_clk``
     - 7 to 0
     - 4,207 or 4,208
   * - ``lacework``
     - ``core_clk``
     - 34 to 32
     - 1,729
   * - ``lacework``
     - ``fabric_clk``
     - 35
     - 179

Every SE pin and the clock gates' test enables hang on a tree of buffers
from ``scan_en``, each a BUFx8 driving 24 nearby pins (three levels in a
partition, two at the top). ``scan_en`` is constant in both modes, so no
timing repair guards the tree, and without care repair rebuilds it into
chains of buffers dozens deep. The tree is therefore marked do-not-touch
once it is built.

Placement
---------

Global placement is timing driven at a target density of 0.68 in a
partition and 0.55 at the top. It weights nets by timing but adds no
buffers of its own, because its repair planned a buffer tree for every net.
It is followed by electrical repair, setup repair, a second electrical
repair and legalization. Every repair chooses from the full list of
buffers, since with a pruned list it builds two INVx1 where one BUFx2
serves, and none may size a flop up to SDFHx4, whose clock pin draws 30%
more on every edge (run record *Repair and scan-link waste*, section Flop
sizes and power). Timing at this
stage is at SS_aged with ideal clocks, the constraints' uncertainty and 5%
OCV.

In a partition, scan swap takes utilization from 63% to 71% and the
placement repairs take it to 77%, mostly with buffers for slew. Most of
these sit on full adder and flop outputs, because FAx1 reaches the 80 ps
limit at 1.5 fF and SDFHx1 at about 4 fF at SS_aged. The top's own cells fill about a third of
the column and channels.

Floorplan check
---------------

A short script in CI holds the floorplan DEF and the placed DEF of each
level to these notes:

- each die equal to its frozen outline, and the top's 2:1 ratio, with the
  partition's utilization reported against the 63% of freeze;
- every macro fixed, inside the core and free of overlap, the history row
  on the north edge in lane order, each tap memory in its place, and the
  partitions and capture SRAMs in their slots and orientations;
- no cell within a macro's halo;
- channels between partitions of at most 12 um;
- every pin on its edge, span and layer, and no signal layer above M6 in a
  partition or M7 at the top;
- every chain traced from its ``scan_in`` to its ``scan_out`` through
  repeaters, on one clock, not ending on a first synchronizer stage, every
  scan flop in exactly one chain, and every SE pin reached from
  ``scan_en`` through the tree.

It fails on any miss, and was seen to fail on a partition DEF with four
planted faults (tests/cases/channel_floorplan_faults.def).
