Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports, as printed, from the
closing ``make signoff`` on a clean checkout of c5745d0. The full reports
stay in ``build/signoff``.

Partition, closing run
----------------------

The run took 69 minutes at ``-j 4``, beside a bench job on four threads.

.. code-block:: text

   signoff 1.6d: channel (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  crossings    3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  macros       11 of 11 items passed, 1125 s
   PASS  electrical   13 of 13 items passed, 1126 s
   PASS  parasitics   3 of 3 items passed, 1128 s
   PASS  slack        36 of 36 items passed, 1138 s
   PASS  corners      13 of 13 items passed, 1142 s
   PASS  routing      6 of 6 items passed, 1543 s
   PASS  exceptions   3 of 3 items passed, 1572 s
   PASS  constrained  19 of 19 items passed, 1573 s
   PASS  clocks       10 of 10 items passed, 1574 s
   PASS  sdc          22 of 22 items passed, 1574 s
   PASS  rtl          7 of 7 items passed, 2200 s
   PASS  coverage     3 of 3 items passed, 2230 s
   PASS  power        3 of 3 items passed, 2277 s
   PASS  bench        15 of 15 items passed, 2358 s
   PASS  ir           2 of 2 items passed, 2605 s
   PASS  drc          3 of 3 items passed, 3642 s
   PASS  gatesim      24 of 24 items passed, 3687 s
   PASS  mutants      2 of 2 items passed, 4110 s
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

The run took 54 minutes at ``-j 8``, on the partition above. Its one failing
check is the mutant check. At c5745d0 only its full draw had a row in
``signoff/pending``, whose reason sign-off prints after the item (shortened
here). The control draw's row was added after this run.

.. code-block:: text

   signoff 1.6d: lacework (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 90 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  placement    4 of 4 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        42 of 42 items passed, 278 s
   PASS  corners      13 of 13 items passed, 284 s
   PASS  rtl          7 of 7 items passed, 312 s
   PASS  constrained  19 of 19 items passed, 649 s
   PASS  clocks       16 of 16 items passed, 649 s
   PASS  sdc          23 of 23 items passed, 658 s
   PASS  exceptions   3 of 3 items passed, 660 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  macros       11 of 11 items passed, 697 s
   PASS  routing      6 of 6 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  lvs          7 of 7 items passed, 1166 s
   FAIL  mutants      0 of 2 items passed, 1762 s
   PASS  drc          3 of 3 items passed, 3206 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_cycles=90 bench_adjacent_rejection_db=63.155 bench_cancellation_db=23.136
            synth_cells=32155 die_area_um2=1.5952e+05 core_area_um2=1.5861e+05 cell_area_um2=7182.3
            wire_length_um=3.8829e+05 power_mw=143.25 period_ns=0.6896 setup_slack_ns=0.04789
            hold_slack_ns=0.012041 timed_endpoints=23852 exceptions=16 excepted_endpoints=460
            max_delays_ns=13.19
   SIGNOFF FAIL lacework (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 1762 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent) [open: tool: ...]
           note: survivors were not tried for differences that no output uses: the design is too large

The mutant check alone on the bench of bb5b0c3 (one- and two-bit injections
into taps 0 to 4 of every lane) reads 23 of 30 and 13 of 20, OPEN with both
rows pending:

.. code-block:: text

   OPEN  mutants      0 of 2 items passed, 852 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: tool: ...]
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent) [open: ...]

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
