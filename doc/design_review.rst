Lacework-ICS design review
==========================

The plan was reviewed by working concrete cases through it and recomputing
its budgets. Each row below is a case worked through the plan, with its
severity, the fix that the specification now carries or the reason for
none, and the test or run that covers it. Rows DR-1 to DR-14 come from the
review of the plan and rows R2-1 to R2-6 from a second review of it. Rows
R3-1 to R3-8 come from a third review, of the changes that the
implementation made to the plan, and R3-9 from the reference model's runs
with full-width channels. The fix column of the R3 rows opens with the
row's status: fixed, open, or settled in the specification or the
interface.

Bench runs are named by their test (``+test=NAME``). Model checks run with
``make model-check``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - After reset every channel is disabled and each partition's root gate
       is closed. The partition's reset, enable register and register port
       never see a clock, and the first write of ``CHAN_EN`` hangs the bus.
     - high
     - The enables are ungated registers at the top. Each partition keeps its
       register port, enable, clear sequencer, slot logic and gate control
       ahead of the root gate, which is open while the channel is enabled,
       in reset or clearing.
     - ``core_reset``, ``enable_disable``, four-state reset simulation
   * - DR-2
     - Tap accesses were served only in slots within a period. With the input
       idle or the channel disabled no slot came, and ``hreadyout`` stayed
       low for good.
     - high
     - An access is served at once when no period is in progress. A tap
       access to a disabled channel ends with ERROR. The wait is at most 91
       core cycles, or 256 + 91 after reset or enable.
     - ``tap_access``, with the wait bound asserted
   * - DR-3
     - A channel that was never enabled left its ``up_*`` registers at their
       power-up values, and one disabled while running left its last sample.
       The combiner added either as a carrier, and as X in simulation.
     - high
     - The top masks every partition output by the channel's ready state at
       its arrival register.
     - ``enable_disable``, four-state reset simulation
   * - DR-4
     - A cubic amplifier makes a product of three different channels in two
       orderings and a product of two in one. With equal weights one
       coefficient matched the sum only in part, for about 9.5 dB of
       cancellation at best.
     - high
     - Weight 2 on the three-channel product in every c_k.
     - ``cubic_echo``, model checks
   * - DR-5
     - Each partition counted its own mixer phase behind its gate. A channel
       enabled later at a count of 8 turned one cross-term product by 180
       degrees against the other, and the cross-term taps cancelled nothing.
     - high
     - The top broadcasts the strobe count modulo 16 as ``wb_phase``, and
       every mixer takes its index from it alone.
     - ``enable_disable``, with channel 3 enabled at an odd strobe count
   * - DR-6
     - A fabric reset during a tap write that the core had accepted left a
       stale acknowledge, which ended the first access after the reset with
       no transfer. A core reset left a request standing that the core
       performed after its release.
     - high
     - The core completes every request it has copied, so an interrupted
       access may or may not take effect, on its own address only. On a core
       reset the fabric drops its request with ERROR, and the core acts only
       on a request that it has seen low. R2-2 adds the rule after a fabric
       reset.
     - ``core_reset``, ``fabric_reset``
   * - DR-7
     - The clear emptied the history but not the filters. About 250 old
       samples in each channel filter went into the history, the
       neighbours' cross-terms and on air after an enable.
     - medium
     - The clear steps every filter with zero input until it is empty, and
       the top's mask opens only when the partition reports ready.
     - ``enable_disable``, four-state reset simulation from random starts
   * - DR-8
     - x was rounded to 12 bits without saturation, so e(n) = +32,767 became
       -2,048 and entered the history and three neighbours' cross-terms with
       the wrong sign.
     - medium
     - x is rounded and saturated to plus and minus 2,047.
     - ``saturation``, model checks
   * - DR-9
     - A partition outline of 200 x 110 um left 0.075 to 0.115 um2 per
       instance at 63% after its macros, below any realistic ASAP7 average.
     - high
     - Outlines are set from the first synthesis, about 230 x 112 um for a
       partition and 550 x 275 um for the die at 0.13 um2 per instance.
     - synthesis area report, floorplan check
   * - DR-10
     - Extended-carrier DVB-T2 is 7.77 MHz wide. Band edges at 3.81 and
       4.19 MHz cut the channel's outer carriers and left the neighbour's
       edge in the transition band, rejected by only about 40 dB.
     - high
     - Passband to 3.885 MHz and stopband from 4.115 MHz. The model sets the
       length, about 250 taps, and the partition size follows.
     - ``tones``, model checks
   * - DR-11
     - The 310 ps output budget on ``wbo_*`` seemed to need the output
       register clocked within 230 ps of the clock port.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, so insertion cancels. The output register stays at the
       column's east side.
     - sign-off port-budget timing at the top
   * - DR-12
     - A skew split of 50, 20 and 50 ps left nothing for 5% OCV on about
       460 ps of unshared clock path, which costs about 46 ps in flat
       timing.
     - medium
     - 46 ps is kept for OCV, 30 ps inside a partition, 10 ps between
       partition pins and 34 ps between the top and the partitions.
       Insertion is budgeted at 500 ps, 525 ps with OCV.
     - flat-timing script
   * - DR-13
     - The SRAM views charge 1.345 pJ a clock edge, 3.9 mW a clock pin at
       1.45 GHz, against the estimates of 2.6, 1.2 and 2.5 mW, and the IR
       split had not been checked against that current.
     - medium
     - Each SRAM clock is gated by its access enable, and each SRAM has
       straps of its own. The IR runs show which figure the current follows.
     - sign-off power and IR at both levels, with the macro powers in the
       run record
   * - DR-14
     - A root gate beside the partition's clock pin left a trunk of a few
       microns, in which the pin-access metal on M1 to M4 alone is over 10%,
       so the 90% trunk-layer rule failed.
     - medium
     - The clock pin is on M6, and the root gate stands at the centroid of
       the gated registers at the end of an M5 and M6 trunk.
     - trunk-layer script
   * - R2-1
     - After reset every tap word was zero, so lane 0's 64 taps sat at delay
       1 on x and adapted on the correlation of adjacent samples (about 0.65)
       with no echo present. Their sum grew towards 1, notched the channel
       and then made the loop unstable. A model written from the plan did
       the same.
     - high
     - An active bit in the tap word. Inactive taps add nothing and are
       written back unchanged, and reset and uncorrectable words are
       inactive. Seven check bits still cover the 54 data bits.
     - ``capture``, ``echo_taps``, model checks
   * - R2-2
     - A fabric reset while a tap read waited for its slot dropped the
       request with the core still busy. The synchronized acknowledge was
       low, so an access to another register started and then took the old
       acknowledge. It ended with OKAY and no write, or returned the tap's
       data.
     - high
     - The core drives an idle flag (no access outstanding, acknowledge low)
       through a synchronizer that resets to busy. After a fabric reset no
       request is raised until it shows idle.
     - ``fabric_reset``, with the reset during a tap access that waits for
       its slot and an access to another register in the first cycle after
   * - R2-3
     - The product of three 7.77 MHz channels spans plus and minus 11.66 MHz,
       and y holds only the two thirds of it in band. Against the
       unfiltered regressor one tap settled at two thirds of the echo, which
       removed only 9.5 dB and added out-of-band error.
     - high
     - A band filter on c(n) in the partition before the history write, in
       two of the loop's spare cycles. Cross-term taps are placed short by
       its group delay, and the amplifier is modelled at the wideband rate.
     - ``cubic_echo``, model checks
   * - R2-4
     - The two channel filters of the converters delay by about 125 samples
       each, so an echo with no external delay already appears near delay
       252 (251.75 samples). At ``LANES`` = 2 the canceller spans 512
       samples (32 us) and the external span is about 260 samples
       (16.3 us), against 64 us planned.
     - medium
     - No design change. The span is stated at the canceller, from the x
       history to y, and the external span as that less the converters'
       round-trip delay, which the model measures. The shortfall against
       an external 64 us reading is open, together with the lane count
       (R3-4).
     - ``echo_taps``, model checks of the round-trip delay
   * - R2-5
     - A tap is 54 bits and each 32-bit access made its own handshake, so the
       halves of a write landed in different periods. Meanwhile the lane ran
       on a mix of old and new fields, a false echo on air, and a read could
       pair halves of different updates.
     - high
     - A ``TAP_LO`` write goes into a staging register, and the ``TAP_HI``
       write commits the whole word in one slot. A ``TAP_LO`` read latches
       the other half for the ``TAP_HI`` read.
     - ``tap_access``
   * - R2-6
     - Sign-off is given one transition limit of 80 ps and none for clocks,
       so a clock net at 70 ps at SS_aged would pass every check against the
       50 ps clock limit.
     - medium
     - The flat-timing script checks every clock pin at both levels against
       50 ps at SS_aged, and the tree builder is given the same limit.
     - flat-timing script
   * - R3-1
     - An address phase in the first two fabric cycles after
       ``fabric_rst_n`` rose ended with OKAY and no effect, because a reset
       synchronizer still held the slave in reset.
     - high
     - Fixed. ``fabric_rst_n`` is the bus's HRESETn, which AHB-Lite releases
       synchronously, and the fabric side uses it directly.
     - ``fabric_reset``, which failed before the fix and passes after it
   * - R3-2
     - The decoded buffer of taps 0 to 4 has no check bits, and it sits
       unchanged while the input is idle or the channel is disabled. An upset
       there would be used at the next period and written back with fresh
       check bits, and no count would show it.
     - medium
     - Fixed. While no period runs, the schedule reads one of taps 0 to 4
       from the tap memory every 16 cycles and decodes it into its buffer
       entry, so each entry is renewed from its checked word every 80 idle
       cycles, and during the clear after an enable. The reads take cycles
       that cannot hold a tick and stop while a firmware request is up. An
       upset buffered word is overwritten with the stored word before the
       next period uses it.
     - ``idle_reload`` of the review bench, which fails with the reload
       removed or slowed to one read in 32 cycles. The sign-off bench
       cannot show the reload at the ports (*Lacework-ICS test plan*,
       section What the bench does not cover), and ``overrun`` only checks
       that injected commits to taps 0 to 4 followed by idle input are
       counted once each
   * - R3-3
     - A commit in a slot to taps 0 to 4 comes after the buffer was loaded
       for the next period, and reaches it only because the write is
       forwarded into the buffer.
     - medium
     - Settled in the specification, which makes the forwarding of every
       write to taps 0 to 4 a rule.
     - ``tap_access``, with commits to taps 0 and 4 of lane 0 in traffic,
       each held to the period after its slot by the output and the
       read-back
   * - R3-4
     - ``LANES`` = 2 gives 16.3 us of external echo span against 64 us
       planned, and 18 SRAMs against 34. The partition synthesizes to
       84,787 cells at two lanes and 107,500 at four, and a four-lane
       partition placed at 192,825 instances, so no lane count reaches the
       specification's 320,000 placed instances. The converters' area, some
       73,000 cells a partition, drives the count far more than the lanes.
     - medium
     - Settled in the specification for the size, open for the span. The
       plan's 72,000 placed instances a partition cannot hold, since the
       two converters alone synthesize to 48,860 cells. The specification
       now derives the size per unit from the synthesized netlists and the
       growth in layout: 626,716 placed instances and 18 SRAMs at
       ``LANES`` = 2, beside the original 320,000 and 34. The span
       shortfall stays with R2-4.
     - *First synthesis and the lane count*, section Growth in layout
       (``make cell-count``)
   * - R3-5
     - A ``TAP_HI`` read of the latched tap returns the latch even after a
       commit to that tap.
     - low
     - Settled in the interface. Only a ``TAP_LO`` read refreshes the latch,
       and the staging register resets to 0.
     - ``tap_access`` reads the latch, but not after a commit
   * - R3-6
     - A ``CTRL`` write that lands in the tick's cycle applies to the current
       period, and one a cycle later to the next.
     - low
     - Settled in the interface. The first period affected is free within
       the access's crossing window.
     - ``fabric_reset``, with one ``CTRL`` write that lands in a tick's
       cycle and one a cycle after a tick, each checked against the
       interface's window and the tap that adapts under it
   * - R3-7
     - A strobe in the first two core cycles after ``core_rst_n`` rises is
       dropped, because the input stage is still in reset.
     - low
     - Settled in the interface, which states the window.
     - ``core_reset``, with strobes at the first and second core edges
       after a release, which must be dropped, and one at the fourth,
       which must be taken as strobe 0
   * - R3-8
     - A double-bit tap error cannot be made through the registers, because
       ``TAP_INJECT`` flips one bit of one commit and every period rewrites
       the word. Uncorrectable tap reads, the tap-error interrupt and
       ``TAP_ECC`` [31:16] are therefore not tested.
     - medium
     - Fixed. ``TAP_INJECT`` [13:8] names a second code bit and [14] flips
       it in the armed commit as well, so a commit can store a word with two
       inverted bits, which decodes as uncorrectable. A commit to taps 0 to
       4 puts the decoder's result (inactive, zero, uncorrectable) into the
       buffer, so every tap takes the same path.
     - ``double_error`` of the review bench, which fails with the second
       bit ignored, kept after the commit, or forwarded into the buffer as
       plain data. ``same_slot_pulses`` found two words in one cycle given
       one ``status_tap_error`` pulse, and passes since ``channel_regs``
       owes each word a pulse of its own. In the sign-off bench,
       ``overrun`` commits double-bit and single-bit words to taps 0 to 4 of
       both lanes of every channel, and fails with the second bit ignored
       in the register port. ``ahb_errors`` reads back the armed second bit
       in every channel
   * - R3-9
     - With full 7.77 MHz channels and a plain cubic amplifier, the
       intermodulation products centred 8 MHz away spread into a channel with
       about as much power as those centred on it. The cross-terms model
       only the latter, so one cross-term tap removes 4.5 dB of the in-band
       intermodulation of channel 0.
     - medium
     - Open. A cross-term for each neighbouring product band would need the
       plan's cross-term set widened; the specification's cross-term
       formulas are kept.
     - model, full-width channels (*Lacework-ICS filter design*, section
       Open points)
