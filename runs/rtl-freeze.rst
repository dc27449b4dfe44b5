==========
RTL freeze
==========

The RTL is frozen at commit 51adf75. No file under rtl/ has changed since,
and later changes to the design go through an ECO: a script on the frozen
design's routed database, with any RTL or test change as a patch in eco/ and
a sign-off configuration of its own.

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
