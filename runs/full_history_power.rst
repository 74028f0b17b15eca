Power and IR with every history filled
======================================

The power window of the last record, strobes 480 to 560, was the end of a
workload whose traffic lasted 560 strobes (140 sample periods) from
cleared histories. The cancelled sample reaches the history about 32
periods after the traffic starts, so at strobe 560 a lane's history held
about 110 samples: every tap of lane 1, which starts 256 samples back, and
most taps of lane 0 multiplied zeros in the window. The figures that stood
for full load came from a block with part of its canceller idle.

Workload and window
-------------------

The workload generator now runs the traffic for 4 x (LANES x 256 + 100)
strobes, 2,448 at two lanes, and ``tests/cases/workload.txt`` was written
again from the reference model. Both levels' ``[power]`` windows cover
strobes 2,368 to 2,448, the last 20 sample periods, when every tap of both
lanes multiplies history data. An RTL run of
``tests/idle/workload_activity.sv`` with ``+first_strobe=2368
+last_strobe=2448`` printed the window::

    workload window 1242.0 ns from 62446.7 ns: strobes 2368 to 2448

The partition's gate-level activity run now simulates 65.2 us (36 us
before) and took 12.6 minutes of the power check's 38.

Partition
---------

``signoff run --only power,ir`` on the partition layout of 0efd965, which
is unchanged:

.. list-table::
   :header-rows: 1

   * - window (strobes)
     - power
     - IR drop ``VSS``
     - IR drop ``VDD``
   * - 480 to 560
     - 69.44 mW
     - 0.39% (2.70 mV)
     - 0.37% (2.62 mV)
   * - 2,368 to 2,448
     - 79.95 mW
     - 0.430% (3.01 mV at ``clkbuf_leaf_5__030382_``)
     - 0.375% (2.62 mV at ``u_canceller.g_lane[0].u_lane.u_taps.u_macro``)

Combinational power rose from 9.1 to 17.8 mW and switching power from 16.5
to 21.4 mW. The worst nodes stay where they were, and the drop passes the
partition's 0.5% with 0.07% to spare, so the partition's grid is unchanged.
The top's ``macro_mw.channel`` goes from 69.9 to 80.0 mW.

Top
---

The top draws about 320 of its 339 mW through the partitions, and
sign-off feeds each partition's current in along a line through its centre
on its M7 pins, from where it climbs to M8 and spreads over M8 and M9 to
the bumps. The worst ``VDD`` nodes are the four partitions (8.3 to 9.3 mV
at 69.9 mW), and the largest segment currents run on M9 from the bumps
towards those centre lines.

A drop study of our own (OpenROAD's drop analysis on sign-off's database,
with sign-off's layer resistances, the instance powers of its power run
and the bump feed points; not committed) read 1.34% and 1.12% on the
layout of 0efd965 with partitions at 69.9 mW, where sign-off read 1.33%
and 1.12%. With the partitions at 80.0 mW it read 1.53% on ``VDD``, over
the top's 1.5%. Halving the resistance of M8 and M9 in the study took
that to 1.10%, and halving M7's, on which a partition's current runs from
its centre line to the nearest M8 strap of its net, to 1.12%. Both parts
follow the pitch of M8 and M9: a tighter pitch shortens the run on M7 and
adds metal above it.

The straps of M8 and M9 are already 2.0 um, the kit's widest (M8.W.5,
M9.W.5), so their pitch went from 10.8 to 7.2 um at the same width and
gap. Each net then has 28% of both layers in place of 19%, and no point
of a partition's pin is more than 3.6 um from an M8 strap of its net, in
place of 5.4 um. Bumps stay
43.2 um apart, now on every sixth crossing, and the feed points are the
same. The top was laid out again (commit 513319d); the partition was not.

.. list-table::
   :header-rows: 1

   * - run
     - M8, M9 pitch
     - partitions at
     - ``VDD``
     - ``VSS``
   * - sign-off, layout of 0efd965, strobes 480 to 560
     - 10.8 um
     - 69.9 mW
     - 1.33% (9.30 mV)
     - 1.12%
   * - study, layout of 0efd965
     - 10.8 um
     - 80.0 mW
     - 1.53%
     - 1.28%
   * - study, layout of 513319d
     - 7.2 um
     - 80.0 mW
     - 1.01%
     - 1.11%
   * - sign-off, layout of 513319d, strobes 2,368 to 2,448
     - 7.2 um
     - 80.0 mW
     - 1.01% (7.09 mV at ``u_channel3``)
     - 0.93% (6.51 mV)

In the same run on the top of 513319d the slack, electrical and grid
checks pass: setup +11.2 ps at SS_aged and hold +11.4 ps at FF, against
+17.0 and +11.8 ps on 0efd965. Power is 339.31 mW. The flow's own final
report read +10.65 ps and +11.81 ps.

Clean run
---------

``make signoff`` on a clean checkout of 513319d laid out both levels again,
byte for byte as above (the final DEFs are equal), and ran both whole
sign-off runs and the own checks. The own checks' gate-level activity
runs (the workload to strobe 280 and the idle run) were built ahead in the
same checkout beside the partition's whole run, and ``make own-checks``
ran once there too; ``make signoff``'s own checks then reused the two
activity files and ran every check again.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - partition, whole run (``-j 4``)
     - SIGNOFF PASS, 28 checks; 79.95 mW, 0.430% on ``VSS``; setup
       +7.8 ps, hold +9.9 ps; mutants 28 of 30 and 17 of 20
     - 123 min
   * - top, whole run (``-j 8``)
     - SIGNOFF OPEN, 28 checks pass (DRC among them) and the mutant check
       is open (23 of 30, 13 of 20, as before); 339.31 mW, 1.01% on
       ``VDD``; setup +11.2 ps, hold +11.4 ps
     - 106 min
   * - own checks
     - all pass: flat setup +11.3 ps and hold +10.1 ps, insertion 469.6
       and 289.7 ps, skew 84.6 and 50.0 ps, clock transition 46.0 and
       35.2 ps; trunk layers 99.8% and 99.5% to 99.7%; idle power 7.24 mW,
       3.9% of 183.42 mW; SLVT 13.1% and 19.1%; scan shift 8 of 8 and 36
       of 36 chains; reset; equivalence; floorplan; bump feed points
     - about 20 min

The partition and the top are the layouts of the runs alone above, and
their power and IR figures are the same. The top's whole run noted that
its twelve bench runs took 156 s in all, over the 40 s that keeps the
gate-level and mutant checks quick, because of the lengthened workload.

Not run
-------

The idle-power check keeps its full-load window at strobes 200 to 280,
before the histories fill, which makes its share stricter. Release 1.1
(``make release`` and ``make handoff`` on a clean checkout) was not made.
