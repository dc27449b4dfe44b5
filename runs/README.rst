====
Runs
====

Every run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Setup and hold are at
the slow corner with ideal clocks until a clock tree exists, and sign-off's
worst over every corner after it, in ns. Hold is the worst over the corners. Cells are
placed cells without taps and fill, area is the cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - Cells
     - Area (um2)
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
   * - first-synthesis
     - ddc600f
     - eg_cluster_asap7
     - synthesis, NUM_ETA 16
     - 20,279
     - 3,157
     - 
     - 
     - 
     - 
     - 
   * - first-synthesis
     - ddc600f
     - eg_cluster_ihp
     - synthesis, NUM_ETA 16
     - 23,806
     - 456,023
     - 
     - 
     - 
     - 
     - 
   * - first-placement
     - ddc600f
     - eg_cluster_asap7
     - detailed placement, NUM_ETA 16
     - 21,349
     - 
     - +0.026
     - 0
     - 
     - 0 (trial route)
     - 
   * - first-placement
     - ddc600f
     - eg_cluster_ihp
     - detailed placement, NUM_ETA 16
     - 26,471
     - 
     - +0.086
     - 0
     - 
     - 0 (trial route)
     - 
   * - placement
     - f26e5d1
     - eg_cluster_asap7
     - detailed placement, NUM_ETA 20
     - 23,491
     - 4,073
     - +0.018
     - 0
     - -0.009
     - 
     - 
   * - placement
     - f26e5d1
     - eg_cluster_ihp
     - detailed placement, NUM_ETA 20
     - 29,513
     - 622,891
     - +0.56
     - 0
     - +0.20
     - 
     - 
   * - signoff
     - 421cb6d
     - eg_cluster_asap7
     - GDS, SIGNOFF PASS
     - 26,363
     - 4,391
     - +0.039
     - 0
     - +0.006 (fast)
     - 0
     - 0
   * - signoff
     - 421cb6d
     - eg_cluster_ihp
     - GDS, SIGNOFF PASS
     - 31,569
     - 659,068
     - +0.448
     - 0
     - +0.042 (fast)
     - 5 tracks at global route
     - 0

   * - hold-repair
     - 90b8a76
     - eg_cluster_asap7
     - GDS, sign-off slack, electrical and clocks
     - 27,551
     - 4,485
     - +0.042
     - 0
     - +0.014 (fast)
     - 0
     - 
   * - ihp-clock-tree
     - 90b8a76
     - eg_cluster_ihp
     - GDS, tree settings tried, none kept
     - 31,569
     - 659,068
     - +0.672 (flow)
     - 0
     - +0.046 (flow)
     - 5 tracks at global route
     - 
   * - signoff (closing, release)
     - f5062cc
     - eg_cluster_asap7
     - GDS, SIGNOFF PASS, --release PASS
     - 27,551
     - 4,485
     - +0.042
     - 0
     - +0.014 (fast)
     - 0
     - 0 (91 of 91 windows with drc-windows)
   * - signoff (closing, release)
     - f5062cc
     - eg_cluster_ihp
     - GDS, SIGNOFF PASS, --release PASS
     - 31,569
     - 659,068
     - +0.448
     - 0
     - +0.042 (fast)
     - 5 tracks at global route
     - 0
   * - eg16-level (first placement)
     - 3659d34
     - eg_cluster16_asap7
     - detailed placement
     - 21,057
     - 3,601
     - +0.029
     - 0
     - -0.009 (ideal clocks)
     - 0 after the first routes
     - 
   * - eg16-level (sign-off, --record)
     - 3659d34
     - eg_cluster16_asap7
     - GDS, SIGNOFF PASS
     - 24,840
     - 3,981
     - +0.040
     - 0
     - +0.015 (fast)
     - 0
     - 0 (72 of 72 windows with drc-windows)
   * - signoff (release 1.1 closing)
     - eb76f75
     - eg_cluster_asap7
     - GDS, SIGNOFF PASS
     - 27,551
     - 4,485
     - +0.042
     - 0
     - +0.014 (fast)
     - 0
     - 0 (91 of 91 windows, geometry equal to release 1.0)
   * - signoff (release 1.1 closing)
     - eb76f75
     - eg_cluster_ihp
     - GDS, SIGNOFF PASS
     - 31,569
     - 659,068
     - +0.448
     - 0
     - +0.042 (fast)
     - 5 tracks at global route
     - 0
   * - signoff (release 1.1 closing, release)
     - eb76f75
     - eg_cluster16_asap7
     - GDS, SIGNOFF PASS, --release PASS
     - 24,840
     - 3,981
     - +0.040
     - 0
     - +0.015 (fast)
     - 0
     - 0 (72 of 72 windows with drc-windows)
   * - strip-timing
     - 8f759cd
     - eight eg_cluster16_asap7
     - flat timing, slow and fast, both modes
     - 8 x 24,840, and 560 chip cells
     - 
     - +0.040
     - 0
     - +0.015 (fast)
     - 
     - 

   * - hold-recovery (release 1.1 measured)
     - eb76f75
     - eg_cluster_asap7, eg_cluster16_asap7
     - scan hops before hold repair, fast corner, shift
     - 27,551; 24,840
     - 4,485; 3,981
     -
     -
     - 2,754 and 2,715 hold buffers
     -
     -
   * - hold-recovery
     - 801d3d9
     - eg_cluster_asap7
     - GDS, SIGNOFF PASS (checkout, --record)
     - 25,290
     - 4,299
     - +0.069
     - 0
     - +0.014 (fast), 639 hold buffers
     - 0
     - 0 (91 of 91 windows with drc-windows)
   * - hold-recovery
     - 801d3d9
     - eg_cluster16_asap7
     - GDS, SIGNOFF PASS (checkout, --record)
     - 22,884
     - 3,827
     - +0.039
     - 0
     - +0.014 (fast), 622 hold buffers
     - 0
     - 0 (71 of 72 windows; window 0,0 never drawn)
   * - signoff (release 1.2 closing, release)
     - f5bdc08
     - eg_cluster_asap7
     - GDS, SIGNOFF PASS, --release PASS
     - 25,290
     - 4,299
     - +0.069
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - signoff (release 1.2 closing)
     - f5bdc08
     - eg_cluster_ihp
     - GDS, SIGNOFF PASS
     - 31,569
     - 659,068
     - +0.448
     - 0
     - +0.042 (fast)
     - 5 tracks at global route
     - 0
   * - signoff (release 1.2 closing, release)
     - f5bdc08
     - eg_cluster16_asap7
     - GDS, SIGNOFF PASS, --release PASS
     - 22,884
     - 3,827
     - +0.039
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - eco1
     - 8ad2aa6
     - eg_cluster_asap7_eco1
     - ECO layout to GDS, SIGNOFF PASS (checkout, --record)
     - 25,354 (64 added)
     - 4,307
     - +0.069
     - 0
     - +0.014 (fast)
     - not reported (incremental route)
     - 0 (DRC_A)
   * - eco1
     - 8ad2aa6
     - eg_cluster_ihp_eco1
     - ECO layout to GDS, SIGNOFF PASS (checkout, --record)
     - 31,641 (72 added)
     - 660,257
     - +0.427
     - 0
     - +0.042 (fast)
     - not reported (incremental route)
     - 0
   * - eco1
     - 8ad2aa6
     - eg_cluster16_asap7_eco1
     - ECO layout to GDS, SIGNOFF PASS (checkout, --record)
     - 22,946 (62 added)
     - 3,835
     - +0.039
     - 0
     - +0.014 (fast)
     - not reported (incremental route)
     - 0 (DRC_16)
   * - signoff (release 1.3 closing)
     - a7bcf99
     - eg_cluster_asap7
     - GDS, SIGNOFF PASS
     - 25,290
     - 4,299
     - +0.069
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - signoff (release 1.3 closing)
     - a7bcf99
     - eg_cluster_ihp
     - GDS, SIGNOFF PASS
     - 31,569
     - 659,068
     - +0.448
     - 0
     - +0.042 (fast)
     - 5 tracks at global route
     - 0
   * - signoff (release 1.3 closing)
     - a7bcf99
     - eg_cluster16_asap7
     - GDS, SIGNOFF PASS
     - 22,884
     - 3,827
     - +0.039
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - signoff (release 1.3 closing)
     - a27fa8e
     - eg_cluster_asap7_eco1
     - ECO GDS, SIGNOFF PASS, --release PASS
     - 25,354
     - 4,307
     - +0.069
     - 0
     - +0.014 (fast)
     - not reported (incremental route)
     - 0
   * - signoff (release 1.3 closing)
     - a27fa8e
     - eg_cluster_ihp_eco1
     - ECO GDS, SIGNOFF PASS, --release PASS
     - 31,641
     - 660,257
     - +0.427
     - 0
     - +0.042 (fast)
     - not reported (incremental route)
     - 0
   * - signoff (release 1.3 closing)
     - a27fa8e
     - eg_cluster16_asap7_eco1
     - ECO GDS, SIGNOFF PASS, --release PASS
     - 22,946
     - 3,835
     - +0.039
     - 0
     - +0.014 (fast)
     - not reported (incremental route)
     - 0
   * - revision-b (release 1.4 closing)
     - a503a2d
     - eg_cluster_asap7
     - revision B to GDS, SIGNOFF PASS (--record)
     - 26,447
     - 4,409
     - +0.063
     - 0
     - +0.014 (fast)
     - 0
     - 0 (89 of 91 windows)
   * - revision-b (release 1.4 closing)
     - a503a2d
     - eg_cluster_ihp
     - revision B to GDS, SIGNOFF PASS (--record)
     - 32,269
     - 671,118
     - +0.596
     - 0
     - +0.046 (fast)
     - 0
     - 0
   * - revision-b (release 1.4 closing)
     - a503a2d
     - eg_cluster16_asap7
     - revision B to GDS, SIGNOFF PASS (--record)
     - 23,262
     - 3,871
     - +0.035
     - 0
     - +0.014 (fast)
     - 0
     - 0 (72 of 72 windows)
   * - eco2 (release 1.5 closing)
     - 6820be3
     - eg_cluster_asap7_eco2
     - metal-only ECO on revision B, SIGNOFF PASS (--record)
     - 26,447
     - 4,409
     - +0.063
     - 0
     - +0.014 (fast)
     - not reported (16 nets routed alone)
     - 0 (9 crossed windows)
   * - eco2 (release 1.5 closing)
     - 6820be3
     - eg_cluster_ihp_eco2
     - metal-only ECO on revision B, SIGNOFF PASS (--record)
     - 32,269
     - 671,118
     - +0.596
     - 0
     - +0.046 (fast)
     - not reported (16 nets routed alone)
     - 0
   * - eco2 (release 1.5 closing)
     - 6820be3
     - eg_cluster16_asap7_eco2
     - metal-only ECO on revision B, SIGNOFF PASS (--record)
     - 23,262
     - 3,871
     - +0.035
     - 0
     - +0.014 (fast)
     - not reported (16 nets routed alone)
     - 0 (7 crossed windows)

   * - grade-1250 (first synthesis)
     - 23ee0e6
     - eg_cluster16_1250_asap7
     - synthesis at 800 ps, full-adder cell, normal effort
     - 20,555
     - 3,188
     - -0.042
     - 
     - 
     - 
     - 
   * - grade-1250 (taken synthesis)
     - 23ee0e6
     - eg_cluster16_1250_asap7
     - synthesis at 800 ps, no full-adder cell, high effort
     - 22,794
     - 3,437
     - +0.015
     - 
     - 
     - 
     - 
   * - grade-1250 (placement)
     - 23ee0e6
     - eg_cluster16_1250_asap7
     - detailed placement, ideal clocks
     - 24,437
     - 3,984
     - -0.056
     - -0.125
     - -0.009
     - 
     - 
   * - grade-1250 (release 1.6 closing)
     - 08313db
     - eg_cluster16_1250_asap7
     - to GDS, SIGNOFF PASS (--record)
     - 26,063
     - 4,208
     - +0.027
     - 0
     - +0.014 (fast)
     - 0
     - 0 (72 of 72 windows)
   * - revision-c (first layouts)
     - before 40f2caa
     - all four
     - to GDS; sign-off rtl ERROR (stage 7 array read as a memory)
     - 26,635 (eg_cluster_asap7)
     - 4,434
     - +0.041
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - revision-c (release 1.7 closing)
     - 2d29621
     - eg_cluster_asap7
     - to GDS, SIGNOFF PASS (--record)
     - 26,635
     - 4,434
     - +0.041
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - revision-c (release 1.7 closing)
     - 2d29621
     - eg_cluster_ihp
     - to GDS, SIGNOFF PASS (--record)
     - 32,573
     - 677,423
     - +0.752
     - 0
     - +0.061 (fast)
     - 0
     - 0 (whole die)
   * - revision-c (release 1.7 closing)
     - 2d29621
     - eg_cluster16_asap7
     - to GDS, SIGNOFF PASS (--record)
     - 23,547
     - 3,904
     - +0.050
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - revision-c (release 1.7 closing)
     - 2d29621
     - eg_cluster16_1250_asap7
     - to GDS, SIGNOFF PASS (--record)
     - 26,340
     - 4,246
     - +0.031
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - release 1.8 closing (same GDS as 1.7)
     - 666063b
     - eg_cluster_asap7
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 26,635
     - 4,434
     - +0.041
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - release 1.8 closing (same GDS as 1.7)
     - 666063b
     - eg_cluster_ihp
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 32,573
     - 677,423
     - +0.752
     - 0
     - +0.061 (fast)
     - 0
     - 0 (whole die)
   * - release 1.8 closing (same GDS as 1.7)
     - 666063b
     - eg_cluster16_asap7
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 23,547
     - 3,904
     - +0.050
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - release 1.8 closing (same GDS as 1.7)
     - 666063b
     - eg_cluster16_1250_asap7
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 26,340
     - 4,246
     - +0.031
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - seu-derivative (first layout)
     - 00bc921
     - eg_cluster_ihp_seu
     - to GDS, SIGNOFF FAIL (power 37.773 mW, goal 37.7)
     - 46,440
     - 927,053
     - +0.202
     - 0
     - +0.052
     - 1
     - 0 (whole die)
   * - seu-derivative (release 1.8 closing, stopped)
     - 666063b
     - eg_cluster_ihp_seu
     - to GDS; antenna, routing and LVS failed on one short
     - 46,549
     - 938,491
     - +0.548
     - 0
     - +0.036
     - 9
     - 1 short (router)
   * - seu-derivative (release 1.8)
     - d510722
     - eg_cluster_ihp_seu
     - to GDS, SIGNOFF PASS (--record)
     - 46,549
     - 938,491
     - +0.548
     - 0
     - +0.036 (worst corner)
     - 9
     - 0 (whole die)

   * - release 1.9 closing (same GDS as 1.7)
     - 491a0c3
     - eg_cluster_asap7
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 26,635
     - 4,434
     - +0.041
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - release 1.9 closing (same GDS as 1.7)
     - 491a0c3
     - eg_cluster_ihp
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 32,573
     - 677,423
     - +0.752
     - 0
     - +0.061 (fast)
     - 0
     - 0 (whole die)
   * - release 1.9 closing (same GDS as 1.7)
     - 491a0c3
     - eg_cluster16_asap7
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 23,547
     - 3,904
     - +0.050
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - release 1.9 closing (same GDS as 1.7)
     - 491a0c3
     - eg_cluster16_1250_asap7
     - to GDS, SIGNOFF PASS (--record, rows unchanged)
     - 26,340
     - 4,246
     - +0.031
     - 0
     - +0.014 (fast)
     - 0
     - 0
   * - reset-vote (checkout)
     - 491a0c3
     - eg_cluster_ihp_seu
     - to GDS, signoff-level: 28 passed, record failed (setup recorded as +0.548)
     - 47,032
     - 934,913
     - +0.425
     - 0
     - +0.051
     - 1
     - 0 (whole die)
   * - reset-vote (release 1.9 closing)
     - 491a0c3
     - eg_cluster_ihp_seu
     - to GDS, SIGNOFF PASS (--record)
     - 47,032
     - 934,913
     - +0.425
     - 0
     - +0.051 (fast, shift)
     - 1
     - 0 (whole die)

Records
=======

- reset-vote.rst: the derivative's reset states voted: the fault, the mend,
  the force bench before and after, and the new layout against release 1.8's.
- seu-derivative.rst: the SEU-tolerant derivative eg_cluster_ihp_seu: the
  first synthesis against the estimate, the floorplan and why, the tries, the
  faults found, the project's checks and their bad inputs, the function
  checks, eg_cluster_ihp at release 1.7 against the derivative, and the
  hand-off package.
- first-synthesis.rst: cell counts at the first synthesis, and the choice of
  NUM_ETA.
- placement.rst: placed timing on both kits at NUM_ETA 20, and why no RTL
  change was needed for long paths.
- mutants.rst: mutant survivors and the tests that answered them.
- signoff.rst: the closing runs of releases 1.9, 1.8, 1.7 and 1.6, of release 1.3 (clean clone of a7bcf99, its
  ECO part at a27fa8e), of release 1.2 (clean clone of f5bdc08), of
  release 1.1 (clean clone of eb76f75) and of
  release 1.0, from a clean clone of commit
  f5062cc, and the earlier runs, their failures and fixes.
- hold-repair.rst: the ASAP7 hold endpoints by class, and the 15 ps repair.
- hold-recovery.rst: the scan hops by shared clock path, the chains ordered
  by clock gate and leaf, the delay cells for hold repair, and the hold
  buffers and power before and after on both ASAP7 levels.
- ihp-clock-tree.rst: where the IHP clk spread comes from, and the tree
  settings tried.
- handoff-views.rst: parasitics and timing views per corner against sign-off,
  and the stand-alone constraints.
- drc-windows.rst: the ASAP7 DRC windows that each draw checked, and their
  union.
- rtl-freeze.rst: the RTL freeze and the function checks at that point.
- project-checks.rst: the project's own checks and the bad inputs they were seen to fail on.
- strip-timing.rst: eight 16-tower instances timed flat, against the block
  alone and against the views.
- eg16-level.rst: the 16-tower level, from the RTL change and the first
  placement to sign-off, the DRC windows and the hand-off package.
- revision-b.rst: revision B (release 1.4): the drop flag in the RTL, the
  spare-cell groups (stage, cells, places, area, power, check, pictures) and
  closure of all three levels against their releases.
- eco1.rst: ECO 1 (STATUS.dropped) on the three released layouts: the patch,
  how the cells were derived, cells, nets, clock leaves, chains, the new paths'
  timing, sign-off and power of the ECO levels.
- eco2.rst: ECO 2 (the cut-off entry) as a metal-only ECO on the three
  revision B layouts: the patch and case cutoff, the spares used, the changed
  nets routed alone, the new paths' timing, the masks that change, sign-off
  against revision B and the hand-off packages.
- revision-c.rst: revision C (release 1.7): power by register group on the
  release 1.6 layouts and the estimate, ECO 2 in the RTL, the column gates,
  the lockstep run against revision B with ECO 2, the faults found on the first
  layouts, the IHP clock spread tries, and every level against release 1.6.
- grade-1250.rst: the 1.25 GHz grade of the 16-tower level: synthesis at
  800 ps and its attempts, the worst path of each class at synthesis, placement
  and after the tree, sign-off against revision B, the routed port slacks, the
  hand-off package and the strip at 0.8 ns.
