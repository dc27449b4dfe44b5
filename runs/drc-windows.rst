====================
DRC windows on ASAP7
====================

The ASAP7 DRC deck cuts the die into 91 windows of about 10 um (13 columns by
7 rows of 9.263 x 8.601 um) and each sign-off run checks 36 of them, drawn by
the run's seed. The report gives only the count. scripts/drc_windows.py
names the window of each clip that a run leaves in its drc folder, from the
median centre of the clip's shapes, checks that every run read the same DEF
and GDS, and fails while any window was never checked or any run found a
marker.

On the layout of commit 421cb6d the default draw and seeds 1 to 3 together
had checked 76 windows. The script named the 15 left, and failed
(runs/project-checks.rst).

Closing run
===========

On the final layout of the closing sign-off run (clean clone of commit
f5062cc), the run's own draw and ``make KIT=asap7 drc-draws`` for seeds 1 to
27, each ``signoff run --only drc --seed N`` in a folder of its own, covered
every window. Each draw passed with no marker outside the classes that stock
blocks break too.

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows checked together
   * - the closing run's own draw
     - 36
   * - and seeds 1 to 3
     - 76
   * - and seeds 4 to 6
     - 85
   * - and seeds 7 to 12
     - 88
   * - and seeds 13 to 24
     - 89
   * - and seeds 25 to 27
     - 91 of 91

The draws favour some windows (column 0, row 2 comes up in most), so the last
few windows along the top edge took many seeds: 1,6 in seed 13, 0,6 in seed
25 and 12,6 in seed 27 (column, row from the lower left). ``make drc-windows`` ended::

   windows as column,row from the lower left; never checked: none
   drc_windows: every window checked, no markers

The GDS file differs from one rebuild to the next in its time stamps although
the DEF is the same, so draws on an earlier build of the same layout could not
be counted here and were run again on this run's GDS.

The 16-tower level
==================

eg_cluster16_asap7's die has 72 windows (12 columns by 6 rows). Its sign-off
run's own draw and seeds 1 to 6 covered all 72 with no marker, and seeds 7 to
20, run before the union was read, added none. ``make LEVEL=eg_cluster16_asap7
drc-windows`` in the closing run's clone, with the clone's own draw and the
six seed runs of the project's checkout, ended::

   layout build/eg_cluster16_asap7/flow/final.gds 0152f71db2cc67a4
   windows as column,row from the lower left; never checked: none
   drc_windows: every window checked, no markers

Since the GDS merge writes no time stamps, the clone's GDS has the same bytes
as the checkout's, which the script checks for every run it reads.

The GDS of eg_cluster_asap7 in the release 1.1 closing run differs in its
bytes from the one above (no time stamps), and a KLayout layout comparison
found its geometry identical to it, so the 91-window union above holds for it.

Release 1.2
===========

The release 1.2 layouts of both ASAP7 levels are new, so their windows were
drawn again on the GDS of the checkout's sign-off runs, which the closing
clone rebuilt byte for byte (run record Whole sign-off on both levels,
section Release 1.2 closing run). The draws depend on the layout as well as on
the seed: the run's own draw on eg_cluster_asap7 differs from release 1.1's in
one window.

On eg_cluster_asap7 the run's draw and seeds 1 to 20, 25 and 27 covered all
91 windows with no marker (union 36 after the run's draw, 85 after seed 6, 89
after seed 13, 90 after seed 25, 91 after seed 27). ``make drc-windows`` with
those draws ended::

   layout build/eg_cluster_asap7/flow/final.gds d9bad00d24efd183
   windows as column,row from the lower left; never checked: none
   drc_windows: every window checked, no markers

On eg_cluster16_asap7 the run's draw and seeds 1 to 15, 17 to 19 and 21 to 23
checked 71 of the 72 windows with no marker, and ``make drc-windows`` ended::

   layout build/eg_cluster16_asap7/flow/final.gds cc1cdcca7f1f0c17
   windows as column,row from the lower left; never checked: 0,0
   drc_windows: 1 of 72 windows never checked

The lower-left window 0,0, which seed draws covered on the release 1.1
layout, came up in none of these 22 draws, and the remaining draws were
stopped for time. That window is unchecked on this layout and stays open.

The lower-left window, release 1.2
----------------------------------

Further draws on the same eg_cluster16_asap7 GDS, rebuilt from the release 1.2
scripts with the same bytes (final.def cc5811e487e564d7, final.gds
cc1cdcca7f1f0c17), ran seeds 21 to 24 one after the other until window 0,0
came up. Each passed with 0 markers, and seed 24 checked window 0,0::

   seed24: drc pass, 0 markers, 36 windows, 5 new, union 66 of 72: 0,0 0,1 1,1 ...

With the 71 windows of the draws above, all 72 windows of the release 1.2
layout of eg_cluster16_asap7 are now checked with no marker, and the item is
closed.

ECO 1 layouts
=============

The ECO levels of both ASAP7 levels have new GDS files, so their windows were
drawn again on the checkout's ECO GDS, which the closing run's clone rebuilt
with the same bytes (eg_cluster_asap7_eco1: final.def 1164d4294f0b4754,
final.gds 5d300b3a661cfb20). drc_windows.py now leaves the frozen check's
start.def out of the layouts that it compares, since an ECO's whole run reads
it beside the GDS.

Every draw passed with 0 markers. On eg_cluster_asap7_eco1 the checkout's
whole sign-off run and seeds 1 to 20, 22, 25 and 27 covered all 91 windows
(union 36 after the run's draw, 56 after seed 1, 86 after seed 16, 89 after
seed 25, 90 after seed 27, 91 with seed 6; the top corners 0,6 and 12,6 came
only with seeds 25 and 27, as on the release 1.2 layout)::

   layout build/eg_cluster_asap7_eco1/flow/final.gds 5d300b3a661cfb20
   windows as column,row from the lower left; never checked: none
   drc_windows: every window checked, no markers

On eg_cluster16_asap7_eco1 the checkout's whole run and seeds 1 to 16, 18 and
24 covered all 72 windows (window 0,0 again only with seed 24)::

   layout build/eg_cluster16_asap7_eco1/flow/final.gds 095b9bc3cc6ab8de
   windows as column,row from the lower left; never checked: none
   drc_windows: every window checked, no markers

The closing run's own draws on the same GDS bytes passed with 0 markers too.

Revision B (release 1.4)
========================

On the revision B GDS (final.gds ba42d4069d47bfcd on eg_cluster_asap7 and
63ec630ddebe8a3b on eg_cluster16_asap7, the same bytes in the checkout and in
the closing clone of a503a2d), the closing run's own draw (default, in the
clone) and the checkout's further draws (``make LEVEL=... drc-draws`` with the
seeds below, at THREADS=3) all passed with 0 markers.

- eg_cluster16_asap7: the run's draw and seeds 1 to 6, 18 and 24 checked all
  72 windows; ``drc_windows: every window checked, no markers``.
- eg_cluster_asap7: the run's draw and seeds 1 to 9, 22, 25 and 27 checked 89
  of the 91 windows; 1,6 and 11,6 (top row) were drawn by none of them. Seeds
  10 to 20 had not run when this was written; the two windows stay open until
  a draw checks them.

  Seeds 10, 13 and 16, drawn later on the same GDS bytes, checked 11,6 (seed
  10) and 1,6; with them the run's draw and seeds 1 to 10, 13, 16, 22, 25 and
  27 cover all 91 windows with 0 markers
  (``drc_windows: every window checked, no markers``).

ECO 2 (release 1.5)
===================

A metal-only ECO changes the layout only where its nets run, so on the ASAP7
ECO levels every window that a changed net's wiring crosses must be drawn.
``drc_windows.py --nets build/LEVEL_eco2/flow/eco2_nets.txt`` lists those
windows from the final DEF (each wire segment's box, taken whole) and fails
while one of them is unchecked; ``--start`` leaves the frozen start, revision
B's final.def, out of the layouts that the draws must share. The draws ran in
the checkout on the ECO GDS, which the closing clone rebuilt with the same
bytes, with ``make LEVEL=... ECO=eco2 THREADS=3 drc-draws``; every draw passed
with 0 markers.

- eg_cluster_asap7_eco2 (final.gds ddc43124d689370c): the changed nets cross
  windows 3,0 3,1 3,2 4,0 4,1 4,2 5,0 5,1 5,2. The checkout's whole sign-off
  run (try1) and seeds 2 to 7 checked all nine. Seed 1 had read a layout of
  the checkout that the finishing stage rewrote while it ran, and is left out.
- eg_cluster16_asap7_eco2 (final.gds a17e5f184d2c1a83): the changed nets
  cross 2,0 3,0 3,1 3,2 4,1 5,0 5,1, which seeds 1 to 4 checked.

eg_cluster_ihp_eco2 is checked on the whole die by each run.

The 1.25 GHz grade (release 1.6)
================================

eg_cluster16_1250_asap7's die (118.26 x 59.13 um) has 72 windows, 12 columns
by 6 rows of 9.855 um. The draws ran in the checkout with ``make
LEVEL=eg_cluster16_1250_asap7 THREADS=3 DRC_SEEDS=... drc-draws``, on a final
layout with the same bytes as the closing run's clone (final.def
4e5d6aea041db82c, final.gds f5f856a191e03703); scripts/drc_windows.py checks
that every run read those bytes. Every draw passed with 0 markers.

Before the closing run, the checkout's whole run and seeds 1 to 27 had
checked 71 of the 72 windows, all but the lower-left 0,0. Those runs'
folders were lost when the machine was shut down, so they are not counted
here. The union below is of the release 1.6 closing run's own draw (in the
clone) and seeds 28 to 39, drawn again on a rebuild of the same layout:

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows checked together
   * - the closing run's own draw
     - 36
   * - and seeds 28 to 30
     - 68
   * - and seeds 31 to 33
     - 70
   * - and seeds 34 to 36
     - 71
   * - and seed 37
     - 72 of 72

Window 0,0 came up only with seed 37 (and not in seeds 38 and 39, drawn beside
it). The script ended::

   layout build/eg_cluster16_1250_asap7/flow/final.def 4e5d6aea041db82c
   layout build/eg_cluster16_1250_asap7/flow/final.gds f5f856a191e03703
   windows as column,row from the lower left; never checked: none
   drc_windows: every window checked, no markers

Revision C (release 1.7)
========================

The draws ran in the checkout with ``make LEVEL=... DRC_SEEDS=... drc-draws``
on final layouts with the bytes of the release 1.7 closing run's (GDS
2b097a8fe5107ec5, 90bb108fd045fe19 and 198f7c1c51ea7b39), together with the
checkout's own whole sign-off run of each layout. Every draw passed with 0
markers outside the classes that stock blocks break too, and
scripts/drc_windows.py ended on each level::

   windows as column,row from the lower left; never checked: none
   drc_windows: every window checked, no markers

.. list-table::
   :header-rows: 1

   * - level
     - draws that checked every window
   * - eg_cluster_asap7 (91 windows)
     - the whole run and seeds 1 to 13 and 15 to 27; the top corners 0,6 and 12,6 came last, after seed 24
   * - eg_cluster16_asap7 (72 windows)
     - the whole run, seeds 1 to 7 and 24; the lower-left 0,0 came only with seed 24
   * - eg_cluster16_1250_asap7 (72 windows)
     - the whole run and seeds 1 to 5
