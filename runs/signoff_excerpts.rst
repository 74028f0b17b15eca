Sign-off report excerpts
========================

Short excerpts of the sign-off command's reports, as printed. The full
reports stay in ``build/signoff``.

Partition, whole run of ab6eeba
-------------------------------

The layout is that of b873c62's flow. The run had the machine to itself but
for the top's layout trials, and took 61 minutes at ``-j 4``.

.. code-block:: text

   signoff 1.6d: channel (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  crossings    3 of 3 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 318 s
   PASS  macros       11 of 11 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 542 s
   PASS  electrical   13 of 13 items passed, 862 s
   PASS  parasitics   3 of 3 items passed, 862 s
   PASS  slack        36 of 36 items passed, 873 s
   PASS  corners      13 of 13 items passed, 879 s
   PASS  rtl          7 of 7 items passed, 1080 s
   PASS  bench        15 of 15 items passed, 1204 s
   PASS  routing      6 of 6 items passed, 1617 s
   PASS  power        3 of 3 items passed, 1718 s
   PASS  exceptions   3 of 3 items passed, 1727 s
   PASS  clocks       10 of 10 items passed, 1729 s
   PASS  constrained  19 of 19 items passed, 1729 s
   PASS  sdc          22 of 22 items passed, 1729 s
   PASS  coverage     3 of 3 items passed, 1731 s
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 2890 s
   PASS  gatesim      24 of 24 items passed, 3236 s
   PASS  mutants      2 of 2 items passed, 3662 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: power_mw=30.835 period_ns=0.6896 setup_slack_ns=0.007015 hold_slack_ns=0.007851
            ir_drop_pct=0.296 lines_percent=99.70 branches_percent=99.49 mutants_percent=90.0
            control_mutants_percent=85.0 placed_cells=142751

Top, whole run of fbad4b4
-------------------------

The layout is that of 7ce7852's flow, on the partition above. The two open
checks are listed in ``signoff/pending``, whose reasons sign-off prints after
each failing item (shortened here).

.. code-block:: text

   signoff 1.6d: lacework (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    10 of 10 items passed, 91 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  placement    4 of 4 items passed, 219 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 329 s
   PASS  rtl          7 of 7 items passed, 364 s
   PASS  grid         7 of 7 items passed, 470 s
   PASS  parasitics   3 of 3 items passed, 477 s
   OPEN  electrical   11 of 13 items passed, 631 s
   PASS  constrained  19 of 19 items passed, 716 s
   PASS  slack        42 of 42 items passed, 716 s
   PASS  clocks       16 of 16 items passed, 716 s
   PASS  sdc          23 of 23 items passed, 716 s
   PASS  exceptions   3 of 3 items passed, 716 s
   PASS  power        4 of 4 items passed, 719 s
   PASS  corners      13 of 13 items passed, 719 s
   PASS  routing      6 of 6 items passed, 721 s
   PASS  gatesim      24 of 24 items passed, 728 s
   PASS  macros       11 of 11 items passed, 730 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  lvs          7 of 7 items passed, 1109 s
   OPEN  mutants      1 of 2 items passed, 1479 s
   PASS  drc          3 of 3 items passed, 2970 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lacework (not signed off): 27 passed; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   figures: power_mw=143.10 ir_drop_pct=1.115 setup_slack_ns=0.017108 hold_slack_ns=0.012467
            lines_percent=98.89 branches_percent=99.02 mutants_percent=76.7
            control_mutants_percent=70.0 placed_cells=55712 all_levels_cells=341961

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 631 s
           fail slew/func/SS_aged: 2 pins over; worst load_slew29428/A 0.08063 ns (at most 0.08),
           u_channel3/reg_rdata[19] 0.08054 ns (at most 0.08) [open: ...]
           fail slew/shift/SS_aged: 2 pins over; ... [open: the same net as slew/func/SS_aged, ...]
   OPEN  mutants      1 of 2 items passed, 1479 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
           note: survivors were not tried for differences that no output uses: the design is too large
           note: survivor 25 (all): rtl/top/xterm_channel.sv:140:
           u_xterm.u_channel1.g_vector[1].g_bit[2].g_flop.stored_q inverted

A first top run on 64f84b7 stopped on its design check, because the bench
then held a thirteenth run:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 92 s
           fail bench/runs: 13 runs (at most 12)

Partition, routed subset before the ECO margin
----------------------------------------------

On the layout of the 5 ps ECO margin (2364649's flow) the partition's setup
missed by 0.8 ps. With the 10 ps margin alone (before the clock-gate change)
the same subset read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 447 s
   FAIL  slack        36 of 37 items passed, 448 s
           fail pending/setup/func/SS_aged: nothing fails under the pending row
           channel:slack:setup/func/SS_aged: remove the row
   figures: period_ns=0.6896 setup_slack_ns=0.002086 hold_slack_ns=0.009462
