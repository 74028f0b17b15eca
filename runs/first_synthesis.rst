First synthesis and the lane count
==================================

The first synthesis of the whole RTL was run at the aged slow corner with
one, two and three extra lanes, to set ``LANES`` as the specification asks:
the accepted value (2 to 5) that brings the placed instance count nearest
320,000.

.. list-table:: Synthesized cells (make synth, SS_aged, commit 1ffb106 flow, RTL of the same day)
   :header-rows: 1

   * - level
     - LANES
     - cells
     - flops
     - clock gates
     - macros
     - area (um2)
   * - channel
     - 2
     - 84,787
     - 30,491
     - 3,701
     - 4
     - 18,918
   * - channel
     - 3
     - 96,364
     - 33,354
     - 3,804
     - 6
     - 22,407
   * - channel
     - 4
     - 107,500
     - 36,101
     - 3,907
     - 8
     - 25,842
   * - lacework (own logic)
     - any
     - 31,714
     - 5,453
     - 126
     - 2
     - 11,299

Each lane costs about 11,400 cells and 2,800 flops, and about 73,000 cells of
the partition do not depend on the lane count. Of those, the two 243-tap
channel filters take about 30,000 even folded onto one multiplier per rail;
in transposed form they alone came to about 133,000. Four partitions and
the top therefore synthesize to 371,000 cells at ``LANES = 2``, 417,000 at 3
and 462,000 at 4.

A placed partition at four lanes (the first placement run) held 192,825
instances for 104,988 synthesized cells: 33,903 scan flops, 59,780
inverters, 26,966 buffers and 5,318 tap cells. Most of the growth is
buffering added by timing-driven placement (21.6% of the cell area).

Decision
--------

No lane count reaches 320,000 placed instances, and two lanes come nearest,
so ``LANES`` is set to 2. This is the bottom of the accepted range. One lane
would come nearer still, but its 256-sample slice lies almost wholly inside
the converters' own round-trip delay of 251.75 samples (*Lacework-ICS filter
design*), which would leave the canceller no external echo span at all.

What it costs:

- 18 SRAMs instead of the planned 34 (2 history and 2 tap memories per
  partition, 2 capture memories at the top).
- A canceller span of 512 samples (32 us) at the canceller, and an external
  echo span of about 260 samples (16.3 us) once the converters' delay is
  taken off, against the planned 64 us. This stays open in the design review.
- The partition at 84,787 synthesized cells stays well inside what the
  sign-off command fits on this machine (about 110,000 per level).

Left open: the converters' area, which drives the count far more than the
lanes do. What the placement repair adds is taken apart below.

Growth in layout
----------------

The reference build of commit 9f7c2ea (``make synth`` and the layout flow to
its final stage, at ``LANES`` = 2) places 142,751 cells in a partition for
77,754 synthesized, and 55,712 at the top for 32,155, taps and fill aside.
That build held the outlines at their frozen sizes (235.386 x 124.470 um
and 564.84 x 282.42 um) through a change to the floorplan settings that is
not part of the commit. At those sizes the partition starts at 63.00%
utilization, which is what the commit's own settings aim for.
``make cell-count``, with ``BUILD`` pointed at that build, compares each
level's ``final.v`` with its ``synth.v`` (``flow/check/cell_count.py``). It matches the cells by name,
sorts the added buffers and inverters by the net they sit on (clock
network, scan enable tree) or by the name the layout gives them (hold,
port), and counts the rest as repair. The stage DEFs date each added cell.
Its reports go to ``build/checks/size``.

.. list-table:: Synthesized against final cells, reference build of 9f7c2ea
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - kind
     - partition, synthesized
     - partition, final
     - partition, change
     - top, synthesized
     - top, final
     - top, change
   * - flops (scan flops in the final netlist)
     - 29,962
     - 29,962
     - 0
     - 5,587
     - 5,587
     - 0
   * - clock gates
     - 3,694
     - 3,694
     - 0
     - 129
     - 129
     - 0
   * - logic gates
     - 33,314
     - 34,058
     - +744
     - 18,688
     - 18,908
     - +220
   * - tie cells
     - 2
     - 198
     - +196
     - 2
     - 10
     - +8
   * - buffers from synthesis
     - 299
     - 1
     - -298
     - 4
     - 0
     - -4
   * - inverters from synthesis
     - 10,483
     - 8,885
     - -1,598
     - 7,745
     - 7,507
     - -238
   * - scan enable buffers
     - 0
     - 3,164
     - +3,164
     - 0
     - 704
     - +704
   * - clock tree buffers
     - 0
     - 795
     - +795
     - 0
     - 377
     - +377
   * - hold buffers
     - 0
     - 5,950
     - +5,950
     - 0
     - 768
     - +768
   * - port buffers
     - 0
     - 32
     - +32
     - 0
     - 83
     - +83
   * - repair buffers
     - 0
     - 17,997
     - +17,997
     - 0
     - 21,441
     - +21,441
   * - repair inverters
     - 0
     - 38,015
     - +38,015
     - 0
     - 198
     - +198
   * - placed cells
     - 77,754
     - 142,751
     - +64,997
     - 32,155
     - 55,712
     - +23,557
   * - taps
     - 0
     - 3,416
     - 
     - 0
     - 3,975
     - 
   * - fillers
     - 0
     - 113,834
     - 
     - 0
     - 701,605
     - 

Every flop is swapped for its scan twin in place, so scan adds no flops,
and the kit's one flop without a twin is barred in synthesis. Layout
removed 1,817 logic gates of the partition and rebuilt them as 2,561
(the logic row's net +744), and dropped most of the buffers that synthesis
had left. The rows by the stage that first holds the cells, partition
first:

.. code-block:: text

   channel                  6_scan_stitch  7_place_global  8_place_detail   9_cts  10_route_global  11_route_detail
   scan enable buffers               1465               0               0       0             1699                0
   clock tree buffers                   0               0               0     795                0                0
   hold buffers                         0               0               0    1845             2067             2038
   repair buffers                       0           15104            2350     415              128                0
   repair inverters                     0           31274            2901    3432              408                0

   lacework                 6_scan_stitch  7_place_global  8_place_detail   9_cts  10_route_global  11_route_detail
   scan enable buffers                249               0               0       0              455                0
   hold buffers                         0               0               0     260              223              285
   repair buffers                       0           19126            1533      43              739                0

Most of the growth comes in timing-driven global placement, whose own
electrical repair (``+18.27%`` of area in the partition's log) adds 46,378
buffers and inverters there and 19,126 buffers at the top. The scan enable tree
doubles once the global routing stage releases it for the electrical
repair, which buffers its long leaf nets for slew.

Waste
~~~~~

Two causes show cells that do no work a single cell could not do.

- Hold buffers on scan links. Of the partition's 5,950 hold buffers, about
  3,900 end on a scan input, and at the top 654 of 768. The chains are ordered by
  location, so most links join flops on different leaf clock nets:

  .. code-block:: text

     scan links, flop to flop, and the hold buffers on them:   (channel)
       across two clock nets           20063 links     3987 hold buffers
       on one clock net                 9891 links       12 hold buffers

  The routed repair, which times the functional mode alone, still adds
  1,654 of them, because the kit's scan flop has a hold check on SI with no
  condition on SE. Ordering each chain within a leaf clock net, or across
  nets whose arrivals are close, would save most of the 16,250 such buffers
  of the four partitions and the top. We have not tried it.
- Inverter pairs. The final partition holds 16,807 inverters whose one load
  is another inverter, against 134 after synthesis. Repair added 38,015
  inverters, 31,274 of them in global placement, and 9,010 of the pairs
  drive a single pin. Each pair does a buffer's work in two cells, so a
  repair with buffers in their place would drop about 16,800 placed cells a
  partition (12%), some 67,000 over the block. We have not tried it, nor
  compared the area. The top has 127 pairs.

Not counted: what each repair buffer fixes (slew, load or setup), which the
netlists do not say, the nets that the top's repair buffers stand on, and
the cells of a flow with either change.
