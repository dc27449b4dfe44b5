=========================
Hand-off views per corner
=========================

The hand-off views of commit 421cb6d were written from the finishing stage's
final.spef, one extraction for all three corners. That file is the router's
own extraction and leaves out the cut resistances. On IHP it has a quarter of
sign-off's signal resistance and no corner scale, and on ASAP7 11 % more
capacitance. Timed against sign-off's port slacks, the views were off by up
to 221 ps on IHP and 25 ps on ASAP7 at the slow corner.

Fix
===

The flow now extracts final.def as sign-off does, with the kit's cut
resistances, and writes one SPEF per corner. ASAP7 has one rule set, so its
three files are equal. IHP's slow and fast files carry the nominal extraction
with a capacitance unit of 1.12 pF and 0.88 pF. On the layouts of commit
421cb6d the six files equalled sign-off's own but for the date line. Each
view is written from its own corner's file, in a session with only that
corner loaded, from constraints without port drivers, which a plain switch in
the shared constraints now turns off.

Against sign-off
================

Sign-off counts a port's budget from the reference register's late arrival in
setup checks and from its early arrival in hold checks. make handoff-compare
times each view in OpenSTA with the block's clocks, uncertainty, derates,
drivers and loads and with the budgets counted from the clk port, moves the
slack by that register's arrival, and compares it with sign-off's worst slack
of the same port. Counted from the mean arrival instead, the views read 20 ps
(ASAP7) and 59 ps (IHP) off at the slow corner, which is late minus mean.

Layouts of commit f5062cc, against sign-off runs of the same layouts (slack
in ps on ASAP7 and ns on IHP):

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - ASAP7 sign-off / view
     - IHP sign-off / view
   * - tower_data setup
     - slow
     - 277.8 / 278.3 (tower_data[184])
     - 2.295 / 2.303 (tower_data[182])
   * - halo_hi_in setup
     - slow
     - 109.6 / 110.1 (halo_hi_in[2])
     - 1.107 / 1.115 (halo_hi_in[11])
   * - halo_hi_out clock to output
     - slow
     - 104.6 / 103.7 (halo_hi_out[19])
     - 1.030 / 1.019 (halo_hi_out[5])
   * - cand_data clock to output
     - slow
     - 306.1 / 305.1 (cand_data[41])
     - 1.797 / 1.785 (cand_data[64])
   * - fastest cand_data, hold
     - fast
     - 50.1 / 50.5 (cand_data[89])
     - 0.119 / 0.125 (cand_data[81])
   * - fastest halo_*_out, hold
     - fast
     - 60.3 / 60.6 (halo_lo_out[15])
     - 0.176 / 0.182 (halo_hi_out[15])

Over every tower_data, halo and cand_data port at all three corners the
largest difference is 1.2 ps on ASAP7 (cand_data[47], setup, slow) and 11 ps
on IHP, within the limits of 5 ps and 30 ps. The views of commit 421cb6d,
timed the same way, were off by up to 25.0 ps and 221 ps.

The views' arcs include the block's clock tree and are not derated, and
OpenSTA counts the tree only on a propagated clock. The integration notes say
what that means for the chip.

Stand-alone constraints
=======================

Each mode's constraints are handed off as one file, the project's files
inlined in order, with each clock's reference register written out as
-reference_pin. That register is the one nearest the mean arrival at the
three corners together. make handoff-check reads the files in plain OpenSTA
in a scratch copy of the package, with sign-off's folder hidden by an empty
mount. They read with no warning, and their worst setup and hold per clock
equal those of the project's constraints on the same netlist and SPEF within
0.5 ps on ASAP7 and 1.4 ps on IHP at every corner in both modes. A few lines
(ns)::

   timing: func  slow    clk  setup package   0.0417 ns, project   0.0417 ns, difference +0.0000
   timing: func  slow    clk  hold  package   0.0440 ns, project   0.0440 ns, difference +0.0000
   timing: func  typical clk  setup package   1.3878 ns, project   1.3891 ns, difference -0.0013
   timing: func  fast    clk  hold  package   0.0426 ns, project   0.0417 ns, difference +0.0009

(the first two ASAP7, the last two IHP). The hand-off files pick one register
for all corners where the project's constraints pick one per corner, so at
IHP's fast corner the hand-off file reads clk hold 0.9 ps more optimistic.

Package of the release commit
=============================

In the clean clone of the closing run (commit f5062cc), ``make KIT=asap7
handoff``, ``handoff-check`` and ``handoff-compare``, and the same for IHP,
passed, the comparison against that run's own sign-off reports giving the
figures above. The ASAP7 check printed::

   manifest: 13 files, SHA-256 checked; release f5062cca0d274a55ffb1e399e0c6d269f0c26d7d, tree dirty: 0 changed and 2 untracked files
   hidden: /opt/signoff/sdc.tcl is not readable in the sessions below
   sdc: eg_cluster_func.sdc names no other file
   load: LEF macro eg_cluster, class BLOCK, 120.420 x 60.210 um, 487 pins
   load: Liberty eg_cluster_slow.lib, cell eg_cluster_slow/eg_cluster, 497 pins
   load: linked eg_cluster_top, 1 instance, 485 ports
   pins: 485 signal pins (80 on M4, 405 on M5), 485 netlist ports, 3 Liberty views
   pins: supply pins VDD POWER on M9, 14 shapes, VSS GROUND on M9, 15 shapes
   handoff-check: pass

and the IHP one ``485 signal pins (405 on Metal2, 80 on Metal3)`` and
``supply pins VDD POWER on TopMetal1, 19 shapes, VSS GROUND on TopMetal1, 20
shapes``. The two untracked files were the Python caches that the model tests
leave in the clone. The 497 Liberty pins are the 485 pins and 12 buses.

Constraints per corner
======================

On the 16-tower layout the single register for all corners was up to 2.9 ps
off the slow-corner mean, and the package check failed (pclk hold 2.9 ps more
optimistic than the project's constraints at the slow corner). Since then each
mode has one file per corner, whose reference registers are found with that
corner alone loaded, as sign-off finds them. In the release 1.1 closing run's
clone, the package check of every level read no difference above 0.00005 ns
between the package's files and the project's constraints, at any corner or
mode, and the views agreed with sign-off's port slacks within 1.2 ps
(eg_cluster_asap7), 11 ps (eg_cluster_ihp) and 1.9 ps (eg_cluster16_asap7).

Not checked
===========

The views in a chip netlist at the top, and the GDS against the LEF, were not
checked. handoff-compare needs a sign-off run of the same layout. Revision B
below adds the GDS against the LEF.

Revision B
==========

The packages of the three levels were rebuilt from the layouts of commit
5c6fce2 with ``make LEVEL=X handoff`` and read back with ``make LEVEL=X
handoff-check``. Both passed on every level (290 s, 218 s and 275 s to build,
523 s, 399 s and 488 s to check, on eg_cluster_asap7, eg_cluster_ihp and
eg_cluster16_asap7). The check now also reads back the reset exceptions and
compares the abstract with the GDS. handoff-compare was not run, because no
sign-off run of these layouts exists yet.

Reset exceptions
----------------

The project's constraints bound rst_n and presetn by one period of their own
clock to the register data pins, clock latency ignored, and take both out of
hold. We looked for these four exceptions in every constraint file of the
package. None lacked them, so no constraint file was changed:

- the views' constraints read the project's shared file, so the view sessions
  have all four. Their timing report (``flow/views/slow.log``) times the rst_n
  bound as a path group of its own.
- the stand-alone files per mode and corner inline the shared file, so each
  holds the four lines with their reasons.
- this record named neither reset before.

The Liberty views are another matter. The view writer warns that it leaves out
exceptions with -to (``flow/views/slow.log``), and the two max delays have one.
By hand, on eg_cluster_asap7 at the slow corner, we wrote the view again three
more times. The first restated both bounds from the port alone, with the -to
forms removed. The second took rst_n's bound to 500 ps without
-ignore_clock_latency. The third put a setup false path on rst_n. The first
two left rst_n's arc unchanged (first entry -195.07 ps), and the third removed
it. So the writer keeps false paths and drops every max delay. Each view holds
a reset as a plain setup arc of its synchronizer's first stage against its
clock, with the block's clock tree in it, and the hold false paths show as the
missing hold arc. Liberty has no way to carry the one-period bound, which the
chip must therefore set itself, as the integration notes say.

That arc reads far more optimistic than the block's own bound from its pin.
Read in plain OpenSTA on the package's netlist, SPEF and
``eg_cluster_func_slow.sdc`` at the slow corner, with no port driver and the
reset's input delay at 0 from an ideal clock edge, the bound needs the wire and
buffer to the first stage plus its setup time. The view's arc has the stage's
clock arrival taken off that. A chip that puts the one-period bound, clock
latency ignored, on the instance's reset pin therefore passes by about the
difference below. Most of it is the block's clock tree.

.. list-table::
   :header-rows: 1

   * - Level, slow corner
     - rst_n: bound needs / view arc
     - presetn: bound needs / view arc
   * - eg_cluster_asap7
     - 40.0 / -195.1 ps
     - 48.5 / -117.7 ps
   * - eg_cluster_ihp
     - 0.370 / -0.626 ns
     - 0.837 / 0.068 ns
   * - eg_cluster16_asap7
     - 40.2 / -137.9 ps
     - 41.7 / -134.5 ps

make handoff-check now reads each of the six stand-alone files, and the
project's constraints of both modes, in plain OpenSTA (the package's hidden
from sign-off's folder, as in the timing comparison). It writes them out again
with write_sdc, and requires for each reset a max delay of one period of its
clock with -ignore_clock_latency and a hold false path, equal to the
project's. In functional mode each reset must end only at register data pins
under its max delay and have no hold path. Each view must hold one setup arc
against the reset's clock and no hold arc. On every level, mode and corner the
exceptions equalled the project's. In functional mode each reset ended only at
the first stage of its own synchronizer. The ASAP7 check printed for example::

   resets: eg_cluster_func_slow.sdc rst_n: set_false_path -hold; set_max_delay -ignore_clock_latency to 18922 targets 1000
   resets: eg_cluster_func_slow.sdc rst_n ends at u_control.u_clk_reset_sync.u_sync.stage0$_DFF_P_/D (clk), max delay slack 0.1511 ns
   resets: eg_cluster_shift_slow.sdc presetn: set_false_path -hold; set_max_delay -ignore_clock_latency to 18922 targets 10000
   resets: eg_cluster_slow.lib rst_n: setup_rising to clk, first entry -195.07

On a copy of the eg_cluster_asap7 package whose ``eg_cluster_func_slow.sdc``
lost the rst_n hold false path (manifest digest renewed), scripts/handoff_check.py
with the arguments of make handoff-check failed with four problems::

   handoff-check: FAIL eg_cluster_func_slow.sdc lacks the max delay or the hold false path of rst_n
   handoff-check: FAIL the reset exceptions of rst_n in eg_cluster_func_slow.sdc differ from the project's
   handoff-check: FAIL eg_cluster_func_slow.sdc: rst_n has 1 hold paths despite its false path
   handoff-check: FAIL func slow clk hold differs by -0.0842 ns

The worst setup and hold per clock of the package's files still equalled the
project's within 0.00005 ns on every level, mode and corner.

Abstract against GDS
--------------------

``make LEVEL=X handoff-lef-gds`` runs scripts/handoff_lef_gds.py under
$(PYTHON_EXE) on the package's LEF, GDS and netlist. handoff-check runs it too,
on its scratch copy. The layer map is the one that wrote the GDS, the LEF/DEF
map of the kit's KLayout technology (``KLAYOUT_TECH``). On ASAP7 that is the
technology's own layer map. On IHP it is the stream map file that the
technology names, which puts pins on datatype 2 and their labels on 25. The
merged IHP GDS has nothing on datatype 16. The check compares:

- the outline: the die area as the map streams it must be one box of the LEF
  SIZE at the origin, and the top cell's bounding box over all layers must
  equal it.
- the pin names: every LEF pin must have a label of its name on the label
  datatype of its layer, lying on one of its rectangles. Every label in the
  top cell must be a LEF pin on that pin's layer.
- the pin layers and shapes: each LEF rectangle must be covered by shapes of
  its layer's pin datatype, and every pin shape must touch a LEF rectangle of
  its layer.
- the drawn metal: a pin shape with no drawn metal under it passes only for a
  port that the netlist leaves unconnected.

A missing file, a LEF statement that it does not read, and a map line that it
cannot parse stop it with a failure. Coordinates off the GDS grid fail too.

.. list-table::
   :header-rows: 1

   * - Kit
     - Outline
     - Pins
     - Drawing
     - Labels
   * - ASAP7
     - 235/0 (DIEAREA)
     - M4 40/251, M5 50/251, M9 90/251
     - 40/0, 50/0, 90/0
     - 40/2, 50/2, 90/2
   * - IHP
     - 189/4 (DIEAREA)
     - Metal2 10/2, Metal3 30/2, TopMetal1 126/2
     - 10/0, 30/0, 126/0
     - 10/25, 30/25, 126/25

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - LEF pins and labels
     - Pin rectangles
     - Pins without drawn metal
   * - eg_cluster_asap7
     - 120.42 x 60.21
     - 487, 487
     - 80 M4, 405 M5, 29 M9
     - 30, all unconnected (halo_lo_in[0:9], pwdata[12:31])
   * - eg_cluster_ihp
     - 1466.88 x 733.32
     - 487, 487
     - 405 Metal2, 80 Metal3, 39 TopMetal1
     - none
   * - eg_cluster16_asap7
     - 113.40 x 56.70
     - 445, 445
     - 80 M4, 363 M5, 27 M9
     - 30, all unconnected (halo_lo_in[0:9], pwdata[12:31])

Every level passed. On IHP the map streams each pin onto the drawing datatype
as well, so the drawn-metal test holds there even for the unconnected ports
and says nothing. It takes 3 to 6 s a level.

It failed as it should on these inputs, each run by hand as
``$PYTHON_EXE scripts/handoff_lef_gds.py --lef BAD --gds PACKAGE/eg_cluster.gds
--netlist PACKAGE/eg_cluster.v --cell eg_cluster --tech KLAYOUT_TECH`` on
copies of the packages' files:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - eg_cluster_asap7 LEF, cand_data[0] moved 1.008 um along the edge
     - 4 problems: the rectangle is not covered by pin shapes on 50/251, one
       GDS pin shape touches no LEF pin, and the label lies outside the pin
   * - eg_cluster_asap7 LEF, cand_data[0] renamed cand_data_0
     - 2 problems: the GDS labels cand_data[0], which the LEF lacks, and
       cand_data_0 has no label
   * - eg_cluster_asap7 LEF, SIZE 120.42 BY 60.48
     - 2 problems: the outline on 235/0 and the top cell's bounding box are
       not the LEF outline
   * - eg_cluster_asap7 LEF with a MUSTJOIN line in a pin
     - stops: ``unparsed line ...:16: MUSTJOIN cand_data[1] ;``
   * - eg_cluster_asap7 package, GDS name that does not exist
     - stops: ``no GDS ...eg_cluster_missing.gds``
   * - eg_cluster_ihp LEF, presetn moved 0.48 um
     - 4 problems, as for ASAP7, on 10/2
   * - eg_cluster_ihp, a copy of the technology whose map has a line
       ``Metal2 LEFPIN 10``
     - stops: ``unparsed line .../sg13g2.map:49``

Not checked in revision B
-------------------------

handoff-compare was not run, so the views of these layouts were not timed
against sign-off's port slacks. The views were not tried in a chip netlist.
Whether a chip that places the macro by its LEF gets the GDS in the same place
is outside this check, which compares the package's two files only. The
drawn-metal test proves nothing on IHP, as said above.

Release 1.5: revision B comparison and the ECO LEF check
========================================================

Views against sign-off
----------------------

The revision B packages were compared with the sign-off runs of the release
1.4 closing run, whose layouts are the same files. Before each run we checked
that build/X/flow/final.gds and final.def have the SHA-256 that the closing
run's report.json lists for them (final.gds beginning ba42d4069d47bfcd,
6ddf4e787fe7f166 and 63ec630ddebe8a3b). The command was, per level::

   make LEVEL=X THREADS=4 handoff-compare SIGNOFF_RUN=<the release 1.4 closing run's build/signoff/X>

Make extracted the parasitics and wrote the three views again first, because
the checked-out scripts and constraints were newer than the views. The new
Liberty and LEF files equalled the package's byte for byte, and the SPEF files
differed only in their ``*DATE`` line, so the figures below hold for the
packages. Each run took 127 to 162 s.

The table gives the largest difference (view minus sign-off) over every
tower_data, halo and cand_data port at each corner. IHP's figures are in ps
from scripts/handoff_compare.py run again with ``--unit ps`` on the same
sessions, since make prints them in ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Slow
     - Typical
     - Fast
     - Limit
     - Result
   * - eg_cluster_asap7
     - -1.9 ps (cand_data[79])
     - -1.7 ps (cand_data[22])
     - -1.5 ps (halo_hi_out[19])
     - 5 ps
     - pass
   * - eg_cluster_ihp
     - -12.0 ps (halo_hi_out[5])
     - -9.7 ps (cand_data[58])
     - -8.5 ps (cand_data[39])
     - 30 ps
     - pass
   * - eg_cluster16_asap7
     - -1.2 ps (cand_data[80])
     - -0.7 ps (halo_hi_out[17])
     - -0.6 ps (cand_data[88])
     - 5 ps
     - pass

At every corner the largest difference is on a clock-to-output setup arc, where
the view reads slightly less slack than sign-off. The ASAP7 check printed::

   | cand_data clock to output, setup | cand_data[34] | slow | 273.1 | 271.4 | -1.7 |
   | cand_data fastest clock to output, hold | cand_data[37] | fast | 59.7 | 60.6 | 1.0 |
     cand_data clock to output, setup, slow: 92 ports, -1.9 on cand_data[79]
   compare: pass, limit 5.0 ps

ECO abstract against revision B
-------------------------------

An ECO is metal-only and moves no pin, so its package must carry the LEF of
its level's revision B package. With ``ECO`` set, make handoff-check passes
``--reference-lef build/X/handoff/eg_cluster.lef`` to scripts/handoff_check.py,
which compares the package's LEF with it line for line and fails on any
difference. It prints the number of differing lines, the pins or obstruction
layers that hold them and the first differing lines of both files. A missing
or empty reference fails. The one line left out is the writer's first line, a
comment with its version and build. For a revision B level (``ECO`` empty)
the option is not given.

We tried it on copies of the eg_cluster_asap7 revision B package in a scratch
folder. The two make runs set ``BUILD`` to that folder, so that the package
read was the copy and the reference the real revision B LEF::

   make LEVEL=eg_cluster_asap7 ECO=eco2 BUILD=<scratch copy> THREADS=4 handoff-check

The other cases called the comparison of scripts/handoff_check.py
(``lef_differences``, and ``Check.reference_lef`` for the missing file)
directly from Python.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Copy whose cand_data[0] rectangle moved 0.001 um (one manufacturing
       grid step) in x, manifest digest renewed, through make
     - fails with 2 problems: the LEF difference and the abstract against
       the GDS (464 s to 467 s a run)
   * - Unchanged copy, through make
     - passes
   * - Reference that does not exist
     - fails: ``no LEF ...``
   * - Empty reference
     - fails: ``the LEF ... is empty``
   * - Unchanged copy
     - equal
   * - Copy whose first line names another writer version
     - equal

The run on the moved pin printed::

   lef:   reference line 18: RECT  37.632 0 37.656 0.084 ;
   lef:   package   line 18: RECT  37.633 0 37.657 0.084 ;
   handoff-check: FAIL .../package/eg_cluster.lef differs from build/eg_cluster_asap7/handoff/eg_cluster.lef in 1 line (PIN cand_data[0])
   handoff-check: FAIL the abstract does not agree with the GDS
   handoff-check: FAIL, 2 problems

The ECO 2 packages and the reserved abstract
--------------------------------------------

The abstract traced the routed metal as obstructions on M1 to M9 (Metal1 to
TopMetal2 on IHP). The first eg_cluster_asap7 ECO 2 package differed from
revision B's in those lines alone (134 lines of diff on M2 to M7, where the 16
changed nets run) and, before the finishing stage made the supply pins again
in their revision B order, in the place of the VDD and VSS pins. A metal-only
ECO changes exactly that metal, so its traced abstract can never equal the
one it started from. From release 1.5 the package's abstract reserves each
signal-routing layer whole (M1 to M7 on ASAP7, Metal1 to Metal5 on IHP; one
rectangle over the macro each, scripts/lef_reserve.py in make handoff), and
keeps the pins, the size and the supply layers' traced shapes as written. A
top can then route over the block only on the supply layers, between the
straps; on the signal layers the block's own wiring leaves no usable track in
any case. The revision B packages were rebuilt with it.

With that, ``make LEVEL=... ECO=eco2 handoff handoff-check`` passed on all
three ECO levels in the checkout, each abstract equal to its level's revision
B abstract line for line (``lef: eg_cluster.lef equals
build/LEVEL/handoff/eg_cluster.lef``), and the LEF against the GDS passed
(487, 487 and 445 pins). ``make LEVEL=... handoff-check`` passed again on the
three rebuilt revision B packages. The check failed on the ECO abstract with
the reserved M7 rectangle one grid step shorter (``differs ... in 1 line (OBS
M7)``).

``make LEVEL=... ECO=eco2 handoff-compare SIGNOFF_RUN=...`` against the
release 1.5 closing run's ECO sign-off folders (the same layout bytes as the
checkout's): the views within 1.9 ps (eg_cluster_asap7_eco2, limit 5 ps),
12 ps (eg_cluster_ihp_eco2, limit 30 ps) and 1.2 ps (eg_cluster16_asap7_eco2,
limit 5 ps) of sign-off's port slacks at every corner; all pass.
