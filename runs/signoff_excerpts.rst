Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports, as printed, from the
closing ``make signoff`` on a clean checkout of ad50e1b (release 1.0),
alone on the machine. Notes are left out, and a pending row's reason is
shortened to ``...``. The full reports stay in ``build/signoff``.

Partition, closing run
----------------------

The run took 58 minutes at ``-j 4``.

.. code-block:: text

   signoff 1.6d: channel (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  crossings    3 of 3 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  parasitics   3 of 3 items passed, 636 s
   PASS  electrical   13 of 13 items passed, 637 s
   PASS  slack        36 of 36 items passed, 646 s
   PASS  corners      13 of 13 items passed, 653 s
   PASS  exceptions   3 of 3 items passed, 1071 s
   PASS  clocks       10 of 10 items passed, 1072 s
   PASS  constrained  19 of 19 items passed, 1072 s
   PASS  sdc          22 of 22 items passed, 1072 s
   PASS  coverage     3 of 3 items passed, 1320 s
   PASS  bench        15 of 15 items passed, 1332 s
   PASS  macros       11 of 11 items passed, 1438 s
   PASS  rtl          7 of 7 items passed, 1515 s
   PASS  power        3 of 3 items passed, 1580 s
   PASS  routing      6 of 6 items passed, 1793 s
   PASS  ir           2 of 2 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 2995 s
   PASS  gatesim      24 of 24 items passed, 3001 s
   PASS  mutants      2 of 2 items passed, 3482 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_cycles=90 bench_adjacent_rejection_db=63.155 bench_cancellation_db=23.136
            synth_cells=78045 die_area_um2=29298 core_area_um2=28911 cell_area_um2=21832
            wire_length_um=5.21e+05 power_mw=31.865 period_ns=0.6896 setup_slack_ns=0.00424
            hold_slack_ns=0.010903 timed_endpoints=1.2843e+05 exceptions=4 excepted_endpoints=8
   SIGNOFF PASS channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, closing run
----------------

The run took 50 minutes at ``-j 8``, on the partition above. Its one open
check is the mutant check, with both draws in ``signoff/pending``.

.. code-block:: text

   signoff 1.6d: lacework (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 37 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 81 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  placement    4 of 4 items passed, 211 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 273 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  corners      13 of 13 items passed, 280 s
   PASS  bench        16 of 16 items passed, 295 s
   PASS  grid         7 of 7 items passed, 432 s
   PASS  constrained  19 of 19 items passed, 665 s
   PASS  clocks       16 of 16 items passed, 666 s
   PASS  exceptions   3 of 3 items passed, 678 s
   PASS  sdc          23 of 23 items passed, 704 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 725 s
   PASS  macros       11 of 11 items passed, 732 s
   PASS  routing      6 of 6 items passed, 752 s
   PASS  rtl          7 of 7 items passed, 773 s
   PASS  power        4 of 4 items passed, 799 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  lvs          7 of 7 items passed, 1118 s
   OPEN  mutants      0 of 2 items passed, 1453 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent) [open: ...]
   PASS  drc          3 of 3 items passed, 2961 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_cycles=90 bench_adjacent_rejection_db=63.155 bench_cancellation_db=23.136
            synth_cells=32155 die_area_um2=1.5952e+05 core_area_um2=1.5861e+05 cell_area_um2=7182.3
            wire_length_um=3.8829e+05 power_mw=143.25 period_ns=0.6896 setup_slack_ns=0.04789
            hold_slack_ns=0.012041 timed_endpoints=23852 exceptions=16 excepted_endpoints=460
            max_delays_ns=13.19
   SIGNOFF OPEN lacework (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Release runs
------------

``make release`` on the same checkout, partition and then top:

.. code-block:: text

   signoff 1.6d: channel (block, asap7)
   PASS  mutants      2 of 2 items passed, 3307 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: lacework (block, asap7)
   FAIL  mutants      0 of 2 items passed, 1697 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lacework (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Top, slack and electrical before the partition's pin buffers
------------------------------------------------------------

The whole run of fbad4b4 read 80.6 ps on the net from
``u_channel3/reg_rdata[19]``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 631 s
           fail slew/func/SS_aged: 2 pins over; worst load_slew29428/A 0.08063 ns (at most 0.08),
           u_channel3/reg_rdata[19] 0.08054 ns (at most 0.08) [open: ...]

With the pin buffers the same check passes, and the pending rows had to go:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 244 s
           fail pending/slew/func/SS_aged: nothing fails under the pending row
           lacework:electrical:slew/func/SS_aged: remove the row
   PASS  slack        42 of 42 items passed, 245 s

Clean run of 7847813
--------------------

``make signoff`` on a clean checkout of 7847813, alone on the machine,
before CI had run on that commit (run record *Repair and scan-link waste*,
section Clean run of 7847813). The
partition's run took 77 minutes at ``-j 4`` and the top's 52 at ``-j 8``.
The figures lines are cut to the first items.

Partition:

.. code-block:: text

   signoff 1.6d: channel (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  crossings    3 of 3 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 707 s
   PASS  parasitics   3 of 3 items passed, 937 s
   PASS  electrical   13 of 13 items passed, 937 s
   PASS  rtl          7 of 7 items passed, 940 s
   PASS  slack        36 of 36 items passed, 944 s
   PASS  corners      13 of 13 items passed, 944 s
   PASS  power        3 of 3 items passed, 1440 s
   PASS  exceptions   3 of 3 items passed, 1453 s
   PASS  constrained  19 of 19 items passed, 1455 s
   PASS  clocks       10 of 10 items passed, 1455 s
   PASS  sdc          22 of 22 items passed, 1455 s
   PASS  macros       11 of 11 items passed, 1495 s
   PASS  coverage     3 of 3 items passed, 1811 s
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  bench        15 of 15 items passed, 1847 s
   PASS  routing      6 of 6 items passed, 2163 s
   PASS  drc          3 of 3 items passed, 3265 s
   PASS  gatesim      24 of 24 items passed, 3540 s
   PASS  mutants      2 of 2 items passed, 4011 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_cycles=90 bench_adjacent_rejection_db=63.155 bench_cancellation_db=23.136 synth_cells=78045 die_area_um2=29298 core_area_um2=289 ...
   SIGNOFF PASS channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top:

.. code-block:: text

   signoff 1.6d: lacework (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  crossings    10 of 10 items passed, 135 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  bench        16 of 16 items passed, 200 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  parasitics   3 of 3 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        42 of 42 items passed, 290 s
   PASS  corners      13 of 13 items passed, 293 s
   PASS  rtl          7 of 7 items passed, 347 s
   PASS  routing      6 of 6 items passed, 718 s
   PASS  constrained  19 of 19 items passed, 718 s
   PASS  clocks       16 of 16 items passed, 724 s
   PASS  exceptions   3 of 3 items passed, 730 s
   PASS  sdc          23 of 23 items passed, 766 s
   PASS  power        4 of 4 items passed, 774 s
   PASS  coverage     3 of 3 items passed, 779 s
   PASS  macros       11 of 11 items passed, 795 s
   PASS  gatesim      24 of 24 items passed, 799 s
   PASS  ir           2 of 2 items passed, 1015 s
   PASS  lvs          7 of 7 items passed, 1248 s
   OPEN  mutants      0 of 2 items passed, 1582 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent) [open: ...]
   PASS  drc          3 of 3 items passed, 3379 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_cycles=90 bench_adjacent_rejection_db=63.155 bench_cancellation_db=23.136 synth_cells=32155 die_area_um2=1.5952e+05 core_area_um ...
   SIGNOFF OPEN lacework (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record


Partition at sustained full load, f5430fe
-----------------------------------------

The partition's whole run in ``make signoff`` on a clean checkout of
f5430fe, with power and IR over strobes 480 to 560 of the workload. It
took 134 minutes at ``-j 4``, its last half hour beside the top's power
and IR checks run alone (``-j 4``) and ``make scan-check``. The figures line is
cut to its first items.

.. code-block:: text

   signoff 1.6d: channel (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  structure    6 of 6 items passed, 105 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  crossings    3 of 3 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  lvs          7 of 7 items passed, 630 s
   PASS  macros       11 of 11 items passed, 1559 s
   PASS  rtl          7 of 7 items passed, 1672 s
   PASS  parasitics   3 of 3 items passed, 2494 s
   PASS  electrical   13 of 13 items passed, 2494 s
   PASS  slack        36 of 36 items passed, 2506 s
   PASS  corners      13 of 13 items passed, 2507 s
   PASS  routing      6 of 6 items passed, 3097 s
   PASS  bench        15 of 15 items passed, 3557 s
   PASS  coverage     3 of 3 items passed, 4179 s
   PASS  exceptions   3 of 3 items passed, 4734 s
   PASS  constrained  19 of 19 items passed, 4736 s
   PASS  clocks       10 of 10 items passed, 4738 s
   PASS  sdc          22 of 22 items passed, 4738 s
   PASS  power        3 of 3 items passed, 5117 s
   PASS  ir           2 of 2 items passed, 6098 s
   PASS  gatesim      24 of 24 items passed, 7438 s
   PASS  drc          3 of 3 items passed, 7481 s
   PASS  mutants      2 of 2 items passed, 8042 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=20763 wire_length_um=5.3968e+05 power_mw=69.829 period_ns=0.6896 setup_slack_ns=0.004971 hold_slack_ns=0.010562 ...

IR lines of that run, and of the top's power and IR checks on the same
layout, each partition at 69.9 mW:

.. code-block:: text

   channel   pass drop/VDD: 0.33229 % (at most 0.5), 2.33 mV at _089463_ (45.306, 83.97)
   channel   pass drop/VSS: 0.47786 % (at most 0.5), 3.34 mV at clkbuf_leaf_38__030382_ (45.306, 83.7)
   lacework  pass drop/VDD: 1.3289 % (at most 1.5), 9.3 mV at u_channel3 (445.572, 73.605)
   lacework  pass drop/VSS: 1.1634 % (at most 1.5), 8.14 mV at clkbuf_leaf_32_core_clk (236.412, 144.18)
   lacework  power 298.3 mW on the run test=workload, mode func, corner TT

Top, clean run of f5430fe
-------------------------

The top's whole run, started later in the same checkout as the
partition's run above, alone on the machine. It took 116 minutes at
``-j 8``.
The figures line is cut to its first items.

.. code-block:: text

   signoff 1.6d: lacework (block, asap7); logs in build/signoff/lacework
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 142 s
   PASS  design       14 of 14 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  placement    4 of 4 items passed, 353 s
   PASS  parasitics   3 of 3 items passed, 423 s
   PASS  electrical   13 of 13 items passed, 424 s
   PASS  slack        42 of 42 items passed, 429 s
   PASS  corners      13 of 13 items passed, 435 s
   PASS  bench        16 of 16 items passed, 477 s
   PASS  rtl          7 of 7 items passed, 720 s
   PASS  coverage     3 of 3 items passed, 732 s
   PASS  grid         7 of 7 items passed, 782 s
   PASS  exceptions   3 of 3 items passed, 1818 s
   PASS  routing      6 of 6 items passed, 1823 s
   PASS  constrained  19 of 19 items passed, 1835 s
   PASS  clocks       16 of 16 items passed, 1835 s
   PASS  sdc          23 of 23 items passed, 1927 s
   PASS  power        4 of 4 items passed, 1937 s
   PASS  macros       11 of 11 items passed, 1954 s
   PASS  gatesim      24 of 24 items passed, 1958 s
   PASS  ir           2 of 2 items passed, 2444 s
   OPEN  mutants      0 of 2 items passed, 2552 s
   PASS  lvs          7 of 7 items passed, 2878 s
   FAIL  drc          3 of 4 items passed, 6901 s
              fail rule/M4.W.3: 9045 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (16.91, 238.59) in lacework, (16.69, 238.59) in lacework, (10.21, 238.59) in lacework and 9042 more; stock blocks have none
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lacework (not signed off): 27 passed; failed: drc; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_sample_cycles=90 bench_adjacent_rejection_db=63.155 bench_cancellation_db=23.136 synth_cells=32155 die_area_um2=1.5952e+05 core_area_um ...

Layout checks on 0efd965
------------------------

Sign-off's layout checks alone on the layouts of 0efd965 (``signoff run
--only slack,electrical,routing,grid,power,ir,drc,lvs``, each level with
its own ``--out``), the partition at ``-j 4`` and the top at ``-j 8`` side
by side. The verdict lines are cut after the list of checks not run.

Partition:

.. code-block:: text

   signoff 1.6d: channel (block, asap7); logs in build/signoff/chk_channel
   PASS  grid         7 of 7 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  electrical   13 of 13 items passed, 1491 s
   PASS  slack        36 of 36 items passed, 1498 s
   PASS  routing      6 of 6 items passed, 3040 s
   PASS  power        3 of 3 items passed, 3472 s
   PASS  ir           2 of 2 items passed, 3747 s
   PASS  drc          3 of 3 items passed, 3963 s
   SIGNOFF PARTIAL channel (not signed off): 8 passed; not run: ...

Top, each partition at 69.9 mW:

.. code-block:: text

   signoff 1.6d: lacework (block, asap7); logs in build/signoff/chk_lacework
   PASS  grid         7 of 7 items passed, 571 s
   PASS  electrical   13 of 13 items passed, 642 s
   PASS  slack        42 of 42 items passed, 644 s
   PASS  power        4 of 4 items passed, 1533 s
   PASS  routing      6 of 6 items passed, 1630 s
   PASS  ir           2 of 2 items passed, 1965 s
   PASS  lvs          7 of 7 items passed, 2503 s
   PASS  drc          3 of 3 items passed, 6232 s
   SIGNOFF PARTIAL lacework (not signed off): 8 passed; not run: ...

The IR items of both runs' ``report.json``, each after its level and status:

.. code-block:: text

   channel   pass drop/VDD: 0.37486 % (at most 0.5), 2.62 mV at u_canceller.g_lane[0].u_lane.u_taps.u_macro (88.636, 109.776)
   channel   pass drop/VSS: 0.38571 % (at most 0.5), 2.7 mV at clkbuf_leaf_5__030382_ (46.062, 84.24)
   lacework  pass drop/VDD: 1.3289 % (at most 1.5), 9.3 mV at u_channel3 (445.572, 73.605)
   lacework  pass drop/VSS: 1.1211 % (at most 1.5), 7.85 mV at u_channel3 (446.66, 73.605)

Power and IR with every history filled
--------------------------------------

Sign-off's power and IR checks alone with the power window at strobes
2,368 to 2,448 of the lengthened workload: the partition layout of 0efd965
(``-j 8``), then the top laid out again at 513319d, each partition at
80.0 mW, with its slack, electrical and grid checks (``-j 4``). The
verdict lines are cut after the list of checks not run.

.. code-block:: text

   signoff 1.6d: channel (block, asap7); logs in build/signoff/p25_channel
   PASS  power        3 of 3 items passed, 2261 s
   PASS  ir           2 of 2 items passed, 2576 s
   SIGNOFF PARTIAL channel (not signed off): 2 passed; not run: ...

   signoff 1.6d: lacework (block, asap7); logs in build/signoff/p25_lacework
   PASS  electrical   13 of 13 items passed, 561 s
   PASS  slack        42 of 42 items passed, 562 s
   PASS  grid         7 of 7 items passed, 584 s
   PASS  power        4 of 4 items passed, 656 s
   PASS  ir           2 of 2 items passed, 1043 s
   SIGNOFF PARTIAL lacework (not signed off): 5 passed; not run: ...

The power and IR items of both runs' ``report.json``, each after its level
and status:

.. code-block:: text

   channel   pass total: 79.95 mW on the run test=workload, mode func, corner TT
   channel   pass drop/VDD: 0.375 % (at most 0.5), 2.62 mV at u_canceller.g_lane[0].u_lane.u_taps.u_macro (88.636, 109.776)
   channel   pass drop/VSS: 0.43014 % (at most 0.5), 3.01 mV at clkbuf_leaf_5__030382_ (46.062, 84.24)
   lacework  pass total: 339.3 mW on the run test=workload, mode func, corner TT
   lacework  pass drop/VDD: 1.0124 % (at most 1.5), 7.09 mV at u_channel3 (445.572, 73.605)
   lacework  pass drop/VSS: 0.93 % (at most 1.5), 6.51 mV at clkbuf_leaf_3__06310_ (327.456, 144.18)

Clean run of 513319d
--------------------

``make signoff`` on a clean checkout of 513319d. The partition's whole
run took 123 minutes at ``-j 4``, partly beside the own checks' activity
runs and ``make own-checks`` in the same checkout. The figures lines are
cut.

Partition:

.. code-block:: text

   signoff 1.6d: channel (block, asap7); logs in build/signoff/channel
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  crossings    3 of 3 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 592 s
   PASS  parasitics   3 of 3 items passed, 1735 s
   PASS  electrical   13 of 13 items passed, 1735 s
   PASS  slack        36 of 36 items passed, 1746 s
   PASS  corners      13 of 13 items passed, 1748 s
   PASS  exceptions   3 of 3 items passed, 2852 s
   PASS  constrained  19 of 19 items passed, 2853 s
   PASS  clocks       10 of 10 items passed, 2853 s
   PASS  sdc          22 of 22 items passed, 2854 s
   PASS  macros       11 of 11 items passed, 2942 s
   PASS  bench        15 of 15 items passed, 3108 s
   PASS  rtl          7 of 7 items passed, 3387 s
   PASS  coverage     3 of 3 items passed, 3524 s
   PASS  power        3 of 3 items passed, 3884 s
   PASS  ir           2 of 2 items passed, 4294 s
   PASS  routing      6 of 6 items passed, 5086 s
   PASS  drc          3 of 3 items passed, 6812 s
   PASS  gatesim      24 of 24 items passed, 6818 s
   PASS  mutants      2 of 2 items passed, 7381 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=21240 wire_length_um=5.3089e+05 power_mw=79.947 period_ns=0.6896 setup_slack_ns=0.007786 hold_slack_ns=0.009882 ...
   SIGNOFF PASS channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, 106 minutes at ``-j 8``:

.. code-block:: text

   signoff 1.6d: lacework (block, asap7); logs in build/signoff/lacework
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  placement    4 of 4 items passed, 298 s
   PASS  crossings    10 of 10 items passed, 435 s
   PASS  bench        16 of 16 items passed, 457 s
   PASS  rtl          7 of 7 items passed, 618 s
   PASS  grid         7 of 7 items passed, 654 s
   PASS  electrical   13 of 13 items passed, 689 s
   PASS  parasitics   3 of 3 items passed, 693 s
   PASS  slack        42 of 42 items passed, 695 s
   PASS  corners      13 of 13 items passed, 702 s
   PASS  coverage     3 of 3 items passed, 702 s
   PASS  gatesim      24 of 24 items passed, 1457 s
   PASS  constrained  19 of 19 items passed, 1598 s
   PASS  clocks       16 of 16 items passed, 1598 s
   PASS  exceptions   3 of 3 items passed, 1599 s
   PASS  sdc          23 of 23 items passed, 1602 s
   PASS  macros       11 of 11 items passed, 1618 s
   PASS  power        4 of 4 items passed, 1702 s
   PASS  routing      6 of 6 items passed, 1733 s
   PASS  ir           2 of 2 items passed, 2294 s
   PASS  lvs          7 of 7 items passed, 2572 s
   OPEN  mutants      0 of 2 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 6338 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7052.2 wire_length_um=3.5021e+05 power_mw=339.31 period_ns=0.6896 setup_slack_ns=0.011178 hold_slack_ns=0.011379 ...
   SIGNOFF OPEN lacework (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's IR items and the first mutant item, after their status:

.. code-block:: text

   pass drop/VDD: 1.0124 % (at most 1.5), 7.09 mV at u_channel3 (445.572, 73.605)
   pass drop/VSS: 0.93 % (at most 1.5), 6.51 mV at clkbuf_leaf_3__06310_ (327.456, 144.18)
   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: tool: ...]
