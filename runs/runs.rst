Runs
====

One row for each run of the flow that decided something. Setup figures are
for xclk at SS (0.63 V, 100 C) with 5% derates, 10% on the macros and 30 ps
of uncertainty, in mode func; placement rows use ideal clocks and estimated
parasitics. Hold is at FF (0.77 V, 0 C). Area is standard-cell area without
taps. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - m = 10
     - 19bba24
     - placement
     - +124.0
     - 0
     - \-
     - \-
     - \-
     - 42,669
     - 5,840.0
     - Middle switch count
   * - m = 12
     - 19bba24
     - placement
     - +182.7
     - 0
     - \-
     - \-
     - \-
     - 47,235
     - 6,364.2
     - Middle switch count
   * - m = 13
     - 19bba24
     - placement
     - +154.0
     - 0
     - \-
     - \-
     - \-
     - 50,221
     - 6,672.5
     - Middle switch count
   * - m = 15
     - 19bba24
     - placement
     - +133.7
     - 0
     - \-
     - \-
     - \-
     - 54,213
     - 7,165.9
     - Middle switch count
   * - m = 12 built
     - 3f723f7
     - placement
     - +182.7
     - 0
     - \-
     - \-
     - \-
     - 47,235
     - 6,364.2
     -
   * - clock trees
     - 6307e0e
     - clock tree and repair
     - +164.8
     - 0
     - +5.2
     - \-
     - \-
     - 50,677
     - \-
     - First pass through clock trees, routing and ECO
   * - routed
     - see record
     - detailed route
     - +139.9
     - 0
     - -5.8
     - 0
     - 0
     - \-
     - \-
     - First pass through clock trees, routing and ECO
   * - final
     - see record
     - ECO round 2, fill, GDS
     - +139.8
     - 0
     - +9.3
     - 0
     - 0
     - \-
     - \-
     - First pass through clock trees, routing and ECO
   * - run 2
     - 0077c29 (flow scripts of 1a814d6)
     - ECO round 2, fill, GDS, whole sign-off
     - +164.2
     - 0
     - +8.8
     - 0
     - 0
     - 51,127
     - 6,945.2
     - First pass through clock trees, routing and ECO (section Run 2)
   * - run 3 tree
     - c265bac
     - clock tree and repair
     - +167.4
     - 0
     - +5.5
     - \-
     - \-
     - 48,117 placed
     - \-
     - Closure of the sign-off misses
   * - run 3 routed
     - c265bac
     - global and detailed route, memory clock trim
     - +39.1
     - 0
     - -1.8
     - 0
     - 0
     - \-
     - \-
     - Closure of the sign-off misses (section Run 3)
   * - run 3 final (release 1.0)
     - c265bac
     - ECO, fill, GDS, views, whole sign-off
     - +10.6
     - 0
     - -1.1
     - 0
     - 0
     - 52,521
     - 7,137.3
     - Closure of the sign-off misses (section Run 3)
   * - run 4 tree
     - 81b9ab9
     - clock tree and repair
     - +165.8
     - 0
     - +10.0
     - \-
     - \-
     - \-
     - \-
     - Closure of the sign-off misses (section Run 4)
   * - run 4 routed
     - 81b9ab9
     - global and detailed route, memory clock trim
     - +127.3
     - 0
     - -28.5
     - 0
     - 0
     - \-
     - \-
     - Closure of the sign-off misses (section Run 4)
   * - run 4 final (release 1.1)
     - 218de99
     - ECO, fill, GDS, views, whole sign-off
     - +101.0
     - 0
     - +9.4
     - 0
     - 0
     - 52,617
     - 7,156.5
     - Closure of the sign-off misses (section Run 4)
   * - run 5 tree
     - ecd0a73
     - clock tree and repair
     - +168.2
     - 0
     - +10.0
     - \-
     - \-
     - \-
     - \-
     - Closure of the sign-off misses (section Run 5)
   * - run 5 routed
     - ecd0a73
     - global and detailed route
     - +162.1
     - 0
     - -2.1
     - 0
     - 0
     - \-
     - \-
     - Closure of the sign-off misses (section Run 5)
   * - run 5 final (release 1.2)
     - 29cf56c
     - clock ECO, ECO, fill, GDS, views, whole sign-off
     - +167.0
     - 0
     - +9.9
     - 0
     - 0
     - 51,679
     - 7,059.0
     - Closure of the sign-off misses (section Run 5)
   * - ECO 1 route 1
     - 6e17648
     - ECO placement, detailed route
     - +152.9
     - 0
     - +7.5
     - \-
     - 0
     - \-
     - \-
     - ECO 1 (section Routing and what failed)
   * - ECO 1 route 2
     - working tree
     - ECO placement with 80 um buffers, detailed route
     - +143.7
     - 0
     - +8.1
     - \-
     - 0
     - \-
     - \-
     - ECO 1 (section Routing and what failed)
   * - ECO 1 route 3
     - 23cc8e1
     - ECO placement with repair from estimates, detailed route, fill, GDS, whole sign-off
     - +157.1
     - 0
     - +8.0
     - \-
     - 0
     - 52,148
     - 7,094.6
     - ECO 1 (section Routing and what failed)
   * - ECO 1 route 4
     - b8e42b9
     - ECO placement with repair on global-route estimates, detailed route (scratch checkout)
     - +161.6
     - 0
     - +8.1
     - \-
     - 0
     - \-
     - \-
     - ECO 1 (section Repair on global-route estimates)
   * - ECO 1 route 5 (release 1.3)
     - b02bbeb
     - cones cut at proved-equal nets, ECO placement, detailed route, two-mode hold stage, fill, GDS, whole sign-off
     - +167.7
     - 0
     - +10.0
     - \-
     - 0
     - 51,898
     - 7,081.3
     - ECO 1 (sections Import and placement, Sign-off)
   * - 1.1 GHz grade, placement
     - ee6e94b
     - synthesis at 909 ps, floorplan, scan, placement (ideal clocks)
     - +47.9
     - 0
     - \-
     - \-
     - \-
     - 48,333
     - 6,543.9
     - 1.1 GHz grade (section Placement and global route)
   * - 1.1 GHz grade, global route
     - ee6e94b
     - tree, global route
     - +72.9
     - 0
     - +10.0
     - 0
     - \-
     - \-
     - \-
     - 1.1 GHz grade (section Placement and global route)
   * - 1.1 GHz grade, final (release 1.4 candidate)
     - 814b855
     - detailed route, clock ECO (DRT-1231 retries), ECO, fill, GDS, views, whole sign-off
     - +68.1
     - 0
     - +4.0
     - 0
     - 0
     - 51,855
     - 7,096.4
     - 1.1 GHz grade (section ECO stage, finish and sign-off)
   * - ECO 2, placement
     - f908863
     - synthesis, floorplan in release 1.2's outline, scan, placement (ideal clocks)
     - +184.7
     - 0
     - \-
     - \-
     - \-
     - 48,451
     - 6,550.2
     - ECO 2 (section Synthesis and placement)
   * - ECO 2, global route
     - f908863
     - tree, global route
     - +109.0
     - 0
     - +10.0
     - 0
     - \-
     - \-
     - \-
     - ECO 2 (section Synthesis and placement)
   * - ECO 2, clock ECO run 1
     - f908863
     - detailed route, clock ECO (deskew memory 6 left 34.7 ps late), stopped in the ECO stage
     - +108.6
     - 0
     - +8.0
     - 0
     - 0
     - \-
     - \-
     - ECO 2 (section Clock ECO)
   * - ECO 2, final (release 1.4)
     - f53aed1
     - clock ECO with the last-round rule, ECO, fill, GDS, views, whole sign-off
     - +108.6
     - 0
     - +0.6
     - 0
     - 0
     - 52,082
     - 7,104.2
     - ECO 2 (section Sign-off)
   * - 1.1 GHz grade from ECO 2, global route
     - f908863
     - synthesis at 909 ps, floorplan in release 1.2's outline, placement, tree, global route
     - +71.8
     - 0
     - +10.1
     - 0
     - \-
     - \-
     - \-
     - 1.1 GHz grade (section Build from ECO 2's RTL)
   * - 1.1 GHz grade from ECO 2, final (release 1.4)
     - f908863
     - detailed route, clock ECO, ECO, fill, GDS, views, whole sign-off
     - +66.4
     - 0
     - +6.6
     - 0
     - 0
     - 51,957
     - 7,100.1
     - 1.1 GHz grade (section Build from ECO 2's RTL)
