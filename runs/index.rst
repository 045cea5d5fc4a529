Runs
====

One row per run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty; figures
that involve the SRAMs rest on their typical-only models and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - tile-place-1
     - 78c0d09
     - tile
     - clock tree
     - +21.8 ps (+44.4 ps after placement)
     - 0
     - +10.0 ps
     - not run
     - not run
     - 3,719 um2 cells and taps, 57.8%
   * - top-floorplan-1
     - RTL of 00:40, provisional tile views
     - top
     - placement repair
     - +55.6 ps
     - 0
     - met
     - 0 (trial global route)
     - not run
     - 2,537 um2 of standard cells
   * - bench-mutants-1
     - f851d59
     - top
     - function checks
     - 
     - 
     - 
     - 
     - 
     - bench pass, coverage 96%/96%, mutants 70%/60%
