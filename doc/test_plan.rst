Lacework-ICS test plan
======================

The top-level testbench (``lacework_tb``) drives ``lacework`` through its
ports alone: the wideband input, the AHB-Lite bus, both clocks and both
resets. Each run replays a case file from ``tests/cases``, written by
``tb/gen_cases.py`` from the reference model. A case holds the input
strobes with their spacing, the model's ``wbo`` sample for every strobe, and
a bus program of accesses with their expected responses and read data. The
closed-loop echo of ``wbo`` is already in the input stream, computed by the
model, so the bench needs no model of its own. We regenerate the cases with
``make cases`` and build and run every run outside sign-off with
``make bench``. The ``channel`` partition is tested where it stands: its
sign-off configuration runs the same bench and runs on ``u_channel0``.

How the bench checks
--------------------

- Every ``wbo`` sample must equal the model's exactly. ``wbo_valid`` must
  pulse once for each accepted strobe at one fixed latency, which the first
  output sets, and must be 0 in core reset. An unknown value on ``wbo``,
  ``hreadyout``, ``hresp`` or ``irq`` fails.
- Every access must end with its expected response, and every read with its
  expected data. ERROR must take its two cycles, the slave must be idle
  (``hreadyout`` 1, ``hresp`` 0) outside a transfer, and in fabric reset
  ``hreadyout`` must be 1 with ``hresp`` and ``irq`` 0.
- ``irq`` must be 0 in every fabric cycle from the second after a write of 0
  to ``IRQ_MASK`` (or a fabric reset) until the next nonzero write, whatever
  the pending bits hold.
- A strobe can be tied to the core reset's release, and is then sent so that
  the design samples it at a given core edge after ``core_rst_n`` rises. One
  at the first or second edge must be dropped (no ``wbo_valid`` for it, and
  the next taken strobe is ``t`` = 0). One at the fourth must be taken. The
  third edge, where either is allowed, is not used.
- Fabric-domain registers must answer with exactly one wait state.
- Tap accesses are held to the wait bounds of *Lacework-ICS interface*.
  The bench times every access to a core-domain register and takes the
  longest as the cost of the crossing. A tap access must end within that
  cost plus 16 core cycles when it is served at once, plus 91 + 16 when it
  waits for a slot, and plus 256 + 91 + 16 right after an enable. The 16 cycles cover the tap
  memory read and the synchronizers' phase. An access right after an enable
  must also end at least 256 cycles after the enable's address phase.
- ``irq`` is sampled at the points that the bus program names.
- A channel start (``t_s``) is arranged to be determined. An enable is
  written with the input idle, or after a strobe whose phase puts the end of
  the 256-cycle clear well between two phase-0 strobes. The bench then
  checks that the start strobe came more than 256 + 64 cycles after the
  enable's response and that the phase-0 strobe before it came less than
  256 cycles after its address phase.
- A run stops at its first failure. For ``wbo`` it prints the strobe, the
  design's strobe index ``t`` and both values. It passes when its last line is
  ``BENCH PASS``. A watchdog from the case file ends a run that hangs.

Timing that the bench cannot know
---------------------------------

A few accesses take effect at a sample that depends on the clock-domain
crossing and on where the tap slots fall: a ``TAP_HI`` commit or a tap read
during traffic, and a ``CHAN_EN`` write that disables a channel in
mid-traffic. For each of these the generator runs the model once per
candidate strobe (branches), on the same input stream, and writes every
branch's differences from the first. The bench keeps the branches that
still match and drops the others, sample by sample and read by read. A
branch must also fit the access's window:

- A slot effect tagged with the sample-making strobe ``4n + 3`` must lie no
  more than 6 strobes before the address phase and before the response,
  since a period's slots end at most 125 core cycles after that strobe. The
  access must also end more than 72 core cycles after that strobe, because
  the first slot is at T+72 and the tick follows the strobe. A commit that
  reached the next period a period late would therefore fail.
- A ``CTRL`` write is tagged with the strobe ``4n + 3`` of the first period
  that it affects. That period must start after the address phase, and the
  one before it must start before the response (*Lacework-ICS interface*,
  section Channel registers). The bench knows a tick only to lie after its
  strobe and at least 64 core cycles ahead of strobe ``4n + 8``, which takes
  e(n) into the upconverter, so it allows every period that these bounds
  leave possible, and the data decides between them.
- A disable tagged with the first masked strobe must lie between the
  address phase, less the ``wbo`` latency, and the response.
- The latched ``TAP_HI`` read must match the same period as its
  ``TAP_LO`` read.

At least one branch must fit the whole run, and equality is exact
everywhere else. A commit cut off by a fabric reset may also have no effect
at all, and its tap then reads back as either word.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - All 64 taps of every lane of every channel active and adapting, in
       pairs of both selects with delays from 0 to 255, written one channel
       at a time with pipelined transfers; closed-loop echo with a cubic
       term; 4 × (LANES × 256 + 100) strobes (2,448 at LANES = 2) at 22,
       23, 22, 23 cycles.
     - Every ``wbo`` sample, taps kept over a disable, tap read-back,
       the low words of taps 0 to 4 of every lane after traffic (the
       lanes' prefetch buffers), ``DROPS`` 0, no pending bit. Prints
       ``FIGURE sample_cycles`` (the shortest span of four strobes, 90) only
       when all of this holds. Its activity gives power.
     - Throughput
   * - ``core_reset``
     - Core reset in mid-traffic with a tap commit waiting for its slot,
       accesses in reset, an access in the first fabric cycle after release,
       a second reset with a ``CHAN_EN`` write in flight, strobes at the
       first, second and fourth core edges after its release.
     - ERROR for the access in flight, for core accesses in reset and in the
       first cycle after; fabric registers answer throughout; defaults, taps
       cleared, the cut write never performed; the first two strobes
       dropped and the third taken as ``t`` = 0; normal service after.
     - DR-1, DR-6, R3-7
   * - ``fabric_reset``
     - An overrun burst to set pending bits, then a fabric reset in
       mid-traffic with a tap commit waiting for its slot and a ``CTRL``
       write in the first cycle after; a second reset with a tap read in
       flight and a ``CTRL`` read in the first cycle after. Then two
       ``CTRL`` writes to channel 0 in traffic, which switch ``mu`` of an
       adapting three-sample tap from 11 to 1 and back; the strobe ahead of
       each period is held so that the first write lands in a tick's cycle
       and the second a cycle after one.
     - ``wbo`` equal to the model throughout, bus idle and ``irq`` 0 in
       reset, the write takes effect, the read returns ``CTRL``, the cut
       commit touches no other tap, pending and mask clear; each ``CTRL``
       write within the interface's window, and the adapted tap read back.
     - DR-6, R2-2, R3-6
   * - ``echo_taps``
     - Taps at D = 0 and 255 with both selects in every lane of channel 0,
       the one-sample tap among them, and an echo at the last tap of the
       last lane (256 ``LANES`` samples). Channels 1 and 2 run for the first
       96 samples, so that the history holds cross-terms that every slice
       edge reads as they age.
     - ``wbo`` until the last lane's last tap has read about 50 samples of
       data; taps read back.
     - Sample loop, echo span, R2-1, R2-4
   * - ``enable_disable``
     - Channel 1 alone until its output is steady, then channels 0 and 2;
       channel 1 disabled in mid-traffic and enabled again, channel 3
       enabled after an odd strobe count, then cross-term taps that use all
       four channels.
     - ``wbo`` equal to the model throughout, the unused slot adds zero,
       ``STATUS`` ready bits.
     - DR-1, DR-3, DR-5, DR-7
   * - ``tap_access``
     - Tap accesses to a disabled channel, right after an enable, with the
       input idle, against the LMS schedule and a commit to an adapting tap,
       ``TAP_LO`` staging to other taps, lanes past ``LANES`` and unknown
       control words, ``TAP_LO`` and ``TAP_HI`` reads of tap pairs that
       differ in one bit of the lane or tap index, a commit between a
       ``TAP_LO`` read and its ``TAP_HI`` read, inactive taps with large
       fields, commits to the buffered taps 0 and 4 in traffic.
     - Responses, wait bounds, read data and latch, a ``TAP_HI`` read of
       another tap never answered from the latch, the latch kept over the
       commit, the commit winning over the update, ``wbo`` equal to the
       model's pass-through with inactive taps, the buffered taps' commits
       used from the period after their slot.
     - DR-2, R2-5, R3-3
   * - ``overrun``
     - Two channels, a burst at 89 cycles for every four strobes, then a
       clear. Then all four channels, with commits to taps 0 to 4 of both
       lanes of every channel while idle, each with one or two flipped code
       bits (``TAP_INJECT``), 100 ns of idle input and 16 strobes.
     - ``DROPS`` equal to the dropped ticks, the overrun pending bits,
       ``irq`` against the mask, write-1-to-clear, ``DROPS`` cleared by a
       write, ``wbo`` equal to the model after the clear, taps 0 to 4 of
       channel 0 still inactive zero words. For the injected commits:
       ``TAP_INJECT`` armed with its second bit and cleared by the commit,
       ERROR on ``TAP_LO`` and ``TAP_HI`` reads of a double-bit tap and the
       corrected word from a single-bit tap while idle, ``TAP_ECC`` 0 before
       the first period and one count per word after it, ``IRQ_PENDING``
       [7:4] and ``irq``, ``wbo`` equal to the model with every double-bit
       tap taken as inactive zero, and the double-bit taps read back as
       inactive zero words with OKAY.
     - Overrun rule, interrupts, R3-8
   * - ``saturation``
     - All four channels with full-scale tones. Channels 0 and 3 swing e(n)
       from rail to rail through unstable taps of two samples and one
       sample, and channel 3 adapts its taps into coefficient saturation.
       Channels 1 and 2 stay within their rails and weigh their cross-terms
       by 16 and 4.
     - ``wbo`` equal to the model with e(n) at +32,767 and -32,768, x(n) at
       plus and minus 2,047, a coefficient at its limit, the combiner
       saturated, and the cross-terms of channels 1 and 2 at plus and minus
       2,047 in both parts; tap read-back.
     - DR-8
   * - ``capture``
     - A capture of channel 2 started before the channel, a restart while
       busy, ``CAP_INJECT`` with one and then two flipped bits, and
       ``TAP_INJECT`` on a commit.
     - Captured y and e equal to the model, ``CAP_ECC`` per word (the data
       of an uncorrectable word within two bits of the model's),
       ``STATUS``, the capture-done interrupt, ``TAP_ECC`` counting the
       corrected word.
     - Capture, SECDED, R2-1
   * - ``ahb_errors``
     - Non-word sizes, unaligned and unmapped addresses, writes to read-only
       registers, pipelined transfers, an idle transfer, wait states of
       another slave, a SEQ transfer, overruns in two channels.
     - ERROR and OKAY as *Lacework-ICS interface* gives them, field
       widths and read-back (``TAP_INJECT`` of every channel armed with its
       second bit), ``IRQ_PENDING`` write-1-to-clear and ``IRQ_MASK``.
     - Register map
   * - ``tones``
     - Channel 1 with tones at plus and minus 3.875 MHz in its band and at
       plus and minus 4.125 MHz, in channels 0 and 2, at equal level.
     - ``wbo`` equal to the model; 256 captured samples of y equal to the
       model, and the rejection computed from them at least 60 dB and equal
       to the model's figure (``FIGURE adjacent_rejection_db``); taps 0 to 4
       of channel 1, never written, read back as inactive zero words.
     - DR-10, adjacent-channel rejection
   * - ``cubic_echo``
     - Channels 1 to 3 with their echo through a cubic amplifier, channel 0
       empty with one cross-term tap, preset to the coefficient that a long
       model run of the same input reaches. Then 320 samples with a
       cross-term tap of three samples in channel 1 at fixed weights of
       200,000, so that an error of one LSB in c_1 moves e_1 by about
       12 LSB.
     - ``wbo`` equal to the model; the captured y and e of channel 0, and
       the depth computed from them at least 20 dB and equal to the model's
       figure (``FIGURE cancellation_db``); taps 0 to 4 of every lane read
       back.
     - DR-4, R2-3, the carry-save bits of channel 1's cross-term

Run time
--------

Gate-level simulation and mutation testing repeat the runs, and sign-off
notes more than 40 s of processor time in all as slow for both; the runs
take more than that. ``make bench`` at 11a1d13 takes 98.8 s on one job,
``workload`` 14.9 s of it. The RTL build that sign-off's bench check makes
takes longer: 141 s for the twelve runs at the partition and 156 s at the
top in the clean ``make signoff`` of 513319d, whose runs are those of
11a1d13. The mutant check's netlist build of that run takes 52.3 s for them
at the partition and 66.5 s at the top. An enabled channel costs several
times the rest of the design per core cycle, so each run enables only the
channels it needs, and disables them before long register phases.
``capture`` alone needs 2,048 samples of one channel, about a third of the
total (31.8 s in that ``make bench``). Tap programming and capture readout
run the fabric clock at 1.2 ns, since those phases check data and not bus
timing; every other phase runs it at 2.5 ns.

What the bench does not cover
-----------------------------

- The idle reload of taps 0 to 4 (R3-2) cannot be seen at the ports.
  Every write of these taps also lands in the buffer, so a reload only
  rewrites what the entry already holds, and only an upset register would
  show it. The review bench below covers it. A reload that does not update
  an entry's corrected flag (mutant 98 of the top's draw) therefore passes
  every run.
- The injected commits in ``overrun`` are followed by more than 80 idle
  cycles, so by the time the first period takes taps 0 to 4 the reload has
  also rewritten their flags from the tap memory. A buffer that took a
  wrong flag from the commit itself would be repaired before it is used.
  Only commits in traffic, where no reload runs, would show that, and no
  run injects an error into a commit in traffic.
- Two uncorrectable words found in one cycle (``same_slot_pulses`` of the
  review bench) are not made in a run.
- ``DROPS`` and ``TAP_ECC`` saturation, and an event that meets its
  ``IRQ_PENDING`` clear in the same cycle, take too long or too exact a
  timing for a run and are not checked.
- Scan, the reset state in four-state simulation and the netlists are
  covered by their own simulations and by sign-off.

Review bench
------------

The review bench (``tb/review_tb.sv``) holds directed tests for review items
R3-2 and R3-8 of *Lacework-ICS design review*. It is kept apart from
``lacework_tb`` because sign-off takes at most 12 bench runs a level and
forbids a bench to reach inside the design, and R3-2 can only be tested by
upsetting a register. It drives ``lacework`` through its ports, with the
fabric clock at 2.5 ns, and runs once in the simulator from X.
``make review-bench`` builds and runs it, and fails unless every test prints
its pass line and no check failed. It is the last step of ``make ci``.

The bench also reads a few signals inside the design: the lanes'
``buffer_data``, the canceller's ``tick`` of channel 0 and the partitions'
``status_tap_error``. It writes only ``buffer_data``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - test
     - drives
     - checks
   * - ``idle_reload``
     - Channel 0 with adapt off, taps 0 to 4 of lane 0 active at D = 0
       to 4, and lane 1 tap 1 inactive (``0x0141_2345``, ``0x0005_4321``).
       Sixteen upsets of all five lane 0 entries and of lane 1 entry 1 at
       spread phases of the reload, with the input idle, then a last one
       83 cycles ahead of the first period, then 1,600 strobes of a tone
       at -11.5 MHz. The whole run is repeated without upsets.
     - Each upset is gone from the buffer after 85 idle cycles. Every tap
       reads back as committed, ``TAP_ECC`` stays 0, and each of the 1,600
       ``wbo`` samples equals that of the run without upsets.
   * - ``double_error``
     - Channel 1. ``TAP_INJECT`` with and without the arm, then two
       double-bit commits (lane 0 tap 40 with bits 3 and 5, lane 1 tap 1
       with bits 0 and 60) and one single-bit commit (lane 0 tap 7, bit
       17), 400 idle cycles, and 16 strobes. Later a double-bit commit to
       lane 0 tap 3 during traffic, so that the next period takes the
       buffered word without an idle reload.
     - ``TAP_INJECT`` read-back (``0x4503`` reads ``0x3``, ``0x4543``
       reads ``0x4543`` and ``0x3`` after the commit). ERROR on the
       ``TAP_LO`` reads of both double-bit taps while idle, and the
       corrected word for tap 7. Nothing counted and no pulse before the
       first period. Then ``TAP_ECC`` = ``0x0002_0001``, two
       ``status_tap_error`` pulses, ``IRQ_PENDING`` = ``0x20`` with
       ``irq`` low until ``IRQ_MASK`` [5] is set, write-1-to-clear, both
       taps reading 0 with OKAY and tap 7 its word, and ``TAP_ECC``
       cleared by a write. The commit in traffic gives one pulse,
       ``0x0001_0000``, the pending bit and a zero tap.
   * - ``same_slot_pulses``
     - Channel 1, double-bit commits to tap 9 of both lanes, 16 strobes.
     - ``TAP_ECC`` = ``0x0002_0000``, both taps read 0, and two
       ``status_tap_error`` pulses, one for each word as *Lacework-ICS
       interface* gives the port.

Results of ``make review-bench`` at commit 62befcc, in 5 s (30 s of
processor time on 3 threads):

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - test
     - result
     - notes
   * - ``idle_reload``
     - pass
     - The first period starts 85 core cycles after the first strobe, and
       the last upset lands 83 cycles ahead of it.
   * - ``double_error``
     - pass
     -
   * - ``same_slot_pulses``
     - FAIL
     - One ``status_tap_error`` pulse for the two words, while
       ``TAP_ECC`` counts both. The partition's ``channel_regs`` pulsed on
       any uncorrectable word in a cycle, and the lanes find the words of
       one tap index in the same cycle.

``channel_regs`` now keeps a count of words still owed a pulse and gives
one pulse a cycle until it is empty. With that change all three tests pass
(``make review-bench`` on the working tree after 7493f3c, 5 s).

Each test was shown to fail on a faulty design. We ran the bench once on
each of five copies of the RTL, kept outside the repository, with
``REVIEW_RTL_DIR`` pointing at the copy:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - fault
     - fails
     - first checks that fail
   * - no idle reload (``refresh_read`` tied low in
       ``canceller_schedule``)
     - ``idle_reload``
     - Upsets survive 85 cycles. Lane 1 tap 1 reads ``0x0141_2245``,
       lane 0 taps 0 to 4 read their upset words, and 1,097 ``wbo``
       samples differ from the run without upsets.
   * - reload every 32 cycles (``refresh_wait`` one bit wider)
     - ``idle_reload``
     - Upsets survive 85 cycles, taps 2 to 4 read their upset words, and
       1,035 ``wbo`` samples differ.
   * - second bit ignored (``request_inject_second`` tied low in
       ``canceller_firmware``)
     - ``double_error``
     - Both taps read OKAY while idle, no pulse, ``TAP_ECC`` =
       ``0x0000_0003``, no pending bit and ``irq`` low, taps not rewritten.
   * - second bit kept after the commit (``channel_regs``)
     - ``double_error``
     - ``TAP_INJECT`` reads ``0x4503`` after the commit.
   * - double-bit commit forwarded into the buffer as plain data
       (``canceller_lane``)
     - ``double_error``
     - The commit in traffic gives no pulse and no count, and tap 3
       keeps its word. With 400 idle cycles after the commits the reload
       hides this fault, which is why the commit in traffic was added.

``same_slot_pulses`` failed on every copy, as on the RTL before the pulse
count was added.

The review bench leaves these weaknesses:

- The 80-cycle bound of the reload is judged by reading the buffer inside
  the design. At the ports it shows only through the last upset, which
  comes 83 cycles ahead of the first period.
- ``wbo`` is compared with a run of the same bench without upsets, not with
  the reference model.
- No upset is made while a channel is disabled, and no test has a firmware
  request cancel a reload or a tick follow a reload read.
- The bench is not part of sign-off, so gate-level runs and the mutant
  check never use it, and it does not run in Verilator.
