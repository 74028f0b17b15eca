Lacework-ICS constraints
========================

Lacework-ICS is timed as two levels, the top ``lacework`` and the hardened
partition ``channel``, each in two modes. The constraints live in
``flow/sdc``, one file for each level and mode, and sign-off reads the same
files that synthesis and layout read. All SDC times are in ps and loads in fF,
which are the units of the ASAP7 libraries.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - uncertainty (hold, setup)
   * - ``core_clk``
     - ``core_clk``
     - 689.6 ps
     - 10 ns
     - 8 ps, 20 ps
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - 8 ps, 60 ps

In ``func`` we hold ``scan_en`` at 0 by case analysis, so every clock gate
follows its enable and every scan mux selects its data input. ``scan_in`` is
held at 0 as well, since it reaches nothing but those muxes. In ``shift``
``scan_en`` is 1, which also holds every clock gate open, and both clocks run
at 100 MHz from their own ports. The partition has ``core_clk`` only.

Gated clocks need no generated clocks. The partition's root gate, the top's
group gates and the inferred gates all belong to their master clock.

Library corners
---------------

.. list-table::
   :header-rows: 1

   * - corner
     - role
     - libraries
     - used for
   * - ``SS_aged``
     - slow
     - kit SS (0.63 V, 100 C), delay and transition tables scaled by 1.08
     - setup, transition limits, synthesis
   * - ``TT``
     - typical
     - kit TT
     - power, IR drop, clock slew
   * - ``FF``
     - fast
     - kit FF, unaged
     - hold

``make lib`` builds ``SS_aged`` from the installed SS libraries of every cell
group (AO, INVBUF, OA, SEQ and SIMPLE) in LVT, RVT and SLVT, and from the
typical views of the three SRAMs, into ``build/lib/SS_aged``. The script,
``flow/aging/age_liberty.py``, scales the ``cell_rise``, ``cell_fall``,
``rise_transition`` and ``fall_transition`` tables and nothing else, and
renames each library so that it cannot be mistaken for the kit's. It parses
every statement and stops at the first one that it cannot read, and at any
table kind inside a timing group that is neither a delay, a transition nor a
check, because such a table might be a delay that would otherwise escape the
scaling.

The SRAM views (``fakeram_256x128``, ``fakeregfile_64x64`` and
``fakeram7_2048x39``) exist at the typical corner only. We time them with that
view at ``TT`` and ``FF`` and with its aged copy at ``SS_aged``, and every
figure that rests on them is an estimate.

Variation and design rules
--------------------------

- Cells and nets are derated by 5% early and late, on clock and data paths.
- The SRAM macros are derated by 10% each way at every corner, because their
  views are typical only.
- Transitions are limited to 80 ps on the whole design and 50 ps on clock
  paths.

Port environment
----------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``. It is the
repeater that the top puts at a partition pin, and a fair stand-in for the
output stage of a neighbouring block. We take the RVT cell because sign-off
loads the RVT libraries at every corner of both levels.

Each partition output drives 12 fF. We measured the load on the top's
routed database at SS_aged (the reference build of 9f7c2ea, before the
partition had buffers at its pins): the top's wire from a partition pin to
its first cell plus that cell's input, over all 168 outputs of all four
copies, so every orientation counts. The worst was 10.87 fF (``up_i[8]`` of
``u_channel3``, 10.36 fF of wire), the mean 5.1 fF, and 116 of the 672 nets
were over 6 fF. The budget rounds the worst up by about a tenth for the
top's next layout. Each output leaves the partition through a
``BUFx6f_ASAP7_75t_R`` at its pin, which drives 12 fF at 37 ps at SS_aged
with a 20 ps input, so the top's wire starts from a strong edge, whatever
the partition's own wire to the register is. Every input likewise meets a
``BUFx4_ASAP7_75t_R`` at its pin, so the top drives one 0.5 fF pin and no
wire inside the partition.

Each top output drives 10 fF, which is the input buffer of the next block and
about 50 um of wire beyond the die edge.

Port budgets are set against the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off helper), so the insertion delay of the
clock tree cancels. Before the tree is built the same lines give plain
``-clock`` delays.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` (min, max)
     - ``shift`` (min, max)
   * - ``wbi_*``
     - ``core_clk``
     - input 0, 280 ps
     - input 0, 2 ns
   * - ``wbo_*``
     - ``core_clk``
     - output 0, 310 ps
     - output 0, 2 ns
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``fabric_clk``
     - input 0, 1.25 ns
     - input 0, 2 ns
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``fabric_clk``
     - output 0, 1.25 ns
     - output 0, 2 ns
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - held, false path
     - 0, 2 ns
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``fabric_clk``
     - held, false path
     - 0, 2 ns

The wideband and AHB-Lite figures are the specification's. ``irq`` takes the
AHB-Lite budget, since it leaves on the same edge for the same interrupt
controller. The shift budgets give the tester a fifth of the 10 ns period on
each side.

Partition port budgets
----------------------

Every partition port is registered on both sides, so each path between the top
and a partition runs from one flop to another through the top's wire and the
partition pin. We split the period between the two levels from the floorplan
distances and the aged libraries.

The figures below are at ``SS_aged`` with the 5% derate, taken from a repeater
chain timed in OpenSTA with the platform's average signal-wire RC
(32 ohm/um, 0.17 fF/um).

.. list-table::
   :header-rows: 1

   * - item
     - delay
   * - clock to output of a DFFHQNx2 (LVT)
     - 64 ps
   * - setup of a DFFHQNx2 (LVT)
     - 23 ps
   * - port buffer (BUFx4) and pin access
     - 30 ps
   * - buffered wire, BUFx6f every 75 um
     - 0.73 ps/um

The partition pins lie on the edge that faces the centre column, within
60 um of mid-height, and the centre column is 90 um wide. The top's logic that
they meet sits at these distances (Manhattan, pin to register).

.. list-table::
   :header-rows: 1

   * - ports
     - top logic
     - distance
   * - ``wb_*``, ``up_*``, ``tx_*``, ``xterm_*``
     - input stage, combiner and cross-term generators, at the middle of the column
     - 50 to 105 um
   * - ``cap_*``
     - capture unit, beside the capture SRAMs on the column's sides
     - up to 105 um
   * - ``reg_*``, ``status_*``, ``chan_en``
     - register file, at the column's north end
     - up to 230 um (south partitions)
   * - ``core_rst_n``
     - reset register, at the column's south end
     - up to 230 um (north partitions)

The longest wire, 230 um, takes 168 ps. Between the top's registers and the
partitions' registers the clock plan allows 34 ps of skew, which the top's
share must absorb. Of the 669.6 ps that remain after the setup uncertainty we
give 450 ps to the top and the rest to the partition.

.. list-table::
   :header-rows: 1

   * - path
     - top's share (need, of 450 ps)
     - partition's share (need, of 219.6 ps)
   * - top register to partition input
     - 64 + 168 + 34 = 266 ps
     - 30 + wire + 23 ps, so up to 166 ps of wire
   * - partition output to top register
     - 168 + 23 + 34 = 225 ps
     - 64 + wire + 30 ps, so up to 125 ps of wire

Both shares keep a margin of about 100 ps or more, which leaves room for
detours round the capture SRAMs and for a port register that cannot sit right
at its pin. The partition's SDC therefore sets every data input and output to
450 ps (minimum 0) against ``core_clk`` in ``func``, and to 2 ns in
``shift``. ``core_rst_n`` and ``chan_id`` are ordinary synchronous inputs at
this level, since the top synchronizes the reset and ties the channel number.

Crossings and asynchronous inputs
---------------------------------

The top's two clocks are asynchronous. Every crossing is either a two-stage
synchronizer or held data behind a synchronized handshake, so we bound each
crossing path instead of cutting it.

- Fabric to core: ``set_max_delay -ignore_clock_latency`` of one core period
  (689.6 ps). The request is synchronized and the core copies the held address,
  data and write flag once it sees the synchronized request, so the held
  fields settle before they are used.
- Core to fabric: one fabric period (2.5 ns) for the acknowledge, the idle
  level and the held response.
- ``core_rst_n``: one core period from the port. It asserts asynchronously and
  is released through the core domain's reset synchronizer. It also reaches a
  plain synchronizer in the fabric domain, which reads it as a level.
- ``fabric_rst_n`` is the bus's HRESETn, which AHB-Lite releases synchronously
  to HCLK, so it is an ordinary fabric input with the bus inputs' budget
  (1.25 ns) and no synchronizer.
- Each bound comes with ``set_false_path -hold``, since hold has no meaning
  between unrelated edges.
- In ``shift`` the same paths are bounded by the 10 ns shift period.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - levels and modes
     - reason
   * - ``set_case_analysis`` on ``scan_en``
     - both, each mode
     - selects the mode
   * - ``set_case_analysis 0`` on ``scan_in``
     - both, ``func``
     - scan_in reaches only the scan muxes, which select their data input
   * - ``set_false_path -to scan_out``
     - both, ``func``
     - the chains' last flops are read only in shift (an output delay gives the paths an end)
   * - ``set_max_delay`` and ``set_false_path -hold`` between the clocks
     - top, both modes
     - synchronized handshake with held data
   * - ``set_max_delay`` and ``set_false_path -hold`` from the resets
     - top, both modes
     - asynchronous assertion, synchronized release
