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
     - the D input of u_cut.g_slot[0].valid_q tied to its own QN
     - ``FAIL first unknown cand_valid = 000x at clk cycle 4``, exit 1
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

On the final layouts of the signoff run every check passed; runs/signoff.rst
gives their figures.

Known limits: the scan shift sees a chain's length, clock and inversion, so
two flops swapped within one chain go unseen by it; the flow's finishing stage
traces each chain flop by flop against the order that stitching recorded. The four-state check starts from unknown state
with the resets at their minimum length and the APB idle, and does not set
the enable.
