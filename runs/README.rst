====
Runs
====

Every run that decided something has a record in this folder. The table
gives the stage each run reached and its main figures. Setup and hold are at
the slow corner with ideal clocks until a clock tree exists, in ns. Cells are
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

Records
=======

- first-synthesis.rst: cell counts at the first synthesis, and the choice of
  NUM_ETA.
- placement.rst: placed timing on both kits at NUM_ETA 20, and why no RTL
  change was needed for long paths.
- mutants.rst: mutant survivors and the tests that answered them.
