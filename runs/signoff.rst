=============================
Whole sign-off on both levels
=============================

Release 1.9 closing run
=======================

The closing run of release 1.9 was ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` in a fresh clone of 491a0c3, laid out beside a copy
of the locked files. It built all five levels from the committed files, ran
the project's checks and proofs on each, and passed all five in one
invocation, in 4,140 s (69 minutes, 01:14 to 02:23)::

   SIGNOFF PASS eg_cluster_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_1250_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp_seu: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The four released levels' GDS have the bytes of release 1.7 (eg_cluster_asap7
2b097a8fe5107ec5, eg_cluster_ihp ae2cf9db12f7b8d7, eg_cluster16_asap7
90bb108fd045fe19, the grade 198f7c1c51ea7b39), and --record left their rows of
runs/signoff.csv as they were. The derivative's new layout (GDS
271686aa26f9c292, the same as the checkout's at 491a0c3) renewed its rows:
setup +0.425 ns, hold +0.051 ns, 36.905 mW against at most 37.7. Every
project check passed on every level, the derivative's copy, fan-in, distance
and band checks among them, and every routed netlist was proved equal to its
RTL.

``signoff run signoff/NAME.toml --release -j 12`` in the same clone then judged
each level with the record among the checks (02:23 to 02:47)::

   SIGNOFF PASS eg_cluster_ihp_seu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_1250_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make LEVEL=eg_cluster_ihp_seu handoff handoff-check handoff-compare`` in
the same clone built the derivative's package, read it back (pass, 495 LEF
pins against as many GDS labels) and timed its views against the sign-off run:
every port group within 6 ps (limit 30 ps). The README's figures are those of
these runs.

Release 1.8 closing run
=======================

The closing run of release 1.8 began as ``make signoff THREADS=4
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh clone of 666063b, laid out
beside a copy of the locked files, to build and sign off all five levels in one
invocation. The four released levels passed, in 51 minutes (14:14 to 15:05)::

   SIGNOFF PASS eg_cluster_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_1250_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Their GDS have the bytes of release 1.7 (eg_cluster_asap7 2b097a8fe5107ec5,
eg_cluster_ihp ae2cf9db12f7b8d7, eg_cluster16_asap7 90bb108fd045fe19, the grade
198f7c1c51ea7b39), and --record left their rows of runs/signoff.csv as they
were. The fifth level, eg_cluster_ihp_seu, failed antenna (55 nets), routing
(one Metal1 short to VSS) and LVS (the same short): its detailed routing had not
closed, and the flow had gone on to GDS. The run was stopped there, before its
DRC.

The ECO round of d510722 routes again the nets that the router left in
violation or with an antenna violation, and moves the cells beside a short by a
site. ``make LEVEL=eg_cluster_ihp_seu THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record signoff-level`` in a fresh clone of d510722 then built
the derivative from the committed files, ran its project checks and proofs, and
passed in 2,518 s::

   SIGNOFF PASS eg_cluster_ihp_seu: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The project's checks passed: scan shift through 15 chains, the four-state check
with 11 candidates, the slice report, the layout figures, the floorplan, scan
and spare-cell check, the proof of the routed netlist (exit 0), and the copy,
fan-in, distance and band checks. --record added the derivative's rows to
runs/signoff.csv. The four released levels were rebuilt in the checkout at
d510722 to the same GDS, but were not signed off again there.

``signoff run signoff/eg_cluster_ihp_seu.toml --release -j 12`` in the same
clone then judged the derivative with the record among the checks, in 465 s::

   SIGNOFF PASS eg_cluster_ihp_seu: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The power goal was judged among the goals in both runs: 36.43 mW against at
most 37.7 mW.

``signoff run signoff/NAME.toml --release -j 14`` in the clone of 666063b then
judged the four released levels with the record among the checks, one at a
time (16:36 to 16:54)::

   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_1250_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

So every level passed ``make signoff`` and ``--release``, but in two clones: the
four released levels at 666063b and the derivative at d510722. The changes
between them are the ECO round's, which leaves the released levels' GDS as it
was (rebuilt in the checkout at d510722), and records. The README's figures
are those of these runs.

Release 1.7 closing run
=======================

The closing run of release 1.7 was ``make signoff THREADS=4 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` in a fresh clone of 2d29621, laid out beside a copy
of the locked files. make signoff builds the four revision C levels, each from
the committed files to GDS with the project's checks (the proof of the routed
netlist among them) and the sign-off command, one at a time. All four passed
in one invocation, in 2,698 s (45 minutes, 08:31 to 09:16)::

   SIGNOFF PASS eg_cluster_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_1250_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The project's checks passed on every level: scan shift through 11, 11, 10 and
10 chains, the four-state check with 11 candidates, the slice report, the
layout figures, the floorplan, scan and spare-cell check, and the proof of the
routed netlist against the RTL (exit 0). The final DEF and GDS of each level
have the bytes of the checkout's layouts that the README's figures come from
(GDS SHA-256, first 16 digits: eg_cluster_asap7 2b097a8fe5107ec5,
eg_cluster_ihp ae2cf9db12f7b8d7, eg_cluster16_asap7 90bb108fd045fe19, the
grade 198f7c1c51ea7b39), and every figure of sign-off's reports equals the
checkout's. --record rewrote the four levels' rows of runs/signoff.csv.

``signoff run signoff/NAME.toml --release -j 6`` in the same clone then judged
every level with the record among the checks, two at a time::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_1250_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

All four passed, each with one check more than its whole run (the record), in
633 to 670 s a level, two side by side (09:19 to 09:41). The power goal was
judged among the goals in both runs: 6.21, 34.26, 5.02 and 6.32 mW against at
most 7.66, 41.59, 5.96 and 7.64 mW. The README's figures are those of this
run.

Release 1.6 closing run
=======================

The closing run of release 1.6 was ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in a fresh clone of 08313db, laid out beside a copy
of the locked limits. make signoff builds the four levels (the three revision
B levels and the 1.25 GHz grade) and then the three ECO 2 levels, each from
the committed files to GDS with the project's checks and the sign-off command,
one at a time; SIGNOFF_JOBS gives the sign-off command eight jobs while the
flows keep four threads.

It ran twice on the same commit. The first run passed all seven
configurations in one invocation, in 6,249 s (104 minutes, 00:15 to 01:59),
and ``signoff run --release`` then passed on the four levels (28, 29, 28 and
28 checks). The machine was shut down while the ECO 2 configurations' release
runs were going, and the clone with all its reports was lost with it. The
figures of that run that the records had already taken (the grade's --record
rows, excerpts, pictures and the README's figures) were compared with the
repeat below and are the same.

The repeat was the same command in a fresh clone of 08313db on the restarted
machine. Its first start stood in a folder with no copy of the locked limits
beside it, so sign-off's lock check found nothing to compare and reported
itself not applicable on the first level; that start was stopped and the
clone removed. From a new clone with the copy beside it (``signoff lock``:
LOCK PASS), all seven passed in one invocation, in 5,189 s (86 minutes, 03:00
to 04:26)::

   SIGNOFF PASS eg_cluster_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_1250_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_asap7_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

This closes the open item of release 1.5, whose ECO half had passed only after
a make fix in the same clone. In both runs the six released configurations
rebuilt to the GDS of release 1.5 byte for byte (SHA-256, first 16 digits:
eg_cluster_asap7 ba42d4069d47bfcd, eg_cluster_ihp 6ddf4e787fe7f166,
eg_cluster16_asap7 63ec630ddebe8a3b, and the ECO 2 levels ddc43124d689370c,
12752cc7b7de4421, a17e5f184d2c1a83, as in the run record ECO 2), and the
grade's GDS (f5f856a191e03703) has the bytes of the checkout's. --record added
the grade's rows to runs/signoff.csv and left the other configurations' rows
as they were; the repeat's rows are the same as the first run's, byte for
byte.

``signoff run signoff/NAME.toml --release -j 8`` in the repeat's clone then
judged every configuration with the record among the checks, one at a time::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_1250_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_asap7_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

All seven passed, each with one check more than its whole run (the record),
in 369 to 467 s a configuration (2,837 s in all, 04:27 to 05:13).

The figures of the README's targets table were compared with this run's
reports: every figure of the table that names sign-off (setup, hold and
shift slack, placed cells, utilization, outline, wire length, power, IR drop,
DRC markers in the run's own draw, latency and cycles per region, mutants and
coverage) equals the repeat's report.json to the digits shown, for all seven
configurations, and the project checks' figures of the grade (scan chains,
four-state check, slice report, SLVT share, check-final) equal the repeat's
log. The rows that name other runs (hold buffers, spare cells, DRC windows
beyond the run's own draw, hand-off and strip) were not read from this run.

Release 1.5 closing run
=======================

The closing run of release 1.5 was ``make signoff THREADS=4
SIGNOFF_FLAGS=--record`` in a fresh clone of 955baef, laid out beside a copy
of the locked limits; make signoff now builds the three revision B levels and
then the three ECO 2 levels, each with the project's checks and the sign-off
command. The revision B half passed in 55 minutes (20:01 to 20:56)::

   SIGNOFF PASS eg_cluster_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its final GDS were byte-identical to release 1.4's (ba42d4069d47bfcd,
6ddf4e787fe7f166, 63ec630ddebe8a3b). The first ECO level then failed::

   SIGNOFF FAIL eg_cluster_asap7_eco2 (not signed off): 25 passed; failed: gatesim, size, equiv; not applicable: macros, antenna, rebuilt, levels, faults, record
   error run: files.synth: there is no file build/eg_cluster_asap7_eco2/synth/eg_cluster.v

The ECO layout starts from the revision B database and never reads the
patched RTL's synthesis, so no rule built it; the checkout had it from earlier
runs, and CI's function checks do not read it. The run was stopped during
eg_cluster_ihp_eco2, which would have failed the same way. 6820be3 makes an
ECO level's final target build that netlist. In the same clone, brought to
6820be3, the ECO part of make signoff (``make LEVEL=... ECO=eco2 THREADS=4
SIGNOFF_FLAGS=--record signoff-level`` for the three levels, as the target runs
it) passed::

   SIGNOFF PASS eg_cluster_asap7_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp_eco2: 29 passed; not applicable: macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

in 3,358 s (56 minutes, 21:13 to 22:09). The ECO GDS came out byte-identical to the
checkout's (ddc43124d689370c, 12752cc7b7de4421, a17e5f184d2c1a83).

The lock, frozen and goal checks were judged in these runs; the record check
was not, because --record wrote the six configurations' rows of
runs/signoff.csv, which the checkout took over. ``signoff run
signoff/NAME.toml --release -j 12`` in the clone then judged everything, the
record among it::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (331 s)
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (317 s)
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (382 s)
   SIGNOFF PASS eg_cluster_asap7_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (381 s)
   SIGNOFF PASS eg_cluster16_asap7_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (332 s)
   SIGNOFF PASS eg_cluster_ihp_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults   (443 s)

Nothing was open, and the record check passed on every configuration. Wall
time: 55 minutes for the revision B half of make signoff, 56 for its ECO part,
and 36 for the six release runs.

Release 1.4 closing run
=======================

The closing run of release 1.4 (revision B) is
``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit
a503a2d, laid out beside a copy of the locked limits. It rebuilt the three
levels from the committed files, ran the project's checks on each final
layout (scan shift, four-state reset, slice report, layout figures and the
floorplan, scan and spare-cell check) and the sign-off command, one level at a
time, in one invocation, and exited 0 after 3,734 s (62 minutes)::

   SIGNOFF PASS eg_cluster_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster16_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lock and goal checks were judged (lock 2 of 2, goals 3 of 3 on each level,
the die areas 7,250.49, 1,075,692 and 6,429.78 um2 within their locks). The
record check was not judged in this run, because ``--record`` writes the
levels' rows of runs/signoff.csv; the checkout took those rows over, and
``signoff run --release`` on each level in the same clone judged everything,
the record among it (below). The final GDS of each level has the same SHA-256
in the clone as in the checkout (run record Revision B), so the checkout's DRC
draws count for it.

An earlier closing run at a503a2d stopped with SIGNOFF ERROR on
eg_cluster_asap7 ("holds files that signoff did not write"): a sign-off
process of a stopped run at 60c5f75 was still writing into the clone. Before
that, a run at 696ee88 was stopped when its layouts came out over the locked
die areas (run record Revision B, section The fold).

``signoff run signoff/LEVEL.toml --release -j 8`` in the clone, after the
closing run, with the rows that it had written::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (433 s)
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults   (381 s)
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (484 s)

Nothing was open, and the record check passed on each level.

The commits after a503a2d change tests (73d2c3f: vectors and generator),
hand-off checks (82a0ee0) and records only. On 73d2c3f the checkout ran
``signoff run ... --only lock,design,bench,coverage,mutants,gatesim -j 3`` on
each level against the same layouts: SIGNOFF PARTIAL with all 6 of those
checks passing on all three levels.

Release 1.3 closing run
=======================

The closing run of release 1.3 is ``make signoff THREADS=4`` in a fresh clone
of commit a7bcf99, laid out beside a copy of the locked limits. It rebuilt the
three levels and then their ECO 1 levels from the committed files, one
configuration at a time, and exited 2 after 52 minutes::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL eg_cluster_asap7_eco1 (not signed off): 1 passed; failed: design, bench, ...

The three released levels passed with the lock, goal and record checks
judged, and the project's checks passed on each. Their synthesized netlists,
final netlists and final DEFs have the SHA-256 sums of the release 1.2 layouts
(run record ECO 1, section Released levels). Every ECO configuration failed
every check but the lock, because no ECO layout had been built:
``hash_stamp.py: missing input build/eco1/src/rtl/eg_cluster_pkg.sv``. An ECO
level's synthesis hashed the patched copy's RTL before anything had built the
copy, which CI had always built first. Commit a27fa8e makes synthesis and the
equivalence reference of an ECO level wait for the copy, and changes nothing
that the released levels read. The same clone was brought to a27fa8e, and the
ECO part of ``make signoff`` (``make LEVEL=... ECO=eco1 signoff-level`` for
each level, as the target runs it) ran there from an empty ECO build:

::

   SIGNOFF PASS eg_cluster_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

It took 50 minutes and exited 0. On each ECO configuration the lock check
passed (3 locked files, among them the ECO's limits), the frozen check (5 of
5), the goal check (6 of 6: the region and latency goals, the die area, and
the ECO's cells_added at most 100, cells_moved and cells_removed at 0) and
the record check, 17 of 17 figures against the rows that the checkout's runs
had written (run record ECO 1). The project's checks passed on every ECO
layout: scan shift through 11, 11 and 10 chains, the four-state check with 11
candidates, the slice report, the layout figures and the floorplan and scan
settings check. Every ECO layout's final DEF and GDS equal the checkout's
byte for byte (eg_cluster_asap7_eco1 1164d4294f0b4754 and 5d300b3a661cfb20,
eg_cluster_ihp_eco1 0c4666f35c852248, eg_cluster16_asap7_eco1
1389bc527585a01d and 095b9bc3cc6ab8de), so the checkout's DRC draws, hand-off
packages, new-path timing and strip timing count for the clone. The released
levels' files are the release 1.2 bytes, as above.

``signoff run signoff/LEVEL_eco1.toml --release`` in the same clone then gave,
on each ECO configuration (726, 641 and 649 s)::

   SIGNOFF PASS eg_cluster_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp_eco1: 30 passed; not applicable: macros, rebuilt, levels, faults

with nothing open under the release bars. No single ``make signoff`` from a
clean clone has passed all six configurations in one run: the released levels
passed at a7bcf99 and the ECO levels after the clone was brought to a27fa8e.

The excerpts are in runs/excerpts/. The clone's HOME was the session's, not
an empty one.

Release 1.2 closing run
=======================

The closing run of release 1.2 is ``make signoff THREADS=4`` in a fresh clone
of commit f5bdc08, laid out beside a copy of the locked limits, with an empty
HOME. It rebuilt the three levels from the committed files to GDS, ran the
project's checks and then the sign-off command, one level at a time, in 47
minutes, and exited 0::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lock check passed on every level (3 locked files and the locked
testbench), the goal check (the three die areas, the region and latency
goals) and the record check, 17 of 17 figures on each level against
runs/signoff.csv, whose ASAP7 rows the checkout's runs on commit 801d3d9 had
written (run record Hold buffers and scan order, ASAP7). The project's checks
passed on every level: scan shift through 11, 11 and 10 chains, the four-state
check with 11 candidates, the slice report and the layout figures.
``signoff run signoff/LEVEL.toml --release`` in the same clone then gave, on
each ASAP7 level in turn::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with nothing open under the release bars (590 and 565 s).

Every level rebuilt to the same final DEF, final netlist and GDS bytes as the
project's checkout (SHA-256 of final.def 92b529cf3d7e785d, 31fc1a1fe6876a1e
and cc5811e487e564d7 for eg_cluster_asap7, eg_cluster_ihp and
eg_cluster16_asap7), and eg_cluster_ihp to those of release 1.1. The DRC
draws, the hand-off packages (built, read back and compared) and the strip
timing ran in the checkout on these bytes, so they count for the clone's
layouts too. The figures of the ASAP7 levels are those of the run record Hold
buffers and scan order, ASAP7; the excerpts are in runs/excerpts/.

Release 1.1 closing run
=======================

The closing run of release 1.1 is ``make signoff THREADS=4`` in a fresh clone
of commit eb76f75, laid out beside a copy of the locked limits, with an empty
HOME. It rebuilt the three levels from the committed files to GDS, ran the
project's checks and then the sign-off command, one level at a time, in 47
minutes, and exited 0::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lock check passed on every level (3 locked files), the goal check (the
die areas locked for the 20-wide levels, the region and latency goals on all
three) and the record check, 17 of 17 figures on each level against
runs/signoff.csv, whose 16-tower rows the run of the run record The 16-tower
level had written. ``signoff run signoff/eg_cluster16_asap7.toml --release``
in the same clone gave::

   SIGNOFF PASS eg_cluster16_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with nothing open under the release bars. In the same clone, ``make
LEVEL=... handoff handoff-check handoff-compare`` passed on every level. The
clone was then brought to commit 8f759cd, which adds only the strip-timing
files (their constraints lie under constraints/strip/, outside the files that
the flow reads), and ``make LEVEL=eg_cluster16_asap7 strip-timing`` ran there
on the run's own package (run record Strip of eight, timed flat).

The 20-wide levels rebuilt to the synthesized netlists, final netlists and
final DEF of release 1.0 (SHA-256 equal to those of the closing run of
f5062cc), and every sign-off figure of theirs equals the one in the table
below. Their GDS files now carry no time stamps, so their bytes differ from
the release 1.0 files, and a KLayout layout comparison found the geometry of
both identical (it reports a difference between two different layouts). The
16-tower level rebuilt to the same DEF, netlist and GDS bytes as the
checkout's run in the run record The 16-tower level, so its figures are those
of that record and of the table here.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster16_asap7
   * - setup slack, func, slow / typical / fast
     - +40.3 / +171.3 / +211.4 ps
   * - hold slack, func and shift, slow / typical / fast
     - +41.8 / +25.9 / +14.5 ps
   * - setup slack, shift, slow
     - +3.14 ns
   * - placed cells, cell area, die, utilization
     - 24,840, 3,981 um2, 113.40 x 56.70 um, 65.8 %
   * - mean clk arrival, slow / typical / fast
     - 274 / 191 / 144 ps
   * - clock skew and clock latency (slow), clock-pin slew (typical), port register skew
     - 18.3 ps, 274 ps, 25.7 ps, 9.7 ps
   * - router violations, DRC markers
     - 0, 0 (the run's 36 windows; all 72 with seeds 1 to 6 on the same GDS bytes)
   * - power on the workload, static IR drop
     - 7.36 mW, 0.59 % (4.1 mV)
   * - wire length
     - 135,076 um

The project's checks passed on all three final layouts before the sign-off
command: scan shift through every chain (11, 11 and 10), the four-state check
(11 candidates on each), the slice report (3,428, 3,428 and 2,784 registers,
none outside), SLVT 0 % on the ASAP7 levels and the clock figures.

Release 1.0 closing run
=======================

The closing run is ``make signoff THREADS=4`` in a fresh clone of commit
f5062cc, laid out beside a copy of the locked limits so that the lock check
compares, with an empty HOME. It rebuilt both levels from the committed files
to GDS, ran the project's checks and then the sign-off command, one level at
a time, in 32 minutes. Both levels ended in SIGNOFF PASS with the lock, goal
and record checks judged, and ``make signoff`` exited 0::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The record check held the run to runs/signoff.csv, whose ASAP7 rows a whole
run on the same layout in the project's checkout had written (commit
2bb6fde); the IHP layout is the one of commit 421cb6d, unchanged. The goal
check held the die area to the outline locked at RTL freeze (7,250 of at most
7,251 um2, and 1,075,692 of at most 1,075,700 um2). The release run,
``signoff run --release`` on each level in the same clone, gave::

   signoff run signoff/eg_cluster_asap7.toml --release: SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/eg_cluster_ihp.toml --release: SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with nothing open under the release bars.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster_asap7
     - eg_cluster_ihp
   * - setup slack, func, slow / typical / fast
     - +41.7 / +177.2 / +214.7 ps
     - +0.448 / +1.389 / +1.582 ns
   * - hold slack, func, slow / typical / fast
     - +44.0 / +26.9 / +14.1 ps
     - +0.219 / +0.105 / +0.042 ns
   * - setup slack, shift, slow
     - +3.47 ns
     - +14.71 ns
   * - hold slack, shift, fast
     - +14.1 ps
     - +0.042 ns
   * - placed cells, cell area
     - 27,551, 4,485 um2
     - 31,569, 659,068 um2
   * - die, utilization
     - 120.42 x 60.21 um, 65.5 %
     - 1466.88 x 733.32 um, 63.2 %
   * - mean clk arrival, slow / typical / fast
     - 246 / 171 / 129 ps
     - 1.176 / 0.750 / 0.506 ns
   * - clock skew and clock latency (slow), clock-pin slew (typical)
     - 23 ps, 246 ps, 27.7 ps
     - 161 ps, 1.18 ns, 52.3 ps
   * - port register skew
     - 12.6 ps
     - 84.0 ps
   * - router violations, DRC markers
     - 0, 0 (the run's 36 windows; all 91 with 27 further draws, run record DRC windows on ASAP7)
     - 0, 0
   * - power on the workload, static IR drop
     - 8.98 mW, 0.74 % (5.2 mV)
     - 48.3 mW, 0.35 % (4.3 mV)
   * - wire length
     - 152,669 um
     - 2,032,177 um

The IR drop is sign-off's figure on each supply net at the workload's power at
the typical corner, with the feed points of signoff/eg_cluster_<kit>.power.toml
on the top straps.

The project's checks passed on both final layouts before the sign-off
command:

.. list-table::
   :header-rows: 1

   * - Check
     - eg_cluster_asap7
     - eg_cluster_ihp
   * - scan shift, every chain
     - 11 chains, 8 x 574 and 571 on clk, 2 x 535 on pclk, each seen at its length (8, 9 and 10 inverted)
     - the same, none inverted
   * - four-state check, block running
     - cand_valid 0 in clk cycles 4 to 6 and known from 7, pready 1 from pclk cycle 7, 11 candidates as the model's
     - the same
   * - slice report
     - 3,428 g_col registers in their regions, none outside
     - the same
   * - utilization (cells and taps over the core)
     - 65.52 %
     - 63.22 %
   * - SLVT share of cells
     - 0 % (limit 35 %)
     - no SLVT in the kit
   * - clk insertion, min / mean / max, arrival spread (flow's extraction, slow)
     - 254 / 266 / 280 ps, 25 ps
     - 1081 / 1173 / 1255 ps, 175 ps
   * - pclk insertion, min / mean / max, arrival spread
     - 244 / 250 / 257 ps, 12 ps
     - 961 / 1046 / 1095 ps, 135 ps

runs/excerpts/ holds each check's line of this run, the worst path of every
path group per mode and corner, and the project's checks' output. Not run: any
check of the layout against a chip-level grid, and the views in a chip
netlist.

Earlier runs
============

The records below are of the runs that first reached SIGNOFF PASS, on commit
421cb6d, before the ASAP7 hold repair.

First runs
----------

The first ASAP7 run read a layout routed before the grid fix (commit
583cdfc's flow); the first IHP run read a layout with the IHP grid fix
already in. IHP passed every check but ``record``, for which no
runs/signoff.csv existed yet. ASAP7 failed five::

   FAIL  structure  unread_input: 20 unread inputs not listed: pwdata[12] ... pwdata[31]
   FAIL  crossings  other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
   FAIL  slack      hold/shift/FF: -0.003995 ns, scan_en to u_calib.g_slot[0].s11_phi_q[0]$_DFF_P_/SE
   FAIL  drc        rule/V8.S.1-2: 100 of 'Min. spacing between V8 : 57.nm'
                    rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...'
   ERROR record     runs/signoff.csv has no row for eg_cluster_asap7

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - unread pwdata bits
     - no register is wider than 12 bits
     - listed under [[allow]] with that reason
   * - shift-mode reset crossing
     - the shift constraints hold both resets high, so the entry matched nothing
     - entry removed; the functional reset entry stays
   * - scan_en hold in shift mode, 4 ps
     - the flow repaired hold in functional mode only, where scan_en is held at 0
     - the repair stage also repairs hold under the shift constraints
   * - V8 spacing, 100 markers (232 in the router's own check)
     - at every M8/M9 crossing the mesh's via rows stood 0.017 um from the rail stack's row
     - the mesh's M8:M9 rows keep 0.06 um from it (cut pitch 0.114 by 0.2 um)
   * - V0.M1.AUX.3, 2 markers
     - router patches on M1 over a cell pin widened the metal above the cell's own V0
     - signal routing starts on M2, as in the kit's stock settings; pins are reached from M2
   * - IHP Via4 cuts (370 in the router's check, before the first IHP run)
     - a single Via4 cut landed in 2.0 um Metal5 straps, which need two cuts from 1.4 um
     - Metal5 straps of 1.3 um

Second run, from a clean checkout
---------------------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 421cb6d, away from the rest of the build. The clone had no locked limits
beside it, so the lock check printed N/A there; ``signoff lock`` passes in the
project's own checkout, and so does the lock check of every CI run.

Both levels ended in SIGNOFF PASS, and ``make signoff`` exited 0. ASAP7 took
8 minutes of sign-off, IHP 21, most of it the IHP deck's extra rules::

   SIGNOFF PASS eg_cluster_asap7: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eg_cluster_ihp: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv, which later runs are held to.
Whole runs in the project's checkout, on the layouts that the same flow built
there, then passed with the lock and record checks compared::

   SIGNOFF PASS eg_cluster_asap7: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eg_cluster_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

runs/excerpts/ holds each check's line of those runs, the worst path of every
path group per mode and corner, and the project's checks' output.

.. list-table::
   :header-rows: 1

   * - Figure
     - eg_cluster_asap7
     - eg_cluster_ihp
   * - setup slack, func, slow / typical / fast
     - +38.8 / +178.9 / +218.3 ps
     - +0.448 / +1.389 / +1.582 ns
   * - hold slack, func, slow / typical / fast
     - +28.4 / +15.4 / +6.1 ps
     - +0.219 / +0.105 / +0.042 ns
   * - setup slack, shift, slow
     - +3.40 ns
     - +14.71 ns
   * - hold slack, shift, fast
     - +6.1 ps
     - +0.042 ns
   * - placed cells, cell area
     - 26,363, 4,391 um2
     - 31,569, 659,068 um2
   * - die, utilization
     - 120.42 x 60.21 um, 64.2 %
     - 1466.88 x 733.32 um, 63.2 %
   * - clock latency, skew, clock-pin slew (typical)
     - 246 ps, 23 ps, 27.8 ps
     - 1.18 ns, 161 ps, 52.3 ps
   * - port register skew
     - 12.0 ps
     - 84.0 ps
   * - router violations, DRC markers
     - 0, 0 (the deck ran on 36 of 91 windows)
     - 0, 0
   * - power on the workload, static IR drop
     - 8.89 mW, 0.74 % (5.2 mV)
     - 48.3 mW, 0.35 % (4.3 mV)
   * - wire length
     - 151,235 um
     - 2,032,177 um

The IR drop is sign-off's figure on each supply net at the workload's power at
the typical corner, with the feed points of signoff/eg_cluster_<kit>.power.toml
on the top straps. The flow's own vectorless analysis at the slow corner with
20 % input activity reads higher (1.98 % on ASAP7 and 1.25 % on IHP at worst),
and both stay within the limits of 3 % and 2 %.

Project checks on the final layouts
-----------------------------------

``make signoff`` ran the project's checks on each final netlist and layout
before the sign-off command. All passed on both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - eg_cluster_asap7
     - eg_cluster_ihp
   * - scan shift, every chain
     - 11 chains, 8 x 574 and 571 on clk, 2 x 535 on pclk, each seen at its length
     - the same
   * - four-state reset, control outputs
     - cand_valid known from clk cycle 3, pready from pclk cycle 2, pslverr from 1
     - the same
   * - slice report
     - 3,428 g_col registers in their regions, none outside
     - the same
   * - utilization (cells and taps over the core)
     - 64.15 %
     - 63.22 %
   * - SLVT share of cells
     - 0 % (limit 35 %)
     - no SLVT in the kit
   * - clk insertion, min / mean / max, arrival spread
     - 254 / 266 / 279 ps, 25 ps
     - 1081 / 1173 / 1255 ps, 175 ps
   * - pclk insertion, min / mean / max, arrival spread
     - 245 / 250 / 256 ps, 11 ps
     - 961 / 1046 / 1095 ps, 135 ps

The ASAP7 deck checks 36 of the die's 91 windows in one run. Three more draws
(``--only drc --seed 1``, ``2`` and ``3``, on the same final layout rebuilt in
the project's checkout) each passed too; which windows they covered together
was not worked out then; the run record DRC windows on ASAP7 did it for the
closing run.
