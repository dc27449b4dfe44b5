===================
Mutants and answers
===================

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14 of them. The first run with
the eight original bench runs (NUM_ETA 20, commit bcc4e25) passed the bars but
left survivors, and each reachable one got a better test (commit 37444e5).

.. list-table::
   :header-rows: 1

   * - Survivor (first draw, ASAP7)
     - Why no run caught it
     - Answer
   * - rtl/eg_cut.sv:49, t_bin 5 read as 4
     - neighbouring THR entries were often close
     - THR entries alternate 0 and 4095 by index, so a one-bit index error flips the isolated bit
   * - rtl/eg_selector.sv:113, bit 10 of E stuck at 0
     - no window energy between 1024 and 1535 met distinct CAL entries
     - energies at every bin edge and in 1024 to 1535 in every column, all CAL entries distinct
   * - rtl/eg_calib.sv:134, carry bit 6 of slot 2 stuck at 0
     - products rarely set it
     - products next to a multiple of 256 in every slot
   * - rtl/eg_reset_sync.sv:20, the scan-mode bypass
     - every run held scan_mode at 0
     - a scan run with scan_mode = 1 (flag in the vector header) and resets of both domains
   * - rtl/eg_cut.sv:117, slot 3 output loading in the first reset cycle
     - no reset started with four slots busy
     - six clk resets that start with all four slots busy at stages 11 to 13

After the change no mutant survives at the default draw on either kit. With
the draws of seeds 1 to 3 three survivors remain, which no input can show:

- rtl/eg_row_pipeline.sv:58, ``running`` without ``clk_in_reset``: in the
  first reset cycle the row and window stores shift once more, but every valid
  is cleared a cycle later and four fresh rows refill the stores before a new
  region can report.
- rtl/eg_window_sum.sv:33, ``s4_valid`` stuck at 1 or with its qualifier lost
  (two mutants): ``s4_valid`` only enables the compare store, and an extra
  shift happens only with no valid row at stage 4, so the store holds the same
  bits by the time a row reports.

Line and branch coverage of all runs together is 100 % (231 of 231 lines,
37 of 37 branches) on both kits. The ten runs take 21 s on ASAP7 and 11 s on
IHP in Verilator, most of it the build.

At 16 towers
============

eg_cluster16_asap7 runs the eleven 16-wide cases (the ten above and
column_edges). The default draw caught 30 of 30 mutants (2 proved equal) and
20 of 20 in control logic, in its sign-off run and in the closing run. Under
seed 1 it caught 30 of 30 and 18 of 20, and under seed 2 29 of 30 (4 proved
equal, 1 set aside) and 19 of 20. The four survivors are of the two kinds
listed above (rtl/eg_row_pipeline.sv:58 under both seeds, and the s4_valid
qualifier at rtl/eg_window_sum.sv:33 under both seeds). Each was applied to a
scratch copy of the RTL and all eleven cases still passed, so no new test was
written for them. Coverage at 16 is 100 % of lines and branches.

ECO 1
=====

The ECO levels run the patched bench (the ten or eleven released cases and
case dropped) on the patched RTL. With the sign-off configurations
eg_cluster_asap7_eco1, eg_cluster_ihp_eco1 and eg_cluster16_asap7_eco1,
``--only design,bench,coverage,mutants`` caught 30 of 30 mutants (2 proved
equal on eg_cluster_asap7_eco1) and 20 of 20 in control logic at the default
draw on each, and coverage was 100 % of lines and branches (249 of 249 lines
and 41 of 41 branches at 20 towers). The default draw puts one mutant into the
new logic (rtl/eg_control.sv:67), which was caught.

Further draws put more mutants into the new logic: seeds 1 to 6 on
eg_cluster_asap7_eco1, 1 to 3 on eg_cluster_ihp_eco1 and 1 to 2 on
eg_cluster16_asap7_eco1 drew 17 of them in the control, selector, calibration
and cut units. All were caught, except ``column_dropped[3]`` stuck at 0, which
was proved equal (column 3 can never hold a fifth maximum). The survivors of
those draws elsewhere:

- rtl/eg_row_pipeline.sv:58 and rtl/eg_window_sum.sv:33, the two kinds listed
  above.
- rtl/eg_local_max.sv:43 (``s6_valid`` without active, seed 5 on
  eg_cluster_asap7_eco1), new. Applied to a scratch copy of the RTL, it passed
  all eleven cases, and no input shows it: active gates every later stage of
  the valid, so a row that it lets into stage 6 is cut at stage 7. No test was
  added for it.
- rtl/eg_selector.sv:41, a node of the prefix count (seed 5, on the first
  vectors of case dropped). It needs four maxima at c of 7 or less, none at 8 to
  12 and one at 13. The packed layouts of case dropped were added for it, and
  the same draw then caught it on cand_data[3].

These draws ran in a scratch checkout of the patched copy before the patch was
committed; the default draw ran again in each ECO level's whole sign-off run
(run record ECO 1).

Revision B
==========

From revision B the drop flag is in the RTL of every level, so the ECO 1
section above describes release 1.3, where only the ECO levels carried it.
Every level's bench now runs case dropped beside its released cases, eleven
runs at 20 towers and twelve on eg_cluster16_asap7, with case dropped at a
pclk period of 3.2 ns on ASAP7. We ran the function checks on each level::

    signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4 \
      --out build/signoff/vrf_LEVEL

and further draws with ``--only mutants --seed N -j 4`` into
build/signoff/vrf_LEVEL_bseedN, seeds 1 to 10 on eg_cluster_asap7 and 1 to 6
on the other two levels.

The first runs showed that the bench still read its vectors from the ECO's
patched copy under build/eco1/src. They passed only because that old build
folder was still there with vectors equal to the committed ones. Built in a
fresh clone, the bench stopped with ``BENCH FAIL cannot open
build/eco1/src/tests/cases/asap7/dropped.clk.hex`` (case dropped, the one we
tried), and every case reads the same folder. The bench reads tests/cases
again (commit 696ee88).

Default draw
------------

All figures come from the last run on each level, with the vectors of this
revision (folders build/signoff/vrf_eg_cluster_asap7, vrf_eg_cluster_ihp and
vrf_eg_cluster16_asap7). Every bench run passed, case dropped among them.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs passed
     - bench_region_cycles
     - bench_latency_cycles
     - Lines
     - Branches
     - All modules
     - Control logic
   * - eg_cluster_asap7
     - 11 of 11
     - 24
     - 13
     - 249 of 249
     - 41 of 41
     - 30 of 30 (2 proved equal)
     - 20 of 20
   * - eg_cluster_ihp
     - 11 of 11
     - 24
     - 13
     - 249 of 249
     - 41 of 41
     - 30 of 30 (2 proved equal)
     - 20 of 20
   * - eg_cluster16_asap7
     - 12 of 12
     - 24
     - 13
     - 249 of 249
     - 41 of 41
     - 30 of 30 (2 proved equal)
     - 20 of 20

The limits are 24 and 14 cycles. The runs of a level together simulate for
1.8 s, 1.4 s and 1.3 s (rtl_simulation_s), and case dropped reads STATUS 861,
828 and 717 times, 207, 202 and 169 of them with the flag set. The runs before
the test changes below gave the same bench figures and mutant counts on all
three levels.

Further draws
-------------

Each cell gives the mutants caught of those drawn over all modules and in
control logic, and the number of mutants that landed in the drop logic.

.. list-table::
   :header-rows: 1

   * - Seed
     - eg_cluster_asap7
     - eg_cluster_ihp
     - eg_cluster16_asap7
   * - 1
     - 30 of 30, 18 of 20, 2
     - 30 of 30, 18 of 20, 2
     - 30 of 30, 18 of 20, 2
   * - 2
     - 30 of 30, 19 of 20, 3
     - 30 of 30, 19 of 20, 3
     - 29 of 30, 19 of 20, 3
   * - 3
     - 30 of 30, 20 of 20, 2
     - 30 of 30, 20 of 20, 2
     - 30 of 30, 20 of 20, 2
   * - 4
     - 30 of 30, 20 of 20, 3
     - 30 of 30, 20 of 20, 3
     - 30 of 30, 20 of 20, 2
   * - 5
     - 29 of 30, 19 of 20, 1
     - 29 of 30, 19 of 20, 1
     - 29 of 30, 19 of 20, 1
   * - 6
     - 30 of 30, 20 of 20, 1
     - 30 of 30, 20 of 20, 1
     - 30 of 30, 20 of 20, 1
   * - 7
     - 30 of 30, 20 of 20, 2
     -
     -
   * - 8
     - 30 of 30, 20 of 20, 2
     -
     -
   * - 9
     - 30 of 30, 19 of 20, 1
     -
     -
   * - 10
     - 30 of 30, 20 of 20, 1
     -
     -

With the default draw's one, 19 mutants landed in the drop logic on
eg_cluster_asap7, 13 on eg_cluster_ihp and 12 on eg_cluster16_asap7, all in
the "all modules" draw. They fell on these places, and all were caught except
``column_dropped[3]`` stuck at 0 (seed 3), which was proved equal again:

- rtl/eg_control.sv:59 and 60, active_last inverted, stuck at 0, and its
  clk reset term stuck at 1
- rtl/eg_control.sv:65, the value of the clk reset clear stuck at 0
- rtl/eg_control.sv:67 and 68, ``!active_last`` inverted or stuck at 1, and
  the value of the restart clear stuck at 0 or inverted
- rtl/eg_sync2.sv:17, u_dropped_sync.stage1 inverted
- rtl/eg_selector.sv:122, bit 3 of the lower count stuck at 1 or inverted,
  ``s7_flag[16]`` inverted and ``column_dropped[3]`` stuck at 0
- rtl/eg_calib.sv:53 and 54, s9_drop stuck at 1 and active inverted in it
- rtl/eg_cut.sv:72, s12_drop inverted

No draw reached the STATUS read in eg_apb or the terms of s8_drop, so we
applied those and the other drop-logic changes by hand, below.

Survivors of the draws
----------------------

The same seeds on the first vectors of this revision (folders
build/signoff/vrf_LEVEL_aseedN) left three new survivors.
Two of them can be shown and got a better test, and the last draws (the
folders above) catch both:

- rtl/eg_selector.sv:150, bit 1 of column 11's ring stuck at 0 in slot 0
  (seed 7, eg_cluster_asap7). The ring reaches an output only through the
  isolation bit, so a stuck ring bit of one slot and column shows only when
  that slot takes that column with a ring next to its threshold. Counted with
  the model over every case (a slot that reaches stage 12 counts as seen),
  the first vectors showed 1376 of the 1904 stuck
  ring bits of the slot selection at 20 towers. Case datapath now ends with a
  pass of its own tables (CAL at 1.0, THR at 4094 for C of 1024 and more and 0
  below), in which every slot in every column it can take gets a ring of 0,
  4095, 4096 to 8190 and 8192 to 12286. All 1904 (both kits) and 1456 (16
  towers) now show. Seed 7 catches the mutant in case datapath, and the same
  change made by hand fails case datapath on all three levels.
- rtl/eg_apb.sv:40, penable stuck at 1 in ``access`` (seed 9,
  eg_cluster_asap7). With it a write setup phase followed by another setup
  phase writes, although no access phase came. Case apb now sends a CAL write setup phase followed by the setup
  phase of a read of the same entry. Seed 9 catches the mutant there, and by
  hand it fails case apb on all three levels.
- rtl/eg_row_pipeline.sv:81, running stuck at 1 in ``s2_valid`` (seed 9). It
  is of the kind of rtl/eg_row_pipeline.sv:58. In the first cycle with
  running low the row store shifts once more, but s3_valid still clears, the
  row counter has gone to no region, and four fresh rows refill the store
  before a new region can report. Applied to a scratch copy of the RTL, it
  passed every run on all three levels.

The others are the kinds listed earlier: rtl/eg_row_pipeline.sv:58 (seeds 1
and 5 on every level, and seed 2 at 16 towers), the ``s4_valid`` qualifier at
rtl/eg_window_sum.sv:33 (seeds 1 and 2) and rtl/eg_local_max.sv:43 (seed 5).

Drop logic changed by hand
--------------------------

We applied 23 changes to the drop logic in scratch copies of the RTL outside
the repository, and ran every case of each level on them, built as the bench
builds them. These 13 failed on all three levels, most of them in case
dropped:

- the clk reset clear, the restart clear or the active term of the set removed
  from dropped, and the drop bit a clk stage early (stage 10 skipped)
- the synchronizer cleared by the pclk reset, or one stage long
- s8_drop without s7_valid, column_dropped from the lower count's bit 2 or
  without the flag, and column_dropped stuck at 0 at c = 8 and at the last
  column
- STATUS bit 1 from status_active, and status_dropped on bit 1 of every read
  (the last survived on eg_cluster16_asap7 until case dropped read CTRL with the
  flag set, which it now does after each pclk reset)

The other ten passed every run on every level, and no input can show them:

- the active term or the clk reset term of the drop bit at stages 8 to 12
  (nine changes). Once active falls it stays low for at least two clk cycles,
  because CTRL.enable stays low for a pclk period, at least two clk periods,
  and a clk reset clears both stages of the enable synchronizer. A bit that a
  stage lets through in the first such cycle is cut by the next stage's
  active term, and at stage 12 by the active term of the set. A clk reset
  clears active at its first edge, so a bit let through in the first reset
  cycle meets active low the cycle after.
- active_last without its clk reset term. It differs only in the first reset
  cycle, while the reset clears dropped, and active is 0 for at least two
  cycles after that, so active_last is 0 again before active can rise.

The vectors were regenerated with tests/gen_cases.py, and make vectors-check
and make model-test (104 tests) pass.

Slot energies
-------------

The same count with the model for the energy bits of the slot selection shows
1631 of 1632 stuck bits on ASAP7 at 20 towers, 1632 of 1632 on IHP and 1248
of 1248 at 16. The one not shown, bit 0 of slot 3's energy at c = 8 stuck at
0 on ASAP7, needs an odd energy there, which the random energies of the ring
pass did not give. The pass has a fifth target for the energies (a ring of at
most 4094 at 1024 to 2047), so that the packed slots also see bit 10 set. No
draw has put a mutant on the missing bit.

ECO 2 (release 1.5)
===================

On the ECO 2 configurations, with the patched RTL and vectors, the default
draw caught 30 of 30 and 20 of 20 mutants on each level (2 proved equal and
drawn again on each), and coverage stayed at 100 % of lines and branches
(``signoff run signoff/LEVEL_eco2.toml --only lock,design,bench,coverage,mutants``).
The default draw puts no mutant on the changed line (rtl/eg_cut.sv, the
stage 13 isolation bit).

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutants on the changed line
     - Outcome
   * - seed 2, each level
     - u_cut.g_slot[2].s12_ring[3] inverted at the compare
     - caught on all three levels
   * - seeds 1 to 6 on the cut unit alone (scratch configurations that keep
       every other module), each level
     - 10 per level: the compare stuck at 0 and 1 and inverted, the OR's
       output stuck at 0 and 1, ring and threshold bits inverted
     - all 30 caught, each by case cutoff alone

Two mutants away from the line survived the first ECO vectors, because the
datapath case's ring phase used an entry of 4094, whose bit 11 now turns the
cut off: bit 1 of s7_ring stuck at 0 in the selector (seed 7) and ring[10] of
column 7 stuck at 0 in the isolation sums (seed 17). Revision B catches both.
The patch moves that phase to an entry of 2046, and both are caught. The other
survivors of these draws lie off the line, and on the seeds that were run on
revision B too (cut-unit seeds 1 to 6 on eg_cluster_asap7 and
eg_cluster16_asap7, seeds 2 and 17) they are the same mutants there; they
got no new test.
