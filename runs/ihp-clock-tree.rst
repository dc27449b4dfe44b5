=====================================
IHP clock tree, where the spread lies
=====================================

On eg_cluster_ihp the clk arrivals at the registers spread over 175 ps at the
slow corner (the project's layout-figure check on the final wires of the
layout of commit 421cb6d, 5 % late derate included), against the tree
builder's skew target of 150 ps. Sign-off's own extraction reads 161 ps at the
slow corner, 104 ps at typical and 67 ps at fast, and its port-register skew
is 84 ps. ASAP7 spreads over about 25 ps. Both pass sign-off (port skew 66 ps
on clk and 84 ps on pclk against limits of 300 and 400 ps). We rebuilt that
layout in a folder of its own (final.def identical) and timed every register's
clock arrival with its driver chain back to the root.

Cause
=====

The fanout limit of 8 in the kit's Liberty gives every clk register a tree of
six levels (pclk five), the same depth for all, and 1.17 ns of insertion.
About half of the clk registers and nearly all pclk registers sit behind one
of the sg13g2_slgcp_1 clock gates. A gate stage takes about 225 ps, where a
buffer stage of the free branch takes 150 to 200 ps, so the gated registers
arrive about 60 ps after the free ones.

.. list-table::
   :header-rows: 1

   * - clk, slow corner, late arrival
     - registers
     - min
     - mean
     - max
     - spread
   * - all
     - 5,167
     - 1,080 ps
     - 1,173 ps
     - 1,255 ps
     - 175 ps
   * - free branch
     - 2,499
     - 1,080 ps
     - 1,141 ps
     - 1,200 ps
     - 120 ps
   * - behind 91 clock gates
     - 2,668
     - 1,111 ps
     - 1,203 ps
     - 1,255 ps
     - 144 ps

The builder balanced the two groups to within 30 ps on its own wire estimate.
The routed clock wires came out with 10 to 16 % less capacitance and about a
third less resistance than the kit's layer values give, which sped up the
wire-heavy trunk stages by 6 to 18 ps each but left the gate stages as they
were, and the offset grew to 62 ps. Inside the free branch the scatter builds
up in the last two levels (62 and 119 ps), where buf_4 and buf_8 leaves mix.

The pclk port-register skew of 84 ps has the same cause. The earliest port
register is a free APB register (u_apb.prdata[4]), and the mean arrival is set
by the 1,024 table registers behind the 192 table clock gates, which arrive
58 ps after the free APB registers.

The root at the bottom centre plays no part. The free registers' mean
arrival is 1,140 ps in the upper slice band and 1,146 ps in the lower one, and
it moves by no more than 8 ps over the distance from the root buffer.

Tries
=====

We rebuilt from the clock tree with other tree settings, about 30 tries,
judged mostly at global route: the skew target from 0.05 to 0.2 ns, the sink
slew, cluster sizes of 4 to 7 and cluster diameters, the root buffer, the
buffer lists, the non-default rules and the clock wire layer (which left the
layout unchanged). They ended between 145 and 250 ps. Only trees of buf_16
alone came under the target.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk spread
     - port skew, clk / pclk
     - flow setup / hold
     - clock buffers
   * - as committed
     - 175 ps
     - 76 / 86 ps
     - +0.672 / +0.046 ns
     - 1,207
   * - buf_16 only
     - 131 ps
     - 53 / 39 ps
     - +0.596 / +0.058 ns
     - 1,097
   * - buf_16 only, clusters of 6
     - 196 ps
     - 118 / 46 ps
     - +0.681 / +0.052 ns
     - 1,399

Port skew in this table is our own measure (the largest deviation from the
mean among the port registers), on the flow's extraction.

Decision
========

We kept the tree as committed. The buf_16 tree narrows the free branch only
and keeps the 60 ps gate offset, it is not stable against the cluster size,
and by our estimate at typical without workload activity it nearly doubles
the clock power (10.8 to 19.2 mW), for 3.2 % more cell area and 76 ps less
setup slack in the flow. Bringing the gated registers in line would take a
change to the clock gates of the design, not a tree setting. The spread stays
listed as open in the README, with this cause. Sign-off did not run on any of
the tried trees.

Revision B
==========

eg_cluster_ihp was laid out again for revision B (run record Revision B), with
the same tree settings. The project's layout-figure check on the final wires
(``make LEVEL=eg_cluster_ihp CHECK_STAGE=final layout-figures``, checkout at
a503a2d) reads a clk spread of 176.1 ps at the slow corner (1,120 to 1,296 ps
of insertion over 5,234 registers, the 64 spare flops among them) and a pclk
spread of 116.2 ps, against the 175 ps and 150 ps target of release 1.0. The
cause is the one above: the gated registers arrive about 60 ps after the free
ones through the sg13g2_slgcp_1 stage, and no tree setting tried moved that
offset. Revision B changes no clock gate, so the spread stays open with this
cause; sign-off's clocks check passed (closing run, run record Sign-off,
section Release 1.4).
