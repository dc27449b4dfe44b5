==============
Project checks
==============

The project's own checks cover what the sign-off command does not measure.
Each was run on a good input and then on a bad one made for the purpose under
build/, and failed there as it should. The bad inputs are not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - scripts/check_placed.py (CI)
     - a copy of flow/asap7.mk with MAX_ROUTING_LAYER := M9
     - ``FAIL settings: routing layers M1-M9, not M1-M7``, exit 1
   * - scripts/check_placed.py (CI)
     - a placed DEF with tower_data[12] and [47] swapped and one scan input cut
     - seven failures, among them ``tower_data[13] is not right of tower_data[12]`` and ``chain 8 does not reach scan_out[8]``
   * - the flow's stage checks (CI)
     - an SDC with an unknown port; a clocks-only SDC; one cell's VDD cut
     - ``port 'no_such_port' not found``; ``There are 7196 unconstrained endpoints``; ``Unconnected supply pins: _22107_/VDD``
   * - scripts/scan_shift.py
     - flop 100 of chain 3 (clk) swapped with flop 100 of chain 9 (pclk)
     - ``chain 3: ... FAIL seen after 573 shifts``, exit 1
   * - scripts/reset_xcheck.py
     - the D input of u_cut.g_slot[0].valid_q tied to its own QN (``--tie-off``); the clk reset input of the cand_valid D gating tied to "not in reset"
     - ``FAIL cand_valid: 000x in clk cycle 7, 1068 of 1068 cycles after release``; ``FAIL cand_valid: xxxx in clk cycle 4, 1 of 3 cycles in reset``, exit 1 each
   * - scripts/drc_windows.py
     - the four draws of the layout of commit 421cb6d alone; a draw of that layout listed with one of the next
     - ``drc_windows: 15 of 91 windows never checked``, exit 1; ``FAIL new1 read another layout than the first run``
   * - make handoff-check
     - a package whose LEF has the pin halo_hi_in[3] renamed halo_hi_in[33]
     - ``FAIL eg_cluster.lef does not match its SHA-256 in the manifest``, two load warnings, ``pins: FAIL netlist port halo_hi_in[3] has no LEF pin``, exit 2
   * - make handoff-compare
     - the fast view's results put in place of the slow view's
     - ``halo_hi_out clock to output, setup, slow: 20 ports, 238.3 on halo_hi_out[19], over the limit``, ``compare: FAIL, limit 5.0 ps``, exit 1
   * - scripts/slice_report.py
     - u_window_sum.g_col[5].window_new[3] moved 20 um left
     - ``FAIL column 5: ... outside slice_5``, exit 1
   * - scripts/layout_figures.tcl
     - the six commonest logic masters renamed to their SLVT flavour; a placed design asked for its clock tree
     - ``slvt_share_pct 44.75 limit_pct 35 FAIL``; ``FAIL no clock tree on clk``
   * - scripts/gds_merge.py
     - the merge given only the RVT cells' GDS
     - an error for each cell without a layout
   * - scripts/power_sources.py
     - a DEF without supply straps on the named layer
     - an error, and no file written
   * - the equivalence job (CI)
     - a deliberately altered netlist
     - exit 1

On the final layouts of the closing sign-off run every check passed;
runs/signoff.rst gives their figures.

Four-state check
================

The check simulates the final netlist with the kit's cell models and no
timing, from unknown state. Both resets are low from the start for the
specification's minimum of four cycles of their own clock. The APB side then
writes all 64 CAL and 32 THR entries, sets CTRL.enable and reads STATUS until
active is 1, and the tower side sends one region of 24 rows, its halo towers
two cycles after their rows, followed by 32 idle rows. Cycles are counted as in
the specification, where a reset pin sampled low from cycle a = 1 and high from
b = 5 holds its domain in reset from cycle 3 to 6. cand_valid must be 0 from
clk cycle 4 and known from cycle 7 on, pready 0 from pclk cycle 3 and 1 from
cycle 7, pslverr and prdata 0 from pclk cycle 4 and known from cycle 7 on.
Every valid cand_data slot must be known, and the candidates must equal the
reference model's in word, slot and cycle. On the final netlists of both kits
the region gave 11 candidates, 9 of them isolated, in about a second.

Both resets end at cycle 5 of their own clock, so rst_n rises before presetn,
and the clk domain runs for a few cycles on an unknown CTRL.enable, as the
specification allows (section Resets, Both resets). The testbench offers no
row until STATUS.active reads 1. With the order that the integration notes ask
for (rst_n no earlier than presetn) the second bad input above passed, because
the cleared enable already held the valids at 0, so the check keeps this order.

Spare cells
===========

From revision B the floorplan and scan settings check (scripts/check_placed.py;
``make check-placed`` on the placed layout, ``make check-final`` on the final
one against the placed places) also holds the 32 spare groups of each level.
It was run on copies of eg_cluster16_asap7's final DEF at a503a2d with one
fault each: a spare removed (spare_3_1_nand2_0: "is missing", exit 1), moved
one site (spare_3_1_xor2_0: "moved or changed", exit 1), resized
(spare_3_1_and2_0 made an AND2x4: "is a AND2x4_ASAP7_75t_R, not a
AND2x2_ASAP7_75t_R", exit 1) and with one input taken off its tie net
(spare_3_1_inv_0/A: "is not tied by its group's TIELOx1_ASAP7_75t_R", exit 1);
the last copy passed (exit 0) with spare_3_1_inv_0 in the SPARES_USED list.
The record Revision B gives the table.

ECO 2 checks
============

Release 1.5 adds the project's own checks of the metal-only ECO. Each was run
once on a bad input in the checkout, on copies of eg_cluster_asap7's ECO 2
files unless named:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - answer
   * - spare check with the used-spare list (check-final)
     - the ECO layout checked without the list
     - "output spare_3_1_or2_0/Y of an unused spare is connected" and the
       untied inputs of the four used OR2s, 12 failures, exit 1; with the list
       it passes
   * - the edit's proof before routing (eco2-proof)
     - slot 0's OR2 fed from the bit 11 register's QN instead of its inverter
     - no proof (INCONCLUSIVE, exit 2), which stops the route stage
   * - scripts/def_splice.py
     - a net list naming a net that the edited DEF lacks; a routed DEF in
       which eco2_isolated_0 has another pin
     - "net no_such_net is not in ...eco2_edit.def" and "net eco2_isolated_0
       has other pins in the two files", exit 1 each
   * - scripts/drc_windows.py --nets
     - a net list naming a net without wiring
     - "no wiring in ...final.def for no_such_net", exit 1
   * - scripts/gds_xor.py
     - eg_cluster16_asap7's ECO GDS with one box added on GATE (7/0)
     - "base layers with differences: 7/0 GATE", exit 1
   * - scripts/lef_reserve.py
     - an unknown top layer (M12); an abstract without SIZE; a POLYGON line in
       the obstructions
     - "M12 is no routing layer", "no SIZE", "unparsed line 13590 in the OBS
       section", exit 1 each
   * - handoff-check's abstract against revision B's
     - the ECO abstract with the reserved M7 rectangle one grid step shorter
       (earlier, with the traced abstract: a pin moved one grid step; a
       missing and an empty reference)
     - "differs ... in 1 line (OBS M7)"; the earlier cases failed too
       (runs/handoff-views.rst)

The 1.25 GHz grade
==================

Release 1.6 adds checks for the grade. Each was run once on a bad input in
the checkout, on the grade's files unless named:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - flow/path_classes.tcl (make path-classes)
     - a class whose registers match nothing (the cut class named s13
       registers, which the netlist calls data_q); the first parser of the
       report's end lines, which took the endpoint's cell for a column
     - "path class cut selects nothing"; "path class column_sums: no slack
       in ...", exit 1 each
   * - make sim (tools/tools.mk)
     - the grade's bench at 1.0 ns against its 800 ps vectors
     - "BENCH FAIL +period_ns=1.000 but the vectors were made for 800 ps",
       then "sim: the bench did not end in BENCH PASS", exit 1; before the
       fix the same run ended "sim: exit 0"
   * - scripts/handoff_sdc.py, a level's mode file in a folder of its own
     - the grade's functional constraints with sdc_dir two folders up
     - "sdc_dir is not handled in: set sdc_dir [file join [file dirname
       [info script]] .. ..]", exit 1; the real file gives the package SDC
       byte for byte
   * - the strip's constraints without the level's values
     - constraints/strip/eg_strip_asap7.sdc sourced with no STRIP_VALUES
     - 'can't read "::env(STRIP_VALUES)": no such variable', exit 1 from tclsh
   * - scripts/power_groups.py (make power-groups)
     - eg_cluster_asap7's release 1.6 power table cut mid-line, and short of
       instances; its netlist without one flop, and with a line that is no
       Verilog; no report; power_mw raised by 1 %
     - ``unparsed line``, ``_35813_ is in the netlist but not in the power
       table``, ``... is in the power table but not in the netlist``,
       ``unparsed statement``, ``no power_mw in ...``, ``the instance sum
       differs from power_mw by -0.0902 mW``, exit 1 each
   * - make lockstep
     - a copy of the revision C RTL whose stage 5 enable reads the held
       compare bits instead of the first registers
     - ``LOCKSTEP FAIL: 8 mismatches, the first at clk cycle 1693
       cand_data[0]``, then "the bench did not end in LOCKSTEP PASS", exit 1
   * - scripts/check_placed.py, chains through delay cells
     - the revision C IHP layout before the check followed delay cells, whose
       scan_in[0] reaches its first flop through a hold delay cell
     - ``chain 0 branches or stops after 0 flops``, six failures, exit 1; a
       false failure, which led to the change, and the check has passed on
       every final layout since

The SEU-tolerant derivative
===========================

The derivative's own checks (make LEVEL=eg_cluster_ihp_seu CHECK_STAGE=...
seu-checks, part of its signoff-level, and at the placed stage in CI), the
power split and the force bench were each seen to fail on bad inputs made from
its real netlists and layouts. The run record The SEU-tolerant derivative,
section Checks and their bad inputs, lists the inputs and what each check
printed:

* scripts/seu_copies.py counts the three copies of every protected bit and
  the voters in a netlist.
* scripts/seu_fanin.py traces the fan-in of every copy's D, scan-enable and
  reset pins and of the enable pins of every clock gate on its clock, and
  fails where one cell reaches two copies other than the write data or the
  strobe.
* scripts/seu_distance.py gives the smallest distance between the copies of
  every bit on a layout, at least 20 um, and the voters' input wire.
* scripts/seu_bands.py gives each band's utilization at the floorplan, at
  most 65 %.
* scripts/power_split.py splits sign-off's workload power into the tables,
  the copies' own logic, the clock tree and the rest.

The copy check's count of the reset voters and the force bench's reset cases
came with the reset vote of release 1.9. The copy check failed on the release
1.8 netlist, which has no reset voters, and the force bench failed 27 of its
checks on the release 1.8 RTL (run record The derivative's reset vote).

Known limits
============

The scan shift sees a chain's length, clock and inversion, so two flops
swapped within one chain go unseen by it. The flow's finishing stage traces
each chain flop by flop against the order that stitching recorded. The
four-state check covers one enable and one region without timing. It leaves
out resets in mid-region, disabling and re-enabling, APB error responses,
table read-back, cand_data between valids and the halo outputs. The tie-off
names of its second bad input (gates _24353_ on ASAP7 and _20558_ on IHP) are
those of the layouts of commit 421cb6d and change with the layout. The
package check hides sign-off's folder in a mount namespace of its own, which
needs root, and fails where it can't.
