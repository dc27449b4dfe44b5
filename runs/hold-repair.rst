==========================
ASAP7 hold margin, 15 ps
==========================

The signed-off layout of commit 421cb6d met hold on eg_cluster_asap7 by only
+6.1 ps at the fast corner, in both modes. The block is timed flat at the top
of the collider ASIC with eight copies. We expected hold inside a block to read
a few picoseconds worse there than alone, and set ourselves at least +10 ps at
every corner and in both modes, with the 10 ps hold uncertainty kept and the
constraints unchanged. That expectation was not measured in this project when
the target was set. This record once gave it as 4 to 6 ps, which no run here
had shown.

The strip timing of the 16-tower level later measured it (run record Strip of
eight, timed flat): with eight instances and their own SPEF, timed flat in
OpenSTA at the slow and fast corners in both modes, the worst hold and setup
inside every instance equal the block's alone to 0.01 ps. Flat timing costs
this block nothing inside it, so the +10 ps target is a margin of our own,
kept from release 1.0, and not a figure that flat timing asks for.

Worst endpoints
===============

We sorted the worst 100 hold endpoints of each mode at the fast corner
(sign-off's per-endpoint slacks of that run) by class. All 100 were scan-chain
neighbours, a QN pin wired straight to the next flop's SI, in both modes,
because the SI timing check stands in functional mode too::

   u_row_pipeline.g_col[6].g_core.delayed[9]/QN -> u_window_sum.g_col[6].window_new[8]/SI
   clock arrival, launch (early)   0.1168 ns
   clock arrival, capture (late)   0.1413 ns   (behind the column's window clock gate)
   clock-to-QN                     0.0371 ns
   uncertainty +0.0100, reconvergence -0.0102, library hold +0.0068
   slack                           +0.0061 ns

No input port, clock-gate enable or slice-local pair was among them. The
clock is not the cause: over the 77 scan endpoints below 10 ps the mean
arrival difference between capture and launch flop was 3.3 ps (1.0 ps over
the 488 below 15 ps), and only one pair differed by more than 10 ps. What is
left after a bare clock-to-QN hop is eaten by the uncertainty and by the 5 %
derates on the part of the clock path that the two flops don't share. Moving
the pairs or reordering the chains would not add delay to such a hop, so we
fixed the class at the repair margin.

That conclusion was wrong, and release 1.2 superseded it (run record Hold
buffers and scan order, ASAP7). Reordering adds no delay, but it shrinks the
clock path that the two flops don't share, and with it the derates that the
hop must cover. A hop between two flops of one leaf shares all but about
1.5 ps of its clock path and met hold by +18.7 ps or more before any repair;
stitching the chains by clock gate and then by leaf left about 90 hops a level
that need a buffer. The counts below also leave out the 379 hold buffers that
the repair on the global routes put in: the layout of 90b8a76 held 2,754.

Fix
===

The repair stage now repairs hold to 15 ps (HOLD_MARGIN, formerly 5 ps) at
both corners, in the functional and then in the shift constraints, and the ECO
stage repairs hold again on the extracted wires of the routed layout up to its
own margin (ECO_HOLD_MARGIN, 15 ps on ASAP7; 0 on IHP, which keeps its former
behaviour). The placed repair alone left +13.4 ps in the flow's report and
+12.0 ps at sign-off; the routed round took the flow's figure to +15.2 ps.

Before and after
================

Sign-off figures: before, the whole run on the layout of commit 421cb6d;
after, ``signoff run --only slack,electrical,clocks`` on the layout of commit
90b8a76. Cell counts leave out taps and fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - 421cb6d
     - 90b8a76
   * - hold, func, slow / typical / fast
     - +28.4 / +15.4 / +6.1 ps
     - +44.0 / +26.9 / +14.1 ps
   * - hold, shift, fast
     - +6.1 ps
     - +14.1 ps
   * - setup, func, slow / typical / fast
     - +38.8 / +178.9 / +218.3 ps
     - +41.7 / +177.2 / +214.7 ps
   * - hold buffers, placed repair + routed ECO
     - 1,267 + 0
     - 1,989 + 386
   * - cells
     - 26,363
     - 27,551
   * - cell area (flow report)
     - 4,390.9 um2
     - 4,485.3 um2
   * - utilization of the core (flow report)
     - 63.8 %
     - 65.2 %

After the repair the worst 100 endpoints at the fast corner are 98 scan
neighbours (worst +14.1 ps) and two register pairs, the clk reset
synchronizer's two stages and a row register (+16.4 and +16.5 ps). The
electrical and clocks checks passed on the new layout. The rest of sign-off
and the project's checks ran in the closing run (runs/signoff.rst).
