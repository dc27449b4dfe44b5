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
