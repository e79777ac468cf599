Runs
====

Each row is a run of the flow that decided something. The record named in the last
column gives the failing paths or report lines, the diagnosis and the fix. Slack is at
the slow corner (1.08 V, 125 C) with the locked uncertainty, 5% derates and scan flops,
on wire estimates, so it is an estimate until the layout is routed and extracted. The
hold, overflow and DRC columns stay empty until a run reaches the stage that measures
them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - 609cb8f
     - synthesis
     - met by estimate
     -
     -
     -
     -
     - 657,217
     - first-synthesis
   * - R2
     - 609cb8f
     - detailed placement
     - -1.90 (before repair)
     - -94.0
     -
     -
     -
     - 657,217
     - placed-timing
   * - R3
     - 609cb8f
     - mutant pre-check
     -
     -
     -
     -
     -
     -
     - beat-packing
   * - R4
     - b4f6be0
     - detailed placement
     - -2.475 before, 0.000 after repair
     - -178.3 before, 0 after
     -
     -
     -
     - 720,389
     - placed-timing
   * - R5
     - 8366aa7
     - detailed route (stock tree)
     - -1.42 at global route
     - -9.50 at global route
     - 408 hold cells, 0 left
     - 1,458 tracks on 923 edges
     - 0
     - 720,389 before the tree
     - first-route
   * - R6
     - ba28b3c
     - detailed route (stock tree, repair after the tree)
     - met at global route
     - 0 at global route
     - 387 hold cells, 0 left
     - 747 tracks on 292 edges
     - 0
     - 2,834,884 with macros, 56%
     - first-route
   * - F1
     - trial synthesis
     - global route
     -
     -
     -
     - 11,800 tracks (upper band 175 um)
     -
     -
     - upper-band

The floorplan check in CI runs on every placement. Its first run on R2 found the scan-out
gates and spare cells without supply connections (record placed-timing).
