================================================
The derivative's reset vote (eg_cluster_ihp_seu)
================================================

The fault
---------

On eg_cluster_ihp_seu each copy of the protected pclk state has its own presetn
synchronizer (u_control.g_copy[c].u_pclk_reset_sync), as the single-cell rule
asks. In release 1.8 the APB slave took copy 0's synchronizer alone, so pready
and the write strobe followed copy 0, while each copy registered its
setup-phase decodes (CTRL, CAL, THR, INJECT and the entry index) only while its
own synchronizer was out of reset. The three synchronizers sample one
asynchronous pin, and each first stage can resolve a rising presetn on an edge
of its own, the more so as the layout's three presetn branches differ in delay
and no constraint bounds that difference. With copies 1 and 2 one pclk edge
late, the first transfer taken in the first cycle with pready = 1 was
acknowledged without error and missed by those copies: a CTRL write of 1 read
back 0 and STATUS.active never rose, a table write was lost, and with copy 2
alone late the entry landed in copies 0 and 1, after which the scrubber counted
an upset that never happened. On clk the datapath's reset state was copy 0's,
while each copy's enable synchronizer was cleared by its own, so the datapath
left and entered reset with copy 0 alone.

The project's benches could not show it, since the three synchronizers sample
one net there and so always agree.

The mend
--------

Every user of a reset now takes the two-of-three vote of the pin's three
synchronizers, each through a voter of its own (93fa9ed):

* each copy of the pclk state votes the three pclk synchronizers
  (u_tables.g_copy[c].u_copy.u_reset_vote);
* each copy's enable synchronizer into clk is cleared by its own vote of the
  three clk synchronizers (u_control.g_copy[c].u_clk_reset_vote);
* the APB slave with pready and the strobe, the STATUS.active synchronizer,
  UPSETS and STATUS.corrected take u_control.u_pclk_reset_vote;
* the datapath, active and the drop flag take u_control.u_clk_reset_vote.

The whole domain therefore enters and leaves reset at the edge at which the
second of the three synchronizers changes, and the specification now counts a
and b there (section Resets, Release). pready is 1 from b + 2 and active from
b + 5, as before when the three agree. An upset in one synchronizer now clears
nothing, where before one in copy 0's cleared the APB slave and the datapath.
Holding pready at 0 while any copy is in reset would also have kept every
acknowledged write whole, but would have left the clk side's release cycle to
the copies' order, and one upset synchronizer would have stalled the slave.

The change adds eight voters of one bit (35 cells in synthesis). The released
levels elaborate none of it, and their synthesized netlists are byte for byte
those of release 1.8 (eg_cluster_asap7, eg_cluster_ihp and eg_cluster16_asap7
compared in the checkout).

Tests
-----

The force bench (make sim-force) holds one or two copies' synchronizer inputs
by force so that they sample the pin one edge after, or before, the others. It
checks pready's first cycle, the first transfer (a CTRL write, a CAL[5] write
over 0x0AA and an INJECT naming a late copy) in all three copies and at the
read-back, UPSETS and STATUS bit 2 after a scrub round, and the cycles in which
clk_in_reset rises and falls and active rises, with copy 2 late, copies 1 and 2
late and copy 0 late:

.. list-table::
   :header-rows: 1

   * - RTL
     - Force bench
   * - release 1.8 (de7d890)
     - 27 of 1,317 checks failed, for example ``CTRL after the first write,
       copies 1 and 2 late: expected 0x1 actual 0x0``, ``CAL[5] copy 2 after the
       first write, copy 2 late: expected 0x155 actual 0xaa``, then UPSETS 1 and
       STATUS 0x5, and ``first cycle of clk_in_reset at 1 after a, copy 0
       early: expected 0x2 actual 0x1``
   * - with the vote (93fa9ed)
     - 1,311 checks, BENCH PASS

The check of active's first cycle (b + 5) passed on the release 1.8 RTL too,
since its vote of the three enable synchronizers already waited for the second
copy; the clk side's fault shows in clk_in_reset's cycles. With copy 2 alone
late, CTRL read back 1 on the release 1.8 RTL, because the vote hides the
missing copy, and only the check of the three copies right after the write
showed it. The bench does not cover a setup phase in cycle b + 1 with the
copies apart, THR writes, or the clk side at cand_valid.

Sign-off's mutants on the derivative now read 100 % with 20 of 20 control
mutants caught and 7 proved equivalent, among them the two that survived in
release 1.8 (copy 1's or copy 2's pclk reset stuck at 0), which no port can
show once every user votes.

Checks
------

The copy check (seu-copies) counts the eight reset voters as a kind of their
own. On the synthesized netlist of release 1.8 it failed as it should (``FAIL
voters reset: 0 instances and 0 bits, not 8 and 8``), and on the new netlists
it counts 118 voters of 1,121 bits. The fan-in check needed no change: each
copy's reset pins now trace back to that copy's own voter, whose three inputs
it accepts. Sign-off's configuration names all three reset synchronizers as
the clear of each enable synchronizer and of the STATUS.active synchronizer,
and the reset crossing's reason says how the three meet. Sign-off does not
judge reconvergence, so the force bench is the check of it.

The layout
----------

A new layout from synthesis, with the flow and settings of release 1.8, built
in the checkout at 491a0c3 and again by the release 1.9 closing run in a clean
clone of it, to the same GDS (run record Whole sign-off on both levels, section
Release 1.9 closing run). Both runs used THREADS=4. Synthesis maps the datapath a little
differently around the new voters (263 more unnamed cells), and the slot read
multiplexer path from u_selector's cal_index register to u_calib's s9_factor
register stays the worst setup path. Detailed routing left one Metal1 short and
67 antenna violations; the ECO round routed 72 nets again and moved two cells by
a site, after which the router's check and the antenna check read 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.8 (d510722)
     - with the reset vote (491a0c3)
   * - synthesis: cells, area
     - 37,705, 709,122 um2
     - 38,148, 712,489 um2
   * - placed cells, cell area
     - 46,549, 938,491 um2
     - 47,032, 934,913 um2
   * - utilization at the floorplan, slice band and lower band; final
     - 59.6 % and 57.0 %; 65.4 %
     - 59.8 % and 57.2 %; 65.2 %
   * - workload power (goal at most 37.7 mW)
     - 36.43 mW
     - 36.91 mW
   * - of it: table entries and their gates; copies' logic
     - 2.313; 0.597 mW
     - 2.310; 0.607 mW
   * - of it: clock tree; the rest
     - 9.200; 24.318 mW
     - 9.646; 24.342 mW
   * - setup at the slow corner; hold, worst corner
     - +0.548 ns; +0.036 ns
     - +0.425 ns; +0.051 ns
   * - global-route overflow, first routes; last
     - 6,392 tracks; 9
     - 6,344 tracks; 1
   * - wire length; read voters' inputs
     - 3,955,294 um; 8.71 %
     - 3,900,244 um; 9.05 %
   * - static IR drop, VDD and VSS
     - 0.33 %
     - 0.36 % and 0.38 %
   * - clk and pclk arrival spread, slow corner
     - 185.8 and 274.7 ps
     - 183.0 and 345.6 ps
   * - copies; voters
     - 3,099 of 1,033 bits; 110 of 1,113 bits
     - 3,099 of 1,033 bits; 118 of 1,121 bits
   * - copies' smallest distance
     - 33.60 um
     - 33.60 um

The power rose by 0.48 mW, 0.45 mW of it in the clock tree (make power-split),
and setup fell by 0.12 ns on the same floorplan; we did not trace either
further. The pclk spread grew by 71 ps, and sign-off's
clocks check passes (pclk port skew 179 ps at most 400).

Hand-off package
----------------

``make LEVEL=eg_cluster_ihp_seu handoff handoff-check handoff-compare`` in the
clone of the closing run built the package, read it back with only the kit
beside it (pass, 495 pins) and timed the views against the sign-off run: every
port group within 6 ps (limit 30 ps).

What failed or was not run
--------------------------

* make signoff-level in the checkout passed every check but record, whose
  setup slack had been recorded as 0.548 ns in release 1.8 (0.425 ns now,
  allowed 0.12 ns off); the closing run writes the new figures with --record.
* The force bench models a late or early copy as a whole clock edge, with no
  metastable value, and leaves out the cases listed under Tests.
* The lockstep bench was not run on the derivative.
