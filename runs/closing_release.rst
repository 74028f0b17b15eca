Closing run and release 1.0
===========================

Release 1.0 is commit ad50e1b, the last commit that CI had passed when this
run began. We ran ``make signoff`` on a clean checkout of it, with an empty
``build/`` and nothing else on the machine, then ``make release`` and
``make handoff`` in the same checkout. The layouts came out byte for byte
those of c5745d0 and b50f618 (GDS compared at both levels).

Closing run
-----------

``make -j 6 lib`` and ``make -j 2 signoff`` took 134 minutes: layouts of
both levels to GDS with the ECO stage in 4, the partition's whole run in
58 at ``-j 4``, the top's in 50 at ``-j 8``, and the own checks in 22.
The command exited 0, since an open verdict is not a failure.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - partition
     - top
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF OPEN, 28 checks pass, mutants open
   * - setup at SS_aged, hold at FF
     - +4.2 ps, +10.9 ps
     - +47.9 ps, +12.0 ps
   * - mutants, all (bar 26 of 30)
     - 28 of 30
     - 23 of 30 (pending)
   * - mutants, control (bar 14 of 20)
     - 17 of 20
     - 13 of 20 (pending)
   * - lines, branches
     - 99.7%, 99.3%
     - 98.9%, 98.9%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - power on the workload, IR drop
     - 31.87 mW, 0.30% (2.12 mV)
     - 143.2 mW, 1.05% (7.33 mV)
   * - placed cells
     - 145,216
     - 55,970 (343,197 synthesized over all levels)

Every own check passed with the figures of the run before: flat setup
+18.2 ps at SS_aged and hold +12.3 ps at FF, insertion 437.3 and 270.2 ps,
skew 94.7 and 61.0 ps, clock transition at most 42.3 ps over 163,905 clock
pins, trunks 99.2% to 99.7% at the top and 99.9% in the partition, idle
power 4.0% (7.58 mW against 191.37 mW), SLVT 13.0% and 24.4%, and both
levels' routed netlists proved equal to the RTL. Each own check was seen to
fail on its bad input in the same run. ``runs/signoff.csv`` came out
unchanged, figure for figure.

The top's two mutant rows
-------------------------

The top's survivors are the same seven over all modules and seven in
control logic as in the mutant check alone on bb5b0c3. The check printed
again that survivors were not tried for differences that no output uses,
because the design is too large. We read how far it goes:

- Every one of the 50 drawn mutants gets a proof, an ABC run under a fixed
  limit of 20 s of CPU time (``prlimit --cpu=20`` in each proof's command
  file). All 50 proof logs are empty, so no proof ended.
- The miter of the top against itself has 251,092 latches and 2,794,930
  AND nodes. Reading the top's model and hashing it alone takes 6.4 s.
  The proof's own command sequence on that miter, with no mutant in it,
  run by hand under a limit of 15 minutes, had not ended when stopped
  (899 s of CPU time, 1.4 GB). Signal correspondence had left 230,522
  of the 245,466 latches unmerged.
- ``patience = 10``, which multiplies the command's time-outs, leaves the
  proofs' limit at 20 s (the mutant check alone on a configuration that
  adds it, 12 minutes, the same verdicts). It is not in the configuration.

So the command cannot decide the top's survivors at this size, and the row
of the full draw keeps its reason with ``tool:``. The control row is a
miss of our bench (survivor 98 needs an upset inside the design, which
sign-off's bench may not make), not of the command.

Release runs
------------

``make release`` ran both whole runs with ``--release`` in the same
checkout, 101 minutes in all, beside the mutant experiment above and
``make handoff``. The partition ends SIGNOFF PASS with 29 checks, its record
compared with ``runs/signoff.csv`` (17 of 17). The top ends SIGNOFF FAIL on
the mutant check alone, 23 of 30 and 13 of 20, since a release takes no
pending row, and its other 29 checks pass. ``make handoff`` wrote the 28
files of both levels' views and its manifest at ad50e1b, and its view
check passed with the worst port 1.37 ps off the routed top (tolerance
3 ps), failing as it must on the view without one arc.

What was not done
-----------------

- The top's IR analysis in this run took each partition at 31.1 mW. With
  the partition's 31.9 mW in the configuration afterwards, the power and IR
  checks alone on the same layouts read 1.07% (7.52 mV on VDD at 146.4 mW)
  against 1.05% and the budget of 1.5%.
- The waste found in the growth from synthesis to placement (hold buffers
  on scan links across leaf clock nets, inverter pairs from setup repair)
  was not mended, since the release keeps its layouts.
