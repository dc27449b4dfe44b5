==========================
Strip of eight, timed flat
==========================

The Level-1 trigger ASIC carries eight eg_cluster16_asap7 instances side by
side and times them flat. ``make LEVEL=eg_cluster16_asap7 strip-timing``
builds that hierarchy from the level's hand-off package and times it in
OpenSTA. The figures below are from the closing run's clone at commit
8f759cd, on the package of that run (build/eg_cluster16_asap7/strip/report.txt);
the same run in the project's checkout on the same package bytes gave the
same numbers.

What the script assumes
=======================

scripts/strip_netlist.py writes the top module eg_strip with instances
u_strip0 to u_strip7 of the package's netlist, joined as the integration notes
require:

- halo_hi_out of instance n goes through one clk register to halo_lo_in of
  n + 1, and halo_lo_out of n + 1 through one clk register to halo_hi_in of n.
  Each register bit is a DFFHQNx1_ASAP7_75t_R followed by an INVx1_ASAP7_75t_R
  (280 registers). That flop is the block's own register before scan, so its
  clock-to-output, setup and hold are what the block's 35 / 65 % split
  assumes. It has only an inverted output, and the one positive-edge flop of
  the kit with a true output, DFFHQx4, is on the project's don't-use list, so
  the inverter restores the polarity.
- The outer halo inputs (halo_lo_in of u_strip0, halo_hi_in of u_strip7) are
  tied to 0, and the outer halo outputs have no load.
- clk, pclk, rst_n, presetn, tower_valid, tower_first, scan_en and scan_mode
  are shared by every instance, and the other ports come out once per
  instance with its index.

The chip's wires are ideal (no capacitance, 0.001 ohm), so the chip clock
reaches every instance's clk and pclk pin at the same time. The chip's
registers stand on a tree that the chip balances to the blocks' mean register
arrival: their clock pins take the late and early arrival of the block's
reference register, as measured in the flat session (the mean over the
instances), by set_clock_latency, with that register's clock-pin transition.
The budgets of the top-level ports count from the same arrival. Each instance
reads the package's SPEF with read_spef -path, and a top-level SPEF written by
scripts/strip_parasitics.py carries every instance's port nets, joined by the
chip's wires. The views' run takes the chip registers' arrival from the flat
run of the same corner and mode. The block alone is timed with the package's
stand-alone constraints of that mode and corner and its SPEF.

The script stops on what it cannot judge: a missing package file, a net
without parasitics where the block alone has them, an unconstrained endpoint
(check_setup), an unparsed line or a timer message, a session that did not
finish. Each of these bad inputs made it exit non-zero:

- a package without its slow SPEF:
  ``strip: missing /var/cache/eg_cluster/badpkg/eg_cluster_slow.spef``
- u_strip3's SPEF left out (a scratch copy of the timing script):
  ``strip: 26160 drivers or loads lack parasitics, the first u_strip3/_21393_/Y, with 1 loads``
- the strip constraints without the cand_data budgets:
  ``strip: check_setup: Warning: There are 768 unconstrained endpoints.``
- a bad line in a result file, and a file cut short:
  ``strip: unparsed line in ...`` and ``strip: ... does not end, so its session did not finish``

A crash of the timer itself was not provoked through make; the rule fails on
a non-zero status or a result without its final line.

Results
=======

Register to register inside every instance, worst slack in ps. All eight
instances read the same figures.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - setup flat
     - setup alone
     - hold flat
     - hold alone
   * - slow, func
     - 40.29
     - 40.29
     - 41.82
     - 41.82
   * - slow, shift
     - 9040.29
     - 9040.29
     - 41.82
     - 41.82
   * - fast, func
     - 482.64
     - 482.64
     - 14.51
     - 14.51
   * - fast, shift
     - 9482.64
     - 9482.64
     - 14.51
     - 14.51

Halo arcs through the chip registers, worst slack in ps, flat against the
views, for the pair 0-1 (every pair reads the same). "out" is the block into
the chip register, "in" the chip register into the next block.

.. list-table::
   :header-rows: 1

   * - Corner, arc
     - setup flat
     - setup views
     - hold flat
     - hold views
   * - slow, up out
     - 745.86
     - 745.00
     - 61.30
     - 61.55
   * - slow, up in
     - 667.26
     - 667.07
     - 142.28
     - 142.44
   * - slow, down out
     - 747.10
     - 746.28
     - 63.61
     - 63.81
   * - slow, down in
     - 681.34
     - 681.17
     - 136.93
     - 137.08
   * - fast, up out
     - 859.71
     - 859.24
     - 21.62
     - 21.75
   * - fast, up in
     - 823.57
     - 823.46
     - 58.87
     - 58.95
   * - fast, down out
     - 860.58
     - 860.12
     - 22.23
     - 22.38
   * - fast, down in
     - 831.79
     - 831.68
     - 56.31
     - 56.39

Inside a block flat equals alone to 0.01 ps at both corners in both modes,
against the limit of 1 ps. On the halo arcs the views come within 0.9 ps of
flat, against the limit of 5 ps. The shift mode's halo arcs read as the
functional ones, shifted by the longer period. The whole strip's worst hold is
the block's own (+14.5 ps at the fast corner, a scan-chain neighbour inside
an instance), and its worst setup too (+40.3 ps at the slow corner, a 4x4 sum).
Each flat session took about 2.5 to 3 minutes at four threads (198,720 cells in the blocks and 560 of the chip).

Findings
========

The first flat runs read the halo arcs 4 to 6 ps away from the views on the
16-tower package, over the limit (slow, func, up arcs: out setup +5.83, out
hold -4.42, in setup -3.26, in hold +4.19 ps). read_spef -path files each
port net of an instance under the instance's own net name, but OpenSTA looks
up the parasitics of a net under its driver's net, so every input port wire
driven from the top, clk included, was timed as ideal. The views keep those
wires. The clk port wire of the block is 6.06 fF and about 140 ohm, and it
moved the reference register by 5.0 ps late and 4.2 ps early. With that wire
taken out of the block's SPEF, the block alone gave exactly the flat figures.
scripts/strip_parasitics.py now writes a top-level SPEF per corner that
carries each instance's input port nets, joined by the chip's ideal wires, and
the same four arcs then read +0.86, -0.26, +0.19 and -0.16 ps. What remains is
on nets driven inside a block, whose loads outside the block OpenSTA counts as
lumped while it drops the block's stub of the port wire (0.09 fF on
halo_hi_out[2], 0.17 fF on cand_data[0]). The remaining +0.3 to +0.9 ps on the
output arcs was not traced further.

The chip registers' clock is modelled by set_clock_latency on their pins,
late for the maximum and early for the minimum. OpenSTA then treats each such
pin as an ideal clock pin: the latency replaces the propagated arrival, is not
derated and gets no reconvergence credit against the block's tree. On a
two-instance strip at the slow corner, clocking the chip registers at the clk
pin time instead read -93 ps of hold into the block, as the integration notes
warn. With the model kept, the top-level outputs read 36 to 38 ps tighter at
the slow corner than the block's own budgets, since the chip's setup capture
counts from the early arrival. That is the chip's on-chip variation and not a
fault of the views.

The block's reference register arrives 27.5 ps later alone than in the strip
at the slow corner (293.4 against 265.9 ps) and 10.8 ps later at the fast
corner. The stand-alone constraints put the block's port driver on clk as on
every input, while the chip's ideal clock reaches the pin directly. The delay
is common to every register of the block, so no internal slack moves, and the
chip registers take the strip's own arrival.

The hold target of +10 ps inside the block was set for a flat-timing penalty
that this run does not show (run record ASAP7 hold margin, 15 ps).

On the released 20-wide ASAP7 package the same script gave the same picture:
inside each instance flat equals alone within 0.01 ps (slow setup +41.69 against
+41.68, hold +44.00; fast hold +14.13), and the halo arcs of the views come
within 0.91 ps of flat.

Not checked: the chip's real wires and clock tree, crosstalk (coupling counts
to ground, OpenSTA's default), and any corner but slow and fast. The views' run has no internal paths, so only its port and
halo arcs are compared.

ECO 1 package
=============

``make LEVEL=eg_cluster16_asap7 ECO=eco1 strip-timing`` ran the same strip on
the hand-off package of eg_cluster16_asap7_eco1, built in the project's
checkout from the ECO layout that the closing run of release 1.3 rebuilt
with the same DEF and GDS bytes (build/eg_cluster16_asap7_eco1/strip/report.txt).
Inside each instance flat timing equals the block alone within 0.01 ps (slow
setup +38.71 ps, hold +35.66 ps; fast hold +14.09 ps), and the halo arcs of
the views come within 0.85 ps of flat (slow func, out setup +0.85, out hold
-0.17 ps), as on the released package. The worst hold of the whole strip,
+14.09 ps flat, is a released scan hop inside u_strip0, not a path of the ECO.
No difference exceeded the limits of 1.0 ps inside a block and 5.0 ps on a
halo arc.

Revision B
==========

``make LEVEL=eg_cluster16_asap7 THREADS=4 strip-timing`` on the revision B
package (checkout at 504f27d, layout final.gds 63ec630ddebe8a3b, the closing
clone's bytes) at slow and fast in both modes: inside every instance flat
equals alone to 0.00 ps (slow func setup +34.86 ps, hold +41.53 ps); halo arcs,
views against flat, within 0.89 ps; worst hold of the whole strip flat
13.92 ps, views 15.48 ps; no difference over the limits (1.0 ps inside a block,
5.0 ps on a halo arc). Flat timing took about 200 s a corner and mode.

ECO 2 (release 1.5)
===================

``make LEVEL=eg_cluster16_asap7 ECO=eco2 THREADS=4 strip-timing`` on the
checkout's eg_cluster16_asap7_eco2 package (final.gds a17e5f184d2c1a83, the
closing clone's bytes) at slow and fast in both modes: inside every instance
flat equals alone to 0.00 ps (slow func setup +34.85 ps, hold +41.86 ps); halo
arcs, views against flat, within 0.90 ps; worst hold of the whole strip flat
13.92 ps, views 15.48 ps, as on revision B; no difference over the limits
(1.0 ps inside a block, 5.0 ps on a halo arc). Flat timing took 177 to 207 s a
corner and mode. The package was made before its abstract reserved the
signal-routing layers; the strip reads netlists, parasitics and views, not the
abstract.

The 1.25 GHz grade (release 1.6)
================================

``make LEVEL=eg_cluster16_1250_asap7 THREADS=4 strip-timing`` timed the
checkout's package of the grade (final.gds f5f856a191e03703, the closing clone's
bytes) with the grade's constraint values and clk at 0.8 ns, at slow and fast
in both modes. Inside every instance flat timing equals the block alone to
0.00 ps (slow functional setup +26.97 ps, hold +35.14 ps). The halo arcs agree
with the views within 0.99 ps, and the worst arc keeps +487.1 ps of setup at
slow and +20.7 ps of hold at fast. The worst hold of the whole strip is
+13.82 ps flat and +16.41 ps with the views, and no difference exceeds the
limits (1.0 ps inside a block, 5.0 ps on a halo arc). Flat timing took 258 to
309 s a corner and mode, beside other runs. The strip's constraints now read
the level's constraint values (STRIP_VALUES): the kit's for the released
levels, the grade's own for the grade.
