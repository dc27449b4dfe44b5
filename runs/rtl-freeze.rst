==========
RTL freeze
==========

The RTL was frozen at commit 51adf75. Until revision B, later changes to the
design went through an ECO: a script on the frozen design's routed database,
with any RTL or test change as a patch in eco/ and a sign-off configuration of
its own. The one change under rtl/ in that time was the package's EG_NUM_ETA
define for the 16-tower level (commit 2c3e240), which left the synthesized
netlists of the 20-wide levels as they were released.

We froze the RTL after the first whole sign-off runs on both levels showed no
fault in it. Every failure of those runs lay in the layout or the sign-off
configuration (the grid's vias, M1 routing patches on ASAP7, hold of scan_en
in shift mode, two configuration entries), and none called for an RTL change.
At the freeze the function checks read as follows on both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - eg_cluster_asap7
     - eg_cluster_ihp
   * - bench, ten runs
     - pass
     - pass
   * - coverage, lines and branches
     - 100 % and 100 %
     - 100 % and 100 %
   * - mutants, all modules and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - gatesim, synthesized and final netlists
     - pass
     - pass
   * - equiv and rtl
     - pass
     - pass

From the freeze on, CI also runs the coverage check.

Revision B
==========

Revision B changes the RTL at commit 98cda41 for one reason, the ECO 1
request for a dropped-maximum indication. The trigger's monitoring needs to
know when a window row had more than four maxima and the selector dropped the
rest. Release 1.3 gave that indication, STATUS bit 1 (dropped), as a
functional ECO on the released layouts, so only the ECO levels had it.
Revision B puts it into the source, so that every level carries it, and the
ECO's patch, configurations and layout stages left main (commit 90fe3b7). The
release 1.3 commit, a27fa8e, still builds them.

The change is the ECO 1 patch as it stood in release 1.3, applied unchanged
to six RTL files (eg_selector.sv, eg_calib.sv, eg_cut.sv, eg_control.sv,
eg_apb.sv and eg_cluster.sv) and with them to the model, the testbench and the
vector generator. It adds 7 clk flops and 2 pclk flops:

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Flops
     - Module
   * - drop bit, stages 8 to 12
     - clk
     - 5
     - eg_selector (8), eg_calib (9 to 11), eg_cut (12)
   * - active_last and dropped
     - clk
     - 2
     - eg_control
   * - dropped synchronizer (u_dropped_sync)
     - pclk
     - 2
     - eg_control

The seven clk flops are scan flops. The two pclk flops are an instance of the
two-flop synchronizer eg_sync2 with its clear tied to 0, so they have no reset
and, like the other synchronizers, stay off the chains. eg_apb returns their
output as STATUS bit 1. Behaviour and resets are those of the specification,
section Dropped maxima.

We checked that the change is the patch and nothing more. Applied to an
archive of a27fa8e, eco/eco1.patch gives rtl/, model/, tb/ and
tests/gen_cases.py exactly as they are at 98cda41. The vectors committed with
98cda41 equal those that the vector generator writes from them. No other RTL
change is in this revision. The spare cells are added by the flow after
global placement and touch no RTL file.

The scan chain count formula in rtl/eg_cluster_pkg.sv was left as it is::

   localparam int CLK_SCAN_FLOPS = 193 * NUM_ETA + 1303;
   localparam int SCAN_CHAINS = (CLK_SCAN_FLOPS + 599) / 600 + 2;

CLK_SCAN_FLOPS still counts the clk scan flops of the RTL before revision B,
so it now lacks the seven of the drop flag and the spare flops that the flow
adds. The chain count that it gives holds with both, and that count, with the
width of scan_in and scan_out, is all the package derives from it. The flow
adds two spare scan flops in each of the 32 groups, on pclk in the two groups
nearest the APB logic and on clk elsewhere, so 60 on clk and 4 on pclk:

.. list-table::
   :header-rows: 1

   * - clk scan flops
     - NUM_ETA 20
     - NUM_ETA 16
   * - before revision B (CLK_SCAN_FLOPS)
     - 5,163
     - 4,391
   * - drop flag
     - 7
     - 7
   * - spare flops on clk
     - 60
     - 60
   * - revision B
     - 5,230
     - 4,458
   * - clk chains from the formula
     - 9
     - 8
   * - flops those chains hold at 600 each
     - 5,400
     - 4,800
   * - longest chain, balanced
     - 582
     - 558

SCAN_CHAINS therefore stays at 11 at NUM_ETA 20 and 10 at 16. With all 64
spare flops on clk the counts would be 5,234 and 4,462, still within 9 and 8
chains. The two pclk chains take the 4 pclk spare flops beside their 1,070
flops, 537 a chain if balanced. The chain lengths of the revision B layouts
are to be recorded in the run record Revision B.
