==================================
Placement on both kits, NUM_ETA 20
==================================

We ran the flow through detailed placement on a clean checkout of commit
f26e5d1, both kits side by side with four threads each (``make ci``). The
timing is the slow corner with scan flops, clock gates, 5 % derates and the
setup uncertainty in, clocks still ideal. Each kit took under half a minute
from netlist to detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster_asap7
     - eg_cluster_ihp
   * - synthesized cells
     - 22,397
     - 26,602
   * - placed cells (taps left out)
     - 23,491
     - 29,513
   * - cell area
     - 4,073 um2
     - 622,891 um2
   * - die
     - 120.42 x 60.21 um
     - 1466.88 x 733.32 um
   * - utilization
     - 58.0 % after the scan swap, 59.2 % placed
     - 58.0 %, 59.8 %
   * - setup WNS, clk
     - +17.8 ps
     - +0.56 ns
   * - setup TNS
     - 0
     - 0
   * - hold WNS, ideal clocks
     - -8.7 ps
     - +0.20 ns
   * - scan chains
     - 9 on clk (574 flops, one of 571), 2 on pclk (535)
     - the same
   * - LVT share of placed cells
     - 2,750 of 23,491 (no SLVT)
     - 

The worst clk path on ASAP7 is the 4x4 sum at stage 5::

   Startpoint: u_iso_sum.g_col[15].column[0]$_DFF_P_
   Endpoint: u_iso_sum.g_col[15].g_core.square[12]$_DFF_P_
     116.663  116.663 ^ u_iso_sum.g_col[15].column[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      ... a ripple chain of thirteen full adders (FAx1) ...
     901.599   data arrival time
     919.435   data required time
      17.84    slack (MET)

On IHP the worst clk path is the threshold read at stage 12, from the
calibrated energy through t_bin and the 32:1 table multiplexer, with 0.56 ns
to spare, followed by the 4x4 sums (0.68 ns).

Long paths
==========

Both kits meet setup at placement, so no RTL change was made for a long path
in this run. The 4x4 sum on ASAP7 has the least margin (1.8 % of the period)
and is the first candidate for a change if the clock tree and the routed wires
take it negative. The hold figure on ASAP7 comes from the tower input ports,
whose minimum input delay is 0, and is left to hold repair after the clock
tree.

The placed netlist with the scan chains stitched was proved equal to the RTL
on both kits (scan_en and scan_mode held at 0, the scan outputs removed), and
the early sign-off run passed lock, sdc, constrained, exceptions and the tap
rule on both placed layouts.

Not run here: the clock tree, routing, extraction and the full sign-off.

.. image:: eg_cluster_asap7_placed.png

.. image:: eg_cluster_ihp_placed.png
