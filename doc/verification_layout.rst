Lacework-ICS layout checks
==========================

Lacework-ICS is signed off one level at a time. Sign-off times the top with
the ``channel`` partition as a Liberty view and the partition on its own, so
it never follows a clock path across a partition pin, and it judges neither
the clock trunks' layers nor the idle power. Three scripts of our own cover
these targets of *Lacework-ICS specification* (section Targets). Each reads
both levels, runs from make, and fails on a miss.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - make target
     - script
     - reads
   * - ``flat-timing``
     - ``flow/check/flat_timing.tcl``
     - both levels' netlists and SPEF, the ``SS_aged`` libraries, the top's
       ``func`` SDC
   * - ``trunk-check``
     - ``flow/check/trunk_layers.tcl``
     - each level's routed database
   * - ``idle-power``
     - ``flow/check/idle_power.tcl``
     - both levels' netlists and SPEF, the ``TT`` libraries, an idle and a
       full-load activity dump

The rules and the limits are in ``mk/layout_checks.mk``, and the results go
to ``build/checks/layout``. A check also fails when an input is missing, when
a tool session or a simulation does not end cleanly, or when a report line
that it needs is not there. The checks read the layouts as they are and never
start the layout flow, so a stale layout is checked as it stands. ``BUILD``
and ``CHECK_DIR`` on the make command line point them at another build and
another results folder, for example a clean clone's build::

    make BUILD=/path/to/clone/build CHECK_DIR=/path/to/results flat-timing trunk-check idle-power

Data
----

The checks read each level's final netlist (``final.v``) and extracted wires
(``final.spef``) once both levels have them. Before that, flat timing and idle
power take a stage's database (``LAYOUT_CHECK_STAGE``, ``8_place_detail`` by
default, or ``9_cts``). A session of the flat-timing script writes its
netlist and the placement's wire estimates, and both checks then say in
their output that the wires are estimated. ``LAYOUT_DATA_channel`` and
``LAYOUT_DATA_lacework`` point a level at another folder. The trunk check
reads only routed databases (``final.odb``) and fails on a net without wires.

Flat timing
-----------

The top's netlist is linked with the partition's netlist under
``u_channel0`` to ``u_channel3``. The top's SPEF is read for the top, and the
partition's SPEF once for each instance with ``read_spef -path``. Every net
with loads must have parasitics, except those driven by tie cells. The
session loads ``SS_aged`` alone and reads ``flow/sdc/lacework_func.sdc``, which
sets the 5% derates and the uncertainties, with the clocks propagated.

- Setup and hold. The worst setup and the worst hold slack over the whole
  design must not be negative. The log names the start and end of each worst
  path. Hold is read at ``SS_aged`` as well, since the session loads no other
  corner. Each input of a gate is timed on its own, as sign-off times it. A
  session linked from netlists would otherwise take inputs that carry one
  signal as switching together, which adds about 5.5 ps to each full adder
  of a carry chain. The log gives that reading as a note, and the check
  fails if the setting is missing from its hook file.
- Clock network. The script walks ``core_clk`` from its port through buffers,
  inverters and clock gates, into the partitions and down to every register
  and SRAM clock pin (the sinks).
- Insertion. The late arrival of the rising edge at every sink must be within
  650 ps.
- Skew. For every pair of sinks, the late arrival at one less the early
  arrival at the other, less the difference of late and early arrival at the
  last pin that the two share, must be within 120 ps. This is the OCV on the
  unshared branches that the skew budget counts. The log also gives the
  spread with no such credit.
- Transition. Every pin of the ``core_clk`` and ``fabric_clk`` networks at
  both levels, the clock ports included, must be within 50 ps. Sign-off holds
  these pins to 80 ps only.

The log lists the sinks of each level with their earliest and latest
arrival. ``flat_timing.rpt`` holds the 20 worst setup and hold endpoints of
each path group, the worst paths and the latency report.

Trunk layers
------------

A trunk ends where the floorplan settings say (``clock_trunk_ends``), at the
root gate's clock pin in a partition and at the four partitions' clock pins
at the top. The script walks back from each end through buffers to the
``core_clk`` port. A net of the trunk may also feed other loads, so for each
net it takes only the routed path from its driver to the next stage of the
trunk. The wires are read from the database as straight pieces and vias, and
the shortest path between the two pins gives the length on each layer.

At least 90% of each trunk's length must lie on M6 and M7 at the top and on
M5 and M6 in the partition. The log gives each trunk's length by layer and by
net.

Idle power
----------

Activity comes from gate-level simulation of both netlists together, the
top's with four copies of the partition's, the kit's cell models and the
SRAM models of ``tb/models``. Flops start at random and memories at 0, since
a partition's datapath would stay unknown from an unknown start. Both dumps
hold every net of the two netlist levels and nothing inside the cells.

- Idle. ``tests/idle/idle_tb.sv`` resets the design, leaves every channel
  disabled, and runs both clocks and the input stream at 64 MS/s, as a site
  does with unused channel slots. It checks ``ID``, ``CHAN_EN`` and ``STATUS``
  over the bus and checks that ``wbo_valid`` keeps pulsing with ``wbo`` at 0.
  The dump starts 1 us after reset, once the taps are initialized and the
  root gates have closed, and lasts 2 us.
- Full load. ``tests/idle/workload_activity.sv`` runs the sign-off bench's
  ``workload`` run unchanged and dumps strobes 200 to 280, 20 sample periods
  with all four channels running and adapting. The run ends there, and it
  fails if the bench has found a fault by then, so every output up to the
  window's end matches the model.

Power is taken at ``TT`` with the same SPEF files and the top's ``func``
SDC. The dump must give its own activity to at least 95% of the pins.
Standard-cell power is the total less the macro group, which holds the
SRAMs. A partition's figure is the sum over its cells, and the top's is the
rest. Idle standard-cell power must be at most 15% of that at full load, for
both levels added up.

The full-load session writes its figures to ``power/load.power``, and the
idle session compares with them. A second ``read_vcd`` in one session made
power analysis run for over 15 minutes without an answer, against a minute
for each session alone.

Failing cases
-------------

Each check runs a faulty input before its own run and must fail on it with
the line given here, with the counts of the last run.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - faulty input, made by
     - failure
   * - flat timing
     - the partition's SPEF cut after half of its nets,
       ``tests/layout/cut_spef.py``
     - 290,384 loaded nets without parasitics
   * - trunk layers
     - a copy of the routed partition with its trunk nets moved onto M2,
       ``tests/layout/trunk_on_m2.tcl``
     - trunk 0.0% on M5 and M6
   * - idle power
     - the workload's dump given as the idle one
     - idle standard-cell power 100.0% of full load

The flat check's delay-model guard was run once by hand with an empty hook
file (``make flat-timing CHECK_HOOKS=/dev/null``) and failed with ``no delay
model setting in /dev/null``. That case is not part of the make target.

Last results
------------

The layouts were built by the flow of commit ``1f497e0`` on a clean clone,
at ``LANES`` = 2, and the checks read both levels at their final stage with
extracted wires. Every check passed, and each faulty case failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - flat timing, ``SS_aged``
     - measured
     - limit
     - result
   * - worst setup slack
     - +16.4 ps
     - 0 ps
     - pass
   * - worst hold slack
     - +30.2 ps
     - 0 ps
     - pass
   * - ``core_clk`` insertion, latest sink
     - 424.0 ps
     - 650 ps
     - pass
   * - ``core_clk`` skew, with 11.5 ps credited
     - 99.4 ps
     - 120 ps
     - pass
   * - ``core_clk`` spread with no credit
     - 110.8 ps
     - none
     -
   * - largest transition of 162,033 clock pins
     - 46.5 ps
     - 50 ps
     - pass

The worst setup paths are the same in each partition. They start at
``u_canceller.g_lane[1].u_lane.u_gradient.carry_re[20]`` and end at
``product_re[31]`` of the same gradient stage, through a chain of full
adders. The worst hold path is at the top, from
``u_combiner.held_i[16]`` to the scan input of ``u_combiner.held_i[31]``.
The top's 5,410 sinks arrive between 313.1 and 380.7 ps and the partitions'
29,968 each between 345.9 and 424.0 ps, so the skew is set by the top's
earliest register (``u_regs.reg_wdata[112]``) against the partitions' latest
(``u_channel0/u_regs.staging[28]``). The largest transition is at the clock
pin of a partition's inferred gate (``u_channel2/clockgate$_56``).

The trunk check passed at both levels. The top's trunk runs to the
partition pins, and the branch to its own registers is not counted as trunk.

.. list-table::
   :header-rows: 1
   :widths: 28 14 40 18

   * - trunk
     - length
     - by layer (um)
     - on its layers
   * - top, to ``u_channel0``
     - 199.4 um
     - M7 147.4, M6 50.8, M5 0.9, M2 to M4 0.3
     - 99.4%
   * - top, to ``u_channel1``
     - 198.1 um
     - M7 146.1, M6 50.8, M5 0.9, M2 to M4 0.3
     - 99.4%
   * - top, to ``u_channel2``
     - 216.6 um
     - M7 147.6, M6 67.9, M5 0.9, M2 to M4 0.3
     - 99.5%
   * - top, to ``u_channel3``
     - 214.2 um
     - M7 145.5, M6 67.6, M5 0.9, M2 to M4 0.3
     - 99.5%
   * - partition, to the root gate
     - 167.5 um
     - M6 110.0, M5 57.3, M2 to M4 0.3
     - 99.8%

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - standard-cell power, ``TT``
     - idle (mW)
     - full load (mW)
     - share
   * - top
     - 2.73
     - 14.27
     - 19.1%
   * - ``u_channel0``
     - 1.09
     - 43.44
     - 2.5%
   * - ``u_channel1``
     - 1.09
     - 43.33
     - 2.5%
   * - ``u_channel2``
     - 1.09
     - 43.67
     - 2.5%
   * - ``u_channel3``
     - 1.09
     - 43.41
     - 2.5%
   * - all levels
     - 7.10
     - 188.10
     - 3.8%

The limit of 15% applies to the last row, so idle power passes. Both dumps
covered all 2,136,928 pins, and the workload run matched the model up to
strobe 280. The SRAMs, left out above, drew 2.32 mW idle (all leakage) and
69.6 mW at full load.

Run times and peak memory on four threads, each make target alone, faulty
case included, are given below. The workload simulation ran twice, once in
27 minutes beside a sign-off run and once in 10 minutes, and both runs gave
the same power figures.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - make target
     - steps
     - wall time
     - peak memory
   * - ``flat-timing``
     - faulty case 36 s, check 33 s
     - 1 min 9 s
     - 3.0 GB
   * - ``trunk-check``
     - case copy and faulty case 4 s, both levels 3 s
     - 7 s
     - 0.6 GB
   * - ``idle-power``
     - idle simulation 2 min 50 s, workload simulation 10 to 27 min,
       full-load session, faulty case and idle session about a minute each
     - 13 to 33 min
     - 4.5 GB

Before and after the move to two lanes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - four lanes
     - two lanes
     - limit
   * - flat setup slack
     - -7.6 ps
     - +16.4 ps
     - 0 ps
   * - insertion
     - 518.4 ps
     - 424.0 ps
     - 650 ps
   * - skew
     - 89.9 ps
     - 99.4 ps
     - 120 ps
   * - clock transition
     - 43.1 ps
     - 46.5 ps
     - 50 ps
   * - trunks on their layers
     - 99.3 to 99.9%
     - 99.4 to 99.8%
     - 90%
   * - idle power share
     - 4.1% (8.39 of 206.92 mW)
     - 3.8% (7.10 of 188.10 mW)
     - 15%

After the ECO stage
-------------------

The checks ran again on the layouts of commit 4d850cf's flow (the ECO stage
and the port-buffer names, identical in the flow to later commits), with
flat timing now in two sessions, one at ``SS_aged`` and one at ``FF``. Every
check passed, and each faulty case failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ``SS_aged``
     - ``FF``
     - limit
   * - worst setup slack
     - +16.4 ps
     - +193.4 ps
     - 0 ps
   * - worst hold slack
     - +33.3 ps
     - +12.0 ps
     - 0 ps
   * - ``core_clk`` insertion, latest sink
     - 426.2 ps
     - 267.8 ps
     - 650 ps
   * - ``core_clk`` skew
     - 99.1 ps
     - 72.4 ps
     - 120 ps
   * - largest clock transition
     - 46.5 ps
     - 37.2 ps
     - 50 ps

The worst hold path at ``FF`` runs inside each partition's lane, from
``gradient_digits_im[17]`` to the scan input of ``gradient_digits_im[15]``.
The trunks lie 99.8% on their layers at both levels, and idle standard-cell
power is 6.86 mW against 187.61 mW at full load (3.7%, top 2.49 mW idle).

On the layouts of b873c62 and 7ce7852
-------------------------------------

The partition was laid out by the flow of b873c62 (a 10 ps ECO margin and the
``ICGx8DC`` as the strongest clock gate) and the top by the flow of 7ce7852
(two buffers ahead of the top's register branch). The later flow changes act
only where the top's floorplan settings ask for them, so the partition is the
same. Every check passed, and each faulty case failed as it must.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ``SS_aged``
     - ``FF``
     - limit
   * - worst setup slack
     - +10.2 ps
     - +196.7 ps
     - 0 ps
   * - worst setup slack, inputs of a gate switching together (note)
     - +0.5 ps
     - +196.7 ps
     - none
   * - worst hold slack
     - +32.0 ps
     - +12.4 ps
     - 0 ps
   * - ``core_clk`` insertion, latest sink
     - 463.5 ps
     - 286.8 ps
     - 650 ps
   * - ``core_clk`` skew
     - 97.9 ps
     - 63.5 ps
     - 120 ps
   * - largest clock transition
     - 41.8 ps
     - 33.2 ps
     - 50 ps

The worst setup path is now at the top, from ``u_xterm.b_digits_q[99]`` into
a cross-term product register. The joint-switching reading is worst on the
partition's channel filter, from ``head[0].value_q[0]`` to ``sum_q[33]``. The
top's 5,410 sinks arrive between 353.6 and 437.3 ps, the partitions' between
377.9 and 463.5 ps. The trunks lie 99.4% to 99.5% on M6 and M7 at the top
and 99.8% on M5 and M6 in the partition. SLVT is 11.3% of the partition's
standard cells and 21.5% of the top's. Idle standard-cell power is 8.16 mW
against 183.11 mW at full load (4.5%), the top 2.47 mW of it and each
partition 1.42 mW.

Not measured
------------

- Extraction at each corner. Both flat-timing sessions read the same SPEF
  files, written with the platform's one set of extraction rules.
- Insertion and skew of ``fabric_clk``. Only its transition is checked.
- The top's branch from the trunk to its own registers, which the trunk
  check does not count as trunk.
- Idle and full-load power at any corner but ``TT``, and the SRAMs against
  the 15% limit.
- Longer activity windows. They are short (2 us idle, 1.24 us at full load),
  and a sample period repeats every 90 or 91 cycles, so we take 20 periods as
  representative.
- Static IR drop, DRC, LVS and the rest of sign-off, which these checks do
  not cover.
