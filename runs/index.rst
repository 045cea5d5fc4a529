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
   * - tile-cts-1
     - 78c0d09
     - tile
     - clock tree
     - +22.3 ps
     - 0
     - +10.0 ps
     - not run
     - not run
     - 57.9%
   * - tile-route-1
     - 4bdb479
     - tile
     - GDS, ECO, views
     - +58.0 ps
     - 0
     - +9.0 ps (FF)
     - 0
     - 0 (router and sign-off drc)
     - 3,568 um2, 57.86%
   * - top-place-1
     - 4bdb479, tile views of tile-route-1
     - top
     - detailed placement
     - -179.9 ps (scan inputs to tiles 5 to 7)
     - -320 ps
     - +2.6 ps (ideal clocks)
     - not run
     - not run
     - strip 10.6%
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
   * - bench-mutants-2
     - e249834
     - top
     - function checks
     - 
     - 
     - 
     - 
     - 
     - bench pass, coverage 96.7%/95.9%, mutants 100%/90%
   * - tile-route-2
     - 1d94696 with the bus output loads
     - tile
     - GDS, ECO, views, sign-off
     - +58.4 ps
     - 0
     - +9.4 ps (FF)
     - 0
     - 0 (router and sign-off drc)
     - 3,584 um2, 58.12%
   * - top-route-1
     - 1d94696 with this run's flow, views of tile-route-2
     - top
     - GDS, ECO, sign-off, flat timing
     - +108.1 ps (+47.8 ps flat)
     - 0
     - +7.1 ps (FF; +10.5 ps flat)
     - 0
     - 0 (router and sign-off drc)
     - 3,451 um2 of standard cells
   * - own-checks-1
     - working tree after 786a035, the first routed top
     - both
     - flat timing, clock balance, SLVT, scan shift, reset run
     - +47.8 ps flat (SS)
     - 0
     - +5.6 ps flat (FF)
     - 
     - 
     - 0% SLVT; every chain shifts; no unknown control output
   * - kernel mapping, three attempts
     - 70ca15d (first), 9d1be6a (second and third)
     - model
     - front end only
     - 
     - 
     - 
     - 
     - 
     - full kernel did not fit: 142 of 96 contexts, then 128 of 96 slots, then about 124 of 96 slots in the column-3 tile
   * - kernel-map-4
     - d705005 (RTL), 63fb910 (image)
     - model, top bench
     - full kernel, bit-exact in the model and the RTL bench
     - 
     - 
     - 
     - 
     - 
     - 552 ALU slots, 139 contexts, P = 64; bench FIGURE 64 against 32
   * - make-signoff-1
     - 287dd9f
     - both
     - make signoff from a clean checkout: GDS, sign-off, own checks
     - +58.4 ps tile, +108.1 ps top, +47.8 ps flat
     - 0
     - +9.4 ps tile, +7.1 ps top (FF)
     - 0
     - 0 (sign-off drc, sampled windows)
     - both levels SIGNOFF PASS in 42 minutes
   * - port-slew-1
     - b06aac8
     - both
     - GDS, electrical, slack, flat timing
     - +53.1 ps tile, +116.3 ps top, +40.9 ps flat
     - 0
     - +5.8 ps tile, +5.4 ps top, +9.6 ps flat (FF)
     - 0
     - not rerun
     - link slew fixed: 0 output ports driven by delay cells
   * - make-signoff-2
     - 6fdb409
     - both
     - make signoff from a clean checkout, with the lock: GDS, sign-off, own checks
     - +53.1 ps tile, +116.3 ps top, +40.9 ps flat
     - 0
     - +5.8 ps tile, +5.4 ps top, +9.6 ps flat (FF)
     - 0
     - 0 (sign-off drc, sampled windows)
     - tile PASS, top OPEN on the throughput goal, 47 minutes
   * - kernel-map-5
     - d05bab7 (image unchanged)
     - model
     - P = 32 retiming of the P = 64 schedule, stopped at the slot counts
     - 
     - 
     - 
     - 
     - 
     - three counts fail, among them 4 operations for 3 PEs in every pivot tile
   * - kernel-map-6
     - 1031b86 (image unchanged)
     - model
     - new divisions of the work for P = 32, step timings searched
     - 
     - 
     - 
     - 
     - 
     - one candidate timing passes held pairs, PEs and lanes; no schedule built on it
   * - kernel-map-7
     - 5abccce (image unchanged)
     - model
     - P = 48 with three ALU PEs, step timings searched, tiles 1 to 3 placed by hand
     - 
     - 
     - 
     - 
     - 
     - timings pass held pairs and lanes once heads are sent on their own; tile 3's step-1 folds find no free PE
   * - mutant-proofs-1
     - e9c3045
     - tile and top units
     - equivalence of the surviving mutants after reset
     - 
     - 
     - 
     - 
     - 
     - two of three survivors proved equal; the planted check mutant fails as it must
   * - make-signoff-3
     - 6fd00cc
     - both
     - make signoff from a clean checkout, with the lock: GDS, sign-off, own checks, hand-off set
     - +53.1 ps tile, +116.3 ps top, +40.9 ps flat
     - 0
     - +5.8 ps tile, +5.4 ps top, +9.6 ps flat (FF)
     - 0
     - 0 (sign-off drc, sampled windows)
     - the figures of make-signoff-2 to the last digit, 38 minutes
   * - kernel-map-8
     - 7483362 (image unchanged)
     - model
     - P = 48 step timing conditions of kernel-map-7 solved exactly
     - 
     - 
     - 
     - 
     - 
     - no timing with two-PE stream sends; timings for every first slot with one-PE sends; no schedule built
   * - kernel-map-9
     - 628b781
     - model, top bench
     - full kernel at P = 48 on a kernel-map-8 timing, bit-exact in the model and the RTL bench
     - 
     - 
     - 
     - 
     - 
     - 570 ALU slots, 142 contexts, P = 48; bench FIGURE 48 against 32
   * - make-signoff-4
     - 628b781
     - both
     - make signoff from a clean checkout, with the lock: GDS, sign-off, own checks, hand-off set
     - +53.1 ps tile, +116.3 ps top, +40.9 ps flat
     - 0
     - +5.8 ps tile, +5.4 ps top, +9.6 ps flat (FF)
     - 0
     - 0 (sign-off drc, sampled windows)
     - layouts of make-signoff-2 unchanged; throughput 48, power 4.50 and 77.7 mW; 39 minutes
   * - kernel-map-10
     - 4a8f72e (image unchanged)
     - model
     - P = 32 with the P = 48 building blocks, four placements of the kernel-map-6 division
     - 
     - 
     - 
     - 
     - 
     - tiles 0 to 4 fit; tiles 5 to 7 one context or one register short, closest by one context in tile 7
   * - kernel-map-11
     - 60a591d (image unchanged)
     - model
     - bounds of the kernel's work, and the P = 48 step timing with two ALU PEs of kernel-map-8's division and 8,764 others
     - 
     - 
     - 
     - 
     - 
     - about 436 slots and 88 contexts needed of 768 and 128; no two-PE timing in the searched divisions; no schedule built
   * - kernel-map-12
     - db99258 (partials not kept)
     - model
     - P = 32 with SFU keeps, two placements of arrangement B
     - 
     - 
     - 
     - 
     - 
     - tiles 0 to 6 placed and bit-exact; tile 7's register files short, by 4 entry-slots at best
   * - kernel-map-13
     - b8fae44
     - model
     - P = 32 image complete: tile 7 with staging-lane results and a junk-free real step-2 fold
     - 
     - 
     - 
     - 
     - 
     - bit-exact, latency 225, 582 slots and 169 contexts; bench throughput 32
   * - model-timing-1
     - 628b781 layouts, script of this record's commit
     - both
     - timing models of both levels read back against their netlists, func and shift at SS and FF
     - 
     - 
     - 
     - 
     - 
     - every port within 5.4 ps, model at most 4.6 ps optimistic; the top's two reset bounds listed, not judged
   * - make-signoff-5
     - b8fae44
     - both
     - make signoff from a clean checkout, with the lock: GDS, sign-off, own checks, hand-off set, model timing
     - +53.1 ps tile, +116.3 ps top, +40.9 ps flat
     - 0
     - +5.8 ps tile, +5.4 ps top, +9.6 ps flat (FF)
     - 0
     - 0 (sign-off drc, sampled windows)
     - SIGNOFF PASS at both levels; layouts unchanged; throughput 32, power 4.25 and 75.2 mW; 54 minutes
   * - drc-draws-1
     - layouts of make-signoff-4 and make-signoff-5
     - both
     - further DRC draws of the sign-off command
     - 
     - 
     - 
     - 
     - 0 in 17 top and 12 tile draws
     - 886 of 1075 top windows and 67 of 70 tile windows covered
   * - drc-draws-2
     - layouts of make-signoff-4 and make-signoff-5
     - both
     - more DRC draws of the sign-off command
     - 
     - 
     - 
     - 
     - 0 in 29 top and 18 tile draws (both records)
     - 1012 of 1075 top windows and 68 of 70 tile windows covered
   * - kernel-map-14
     - 8f6c8a2 (image unchanged)
     - model
     - step timing with two ALU PEs at P = 48, pivot tiles free of column work
     - 
     - 
     - 
     - 
     - 
     - no timing in 14 divisions, 2 undecided; the delta passes of successive steps bind; no schedule built
   * - kernel-map-15
     - 98fc8d2 (image unchanged)
     - model
     - step timing with two ALU PEs at P = 48, steps of 44 to 80 cycles, contexts per PE and registers counted
     - 
     - 
     - 
     - 
     - 
     - no timing in five named divisions or the 98 enumerated ones that pass a context bound; pivot tiles' PE slots and the pivot-2 tile's registers bind; no schedule built
   * - kernel-map-16
     - 22e4df1 (image unchanged)
     - model
     - step timing with two ALU PEs at P = 48 without Gram work, with free moves, split windows and passes on their own pivot tile
     - 
     - 
     - 
     - 
     - 
     - no timing in kernel-map-15's nine closest divisions or in 15,028 of 15,031 enumerated ones; the other three fail 16 contexts a tile; a 16-slot window beside two passes binds; no schedule built
   * - kernel-map-17
     - 10f8e97 (image unchanged)
     - model
     - step timing with two ALU PEs at P = 48 in a step-oriented division (no tile runs passes of two steps), without Gram windows
     - 
     - 
     - 
     - 
     - 
     - timings for 17 of 576 block orders without Gram windows once every lane is free, but tile 6 needs 17 contexts; with the Gram windows placed no order has a timing; no schedule built
   * - release-1
     - a180f27, layouts of make-signoff-4 and make-signoff-5
     - both
     - the sign-off command's release bars on the final layouts
     - +53.1 ps tile, +116.3 ps top
     - 0
     - +5.8 ps tile, +5.4 ps top
     - 0
     - 0 (sign-off drc, sampled windows)
     - SIGNOFF PASS at both levels with ``--release``; every recorded figure as in make-signoff-5
   * - drc-draws-3
     - layouts of make-signoff-4 and make-signoff-5
     - both
     - more DRC draws of the sign-off command
     - 
     - 
     - 
     - 
     - 0 in 54 top and 20 tile draws (all three records)
     - 1059 of 1075 top windows and all 70 tile windows covered
   * - drc-draws-4
     - layouts of make-signoff-4 and make-signoff-5
     - top
     - more DRC draws of the sign-off command, seeds screened by their windows
     - 
     - 
     - 
     - 
     - 0 in 65 top draws (all four records)
     - 1072 of 1075 top windows covered
   * - unit-benches-1
     - c08a45d
     - RTL
     - the unit testbenches in the landing checks, the tile's with two and three ALU PEs
     - 
     - 
     - 
     - 
     - 
     - six runs pass, and each bench fails on a planted fault
   * - cdc-hold-1
     - d0c2352
     - RTL
     - host unit testbench with a held-command monitor and a second APB reset at 40 phases
     - 
     - 
     - 
     - 
     - 
     - fails on the crossing before the mend (24 checks), passes on d0c2352
   * - stop-drain-1
     - 6315479
     - RTL
     - bench with STOP written 0 to 63 cycles after a clean row, model test at every cycle
     - 
     - 
     - 
     - 
     - 
     - fails on the RTL before the tag mend (8 or 9 of 64 delays, ERROR 0x02), passes on 6315479
   * - make-signoff-6
     - 6315479
     - both
     - make signoff from a clean checkout after the tag and crossing mends: both levels laid out again, sign-off, own checks, hand-off set, model timing
     - +50.5 ps tile, +118.8 ps top, +38.2 ps flat
     - 0
     - +4.4 ps tile, +7.5 ps top, +10.0 ps flat (FF)
     - 0
     - 0 (sign-off drc, sampled windows)
     - SIGNOFF PASS at both levels; power 4.26 and 75.4 mW; the model timing check fails for the tile at SS (hold up to 7.4 ps optimistic, tolerance 5 ps); 53 minutes
   * - release-2
     - 4671951
     - both
     - sign-off with the release bars on the layouts of make-signoff-6
     - as make-signoff-6
     - 0
     - as make-signoff-6
     - 0
     - 0 (sign-off drc, sampled windows)
     - SIGNOFF PASS at both levels with nothing open; every recorded figure repeated
   * - drc-draws-5
     - layouts of make-signoff-6
     - both
     - further DRC draws of the sign-off command
     - 
     - 
     - 
     - 
     - 0 in 7 tile and 9 top draws: 70 of 70 tile windows, 708 of 1075 top windows
     - the earlier draws were on the layouts before the mends
   * - model-timing-2
     - layouts of 6315479 and 5a9f6af in the working tree
     - both
     - why the tile's SS model missed: path reports, port net lengths, views written per mode
     - 
     - 
     - 
     - 
     - 
     - cause: drivers of long port nets seen as lumped loads (7.2 ps), then gates switching as one under scan_en = 0 (5.3 ps), not the derates; after the mends every model within 0.1 ps optimistic
   * - make-signoff-7
     - 5a9f6af
     - both
     - make signoff from a clean checkout with port and clock buffers at their pins and views in the func mode
     - +66.1 ps tile, +133.9 ps top, +55.0 ps flat
     - 0
     - +9.2 ps tile, +8.5 ps top, +3.9 ps flat (FF)
     - 0
     - 0 (sign-off drc, sampled windows)
     - SIGNOFF PASS at both levels and every own check, model timing included (0.1 ps); skew 60.0 ps; power 4.42 and 76.5 mW; 59 minutes
   * - release-3
     - 043bb23
     - both
     - sign-off with the release bars on the layouts of make-signoff-7
     - as make-signoff-7
     - 0
     - as make-signoff-7
     - 0
     - 0 (sign-off drc, sampled windows)
     - SIGNOFF PASS at both levels with nothing open; every recorded figure repeated
   * - drc-draws-6
     - layouts of make-signoff-7
     - both
     - further DRC draws of the sign-off command
     - 
     - 
     - 
     - 
     - 0 in 8 tile and 7 top draws: 70 of 70 tile windows, 605 of 1075 top windows
     - the earlier draws were on earlier layouts
