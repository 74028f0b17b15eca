Lacework-ICS integration notes
==============================

``lacework`` is a hard block on ASAP7 of 564.84 x 282.42 um, with its own
clock trees and power grid, and it holds four copies of the ``channel``
partition. It takes the wideband receive stream from the front end on its
west edge and drives the cancelled transmit stream to the crest-factor block
on its east edge. Firmware reaches it through a 32-bit AHB-Lite slave on the
north edge. The ports and registers are specified in *Lacework-ICS
interface*, and the design in *Lacework-ICS specification*. These notes
give what an integrator needs beyond those two documents.

Figures name their run. "Closing run" is ``make signoff`` on a clean
checkout of ad50e1b (release 1.0), which lays out both levels to GDS and
runs both whole sign-off runs and the project's own checks.
"Reference build" is the build of commit 9f7c2ea, from synthesis to the
final stage at both levels. The layouts of b50f618 are byte for byte those
of the closing run.

Outline and pins
----------------

The outline is frozen at 564.84 x 282.42 um (159,522 um2), a 2:1
rectangle. The partitions stand 2 x 2 either side of a centre column of
93 um, which holds the top's logic and the two capture SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 12 46 20 22

   * - edge
     - ports
     - layers
     - place
   * - west
     - ``wbi_*``
     - M4, M6
     - y = 139.4 to 143.2 um, level with the channel between the north and
       south partitions
   * - east
     - ``wbo_*``
     - M4, M6
     - y = 139.4 to 143.3 um
   * - north
     - ``fabric_clk``, ``fabric_rst_n``, AHB-Lite, ``irq``
     - M5, M7 (``fabric_clk`` on M7)
     - x = 238.1 to 298.4 um, over the column
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7 (``core_clk`` on M7)
     - x = 238.1 to 326.7 um, under the column
   * - whole area
     - ``VDD``, ``VSS``
     - M9 straps
     - 1.6 um wide, pairs every 21.6 um

``core_clk`` sits at x = 282.45 um on the south edge and ``fabric_clk`` at
x = 290.83 um on the north edge, both on M7. The pin places are those of
the reference build's final DEF.

The block routes signals on M2 to M7 and its supply on M1 to M9. Its
abstract obstructs every layer from M1 to M9 over the whole outline and
leaves only the pins and the M9 supply straps open, so the chip routes
nothing over the block. The SRAMs inside carry no layout in the GDS
(see Known limits).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 14 40

   * - clock
     - edge
     - functional
     - shift
     - used by
   * - ``core_clk``
     - south
     - 1.45 GHz
     - 100 MHz
     - the wideband ports and all logic but the bus slave and the
       interrupt registers
   * - ``fabric_clk``
     - north
     - 400 MHz
     - 100 MHz
     - the AHB-Lite ports and ``irq``

The two clocks are asynchronous, and no frequency or phase relation between
them is needed. The front end and the crest-factor block must exchange
samples on ``core_clk``. Four input strobes must span at least 90 core
cycles, so with a 64 MS/s input the core clock must not fall below
1.44 GHz, and 1.45 GHz leaves 0.7% of margin. The block was timed with a
setup uncertainty of 20 ps on ``core_clk`` and 60 ps on ``fabric_clk``, and
8 ps for hold, and the chip's clock jitter must fit in these. Each clock
port is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every clock pin
inside is held to 50 ps of transition at SS_aged.

Insertion delay from the clock pin, with the 5% derates, on the layouts of
b50f618 (the top's final clock report and the flat layout check):

.. list-table::
   :header-rows: 1
   :widths: 18 14 50 18

   * - clock
     - corner
     - registers
     - source
   * - ``core_clk``
     - SS_aged
     - top 383.4 to 413.3 ps (mean 395.9 ps), partitions' latest 437.3 ps
     - clock report, flat check
   * - ``core_clk``
     - FF
     - top 231.8 to 249.3 ps (mean 240.1 ps), partitions' latest 270.2 ps
     - clock report, flat check
   * - ``fabric_clk``
     - SS_aged
     - 80.2 to 91.5 ps
     - clock report
   * - ``fabric_clk``
     - FF
     - 44.9 to 50.8 ps
     - clock report

Insertion at TT was not measured. The partitions' clock pins are reached
101 to 118 ps after ``core_clk`` at SS_aged and 62 to 73 ps at FF, and
their views put the partitions' registers 289 to 325 ps behind the pin at
SS_aged. Flat skew is 94.7 ps at SS_aged and 61.0 ps at FF.

The port budgets count from the mean clock arrival at the block's own
``core_clk`` registers, not from the clock pin: 395.9 ps at SS_aged and
240.1 ps at FF. The chip's tree must therefore clock the registers of the
front end and the crest-factor block at that arrival, so the block's pin
is best taken as an early branch of the chip's tree, about 400 ps ahead of
the neighbours' registers at SS_aged. ``fabric_clk`` needs a lead of about
85 ps on the bus fabric's registers in the same way.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. ``core_rst_n`` is
asserted asynchronously and released through a two-stage synchronizer in
the core domain. The top then drives each partition's reset through a
register at its port, and the partition registers it once more, so the
partitions leave reset two core cycles after the top's own logic.
``fabric_rst_n`` is the bus's HRESETn: AHB-Lite releases it synchronously
to ``fabric_clk``, and the block uses it as it arrives, so it must meet the
bus inputs' timing (1.25 ns after the rising edge at most). Each must be
held low for at least 4 cycles of each clock, with both clocks running,
because the registers behind them reset synchronously. No order is
required. At power-up we expect both resets to be asserted with the clocks
running and released in either order. Either reset may later be asserted
alone, and the outcomes are in *Lacework-ICS interface*, section Resets.

After a core reset every channel is disabled, and the canceller writes an
inactive zero word into every tap, which takes 64 core cycles. A
core-domain access in the first 2 fabric cycles after the release ends with
ERROR, and a strobe in the first 2 core cycles is dropped, so firmware
waits a few fabric cycles and the front end a few core cycles. A channel is
ready about 256 core cycles after its bit in ``CHAN_EN`` is set, at the next
strobe of phase 0, and firmware polls ``STATUS`` for it.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 42

   * - ports
     - edge
     - clock
     - budget outside the block
   * - ``wbi_*``
     - west
     - ``core_clk``
     - input delay 280 ps
   * - ``wbo_*``
     - east
     - ``core_clk``
     - output delay 310 ps
   * - AHB-Lite inputs, ``fabric_rst_n``
     - north
     - ``fabric_clk``
     - input delay 1.25 ns
   * - AHB-Lite outputs, ``irq``
     - north
     - ``fabric_clk``
     - output delay 1.25 ns
   * - ``scan_in``, ``scan_out``, in shift mode
     - south
     - ``core_clk``, ``fabric_clk`` (bit 35)
     - 2 ns each way of the 10 ns period

The minimum delays are 0, so hold is met inside the block for any external
delay from 0 up. The views assume that every input, the clocks included, is
driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives 10 fF, the
input of the next block's buffer and about 50 um of wire. A heavier load or
a weaker driver needs the block timed again. ``core_rst_n`` is bounded to
one core period from its pin and has no hold check. ``scan_en`` is constant
in each mode and is not timed as a switching input. The partition's own
views assume 12 fF on each of its outputs, the worst load that the top's
routed database puts on one with a tenth in hand, a ``BUFx6f_ASAP7_75t_R``
at each output pin and a ``BUFx4_ASAP7_75t_R`` at each input pin, and 450 ps
of each core period on the top's side of every port (*Lacework-ICS constraints*, section Partition
port budgets).

AHB-Lite slave
--------------

- Every access must be a 32-bit word access to an aligned address. Other
  sizes and unmapped addresses end with ERROR and change nothing.
- ERROR takes the usual two cycles. Writes to read-only registers end with
  OKAY and are ignored.
- There is no burst support. ``hburst``, ``hprot`` and ``hmastlock`` are not
  ports, and each beat of a burst is taken as a single transfer.
- The interrupt registers answer with one wait state. A core-domain access
  waits for a handshake across the clocks, a few fabric cycles. A tap access
  waits up to 91 core cycles more for its slot, and a capture-memory read
  for a cycle that the capture does not use.
- The longest wait is a tap access right after an enable, 256 + 91 core
  cycles (about 240 ns, or 96 fabric cycles) plus the handshake. A time-out
  in the chip's interconnect must allow well over 100 fabric cycles.
- A write response means that the write has taken effect.
- While ``fabric_rst_n`` is low the slave answers OKAY with ``hreadyout``
  high.

Registers and interrupt
-----------------------

The register map is in *Lacework-ICS interface*, sections Top-level
registers and Channel registers, and the outcomes of resets and of tap
accesses in its sections Resets and Channel registers. How events cross to
the interrupt is in *Lacework-ICS specification*, section Interrupt events.

``irq`` is a level, active high and registered on ``fabric_clk``. It is high
while any unmasked bit of ``IRQ_PENDING`` is set (overrun and uncorrectable
tap word for each channel, and capture done). Pending bits are cleared by
writing 1. ``IRQ_MASK`` resets to 0, so ``irq`` stays low until firmware sets
it, and ``irq`` is 0 during a fabric reset. Several events may merge into
one pending bit, and ``DROPS`` and ``TAP_ECC`` of each channel count every
event.

Tap placement through the capture memories
------------------------------------------

Firmware finds the echo paths from a capture and places the taps. The
canceller then adapts their coefficients, with ``CTRL.adapt`` at its reset
value of 1. We expect these steps for each channel:

#. Enable the channel and wait for its ready bit in ``STATUS``.
#. Write the channel number and the start bit to ``CAP_CTRL`` and wait for
   ``STATUS`` [9] or the capture-done interrupt. A capture holds 2,048
   consecutive samples (128 us).
#. Read ``CAP_RX`` (the received y(n), before cancellation) and ``CAP_TX``
   (the cancelled e(n)) at the same addresses, and check ``CAP_ECC`` after
   each read.
#. Form the transmitted regressor x(n) from e(n) as the specification
   gives it (round by 4 bits, saturate to plus and minus 2047), and
   correlate y(n) with x(n - d) for d from 252 to 512. No echo comes sooner
   than the converters' round trip of 251.75 samples, and shorter lags show
   only the signal's own correlation. A peak at d is an echo path of
   canceller delay d.
#. For each path write a tap with lane ``L = (d - 1) div 256`` and delay
   field ``D = (d - 1) mod 256``, active, regressor select 0, and for its
   third-order part a second tap with select 1 at d - 10, which allows for
   the group delay of the cross-term band filter. ``TAP_LO`` and ``TAP_HI``
   go back to back, and a zero coefficient is a fair start.

The canceller delay d is the external echo delay plus the converters'
round trip of 251.75 samples (*Lacework-ICS filter design*, section
Converter delay), so the 512 samples of two lanes reach external delays of
0 to 260.25 samples only (see Known limits). An echo whose external delay
is not 1 strobe modulo 4 falls between two taps, and firmware places both.
A capture runs while the canceller runs, so a second capture shows the
residual in e(n). The bench runs the capture and the tap writes, but not
this procedure as a whole.

Scan
----

The block has two modes, functional and shift. In functional mode
``scan_en`` must be tied low. In shift mode ``scan_en`` is high, both clocks
run at 100 MHz from their own ports, and every clock gate is held open.

There are 36 chains, each in one clock domain and each from its own
``scan_in`` bit to the ``scan_out`` bit of the same number. Bits 0 to 31 pass
through the top's port buffers and repeaters to the partitions' own ports.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - ``scan_in``, ``scan_out``
     - chain
     - clock
     - flops (layouts of 513319d)
   * - ``8k`` to ``8k + 7``
     - chains 0 to 7 of partition ``u_channel<k>``
     - ``core_clk``
     - 3,749 or 3,750 each
   * - 32 to 34
     - the top's core-domain chains
     - ``core_clk``
     - 1,802 each
   * - 35
     - the top's fabric-domain chain
     - ``fabric_clk``
     - 179

The longest chain takes 3,750 shift cycles, 37.5 us at 100 MHz. Every flop
is on a chain but the two flops of the core reset synchronizer, which have
an asynchronous reset. The scan flops have only an inverted output, so each
stage inverts the shifted data, and repair may add inverters on a link. The
polarity of each chain is therefore taken from the final netlist, which the
scan shift simulation (``make scan-check``) shifts through. In the layouts
of 513319d chains 0, 2 and 5 of each partition and chain 35 come out
inverted.
No test patterns are delivered.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains,
switches or retention, and the SRAMs share it. The nominal supply is 0.7 V.

M8 and M9 carry the block's power over its whole area, and the M9 straps
are its supply pins, fed from the chip's bump array above the block. The IR
analysis takes each rail's bumps 43.2 um apart in both directions, on every
sixth crossing of its own M8 and M9 straps (7.2 um apart), with the two
nets' rows staggered by 21.6 um: 91 bumps for ``VDD`` and 78 for ``VSS``,
with pads of about 16 um (signoff/lacework_bumps.toml, written by ``make
bump-sources`` from the routed top). A sparser bump map needs a new IR run.

The static drop budget of 2% per rail is the block's own, and the drop in
the package and the bumps comes on top of it. Power and drop are taken at
sustained full load, over strobes 2,368 to 2,448 of the workload, the last
20 sample periods of its traffic, when all four channels run and adapt and
every tap of both lanes multiplies history data. Figures below are from
the whole sign-off runs of the clean ``make signoff`` of commit 513319d.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - level
     - budget
     - static drop
     - run
   * - partition
     - 0.5%
     - 0.43% (3.01 mV on ``VSS``, 0.375% on ``VDD``) at 79.95 mW
     - partition's whole run
   * - top, from the bumps to the partitions' M7 pins
     - 1.5%
     - 1.01% (7.09 mV on ``VDD``, 0.93% on ``VSS``) at 339.31 mW, each
       partition taken at 80.0 mW
     - top's whole run

At TT with every channel disabled, standard-cell power is 7.24 mW against
183.42 mW over strobes 200 to 280 (idle-power check in the same run, SRAMs
aside). That full-load window comes before the
histories fill, so the idle share against a filled history is lower still.

Hand-off views
--------------

``make handoff`` writes the views of both levels, ``lacework`` and
``channel``, into ``build/handoff/LEVEL/`` from the routed databases. It then
runs the view check below and, once that passes, lists every file in
``build/handoff/manifest.toml`` with its size, SHA-256, the stage and script
that wrote it, and the commit (marked ``-dirty`` when the work tree had
changes). Routed databases copied in from another build keep that build's
commit and uncommitted diff in ``build/layout_source/``, and the manifest's
``[layout]`` table names them. Every session runs on one thread, and
``make -j 4 handoff`` took 33 s, 11 s at most a session. The sign-off reports
of each level are in ``build/signoff/LEVEL/``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - file
     - format
     - written by
   * - ``LEVEL.gds``
     - GDSII
     - the final stage (``flow/scripts/finish.tcl``), already merged with
       the kit's cells and, at the top, with the partition's GDS
   * - ``LEVEL.lef``
     - LEF
     - the final stage: pins, every layer in use blocked over the block, and
       the supply pins on M7 (partition) or M9 (top)
   * - ``LEVEL_SS_aged.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty
     - ``flow/scripts/abstract.tcl``, one session per corner with that
       corner's libraries alone, on the extracted wires, from the functional
       SDC without its driving cells (SS_aged for setup, FF for hold, TT for
       power)
   * - ``LEVEL.v``
     - Verilog
     - ``flow/scripts/handoff_netlist.tcl``: the final netlist without
       fillers and taps
   * - ``LEVEL_physical.v``
     - Verilog
     - the same session: every cell, fillers and taps included, with the
       supply connections
   * - ``LEVEL.spef``
     - SPEF
     - the final stage's extraction, by OpenROAD from the final DEF with the
       kit's rules and cut resistances (``flow/scripts/extract.tcl``), as
       sign-off extracts; views written before 610c573 came from the layout
       tool's own extractor
   * - ``LEVEL_func_CORNER.sdc``, ``LEVEL_shift_CORNER.sdc``
     - SDC
     - ``flow/scripts/handoff_sdc.tcl``, one file per mode and corner, with
       the port budgets as numbers
   * - ``manifest.toml``
     - TOML
     - ``flow/handoff/manifest.py``

The flow's GDS needs no further merge. Read back in KLayout, the top's GDS
has 304 cells, the ``channel`` cell among them, and only the three SRAM
abstracts are empty (see Open items).

The project's SDC count the port budgets from the routed tree's mean clock
arrival, through a helper of the sign-off command that names a reference
register. The hand-off SDC are written from the routed database with its
SPEF and give each budget as a plain number from the ideal clock edge. The
reference register's late arrival is added to an input's maximum delay and
taken from an output's minimum delay, and its early arrival is added to an
input's minimum delay and taken from an output's maximum delay. The arrival
differs by corner (418.2 ps late at SS_aged and 253.6 ps at FF on the top's
``core_clk``), so each corner has its own file. Library names are written as
``*/CELL``. Each of the 12 files was read once, outside the check, with the
level's hand-off netlist and that corner's libraries in a plain OpenSTA
session, without errors.

The Liberty views carry no derate. The SDC's 5% derates apply to them as to
any cell, as at the top, which times the partition's views the same way.

View check
~~~~~~~~~~

``make handoff-check`` reads the top's LEF and Liberty into a fresh session,
instantiates ``lacework`` in a wrapper that brings out every signal pin of
the LEF, and times it under the resolved functional SDC of the same corner.
It compares the arrival and the required time at every port, early and late,
rise and fall, with those of the routed top (its database, SPEF, the
partitions' views and its own SDC) at SS_aged and FF. The check fails on a
port missing from either side, a time on one side only, a report line that
does not parse, a difference over 3 ps, a Liberty view without ``VDD`` and
``VSS`` or without arcs from ``core_clk`` and ``fabric_clk``, and a LEF whose
supply pins are not on M9. The tolerance is twice the largest difference
seen, which comes from the tables' interpolation and from pins that the view
takes as lumped loads where the routed ports see RC wires.

Two differences are known and are reported rather than judged:

- The view has no clock path in common with the reference registers, so
  it gets none of the routed top's credit for such paths. The routed top
  is therefore compared with that credit off. The view reads up to 37.5 ps
  more pessimistic on an output (``wbo_i[0]``, hold at SS_aged).
- ``core_rst_n`` is bound by ``set_max_delay -ignore_clock_latency``, and
  the view's arc includes the clock latency that the bound ignores. Its
  required time reads 73.3 ps later in the view at SS_aged and 46.5 ps at
  FF, so the chip must not take the view's slack on that port.

``make handoff`` also runs the check on a copy of the SS_aged view without
the setup arc of ``hwdata[7]`` (``tests/layout/drop_arc.py``), and requires
it to fail with that port's required time on one side only.

The figures below come from ``make -j 4 handoff`` at b8b0b87, on routed
databases laid out from 9f7c2ea with uncommitted changes to the floorplan
scripts (the frozen outline).

.. list-table:: View check of the top
   :header-rows: 1

   * - corner
     - ports
     - times compared
     - worst difference
     - result
   * - SS_aged
     - 234 (37 untimed in both: ``scan_en``, ``scan_in``)
     - 1,414
     - +1.45 ps (``scan_out[18]`` arrival)
     - pass
   * - FF
     - 234
     - 1,414
     - +0.73 ps (``scan_out[21]`` arrival)
     - pass
   * - SS_aged, setup arc of ``hwdata[7]`` removed
     - 234
     -
     -
     - fails, as it must

The check covers the top's functional views. The partition's views, the
shift-mode SDC and the TT corner are written the same way but not compared.

The aging script that makes the SS_aged libraries from the installed SS
libraries travels with the repository, and make runs it.


Corners and aging
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - corner
     - libraries
     - used for
   * - SS_aged
     - kit SS (0.63 V, 100 C), delay and transition tables scaled by 1.08
     - setup, transition limits, synthesis
   * - TT
     - kit TT (0.7 V, 25 C)
     - power and IR drop
   * - FF
     - kit FF, unaged
     - hold

ASAP7 has no aged libraries, so the end-of-life corner is derived from the
kit's SS libraries by scaling every delay and every output transition by
1.08 (``AGING_SCALE`` in the Makefile). The timing checks of the flops
(setup and hold) and everything else in the libraries stay as the kit
gives them. The SRAM views exist at the typical corner only. Their aged
copy is the typical view with the same scaling, and they are timed with
the typical view itself at TT and FF, with 10% derates each way at every
corner.

Aging script
------------

``flow/aging/age_liberty.py`` writes the SS_aged libraries, and it is part
of the hand-off. It reads one or more Liberty files, plain or gzip, and
writes one aged copy of each.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - in the copy
     - change
   * - ``values`` of every ``cell_rise``, ``cell_fall``, ``rise_transition``
       and ``fall_transition`` table
     - each number multiplied by the scale (1.08) and written with six
       significant digits
   * - the library's name
     - ``_SS_`` becomes ``_SS_aged_``, or ``_SS_aged`` is appended when the
       name has no ``_SS_``
   * - first lines
     - a comment naming the source file, the scale and the corner
   * - everything else
     - unchanged: the tables' index axes (input transition and load),
       ``rise_constraint`` and ``fall_constraint`` tables (setup, hold,
       recovery, removal), power tables, capacitances, leakage, operating
       conditions, nominal voltage and temperature, and limits such as
       ``max_transition``

The script parses every statement of the file and stops with the file
name and line at the first one that it cannot read. It also stops at a
table inside a ``timing`` group that is neither a delay, a transition nor a
check, because such a table might be a delay that would escape the
scaling, and at a file with no delay or transition table. It then exits
with 1 and writes nothing under the target name. A copy is written to
``NAME.lib.part`` and renamed when complete.

``make lib`` runs it once for each source, as below, on the kit's 15 SS
libraries (AO, INVBUF, OA, SEQ and SIMPLE in LVT, RVT and SLVT) and on the
typical views of the three SRAMs:

.. code-block:: text

   python3 flow/aging/age_liberty.py --scale 1.08 --corner SS_aged --output-dir build/lib/SS_aged \
       $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
   python3 flow/aging/age_liberty.py --scale 1.08 --corner SS_aged --output-dir build/lib/SS_aged \
       $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib

The output is named from the source's file name, without ``.gz`` and
``.lib``, with the same renaming as the library and ``.lib`` added, and it
is never compressed:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - source
     - aged copy in ``build/lib/SS_aged``
   * - ``asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz``
     - ``asap7sc7p5t_AO_LVT_SS_aged_nldm_211120.lib``
   * - ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``
     - ``asap7sc7p5t_SEQ_RVT_SS_aged_nldm_220123.lib``
   * - ``fakeram_256x128.lib``
     - ``fakeram_256x128_SS_aged.lib`` (library ``fakeram_256x128_SS_aged``)

For each file it prints the target and the number of tables scaled, for
example 148 for the INVBUF LVT library and 4 for each SRAM view. The
libraries keep the kit's nominal voltage and temperature (0.63 V and 100 C
for the cells, 0.7 V and 25 C for the SRAMs), so a tool that reads
the operating point from the library sees the SS or typical figures, not
an aged one.

Known limits
------------

- Echo span. At ``LANES`` = 2 the taps reach canceller delays of 1 to 512
  samples (32 us), and the converters' round trip of 251.75 samples leaves
  external echo delays of 0 to 260.25 samples (16.3 us), against the
  plan's 64 us. Lane 0 reaches external delays of 4.25 samples only.
  Whether the translator needs more is open (*Lacework-ICS design
  review*, R2-4 and R3-4).
- Neighbouring intermodulation bands (review item R3-9). With full 7.77 MHz
  channels and a plain cubic amplifier, the products centred 8 MHz away
  spread into a channel with about as much power as those centred on it.
  The cross-terms model only the latter, so one cross-term tap removes
  4.5 dB of channel 0's in-band intermodulation (*Lacework-ICS filter
  design*, section Open points).
- Top not signed off. Its open rows in ``signoff/pending`` are both on the
  mutant check:

  .. list-table::
     :header-rows: 1
     :widths: 30 70

     * - check
       - figure
     * - mutants, all
       - 23 of 30 caught (76.7% against 85%); the seven survivors are
         judged unable to change a port in legal use, one is proved
         equivalent, and the check's proofs cannot decide them at this size
     * - mutants, control
       - 13 of 20 caught (65% against 70%); the new survivor, in the idle
         reload of taps 0 to 4, shows only after an upset inside the design

- SRAMs. They are the kit's abstract memories, with typical-only timing and
  power and no layout in the GDS. Their timing and power figures are
  estimates, and the chip needs real memories with the same pins.
- Bumps. The bump pitch assumed for IR must be checked against the chip's
  bump plan.
- Insertion delay at TT was not measured.
