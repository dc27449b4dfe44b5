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
checked. handoff-compare needs a sign-off run of the same layout.
