Lacework-ICS integration notes
==============================

``lacework`` is a hard block on ASAP7 of about 550 x 275 um, with its own
clock trees and power grid, and it holds four copies of the ``channel``
partition. It takes the wideband receive stream from the front end on its
west edge and drives the cancelled transmit stream to the crest-factor block
on its east edge. Firmware reaches it through a 32-bit AHB-Lite slave on the
north edge. The ports and registers are specified in *Lacework-ICS
interface*, and the design in *Lacework-ICS specification*.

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
8 ps for hold, and the chip's clock jitter must fit in these.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. ``core_rst_n`` is
asserted asynchronously and released through a synchronizer inside the
block. ``fabric_rst_n`` is the bus's HRESETn: AHB-Lite releases it
synchronously to ``fabric_clk``, and the block uses it as it arrives, so it
must meet the bus inputs' timing (1.25 ns after the rising edge at most).
Each must be held low for at least 4 cycles of each clock, with both clocks
running, because the registers behind them reset synchronously. No order is
required. At power-up we expect both resets to be asserted with the clocks
running and released in either order. Either reset may later be asserted
alone, and the outcomes are in *Lacework-ICS interface*, section Resets.

After a core reset every channel is disabled. A core-domain access in the
first 2 fabric cycles after the release ends with ERROR, so firmware should
wait a few fabric cycles first. A channel is ready about 256 core cycles
after its bit in ``CHAN_EN`` is set, at the next strobe of phase 0, and
firmware polls ``STATUS`` for it.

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
   * - AHB-Lite inputs
     - north
     - ``fabric_clk``
     - input delay 1.25 ns
   * - AHB-Lite outputs, ``irq``
     - north
     - ``fabric_clk``
     - output delay 1.25 ns

The budgets are the delays allowed outside the block and count from the
mean clock arrival at the block's port registers. The chip's clock tree
must therefore clock the neighbours' registers at that arrival, which the
Liberty views give. The minimum delays are 0, so hold is met inside the
block for any external delay from 0 up. The SDC states the driving cell and
load assumed at every port, clock ports included. The scan ports have no
budget in the specification, and the shift-mode SDC gives the figures used.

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

Interrupt
---------

``irq`` is a level, active high and registered on ``fabric_clk``. It is high
while any unmasked bit of ``IRQ_PENDING`` is set (overrun and uncorrectable
tap word for each channel, and capture done). Pending bits are cleared by
writing 1. ``IRQ_MASK`` resets to 0, so ``irq`` stays low until firmware sets
it, and ``irq`` is 0 during a fabric reset.

Scan
----

The block has two modes, functional and shift. In functional mode
``scan_en`` must be tied low. In shift mode ``scan_en`` is high, both clocks
run at 100 MHz from their own ports, and every clock gate is held open.

There are 36 chains on ``scan_in[35:0]`` and ``scan_out[35:0]``, each in one
clock domain. Bits 8k to 8k + 7 are the chains of partition k, bits 32 to 34
the top's core-domain chains and bit 35 its fabric-domain chain. The
reset synchronizers are not on the chains. No test patterns are delivered,
and the chain lengths are in the scan step's reports.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains,
switches or retention, and the SRAMs share it. The nominal supply is 0.7 V.
Setup is signed off at 0.63 V and 100 C on aged libraries, and hold at the
fast corner.

M8 and M9 carry the block's power over its whole area, so the chip routes
no signals over it. The top's M9 straps are fed from the chip's bump array
above the block. The IR analysis takes each rail's bumps 43.2 um apart in
both directions, on every second crossing of its own M8 and M9 straps, with
pads of about 16 um (signoff/lacework_bumps.toml, written by
``make bump-sources``). A sparser bump map needs a new IR run. The static drop budget of 2% per rail is the block's own
(0.5% in a partition and 1.5% at the top), and the drop in the package and
the bumps comes on top of it. Power at the typical corner, for the workload
and with every channel disabled, is in the sign-off power run record.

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
     - the final stage's extraction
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

Open items
----------

- The die size and ``LANES`` are set from the first synthesis, and every
  figure above that rests on them may move.
- The echo span of 64 us at ``LANES`` = 4 is measured at the canceller. The
  span seen outside the block is shorter by the converters' round-trip
  delay, and whether the translator needs 64 us there is open.
- The SRAMs are the kit's abstract memories, with typical-only timing and
  power and no layout in the GDS. Their timing and power figures are
  estimates, and the chip needs real memories with the same pins.
- The bump pitch assumed for IR must be checked against the chip's bump
  plan.
