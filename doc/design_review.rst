========================
eg_cluster design review
========================

The plan was reviewed before any design work by working concrete cases
through it: single towers and plateaus row by row, pin and area counts against
the floorplan, the port budgets across the boundary, the clock and power plans,
and the resets and crossings. Every fault below was shown with its failing
case. Two later findings, D1 and D2, changed the architecture and were reviewed
the same way. No target was eased for any of them.

The bench runs named below are workload (sustained traffic), random (random
towers and traffic), edges (directed cases at module and region edges), apb
(register and protocol cases), enable (enable and disable in mid-traffic) and
resets (each reset alone and both, at minimum length, from a random start
state). Layout items are covered by the sign-off check or flow run named.

+------+----------------------------------+----------+-------------------------+-------------------+
| Item | Failing case                     | Severity | Fix, or reason for none | Covered by        |
+======+==================================+==========+=========================+===================+
| R1   | A single tower of 40 at row 10,  | serious  | Each window gets a      | edges (single     |
|      | core tower 7, with rows back to  |          | saturation bit at stage | towers and        |
|      | back. When the energy and ring   |          | 4, and stage 5 copies   | plateaus back to  |
|      | of W(10, 9) were formed, the     |          | W(r) in the one cycle   | back and with a   |
|      | window store had already moved   |          | in which it is always   | gap in each       |
|      | on, so the block reported energy |          | the older window row.   | position), random |
|      | 0 and ring 40 instead of 40 and  |          |                         |                   |
|      | 0, and with a gap after the row  |          |                         |                   |
|      | the same case came out right.    |          |                         |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R2   | scan_en was held by case         | serious  | In the shift mode       | sign-off timing,  |
|      | analysis in both modes, 0 in     |          | scan_en is left free    | shift mode at     |
|      | func and 1 in shift, so its net  |          | with an input delay and | both corners,     |
|      | to every scan-enable and         |          | timed at the shift      | with paths from   |
|      | clock-gate test pin was timed in |          | clock. scan_mode stays  | scan_en           |
|      | no mode.                         |          | held at 1.              |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R3   | The comparator sharing was       | minor    | Each pair is compared   | edges (a single   |
|      | stated backwards, with           |          | once as earlier >       | tower at each     |
|      | greater-or-equal on the earlier  |          | later. The earlier      | corner of a       |
|      | window. Every single-tower       |          | window uses the result  | module and of a   |
|      | cluster moved by one row and one |          | and the later one its   | region)           |
|      | column, and at a module edge to  |          | complement.             |                   |
|      | the other module.                |          |                         |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R4   | The selector's count stage had   | minor    | Stage 7 carries them    | edges and random  |
|      | no copy of each column's flag,   |          | beside the count,       | (the cases of     |
|      | energy, ring and saturation bit, |          | inside each slice.      | R1), slice report |
|      | and the stage before it is       |          |                         |                   |
|      | overwritten when rows come back  |          |                         |                   |
|      | to back.                         |          |                         |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R5   | A clk reset of minimum length on | minor    | None in the logic. The  | resets            |
|      | ASAP7 keeps active low for five  |          | specification no longer | (STATUS.active is |
|      | or six clk cycles, about one     |          | promises it and says    | checked for a     |
|      | pclk period, which pclk can      |          | that STATUS.active      | long clk reset    |
|      | miss, so STATUS.active need not  |          | follows active two pclk | only)             |
|      | show it.                         |          | cycles late.            |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R6   | Both resets together at minimum  | minor    | The clk reset clears    | resets (both at   |
|      | length. The enable synchronizer  |          | the enable              | minimum length    |
|      | was not cleared by the clk       |          | synchronizer.           | from a random     |
|      | reset, so stale stages carried   |          |                         | start state,      |
|      | CTRL.enable = 1 past the pclk    |          |                         | tower_first in    |
|      | reset and raised active for a    |          |                         | each of the first |
|      | cycle after release.             |          |                         | cycles after      |
|      |                                  |          |                         | release)          |
+------+----------------------------------+----------+-------------------------+-------------------+
| R7   | The capture registers of the     | minor    | Stages 9 and 12 are     | sign-off crossing |
|      | table outputs were enabled by    |          | enabled by slot valid   | check with the    |
|      | slot valid alone, so the table   |          | and active, so the      | table crossing as |
|      | crossing could only be declared  |          | crossing is qualified   | qualified, enable |
|      | static, without a qualifier.     |          | by the enable           |                   |
|      |                                  |          | synchronizer.           |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R8   | At NUM_ETA 20 the clk domain's   | minor    | The chain count and the | scan shift        |
|      | flops no longer fit in 8 chains  |          | scan port width follow  | simulation        |
|      | of 600.                          |          | the final flop count.   | through every     |
|      |                                  |          |                         | chain, CI scan    |
|      |                                  |          |                         | settings check    |
+------+----------------------------------+----------+-------------------------+-------------------+
| R9   | The halo port has no valid. If   | minor    | None in the block.      | no test, a stated |
|      | one instance sees a link gap     |          | Every instance must see | requirement on    |
|      | that its neighbours do not,      |          | the same tower_valid    | the system        |
|      | their edge windows shift by a    |          | and tower_first in the  |                   |
|      | row.                             |          | same cycle, a system    |                   |
|      |                                  |          | requirement stated in   |                   |
|      |                                  |          | the interface and       |                   |
|      |                                  |          | integration documents.  |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R10  | The table placement was stated   | minor    | The tables sit in the   | placed timing at  |
|      | two ways, and the table read     |          | centre of the lower     | the slow corner   |
|      | stages had little slack on RVT   |          | band with two lanes on  | (flow through     |
|      | at ASAP7 SS.                     |          | each side, and the      | global placement, |
|      |                                  |          | calibration index is    | sign-off timing)  |
|      |                                  |          | registered one stage    |                   |
|      |                                  |          | earlier, so the read    |                   |
|      |                                  |          | has a stage of its own. |                   |
|      |                                  |          | The spare cycle goes to |                   |
|      |                                  |          | a read stage that does  |                   |
|      |                                  |          | not close.              |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R11  | A 12 x 10 multiply in one stage  | minor    | Stage 10 holds the      | placed timing,    |
|      | takes about 925 ps on RVT at     |          | product with the        | SLVT share in     |
|      | ASAP7 SS, which leaves no room   |          | rounding constant in    | sign-off          |
|      | in a 1 ns stage.                 |          | carry-save form and     |                   |
|      |                                  |          | stage 11 does the final |                   |
|      |                                  |          | add and saturation, so  |                   |
|      |                                  |          | no SLVT is needed       |                   |
|      |                                  |          | there.                  |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| R12  | IHP allows a clock net to drive  | minor    | Two gates per entry, 5  | sign-off          |
|      | at most 8 pins, and one gate per |          | and 5 bits for CAL and  | electrical check  |
|      | table entry drives 10 or 12      |          | 6 and 6 for THR.        | on IHP (fanout)   |
|      | flops.                           |          |                         |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| D1   | The plan asserted each reset     | serious  | Both edges of each      | resets            |
|      | asynchronously into synchronous  |          | reset pass the two-flop |                   |
|      | logic. presetn falling just      |          | synchronizer, so        |                   |
|      | before the pclk edge that ends   |          | assertion is            |                   |
|      | an acknowledged write could      |          | synchronous too. Every  |                   |
|      | clear CTRL and the response      |          | clear is derived from   |                   |
|      | state before the write, so a     |          | its output, pready      |                   |
|      | write the master saw             |          | comes from it, and a    |                   |
|      | acknowledged was lost. In clk    |          | write takes effect at   |                   |
|      | the asynchronous clear reached   |          | the end of its access   |                   |
|      | the valids at different times,   |          | phase only when         |                   |
|      | so some cleared before an edge   |          | acknowledged.           |                   |
|      | and others after it, and part of |          |                         |                   |
|      | a row could leave.               |          |                         |                   |
+------+----------------------------------+----------+-------------------------+-------------------+
| D2   | The halo alignment assumed an    | serious  | A second core delay     | random (halo      |
|      | unregistered exchange between    |          | stage makes the core    | towers arrive two |
|      | modules. The 65 % output and 65  |          | row wait two cycles,    | cycles after      |
|      | % input budgets add to 130 % of  |          | and the latency becomes | their row), the   |
|      | a period, so the exchange needs  |          | 13 against the limit of | interface         |
|      | one register, and the            |          | 14. The exchange        | statement of the  |
|      | neighbour's halo towers arrive a |          | register is stated as   | exchange register |
|      | cycle later than the core row    |          | an interface            |                   |
|      | expected them. Every edge window |          | requirement.            |                   |
|      | then mixed towers of two rows.   |          |                         |                   |
+------+----------------------------------+----------+-------------------------+-------------------+

