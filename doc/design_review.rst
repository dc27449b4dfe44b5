========================
eg_cluster design review
========================

The plan was reviewed before any design work by working concrete cases
through it: single towers and plateaus row by row, pin and area counts against
the floorplan, the port budgets across the boundary, the clock and power plans,
and the resets and crossings. Every fault below was shown with its failing
case. Two later findings, D1 and D2, came from a second reading of the plan and
changed the architecture; each has a directed test. Row T1 records the clock-ratio condition on which the table
write rule rests. No target was eased for any of them.

The bench runs named below are those of the design files of every level, and
each plays the same scenario on both kits:

+------------------+---------------------------------------------------------+
| Run              | Contents                                                |
+==================+=========================================================+
| workload         | 64 realistic regions back to back                       |
+------------------+---------------------------------------------------------+
| regions_random   | dense, saturated, sparse and plateau regions, rows with |
|                  | more than four maxima, random tower_valid gaps          |
+------------------+---------------------------------------------------------+
| regions_directed | single towers with a gap before each row in turn,       |
|                  | plateaus, single towers near every corner of the module |
|                  | and of the region, showers in and beside the halo       |
+------------------+---------------------------------------------------------+
| region_edges     | tower_first early, late, on idle cycles and on          |
|                  | consecutive rows                                        |
+------------------+---------------------------------------------------------+
| apb              | register and protocol cases, refused table writes,      |
|                  | access phases left over across a pclk reset             |
+------------------+---------------------------------------------------------+
| enable           | enable and disable at and inside region edges, a short  |
|                  | enable pulse                                            |
+------------------+---------------------------------------------------------+
| reset_single     | each reset alone in mid-traffic, a pclk reset during a  |
|                  | write                                                   |
+------------------+---------------------------------------------------------+
| reset_both       | both resets at minimum length, together and skewed      |
+------------------+---------------------------------------------------------+
| datapath         | chosen energies, rings and tables at every bin edge     |
+------------------+---------------------------------------------------------+
| scan             | scan_mode = 1 with short resets of both domains         |
+------------------+---------------------------------------------------------+
| dropped          | Every level from revision B, and the ECO levels in      |
|                  | release 1.3. A dropped row leaving in the last cycle    |
|                  | before active falls, a restart after a drop, and a pclk |
|                  | reset alone after a drop, with STATUS read in the pclk  |
|                  | cycles around each                                      |
+------------------+---------------------------------------------------------+
| cutoff           | ECO 2 levels only. THR entries 2047, 2048 and 4095 with |
|                  | ring sums above and below each, in every slot and every |
|                  | eta region, and in t_bin 7 with saturated windows. The  |
|                  | 16-tower ECO level plays it after column_edges in one   |
|                  | run, column_edges_cutoff                                |
+------------------+---------------------------------------------------------+

Every run starts with both resets low and writes every table entry before it
enables the block. The full contents are in the document Testbench vectors,
section Cases. Layout items are covered by the flow run or check named. The
signoff run is ``make signoff`` from a clean checkout, in which the project's
checks passed and both levels ended in SIGNOFF PASS (run record Whole sign-off
on both levels, section Second run, from a clean checkout).

+------+----------------------------------+-----------+-------------------------+-------------------------+
| Item | Failing case                     | Severity  | Fix, or reason for none | Covered by              |
+======+==================================+===========+=========================+=========================+
| R1   | A single tower of 40 at row 10,  | serious   | Each window gets a      | regions_directed        |
|      | core tower 7, with rows back to  |           | saturation bit at stage | (single towers with a   |
|      | back. When the energy and ring   |           | 4, and stage 5 copies   | gap before each row in  |
|      | of W(10, 9) were formed, the     |           | W(r) in the one cycle   | turn), regions_random   |
|      | window store had already moved   |           | in which it is always   | (random gaps), workload |
|      | on, so the block reported energy |           | the older window row.   | (back to back)          |
|      | 0 and ring 40 instead of 40 and  |           |                         |                         |
|      | 0. With a gap after the row the  |           |                         |                         |
|      | same case came out right.        |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R2   | scan_en was held by case         | serious   | In the shift mode       | sign-off slack in the   |
|      | analysis in both modes, 0 in     |           | scan_en is left free    | shift mode at every     |
|      | func and 1 in shift, so its net  |           | with an input delay and | corner, passed in the   |
|      | to every scan-enable and         |           | timed at the shift      | signoff run (setup      |
|      | clock-gate test pin was timed in |           | clock. scan_mode stays  | +3.47 ns and +14.71 ns, |
|      | no mode.                         |           | held at 1. The flow     | hold +14.1 ps, +0.042   |
|      |                                  |           | repairs hold in the     | ns)                     |
|      |                                  |           | shift mode too.         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R3   | The comparator sharing was       | minor     | Each pair is compared   | regions_directed        |
|      | stated backwards, with           |           | once as earlier >       | (single towers at every |
|      | greater-or-equal on the earlier  |           | later. The earlier      | position near each      |
|      | window. Every single-tower       |           | window uses the result  | corner of the module    |
|      | cluster moved by one row and one |           | and the later one its   | and of the region,      |
|      | column, and at a module edge to  |           | complement.             | plateaus),              |
|      | the other module.                |           |                         | regions_random          |
|      |                                  |           |                         | (plateaus)              |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R4   | The selector's count stage had   | minor     | Stage 7 carries them    | the runs of R1          |
|      | no copy of each column's flag,   |           | beside the count.       |                         |
|      | energy, ring and saturation bit, |           |                         |                         |
|      | and the stage before it is       |           |                         |                         |
|      | overwritten when rows come back  |           |                         |                         |
|      | to back.                         |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R5   | A clk reset of minimum length on | minor     | None in the logic. The  | reset_single (a long    |
|      | ASAP7 keeps active low for five  |           | specification no longer | clk reset, and          |
|      | or six clk cycles, about one     |           | promises it and says    | STATUS.active read in   |
|      | pclk period, which pclk can      |           | that STATUS.active      | every pclk cycle around |
|      | miss, so STATUS.active need not  |           | follows active two pclk | short ones, compared    |
|      | show it.                         |           | cycles late.            | with the model)         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R6   | Both resets together at minimum  | minor     | The clk reset clears    | reset_both (both at     |
|      | length. The enable synchronizer  |           | both stages of the      | minimum length,         |
|      | was not cleared by the clk       |           | enable synchronizer.    | together and skewed,    |
|      | reset, so stale stages carried   |           |                         | after random traffic,   |
|      | CTRL.enable = 1 past the pclk    |           |                         | and resets in each      |
|      | reset and raised active for a    |           |                         | cycle of the enable     |
|      | cycle after release.             |           |                         | transfer into clk)      |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R7   | The capture registers of the     | minor     | Stages 9 and 12 are     | apb (table writes       |
|      | table outputs were enabled by    |           | enabled by slot valid   | refused while enabled   |
|      | slot valid alone, so the table   |           | and active, so the      | or while STATUS.active  |
|      | crossing could only be declared  |           | crossing is qualified   | is 1), enable, and the  |
|      | static, without a qualifier.     |           | by the enable           | sign-off crossing       |
|      |                                  |           | synchronizer.           | check, passed in the    |
|      |                                  |           |                         | signoff run             |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R8   | At NUM_ETA 20 the clk domain's   | minor     | The chain count and the | the placed-design check |
|      | flops no longer fit in 8 chains  |           | scan port width follow  | on both kits (every     |
|      | of 600.                          |           | the flop count.         | chain within 600 flops, |
|      |                                  |           | SCAN_CHAINS is 11.      | on one clock, ending at |
|      |                                  |           |                         | its scan_out), and the  |
|      |                                  |           |                         | project's scan-shift    |
|      |                                  |           |                         | check, which shifted    |
|      |                                  |           |                         | through every chain of  |
|      |                                  |           |                         | both final netlists in  |
|      |                                  |           |                         | the signoff run         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R9   | The halo port has no valid. If   | minor     | None in the block.      | no test, a stated       |
|      | one instance sees a link gap     |           | Every instance must see | requirement on the      |
|      | that its neighbours do not,      |           | the same tower_valid    | system                  |
|      | their edge windows shift by a    |           | and tower_first in the  |                         |
|      | row.                             |           | same cycle, a system    |                         |
|      |                                  |           | requirement stated in   |                         |
|      |                                  |           | the interface and       |                         |
|      |                                  |           | integration documents.  |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R10  | The table placement was stated   | minor     | The calibration index   | placed timing at the    |
|      | two ways, and the table read     |           | is registered one stage | slow corner (run record |
|      | stages had little slack on RVT   |           | earlier, so the read    | Placement on both kits, |
|      | at ASAP7 SS.                     |           | has a stage of its own. | NUM_ETA 20), and        |
|      |                                  |           | The tables and lanes    | sign-off timing of the  |
|      |                                  |           | have no region and are  | routed layouts, passed  |
|      |                                  |           | placed by the placer,   | in the signoff run      |
|      |                                  |           | which follows the pins. | (setup +41.7 ps and     |
|      |                                  |           | The spare cycle is kept | +0.448 ns)              |
|      |                                  |           | for a read stage that   |                         |
|      |                                  |           | does not close.         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R11  | A 12 x 10 multiply in one stage  | minor     | Stage 10 holds the      | the timing of R10, and  |
|      | takes about 925 ps on RVT at     |           | product with the        | the SLVT share of the   |
|      | ASAP7 SS, which leaves no room   |           | rounding constant in    | project's layout-figure |
|      | in a 1 ns stage.                 |           | carry-save form and     | check, 0 % on ASAP7 in  |
|      |                                  |           | stage 11 does the final | the signoff run         |
|      |                                  |           | add and saturation, so  |                         |
|      |                                  |           | no SLVT is needed       |                         |
|      |                                  |           | there.                  |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| R12  | IHP allows a clock net to drive  | minor     | Two gates per entry, 5  | the sign-off electrical |
|      | at most 8 pins, and one gate per |           | and 5 bits for CAL and  | check on IHP after the  |
|      | table entry drives 10 or 12      |           | 6 and 6 for THR.        | clock tree, passed in   |
|      | flops.                           |           |                         | the signoff run         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| D1   | Each reset was asserted          | serious   | Both edges of each      | reset_single,           |
|      | asynchronously. A pclk reset     |           | reset pass the two-flop | reset_both, scan        |
|      | just before the edge that ends   |           | synchronizer, and every | (scan_mode = 1, resets  |
|      | an acknowledged write could      |           | clear, the table write  | of one to four cycles)  |
|      | clear the response state first   |           | gating and pready come  |                         |
|      | and lose the write, and a clk    |           | from its output. In     |                         |
|      | reset could clear the pipeline   |           | scan mode a mux         |                         |
|      | valids at different edges and    |           | bypasses it.            |                         |
|      | let part of a row leave.         |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| D2   | The halo alignment assumed an    | serious   | A core delay register   | regions_random and      |
|      | unregistered exchange between    |           | makes the core row wait | regions_directed, whose |
|      | modules, but the 65 % output and |           | two cycles for its halo | halo inputs carry the   |
|      | 65 % input budgets add to 130 %  |           | towers, and the latency | towers of the row two   |
|      | of a period. With the one        |           | becomes 13 against the  | cycles earlier and      |
|      | register that the exchange       |           | limit of 14. The        | change every cycle,     |
|      | needs, the neighbour's halo      |           | exchange register is an | with dense regions and  |
|      | towers arrive a cycle later than |           | interface requirement.  | showers in the halo     |
|      | the core row expected, and every |           |                         |                         |
|      | edge window mixed towers of two  |           |                         |                         |
|      | rows.                            |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| T1   | The table write rule holds only  | condition | None in the logic. The  | apb and enable, at the  |
|      | while clk runs at least twice as |           | ratio is a stated       | kits' own ratios only.  |
|      | fast as pclk. With a slower clk, |           | requirement (interface  | No run varies the       |
|      | active could still be 1, or rise |           | document, section Clock | ratio.                  |
|      | late after a short enable pulse, |           | ratio). The kits run    |                         |
|      | when a table write is accepted.  |           | clk 5 and 3.3 times as  |                         |
|      |                                  |           | fast as pclk.           |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+

Findings of the ECO 1 review
============================

The ECO section of the plan was reviewed in the same way, against the
requirements and the released specification and interface, by working cases
through it. Each finding below came with its failing case, and the fixes are
part of the drop flag as the specification gives it (section Dropped maxima).
In release 1.3 the bench case dropped and the ECO sign-off ran on the ECO
levels, and their results are in the run record ECO 1. From revision B the
case dropped runs on every level.

+------+----------------------------------+-----------+-------------------------+-------------------------+
| Item | Failing case                     | Severity  | Fix, or reason for none | Covered by              |
+======+==================================+===========+=========================+=========================+
| E1   | On every level the released      | serious   | The ECO starts from the | the frozen check in the |
|      | final layout has no free site,   |           | released routed         | ECO sign-off of each    |
|      | because the finishing step fills |           | database before fill,   | level, with cells_moved |
|      | every free site. Taking the fill |           | which is also the       | and cells_removed at 0  |
|      | out to make room breaks the      |           | frozen start, and       |                         |
|      | target of no start cell removed  |           | places fill again at    |                         |
|      | and the frozen placement check.  |           | the end.                |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| E2   | On eg_cluster_ihp a new flop on  | serious   | A new flop joins a leaf | the sign-off electrical |
|      | the nearest clock leaf breaks    |           | with room, or the       | check on                |
|      | the fanout limit of 8, since the |           | script adds a leaf      | eg_cluster_ihp_eco1,    |
|      | leaves are built with 8 sinks.   |           | buffer. Design repair   | with the leaf fanouts   |
|      | The drop flop beside the slot    |           | runs on the new and     | and any added leaf      |
|      | valids would make a leaf of 9,   |           | changed nets.           | buffer listed in the    |
|      | and the synchronizer would do    |           |                         | run record ECO 1        |
|      | the same on pclk.                |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| E3   | After a pclk reset alone         | minor     | The dropped             | the bench case dropped  |
|      | STATUS.dropped read 0 and then 1 |           | synchronizer has no     | (a pclk reset alone     |
|      | with no new drop. With a drop    |           | reset.                  | after a drop, STATUS    |
|      | recorded and presetn low for 4   |           |                         | read in the first       |
|      | cycles, a synchronizer cleared   |           |                         | allowed cycle and in    |
|      | by the pclk reset returns 0x0 to |           |                         | each of the next two),  |
|      | a read whose setup phase is in   |           |                         | and the four-state      |
|      | either of the first two allowed  |           |                         | check (power-up with    |
|      | cycles, and 0x2 to later reads.  |           |                         | both resets)            |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| E4   | STATUS.dropped and STATUS.active | minor     | dropped is set at the   | the bench case dropped  |
|      | disagree for a cycle at each end |           | edge that loads         | (a dropped row leaving  |
|      | of an enabled period. With       |           | cand_valid[3], so it    | in the last cycle       |
|      | dropped set one cycle after      |           | rises with the          | before active falls,    |
|      | cand_valid, a pclk edge in       |           | candidates. The         | and a restart after a   |
|      | between samples active = 0 and   |           | interface tells         | drop, with STATUS read  |
|      | dropped = 0, and software that   |           | software to read STATUS | in every pclk cycle     |
|      | stops on that read and restarts  |           | once more after the     | around each)            |
|      | loses the drop. On a restart a   |           | read that shows the new |                         |
|      | read can show active = 1 with    |           | active.                 |                         |
|      | last period's dropped = 1.       |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| E5   | The clear at the rise of active  | minor     | One more clk scan flop, | the sign-off crossing   |
|      | needs last cycle's active, which |           | active_last. The drop   | check, and the          |
|      | no register held, since the      |           | bit now ends at stage   | project's scan-shift    |
|      | first stage of the enable        |           | 12, so the clk side     | check through every     |
|      | synchronizer may feed nothing    |           | still adds 7 flops.     | chain                   |
|      | but its second.                  |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+

Findings of the revision B review
=================================

Revision B builds every level again with the drop flag in the RTL and with 32
spare-cell groups over the core, so that a later fix can be made in the metal
and via layers alone. That part of the plan was reviewed in the same way,
against the requirements and the whole plan, and the flow's constraint check
was run on a one-flop netlist of each kit in a scratch folder. The four
faults below were found, all in the spare cells, and none where the drop flag
meets the rest of the design. At the time of writing none of the covering runs
has been recorded, and their results are to go in the run record Revision B.

+------+----------------------------------+-----------+-------------------------+-------------------------+
| Item | Failing case                     | Severity  | Fix, or reason for none | Covered by              |
+======+==================================+===========+=========================+=========================+
| B1   | A spare flop with its clock pin  | serious   | Each spare flop is an   | CI's run of each level  |
|      | tied is an unclocked register.   |           | ordinary sink of its    | through placement and   |
|      | The placement stage runs the     |           | clock tree (pclk in the | its early sign-off,     |
|      | constraint check with unclocked  |           | two groups nearest the  | sign-off's constrained  |
|      | registers as an error, and on a  |           | APB logic, clk          | check, and the          |
|      | one-flop netlist of each kit a   |           | elsewhere), with its    | project's scan-shift    |
|      | scan flop clocked from a tie-low |           | data pin tied and its   | check through every     |
|      | cell failed it with one          |           | scan pins in a chain of | chain, to be recorded   |
|      | unclocked register pin. A case   |           | its clock. The spare    | in the run record       |
|      | value on the pin did not clear   |           | flops therefore add     | Revision B              |
|      | it. With 64 spare flops per      |           | clock power.            |                         |
|      | level, placement would fail on   |           |                         |                         |
|      | all three levels, and so would   |           |                         |                         |
|      | CI, sign-off's constrained check |           |                         |                         |
|      | (whole run and early) and the    |           |                         |                         |
|      | strip timing.                    |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| B2   | A metal-only ECO unties the      | minor     | An ECO keeps a list of  | the floorplan and scan  |
|      | inputs of the spares that it     |           | the spares that it      | settings check on a     |
|      | uses, and its level runs the     |           | uses, and the check     | scratch netlist with    |
|      | same floorplan and scan settings |           | drops the tie rule for  | one spare input untied, |
|      | check, which would fail on       |           | those cells alone. The  | which must fail, and    |
|      | exactly those cells.             |           | rules for a missing,    | with that spare listed, |
|      |                                  |           | resized or moved spare  | which must pass. Not    |
|      |                                  |           | hold for every spare.   | yet run, to be recorded |
|      |                                  |           |                         | in the run record       |
|      |                                  |           |                         | Revision B              |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| B3   | A metal-only fix had nothing to  | moderate  | Every group holds two   | the floorplan and scan  |
|      | repair hold with. ECO 1's small  |           | hold-repair cells (HB1  | settings check, which   |
|      | change needed 5 and 7 delay      |           | on ASAP7, the smallest  | counts the hold cells   |
|      | cells on the ASAP7 levels and 15 |           | buffer on IHP). Hold on | of every group (to be   |
|      | buffers on eg_cluster_ihp, but a |           | a metal-only path is    | recorded in the run     |
|      | spare group held no delay cell,  |           | repaired with the       | record Revision B), and |
|      | and its one buffer is kept for a |           | group's hold cells and  | the hold repair that    |
|      | clock leaf. A hop of about 34 ps |           | its inverter pair. The  | the first metal-only    |
|      | clock-to-output against 4 to 15  |           | spare flops are already | ECO records. No         |
|      | ps of hold, 10 ps of uncertainty |           | in a chain and need no  | metal-only ECO has been |
|      | and the +10 ps target leaves 0   |           | new scan hop.           | made yet.               |
|      | to 10 ps for skew.               |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| B4   | The area of the spares was       | minor     | The estimate was        | the run record Revision |
|      | understated. From the Liberty    |           | corrected and is now    | B, which gives the      |
|      | areas of the cells that the flow |           | derived from the        | spare area from Liberty |
|      | allows, a group with its tie     |           | Liberty areas.          | and the placed          |
|      | cells takes about 2.1 um2 on     |           |                         | utilization before and  |
|      | ASAP7 and 300 to 310 um2 on IHP  |           |                         | after. Not yet written. |
|      | (six tie cells at a fanout of    |           |                         |                         |
|      | 8). The 32 groups add about 70   |           |                         |                         |
|      | um2, 1.0 % of the core, and      |           |                         |                         |
|      | about 10,000 um2, 0.9 %, not the |           |                         |                         |
|      | 50 um2 and 8,000 um2 first       |           |                         |                         |
|      | estimated. Placed utilization    |           |                         |                         |
|      | rises by about one point, and no |           |                         |                         |
|      | limit breaks.                    |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+

Findings of the ECO 2 review
============================

ECO 2 gives bit 11 of a THR entry the meaning "no cut" on three new ECO
levels (specification, section Cut-off entries in ECO 2) and is made in the
metal and via layers alone, with the spare cells of revision B. That part of
the plan was reviewed against the requirements, the whole plan, the revision B
specification and interface, the cut unit's RTL and the run record Revision
B, and each finding below came with its failing case. The items keep the
numbers of that review, so item T1 here is not row T1 of the first table. The
bench case cutoff and the ECO 2 sign-off run on the ECO 2 levels only. Their
results are in the run record ECO 2.

+------+----------------------------------+-----------+-------------------------+-------------------------+
| Item | Failing case                     | Severity  | Fix, or reason for none | Covered by              |
+======+==================================+===========+=========================+=========================+
| T1   | On eg_cluster_asap7 and          | serious   | The ECO stage reads     | the bench case cutoff   |
|      | eg_cluster16_asap7 the scan flop |           | each net's polarity     | on the ECO netlist of   |
|      | has only a QN output, so the bit |           | from the netlist. On    | each level, sign-off's  |
|      | 11 register gives NOT T11, and   |           | ASAP7 each slot gets    | equiv and rtl checks on |
|      | the planned OR of the comparator |           | one inversion: an       | each ECO 2 level, and   |
|      | and that register gave (ring <=  |           | inverter on QN ahead of | the ECO stage's own     |
|      | T) OR NOT T11. With THR[10] =    |           | the group's OR2, a      | equivalence proof of    |
|      | 100 and a ring of 500 the        |           | NAND2 of QN and the     | the patched netlist     |
|      | candidate read isolated,         |           | inverted comparator     | before routing          |
|      | wrongly, as did every candidate  |           | output, or an inverter  |                         |
|      | whose entry is below 2048, and   |           | on that QN that the     |                         |
|      | with THR[10] = 2048 and a ring   |           | netlist already has.    |                         |
|      | of 3000 it read not isolated.    |           | Each slot takes its     |                         |
|      |                                  |           | spares from a group of  |                         |
|      |                                  |           | its own where the grid  |                         |
|      |                                  |           | allows, so every group  |                         |
|      |                                  |           | keeps an inverter and   |                         |
|      |                                  |           | its hold cells. The     |                         |
|      |                                  |           | patched netlist is      |                         |
|      |                                  |           | proved equal to the     |                         |
|      |                                  |           | patched RTL before      |                         |
|      |                                  |           | routing.                |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| T2   | The router's ECO mode also moves | moderate  | Every other net's       | the nets_rerouted goal  |
|      | neighbouring wires and clock     |           | wiring is held as       | of each ECO 2 sign-off  |
|      | trunks. ECO 1 had 170, 197 and   |           | special wiring while    | configuration, equal to |
|      | 138 nets rerouted for 135, 150   |           | the changed nets are    | the listed count, and   |
|      | and 127 of its own (run record   |           | routed, and the new     | hold at every corner    |
|      | ECO 1). The frozen check keeps   |           | wiring is then joined   | and in both modes in    |
|      | the clock tree's cells, places   |           | to the database. The    | the ECO 2 sign-off      |
|      | and sinks but not its wires, so  |           | number of nets rerouted |                         |
|      | a moved trunk would pass it,     |           | in sign-off must equal  |                         |
|      | while hold on the ASAP7 levels   |           | the listed count.       |                         |
|      | (+14.0 and +13.9 ps against the  |           |                         |                         |
|      | +10 ps target, run record        |           |                         |                         |
|      | Revision B) would shift on paths |           |                         |                         |
|      | that a metal-only ECO cannot     |           |                         |                         |
|      | repair.                          |           |                         |                         |
+------+----------------------------------+-----------+-------------------------+-------------------------+
| T3   | Every spare gate and tie cell is | minor     | The ECO stage clears    | the ECO stage on each   |
|      | do-not-touch in the revision B   |           | do-not-touch on the     | level, which clears     |
|      | database, and the database       |           | used spares alone,      | do-not-touch on the     |
|      | refuses with an error to         |           | reconnects them and     | used spares and sets it |
|      | disconnect a pin of such an      |           | sets it again.          | again, and the          |
|      | instance, so the ECO could not   |           |                         | floorplan and scan      |
|      | reconnect a spare.               |           |                         | settings check with the |
|      |                                  |           |                         | ECO's list of used      |
|      |                                  |           |                         | spares                  |
+------+----------------------------------+-----------+-------------------------+-------------------------+

Findings of the 1.25 GHz grade review
=====================================

The grade runs the 16-tower level at 0.8 ns with the function of revision B
with ECO 2, reached in implementation alone (specification, section The 1.25
GHz grade). That part of the plan was reviewed against the requirements, the
whole plan, and the 16-tower level's specification, constraints, flow
settings, make rules and run records, and each finding below came with its
failing case. The covering runs are runs of the grade, and their results go in
the run record of the 1.25 GHz grade.

+------+----------------------------------+-----------+---------------------------+-------------------------------+
| Item | Failing case                     | Severity  | Fix, or reason for none   | Covered by                    |
+======+==================================+===========+===========================+===============================+
| G1   | The grade could not be simulated | serious   | The grade has a source    | the grade's bench and         |
|      | at its own periods from the ECO  |           | copy of its own: revision | gate-level simulation at 0.8  |
|      | 2 copy. The vector generator     |           | B, the ECO 2 patch, and a | ns, with the period shown in  |
|      | writes the 16-tower set at 1,000 |           | patch of the grade's own  | the log of each case, and the |
|      | and 5,000 ps, and the testbench  |           | that writes the 16-tower  | closing run, in which the GDS |
|      | stops when run with              |           | set at 800 and 5,000 ps   | of every released             |
|      | +period_ns=0.800 because the     |           | into a folder of its own  | configuration must come out   |
|      | vectors were made for 1000 ps,   |           | and points the copy's     | unchanged                     |
|      | so the bench, gate-level         |           | testbench there. It also  |                               |
|      | simulation and mutants all fail  |           | has constraint values of  |                               |
|      | at 0.8 ns. Run at 1.0 ns         |           | its own, which synthesis, |                               |
|      | instead, every crossing case     |           | the flow, the four-state  |                               |
|      | sees a clock ratio of 5 rather   |           | check, the strip and      |                               |
|      | than 6.25: the short-reset loop  |           | simulation select by      |                               |
|      | covers 12 clk phases where 14    |           | level. The ECO 2 copy and |                               |
|      | are needed, and the dropped case |           | the kit's values stay     |                               |
|      | needs pclk at 2,560 ps. Power    |           | byte for byte.            |                               |
|      | and IR drop would come from a 1  |           |                           |                               |
|      | GHz workload, and the four-state |           |                           |                               |
|      | check, the strip's constraints   |           |                           |                               |
|      | and simulation read the kit's    |           |                           |                               |
|      | 1.0 ns values without an error.  |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| G2   | A level name that does not end   | moderate  | The level is named        | make                          |
|      | with its kit breaks the make     |           | eg_cluster16_1250_asap7,  | LEVEL=eg_cluster16_1250_asap7 |
|      | rules. make takes the kit from   |           | and its limits are locked | through placement in CI       |
|      | the last word of the level's     |           | under that name.          |                               |
|      | name, so eg_cluster16_asap7_1250 |           |                           |                               |
|      | gets the kit 1250 and no flow    |           |                           |                               |
|      | settings, and the check and      |           |                           |                               |
|      | strip rules choose their         |           |                           |                               |
|      | constraints the same way.        |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| G3   | The speed-up was budgeted        | moderate  | The synthesized paths of  | the trial's path table per    |
|      | without the fixed cost of each   |           | each stage are held to    | class at synthesis and at     |
|      | path. Clock to output (117 ps on |           | about 600 ps of logic     | placement in the run record   |
|      | the worst placed path), setup    |           | before placement. The     | of the 1.25 GHz grade, and    |
|      | (about 50 ps) and 30 ps of       |           | grade's settings may map  | hold at every corner in both  |
|      | uncertainty take about 197 ps of |           | start and end points that | modes in the grade's sign-off |
|      | every path, so logic keeps about |           | still miss to LVT or SLVT |                               |
|      | 600 ps at 0.8 ns, and the worst  |           | scan flops, and hold is   |                               |
|      | path of revision B, about 770 ps |           | read again on those       |                               |
|      | of logic, must become about 22 % |           | flops, scan hops          |                               |
|      | faster, not the 17 % first       |           | included.                 |                               |
|      | estimated. The flow kept scan    |           |                           |                               |
|      | flops and clock gates out of     |           |                           |                               |
|      | resizing and mapped only the RVT |           |                           |                               |
|      | scan flop, so SLVT could not     |           |                           |                               |
|      | reach the flops, and the table   |           |                           |                               |
|      | reads and the slot selection are |           |                           |                               |
|      | multiplexers that carry-save     |           |                           |                               |
|      | trees do not shorten.            |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| G4   | Clock-gate enables cannot be     | minor     | The enables are read      | the enable paths in the path  |
|      | judged at placement. Clocks are  |           | after the clock tree, or  | table after the clock tree in |
|      | ideal until the tree is built,   |           | at placement with an      | the run record of the 1.25    |
|      | so a gate's clock pin and its    |           | estimated early arrival   | GHz grade                     |
|      | flops both arrive at 0 ps, and   |           | on the gates' clock pins. |                               |
|      | the enable path does not show    |           |                           |                               |
|      | what it loses when the tree      |           |                           |                               |
|      | reaches the gate before its      |           |                           |                               |
|      | flops.                           |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| G5   | The halo margin came from a      | minor     | Ports are budgeted from   | the grade's routed port       |
|      | placement figure with ideal      |           | the routed slacks of the  | slacks against that table of  |
|      | clocks (178 ps). On a routed     |           | 1.0 GHz level less what   | losses in the run record of   |
|      | layout sign-off left +104.6 ps   |           | each budget loses at 0.8  | the 1.25 GHz grade, and the   |
|      | of 350 ps on halo_hi_out[19]     |           | ns: 110 ps on the tower   | strip of eight timed flat at  |
|      | (20-tower layout of release 1.0, |           | input, 70 ps on each halo | 0.8 ns                        |
|      | run record Hand-off views per    |           | direction, 120 ps on the  |                               |
|      | corner), so the path takes about |           | candidates and 100 ps on  |                               |
|      | 245 ps and would keep about +35  |           | the rst_n bound.          |                               |
|      | ps of 280 ps, not the 72 ps      |           |                           |                               |
|      | first estimated. The halo input  |           |                           |                               |
|      | falls to about +40 ps and the    |           |                           |                               |
|      | rst_n bound to about +51 ps.     |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+

One risk was left to the design. Carry-save ring sums may leave more of the
equivalence check's compare points undecided, and an undecided point fails, so
the proof is run on the grade's synthesized netlist before placement rather
than at the end.

Findings of the revision C review
=================================

Revision C folds ECO 2 into the RTL and gates the stage 5, 6 and 7 sums of
each core column (specification, section Column sums of stages 5 to 7). That
part of the plan was reviewed against the requirements, the whole plan, and the
released RTL of the isolation summer, local-maximum finder and selector, the
specification's pipeline and clock gating, the ECO 2 and grade patches and the
run records on power and hold. The covering runs are in the run record
Revision C.

+------+----------------------------------+-----------+---------------------------+-------------------------------+
| Item | Failing case                     | Severity  | Fix, or reason for none   | Covered by                    |
+======+==================================+===========+===========================+===============================+
| C1   | The grade's patch no longer      | serious   | The grade's patch is      | the grade's source copy and   |
|      | applies. It was written on the   |           | written again on the      | model tests in CI, and the    |
|      | ECO 2 copy, and its first        |           | revision C testbench, its | grade's bench of every case   |
|      | testbench hunk removes that      |           | vector folder and         | at 0.8 ns in its sign-off     |
|      | copy's vector folder. With ECO 2 |           | generator hunks kept, and |                               |
|      | folded without that hunk, hunk 1 |           | the grade's make rules    |                               |
|      | fails, and the grade's make      |           | copy the revision C files |                               |
|      | rules also copy the ECO 2 base   |           | and apply that patch      |                               |
|      | and apply the ECO 2 patch, whose |           | alone.                    |                               |
|      | variables leave main. The copy,  |           |                           |                               |
|      | its synthesis, bench and CI job  |           |                           |                               |
|      | would all fail.                  |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| C2   | Two gates per 27-flop group do   | minor     | Each group gets one gate, | sign-off's clock checks and   |
|      | not meet IHP's rule of 8 pins a  |           | with the tree builder's   | the gated nets' fanout in the |
|      | clock net: each output drives 13 |           | buffer level below it on  | IHP layout                    |
|      | or 14 pins, so the tree builder  |           | IHP.                      |                               |
|      | still adds its buffer level and  |           |                           |                               |
|      | the second gate is only cost.    |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| C3   | The stage 7 gate cannot stand in | minor     | The stage 5 and 6 gates   | the gated clock nets' length  |
|      | the column's slice. The stage 7  |           | stand in the slice strip, | and the hold-buffer count     |
|      | sums are selector registers in   |           | the stage 7 gate beside   | against release 1.6           |
|      | the selector band, outside the   |           | its registers in the      |                               |
|      | slices, so a gate in the slice   |           | selector band.            |                               |
|      | would run a 27-sink gated net    |           |                           |                               |
|      | down to that band, with skew on  |           |                           |                               |
|      | the stage 6 to 7 pairs and wire  |           |                           |                               |
|      | on the net that the saving       |           |                           |                               |
|      | counts on.                       |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+

The stage 5 enable reads the five held compare bits of its window in the
compare store's first registers, where they sit in the cycle in which stage 5
loads, not in the registers that the local-maximum finder names as held; the
specification works the alignment through cycle by cycle.

Findings of the SEU-tolerant derivative review
==============================================

The derivative eg_cluster_ihp_seu (specification, section The SEU-tolerant
derivative) was reviewed against the requirements, the whole plan, and the
released APB, table, control and synchronizer RTL, the specification, the
vector generator, the port buffering and the IHP flow settings. The covering
runs are in the run record The SEU-tolerant derivative.

+------+----------------------------------+-----------+---------------------------+-------------------------------+
| Item | Failing case                     | Severity  | Fix, or reason for none   | Covered by                    |
+======+==================================+===========+===========================+===============================+
| S1   | One cell still reaches all three | serious   | Each copy's table write   | the fan-in check on the final |
|      | copies. With the block enabled   |           | is qualified by its own   | netlist, seen to fail on a    |
|      | and the last access at CAL[5], a |           | CTRL.enable, and each     | netlist with one shared       |
|      | transient on the one write net   |           | copy registers its own    | buffer; the force bench's     |
|      | loads the idle write data into   |           | setup-phase decode and    | strobe case on the RTL        |
|      | all three copies of entry 5,     |           | index. Three buffers on   |                               |
|      | which the scrubber then sees as  |           | presetn and scan_en, and  |                               |
|      | equal. The CTRL strobe can stop  |           | on rst_n and scan_mode,   |                               |
|      | or start the block, and the port |           | with reset synchronizers  |                               |
|      | buffers on scan_en and presetn   |           | per copy in both clocks.  |                               |
|      | sit ahead of any per-copy        |           | The rule allows the write |                               |
|      | branch.                          |           | data and the strobe alone,|                               |
|      |                                  |           | and software reads the    |                               |
|      |                                  |           | tables back.              |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| S2   | The released vectors fail on the | moderate  | The derivative has its    | the vectors check (released   |
|      | derivative: CONFIG reads         |           | own vector folder from    | folders byte for byte) and    |
|      | differently, the apb case        |           | the extended model with   | the bench of all five levels  |
|      | expects pslverr on a STATUS      |           | the same seeds, chosen by |                               |
|      | write and probes 0x00C and 0x010 |           | the define.               |                               |
|      | as unmapped, and the testbench   |           |                           |                               |
|      | reads the IHP folder for every   |           |                           |                               |
|      | 20-tower IHP level.              |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| S3   | With three enable synchronizers  | moderate  | The vote is registered in | sign-off's crossings check on |
|      | voted in clk, the first stage of |           | clk as active, and only   | the derivative                |
|      | the synchronizer back to pclk    |           | that register is          |                               |
|      | would see three clk registers    |           | synchronized. The drop    |                               |
|      | and a gate, and could sample a   |           | flag's vote likewise.     |                               |
|      | voter glitch.                    |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| S4   | The released band split          | moderate  | The split follows each    | per-band utilization at the   |
|      | overfills the lower band: with   |           | band's cell area, giving  | floorplan and the congestion  |
|      | the slice band at 55 % of the    |           | the lower band about 58 % | map at global routing         |
|      | height, the lower band would     |           | of the height.            |                               |
|      | start near 75 % and the slice    |           |                           |                               |
|      | band near 43 %.                  |           |                           |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| S5   | One set of read-back             | minor     | The estimate counts three | the first synthesis's area by |
|      | multiplexers was left out of the |           | sets and the per-copy     | group against the estimate    |
|      | area: the APB port reads the     |           | decodes, about 825,000    |                               |
|      | vote, so the scrubber needs      |           | um2 of cells; the ceiling |                               |
|      | three per-copy multiplexers per  |           | of 1,600,000 um2 of die   |                               |
|      | table.                           |           | stands.                   |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+
| S6   | The pclk chain count was fixed   | minor     | The count follows SEU_TMR | the scan shift check through  |
|      | at two, and about 3,170 pclk     |           | in the package and the    | every chain and sign-off's    |
|      | flops need six chains.           |           | constraints, and the      | port budgets on the           |
|      |                                  |           | wider scan ports are the  | derivative                    |
|      |                                  |           | level's one port          |                               |
|      |                                  |           | difference.               |                               |
+------+----------------------------------+-----------+---------------------------+-------------------------------+

Two choices go beyond the fixes above. The reset synchronizers' scan-mode
bypass and the clk-domain copies of the enable synchronizer made rst_n and
scan_mode need per-copy buffers as well as presetn and scan_en. The drop flag,
UPSETS and STATUS.corrected can outlast a region but stay single, because the
logic that sets them exists once (specification, section Protected state).
