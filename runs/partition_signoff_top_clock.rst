Partition sign-off and the top's clock
======================================

The whole runs of 2364649 left the partition 0.8 ps short of setup on an
input-port path, and the layout checks on the same layouts found a clock
transition of 57.0 ps inside every partition and -0.5 ps of flat setup. We
mended the partition first, since the top is built on its views, and then
the top's clock. The partition's whole run of ab6eeba passes.

Partition setup on the register port
------------------------------------

The failing path runs from ``reg_wdata[13]`` into the register port's input
registers, which the tree clocks about 48 ps ahead of its mean arrival, so
the port budget leaves them little. Sign-off read it 6.7 ps worse than the
flow (4 ps more in the data path, 2.5 ps later in the budget's reference),
and the ECO stage mended only paths within 5 ps of its own reading. With a
margin of 10 ps the stage moves 124 cells to a faster flavour (73 swaps are
undone for hold), and sign-off's worst setup comes to +7.0 ps.

Clock transition inside the partition
-------------------------------------

All 28 clock pins over 50 ps sat on one net, the output of the inferred gate
``clockgate$_25``, which drives six leaf buffers spread over 83 um (94 um of
wire, 81 um of it on M6). The slew repair after global routing had already
made it an ``ICGx5`` at 67.7 ps, and the global route then read 43.7 ps, but
the routed and extracted net read 57.0 ps. In a trial on the routed database
the double-height ``ICGx8DC`` drove the same wires at 38.5 ps, so it is now
the strongest gate of the repair at both levels, and the repair starts at
40 ps instead of 45.

.. code-block:: text

   clockgate$_25/GCLK          55.1 ps   ICGx5      35.5 ps   ICGx8DC
   clkbuf_leaf_0__030378_/A    57.0 ps              38.5 ps

Flat timing and joint switching
-------------------------------

On the new partition, flat timing still read -0.5 ps from
``head[0].value_q[0]`` to ``sum_q[33]`` of the down-converter's channel
filter, a path that the partition's own sessions and sign-off read at
+18.9 ps. The clock paths agree. The data path is 19 ps slower flat, and the
delay report shows why: the session linked from netlists adds a term for
inputs of a gate that carry one signal and switch together, 5.5 ps on each
of the chain's full adders. The sessions on the partition's database add
none, with the timer's setting on or off, and sign-off's figures match
theirs. The flat check now times each input on its own, as sign-off does,
and prints the other reading as a note. It then reads +11.1 ps, and +0.5 ps
with joint switching.

The top's registers against the partitions'
-------------------------------------------

The top rebuilt on the new views came out with flat skew of 125.3 ps against
120. The partitions' registers arrived 375 to 460 ps after the port, the
top's 324 to 402 ps, where the previous layout had them at 374 to 450 ps.
The tree builder had balanced them against the shortest clock path of the
partition's view (284 ps plus 119 ps to the pin is the 404 ps it reports as
its latest register), not the longest (348 ps). Its skew limit changed
nothing: with 55 ps and with 0 it built the same tree.

All the top's registers hang from one branch off the trunk
(``clkbuf_3_0_0_core_clk``). Two ``BUFx12f`` cells ahead of it, added after
the tree and before the repairs, move them 30 to 35 ps later.

Slew on a partition output
--------------------------

The same top layout failed sign-off's slew check by 0.6 ps on two pins of
one net, from ``u_channel3/reg_rdata[19]`` to the first top buffer. None of
the flow's repairs saw a violation there. We tried three cures at the top,
each in one run, and kept none:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top run
     - sign-off setup
     - pins over 80 ps
     - worst slew
   * - branch delay only (kept, 7ce7852)
     - +17.1 ps
     - 2
     - 80.6 ps
   * - 5% slew margin at global routing
     - +27.3 ps
     - 1
     - 93.1 ps
   * - wires cut to 70 um from placement
     - -2.5 ps
     - 4
     - 87.7 ps
   * - repair on routed wires to 65 ps
     - +12.0 ps
     - 2
     - 82.0 ps
   * - repair on routed wires to 55 ps
     - +6.9 ps
     - 2
     - 80.7 ps

The cause is inside the partition. Its view gives ``reg_rdata[19]`` 3.16 fF
of its own and a rise transition of 31.7 ps at that load and 53.3 ps at
5.76 fF, so the register drives the port through its own wire with no
buffer. At the top the net carries 8.2 fF, 4.6 fF of it in the 22 um of
wire to the first buffer, which cannot stand nearer to the pin. The cure is
an output buffer in the partition, which means a new partition layout and a
new whole run. Until then the miss stands in ``signoff/pending``.

A trial in a separate checkout drove the partition's outputs for 10 fF
(``set_load 10`` in its constraints, ``load_ff = 10`` in its sign-off
configuration). The partition kept +7.1 ps of setup and passed the
electrical check at sign-off. The top rebuilt on its views did not: sign-off
read -13.0 ps inside the cross-term generator, -36.2 ps on 8 of the 68
``wbo`` output paths, and up to 97.8 ps of slew on three pins of repair
buffers. Its new tree clocked the combiner's output registers 60 ps after
the tree's mean arrival (the flow's reading, -54.4 ps on ``wbo_i[13]``). The
trial was not kept. The top's tree and its output paths need work before
the partition's drive can change.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 2364649
     - ab6eeba (partition), 7ce7852 (top)
     - limit
   * - partition setup, sign-off
     - -0.8 ps
     - +7.0 ps
     - 0
   * - partition hold, sign-off
     - +9.5 ps
     - +7.9 ps
     - 0
   * - top setup, sign-off
     - +27.6 ps
     - +17.1 ps
     - 0
   * - clock transition, flat, SS_aged
     - 57.0 ps
     - 41.8 ps
     - 50 ps
   * - flat setup, SS_aged
     - -0.5 ps
     - +10.2 ps
     - 0
   * - flat skew, SS_aged
     - 114.2 ps
     - 97.9 ps
     - 120 ps
   * - top slew, sign-off
     - 80 ps or less
     - 80.6 ps
     - 80 ps

Not checked: the trials at the top were judged by ``signoff run --only
slack,electrical`` alone, and the skew-limit trials by the tree builder's
log and the clock report.
