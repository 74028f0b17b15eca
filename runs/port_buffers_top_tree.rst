Partition pin buffers and the top's register branches
=====================================================

The whole run of fbad4b4 left the top 0.6 ps over the 80 ps transition
limit on the net from ``u_channel3/reg_rdata[19]``. The partition drove that
output from a ``BUFx2_ASAP7_75t_R`` 16 um inside its own outline, and its
view gave the top 3.2 fF of internal wire on the pin, while the top's
first buffer stood 22 um away. We moved the cure into the partition and
then made the top's tree follow the partition's views, so that a stronger
partition no longer moves the top's registers against the port budgets.

Load that the top puts on a partition output
--------------------------------------------

On the top's routed database of the reference build of 9f7c2ea we read the
load of every partition output at SS_aged: the top's wire from the pin to
its first cells and those cells' inputs, for all 168 outputs of all four
copies, so that every orientation counts.

.. list-table::
   :header-rows: 1

   * - figure
     - load (fF)
   * - worst, ``u_channel3/up_i[8]`` (10.36 fF of wire)
     - 10.87
   * - next, ``u_channel1/cap_rx_i[14]``
     - 9.30
   * - mean of 672 nets
     - 5.14
   * - nets over 6 fF
     - 116

The budget is 12 fF, the worst rounded up by about a tenth for the top's
next layout, in ``set_load`` of both partition SDCs and in sign-off's
``load_ff``. Every output now leaves through a ``BUFx6f_ASAP7_75t_R`` at its
pin, which drives 12 fF at 37 ps at SS_aged, and every input meets a
``BUFx4_ASAP7_75t_R`` at its pin. The buffers are placed after global
placement, at the pin, and kept from repair and from the ECO stage's swaps
with ``set_dont_touch``. ``scan_en`` keeps the tree that scan stitching
built for it.

The top's register branches
---------------------------

The tree builder balances the top's registers against the shortest clock
path of the partition's view (``min_clock_tree_path``), not against the
partition's registers. Two delay buffers ahead of the top's register
branch had made up for it, but the count was fixed, and the trial of a
stronger partition output (runs table) showed a tree that then missed the
output budgets by 36 ps. The clock tree stage now reads, at SS_aged, each
partition clock pin's arrival plus the middle of the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew, and
the mean arrival of the top's ``core_clk`` registers, and puts in as many
``BUFx12f_ASAP7_75t_SL`` stages as bring the mean nearest that target. A
trial stage, taken back, measures one stage (15.8 ps).

The first versions counted ``fabric_clk`` registers into the mean, which
pulled it 20 ps early. Counted right, the estimate at the clock tree stage
asked for no stage, but routed and extracted the top's registers came out
21 ps faster than estimated, the partitions' pins 7 ps faster, and the
top's registers 20.6 ps ahead of the partitions'. The stage therefore aims
14 ps past the partitions' registers. The clock report gives both corners
and the port registers (input stage and combiner) against the mean, from
which their budgets count.

.. code-block:: text

   register branches: 1 entries, 0 stages of BUFx12f_ASAP7_75t_SL (15.8 ps each),
     mean register arrival 401.3 -> 401.3 ps, partitions' registers 408.3 ps
   final: mean register arrival 380.3 ps at SS_aged, partitions' registers 400.9 ps

Results
-------

Sign-off's slack and electrical checks (``--only slack,electrical``) and the
layout checks, on the layouts of b50f618:

.. list-table::
   :header-rows: 1

   * - figure
     - before (fbad4b4, whole runs)
     - b50f618
   * - top, worst transition at SS_aged
     - 80.6 ps (2 pins over 80)
     - 72.7 ps
   * - top, setup at SS_aged / hold at FF
     - +17.1 / +12.5 ps
     - +47.9 / +12.0 ps
   * - partition, setup / hold
     - +7.0 / +7.9 ps
     - +7.0 / +9.3 ps (layouts of a9c1f3c, same flow)
   * - flat setup at SS_aged / hold at FF
     - +10.2 / +12.4 ps
     - +18.2 / +12.3 ps
   * - flat skew at SS_aged / FF
     - 97.9 / 63.5 ps
     - 94.7 / 61.0 ps
   * - top's register branch stages
     - 2, fixed
     - 1, computed
   * - port registers against the mean at SS_aged (input stage, combiner)
     - not reported
     - +8.0, +7.8 ps

The partition's 168 output and 119 input buffers cost 287 cells, and the
partition's setup in the flow moved from +6.09 to +5.22 ps with the RTL
change of 51d3c52 in between. The top's setup gained 30 ps, since its
first buffers now see a strong edge at every partition output.

Not done here: the top's input nets into the partitions were not measured
again once the partition's pins had buffers, and the aim of 14 ps rests on
one routed layout.

Closing run
-----------

``make signoff`` on a clean checkout of c5745d0 rebuilt both levels to GDS
with the ECO stage, byte for byte the layouts of b50f618, and ran both whole
runs with ``--record`` and the own checks. The partition ends SIGNOFF PASS
(setup +4.2 ps, hold +10.9 ps, IR 0.30%, 145,216 placed cells). The top
ends SIGNOFF FAIL on the mutant check alone, 22 of 30 and 13 of 20: the
control draw holds a new survivor in the idle reload of taps 0 to 4
(R3-2), which no stimulus at the ports can reach, and it had no pending row
at c5745d0. Everything else passes at the top, its transition at 72.7 ps.

What went unchecked or was not as asked:

- The run did not have the machine to itself. A bench job on four threads
  ran beside the partition's run, and the mutant checks of the later bench
  beside the top's.
- A first ``make signoff`` in the same checkout asked for a release with
  ``--record``, which the sign-off command refuses. It built the layouts
  and stopped, and the second call ran the whole runs.
- No whole top run was made on the later tree with both mutant rows
  pending. The mutant check alone reads OPEN there.
