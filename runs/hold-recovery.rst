====================================
Hold buffers and scan order, ASAP7
====================================

Release 1.1 met hold on both ASAP7 levels with a great many hold buffers. The
final netlist of eg_cluster_asap7 holds 2,754 of them in 27,551 cells (BUFx2
and BUFx4 alone): 1,989 from the placed repair, 379 from the repair on the
global routes and 386 from the routed ECO. The hold-repair record counted the
first and last only, 2,375. eg_cluster16_asap7 holds 2,715 in 24,840 cells
(2,064, 302 and 349). Each buffer costs area, and the scan output QN of a flop
drives its chain of buffers in functional mode too, so it costs power on the
workload. This record follows the recovery for release 1.2 on both ASAP7
levels. Function, RTL, constraints, the hold uncertainty of 10 ps and the
project's hold target of +10 ps stay as they were.

Measurement
===========

``make LEVEL=... scan-hops`` times every scan hop at the fast corner in shift
mode on the database that hold repair starts from, with propagated clocks and
placement parasitics, and traces the hold buffers that each later stage put on
it. We ran it on copies of the release 1.1 layouts (the closing clone of
release 1.1, database after the clock tree). A hop is classed by what its two
flops share: the same leaf net, the same clock gate behind other leaves, no
gate at all behind other leaves, or different gates (one gated and one not
among them). Unshared is the nominal clock path from the last common pin down
to both flops; the derate cost is what the 5 % early and late derates take on
it; CRPR is the reconvergence credit. Times in ps, hold buffers placed /
global route / routed ECO.

eg_cluster_asap7, release 1.1, 6,222 flop hops and 22 port hops:

.. list-table::
   :header-rows: 1

   * - Class
     - Hops
     - Worst / mean slack
     - Under 15 ps
     - Unshared
     - Derate cost
     - CRPR
     - Hold buffers
   * - same leaf
     - 3,167
     - +19.0 / +28.2
     - 0
     - 1.4
     - 0.1
     - 20.0
     - 0 / 0 / 0
   * - same gate, other leaf
     - 147
     - +13.8 / +22.6
     - 2
     - 49.0
     - 2.4
     - 16.5
     - 4 / 1 / 0
   * - both ungated, other leaf
     - 608
     - -4.7 / +19.3
     - 157
     - 99.9
     - 5.0
     - 12.1
     - 163 / 27 / 29
   * - different gates, or gated and ungated
     - 2,300
     - -5.8 / +18.4
     - 964
     - 140.4
     - 7.0
     - 8.5
     - 990 / 138 / 229
   * - scan_in or scan_out port
     - 22
     - -36.3 / +30.9
     - 11
     -
     -
     -
     - 13 / 5 / 3

eg_cluster16_asap7, release 1.1, 5,451 flop hops and 20 port hops:

.. list-table::
   :header-rows: 1

   * - Class
     - Hops
     - Worst / mean slack
     - Under 15 ps
     - Unshared
     - Derate cost
     - CRPR
     - Hold buffers
   * - same leaf
     - 2,459
     - +18.9 / +28.0
     - 0
     - 1.5
     - 0.1
     - 21.1
     - 0 / 0 / 0
   * - same gate, other leaf
     - 68
     - +14.9 / +22.1
     - 1
     - 51.3
     - 2.6
     - 17.8
     - 0 / 1 / 0
   * - both ungated, other leaf
     - 458
     - 0.0 / +20.3
     - 107
     - 103.4
     - 5.2
     - 13.1
     - 113 / 21 / 22
   * - different gates, or gated and ungated
     - 2,466
     - -3.7 / +16.3
     - 1,195
     - 154.1
     - 7.7
     - 8.3
     - 1,245 / 153 / 224
   * - scan_in or scan_out port
     - 20
     - -37.4 / +26.5
     - 10
     -
     -
     -
     - 14 / 2 / 2

Of the final hold buffers, 1,602 lay on scan hops and 1,152 elsewhere on
eg_cluster_asap7, 1,797 and 918 on eg_cluster16_asap7.

Diagnosis
=========

A hop whose two flops sit on one leaf needs no hold buffer: its worst slack
before repair is +18.7 ps or more on both levels, since the two share all but
about 1.5 ps of their clock path. The chains were stitched by location alone,
so half the hops left their leaf, and those that left their gate lost on
average 7 ps to the derates on 140 to 154 ps of unshared clock path, another
4.5 ps to the early and late slews of that path (the measurement's spread
column), and most of their reconvergence credit (20 ps down to 8 ps). The
clock arrival difference itself was small: of the 1,123 flop hops under the
margin on eg_cluster_asap7, 26 lost more to skew than to the derates. Gated
flops did not arrive later than ungated ones on average (139.0 against
138.4 ps nominal on clk), so the record's worst hop, whose capture flop sits
behind a gate, showed the unshared path and not a late gated branch.

Three further causes lay outside the chains:

- The platform bars its weakest cells with the pattern ``*xp*``, which also
  takes the kit's delay cells HB1xp67 to HB4xp67. Hold repair therefore built
  every delay from BUFx2 and BUFx4 (2,063 and 691 on eg_cluster_asap7), about
  13 ps a cell at the fast corner, where HB4xp67 gives 38 ps in the area of a
  BUFx4.
- The layout tool's hold repair pads ends that already meet the margin. On the
  routed eg_cluster_asap7 11 ends lay under 15 ps and the ECO put 458 delay
  cells, ending at +17.6 ps; the global-route repair behaves the same way.
- The tower and halo input registers need about 40 to 50 ps of hold delay
  each whatever the tree does. Their minimum input delay of 0 counts from the
  register at the mean clock arrival, and an input path gets no reconvergence
  credit, so the derates on the whole clock path, the 10 ps uncertainty and
  the library hold time fall on it. The same holds for functional register
  pairs with nothing between them behind different gates (for example the
  tower and row0 registers of the row pipeline).

Change
======

- Stitching (flow/stitch.tcl, SCAN_ORDER clock on ASAP7): the flops of one
  clock gate follow each other. Gates, and tiles of the ungated flops two
  bands of rows high, are walked by their centre in a snake of upright strips,
  two strips to a chain, and each group in location order. The chains are
  then cut at equal counts, one clock each, at most 600 flops, with the same
  scan ports and pins.
- Scan order (flow/scan_order.tcl, new stage 8_1_scan_order on the clock-tree
  database, before hold repair): each run of one gate, or of ungated flops,
  is ordered so that the flops of a leaf follow each other, leaves in the
  tree's depth-first order, so that neighbouring leaves share their parent.
  The chains are stitched again, the scan-out buffer follows the last flop,
  and buffers that fed a scan pin alone go. The stage writes the chain list and
  the full order (scan_order.txt); the finishing stage checks every routed
  chain against it, and the hand-off's scan description lists every register.
- Hold repair alone may use HB1xp67 to HB4xp67 (HOLD_CELLS); the bar stays for
  every other step.
- Hold repair mends only the ends under its margin (the option is in tools/).

The margins stay at 15 ps for the placed and routed repairs. IHP keeps its
location order and its repair: it holds 232 hold buffers in 31,569 cells
(0.7 %), and its synthesized and final netlists and final DEF came out
byte-identical to release 1.1's.

After the change, the same measurement on the database of stage 8_1 reads:

.. list-table::
   :header-rows: 1

   * - Class
     - eg_cluster_asap7 hops, under 15 ps
     - eg_cluster16_asap7 hops, under 15 ps
   * - same leaf
     - 5,608, 0
     - 4,773, 0
   * - same gate, other leaf
     - 90, 0
     - 146, 0
   * - both ungated, other leaf
     - 174, 24
     - 201, 27
   * - different gates, or gated and ungated
     - 350, 65
     - 331, 68
   * - hold buffers on hops / elsewhere, final
     - 114 / 525
     - 121 / 501

On eg_cluster_asap7 the 639 final hold buffers are 382 HB1xp67, 11 HB2xp67,
40 HB3xp67, 195 HB4xp67 and 11 buffers. Traced to their ends, 231 serve the
tower inputs, 30 the halo inputs, about 230 functional register pairs, 99
scan hops between flops and 11 the scan inputs.

The project's checks passed on both final layouts in the same runs: scan
shift through all 11 and 10 chains at their lengths (eight of 574 and one of
571 on clk, two of 535 on pclk; seven of 549, one of 548 and two of 535), the
four-state check with 11 candidates, the slice report (3,428 and 2,784
registers, none outside its slice), SLVT 0 %, and the layout figures (clk
insertion 253 to 281 ps and 278 to 300 ps at the slow corner).

Before and after
================

Sign-off figures of the release 1.1 closing run against those of
``make LEVEL=... SIGNOFF_FLAGS=--record signoff-level`` on commit 801d3d9 in
the project's checkout; both runs passed. Hold buffers and hop lengths are the
measurement's (runs named above); the hop length sums the Manhattan distance
between the origins of consecutive flops of every chain in the final DEF.
Power is sign-off's on the testbench workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster_asap7 1.1
     - 1.2
     - eg_cluster16_asap7 1.1
     - 1.2
   * - hold buffers, placed / global route / routed ECO
     - 1,989 / 379 / 386
     - 516 / 86 / 37
     - 2,064 / 302 / 349
     - 559 / 41 / 22
   * - hold buffers, total and share of release 1.1
     - 2,754
     - 639, 23.2 %
     - 2,715
     - 622, 22.9 %
   * - hold buffer area
     - 220.9 um2
     - 47.4 um2
     - 216.7 um2
     - 43.9 um2
   * - placed cells
     - 27,551
     - 25,290
     - 24,840
     - 22,884
   * - cell area
     - 4,485.3 um2
     - 4,299.0 um2
     - 3,981.4 um2
     - 3,826.8 um2
   * - utilization of the core
     - 65.5 %
     - 62.8 %
     - 65.8 %
     - 63.3 %
   * - wire length
     - 152,669 um
     - 157,081 um
     - 135,076 um
     - 142,036 um
   * - scan hop length
     - 9,049 um
     - 15,798 um
     - 8,206 um
     - 17,763 um
   * - hold, slow / typical / fast, func and shift
     - +44.0 / +26.9 / +14.1 ps
     - +37.2 / +24.0 / +13.7 ps
     - +41.8 / +25.9 / +14.5 ps
     - +35.2 / +22.9 / +14.1 ps
   * - setup at the slow corner, func
     - +41.7 ps
     - +68.9 ps
     - +40.3 ps
     - +38.7 ps
   * - power on the workload
     - 8.977 mW
     - 8.542 mW
     - 7.363 mW
     - 7.311 mW
   * - clock network
     - 2.727 mW
     - 2.526 mW
     - 2.250 mW
     - 2.386 mW
   * - registers
     - 5.203 mW
     - 5.210 mW
     - 4.245 mW
     - 4.256 mW
   * - combinational
     - 1.047 mW
     - 0.806 mW
     - 0.868 mW
     - 0.669 mW
   * - leakage
     - 6.1 uW
     - 6.4 uW
     - 5.6 uW
     - 5.4 uW

The combinational power, where the hold buffers count, falls by a quarter on
both levels. The clock network's power moves with the tree, which is built
anew on each layout: 0.20 mW less on eg_cluster_asap7 and 0.14 mW more on
eg_cluster16_asap7, so the 16-tower level gains only 0.05 mW in all. The
chains grew longer, since a gate's run now jumps between the gate groups and
leaves instead of sweeping a strip: 6.7 and 9.6 mm more scan hop length, and
2.9 % and 5.2 % more wire. Hold at the fast corner, the binding corner, gave up
0.4 ps on both levels and stays above the +10 ps target.

What limits the count
=====================

The aim was at most a quarter of release 1.1's hold buffers. Against the
2,754 and 2,715 in the release 1.1 layouts both levels reach it (23.2 % and
22.9 %). Against the 2,375 that the hold-repair record gave for
eg_cluster_asap7, 639 is 26.9 %. What is left is mostly not on the chains: the
tower and halo inputs need a delay cell or two each (about 260 cells), and
about 230 serve functional register pairs behind different gates. Only a
change of the input budgets or of the RTL's gating would take these, and
neither belongs in this job. On the chains, about 90 hops between leaves or
gates on each level still take a buffer (114 and 121 buffers in all), where a
chain must cross from one gate's run to the next.

Tried and dropped
=================

Each on eg_cluster_asap7, rebuilt from the clock tree in a scratch folder:

- Before the repair mended only the ends under its margin, a placed margin of
  20 or 25 ps put 1,266 or 3,427 hold buffers in the placed repair, and a
  placed margin of 8 or 0 ps with 15 ps on the global routes gave 1,250 or
  1,301 in all against 1,295 at 15 ps. The margin was not the cause.
- With the delay cells and the repair option, walking each run by nearest
  neighbour across leaves cut the scan hop length to 12,388 um but took 701
  hold buffers; keeping the leaves in tree order and walking each leaf by
  nearest neighbour gave 12,638 um and 670 hold buffers (660 and 13,720 um on
  eg_cluster16_asap7). We kept the tree order with each leaf in stitched order,
  which needs the fewest hold buffers, and list the longer chains as open.

Further power for the RTL
=========================

The sign-off power table of this run, joined with the flops' clock gates from
the measurement, gives 3.49 mW of eg_cluster_asap7's 8.54 mW to the 2,535
flops that have no clock gate. Most of that is the isolation sums (1,351
flops, 1.80 mW) and the selector (654 flops, 0.92 mW), which are clocked every
cycle whether or not the row carries valid data. A clock gate on the row's valid,
as the row pipeline and window sums have, could take the share of that power
spent in cycles without valid rows; we have not estimated that share, since
the power table does not split a flop's clock pin from its data. This is left
for a later job with an RTL change.

Not run
=======

The measurement was not run at the typical or slow corner, nor on the routed
parasitics. Sign-off ran once on each new layout in the project's checkout;
the closing run on a clean clone is in runs/signoff.rst. The tried variants
were judged on the flow's figures and the measurement alone, without sign-off.
