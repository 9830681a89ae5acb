Runs
====

Each row is one run of the flow on the committed RTL at the slow corner (slow_1p08V_125C, standard-cell
and SRAM slow Liberty), with scan flops, clock gates, 5% derates and 0.21 ns setup uncertainty. Clocks
are ideal until the clock tree is built, so hold is not yet meaningful at these stages. Overflow is
counted against the adjusted track capacity of the route probe. Area is the standard-cell area of the
placed design, without the SRAMs. The routed rows take their figures from sign-off on extracted wires,
with hold at the fast corner, and their overflow from the last global route. Rows marked (stage) give an ECO
stage's own timing on extracted wires in the functional mode, worst of the slow and fast corners; the ECO
rows' area column counts the cells the stage added.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `first_placement <first_placement.rst>`_
     - b190bbe
     - detailed placement, global route probe
     - +1.06
     - 0.00
     - -0.71
     - 5,910 tracks on 3,636 edges, all with free tracks
     - not routed
     - 394,460
   * - `platform_views <first_placement.rst#platform-views>`_
     - f9c8573
     - detailed placement, global route probe
     - +1.01
     - 0.00
     - -0.53
     - 8,996 tracks on 5,229 edges, all with free tracks
     - not routed
     - 399,652
   * - `stage_checks <stage_checks.rst>`_
     - b190bbe
     - global placement, four faults injected
     - -
     - -
     - -
     - -
     - -
     - -
   * - `netsim <netsim.rst>`_
     - 006df66
     - global placement, scan shift and four-state reset simulations of the netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - `first_route <first_route.rst>`_
     - 07a7ec8
     - GDS, full sign-off failing on slew, NW.b1 and the record
     - +1.07
     - 0.00
     - +0.05
     - 1,648 tracks on 1,045 edges, all with free tracks
     - router 0, KLayout 520
     - 414,872
   * - `final_route <first_route.rst#sign-off>`_
     - f0b4b39
     - GDS, SIGNOFF PASS
     - +1.05
     - 0.00
     - +0.07
     - 1,520 tracks on 998 edges, all with free tracks
     - router 0, KLayout 0
     - 415,102
   * - `propagated_after_tree <propagated_after_tree.rst>`_
     - 2a9091d
     - GDS, SIGNOFF PASS on a clean clone
     - +1.23
     - 0.00
     - +0.05
     - 2,102 tracks on 1,834 edges, all with free tracks
     - router 0, KLayout 0
     - 405,881
   * - `revision_a_closure <revision_a_closure.rst>`_
     - 71436db
     - GDS, full sign-off with the lock judged on a clean clone; LVS crashed with HOME unset
     - +1.23
     - 0.00
     - +0.05
     - 1,437 tracks on 773 edges, all with free tracks
     - router 0, KLayout 0
     - 405,881
   * - `eco_b <eco_b.rst>`_
     - revision A + ECO B
     - ECO stage on revision A's final layout, proved equal to its RTL
     - +1.39 (stage)
     - 0.00
     - +0.06 (stage)
     - incremental, all with free tracks
     - router 0
     - 36 cells added
   * - `eco_a <eco_a.rst>`_
     - revision B
     - ECO stage on ECO B's layout, proved equal to its RTL, four failed attempts
     - +0.21 (stage)
     - 0.00
     - +0.06 (stage)
     - incremental, all with free tracks
     - router 0
     - 106 cells added
   * - `release <release.rst>`_
     - d6626fb, 2073f66
     - GDS of both revisions, SIGNOFF PASS for both on clean clones, recorded, then with the release bars
     - +1.23 A, +0.34 B
     - 0.00
     - +0.05 A, +0.05 B
     - as revision A's, and the ECO stages' incremental routes
     - router 0, KLayout 0
     - 405,881 A, 408,405 B
   * - `release_1_1 <release_1_1.rst>`_
     - 988576f, 247087b
     - GDS of all three revisions, SIGNOFF PASS for all three on clean clones; the ECO B stepping recorded alone, then the release bars on all three
     - +1.23 A, +0.50 stepping, +0.34 B
     - 0.00
     - +0.05 each
     - as revision A's, and the ECO stages' incremental routes
     - router 0, KLayout 0
     - 405,881 A, 406,435 stepping, 408,405 B
   * - `compact F1 <compact_floorplan.rst#f1-revision-a-s-arrangement-cut-to-the-goal>`_
     - revision B, 6aa4573
     - global route at the compact goal, revision A's floorplan shape
     - +1.14
     - 0.00
     - +0.10 (fast)
     - 6,152 tracks on 2,737 edges
     - not routed
     - 1,476,588 die
   * - `compact F2 <compact_floorplan.rst#f2-the-lowest-aspect>`_
     - revision B, 6aa4573
     - global route at 1.19:1 and 1.29:1
     - +1.15 to +1.27
     - 0.00
     - +0.10 (fast)
     - 1,001 to 2,476 tracks, most in core 2's or 3's channel
     - not routed
     - 1,473,880 and 1,476,210 die
   * - `compact F3 <compact_floorplan.rst#f3-bank-1-mirrored>`_
     - revision B, 6aa4573
     - global route with bank 1 mirrored, then detailed route of the 0.75 density trial
     - +1.11 to +1.39
     - 0.00
     - +0.10 (fast)
     - 104 tracks on 92 edges (0.75), 255 (0.82), 3,049 (revision A's shape)
     - router 0
     - 1,472,328 die
   * - `compact_closure <compact_closure.rst>`_
     - revision B, 9b14d7d, 67ac7c3
     - GDS, SIGNOFF PASS on a clean clone, recorded alone
     - +1.19 (func), +0.54 (shift)
     - 0.00
     - +0.08 (fast)
     - 104 tracks on 92 edges
     - router 0, KLayout 0
     - 413,393
   * - `release_1_2 <release_1_2.rst>`_
     - 9b14d7d, 67ac7c3
     - GDS of all four databases, SIGNOFF PASS for all four on clean clones; the compact derivative recorded alone, then the release bars on all four
     - +1.23 A, +0.50 stepping, +0.34 B, +1.19 compact
     - 0.00
     - +0.05 A, stepping and B, +0.08 compact
     - as before; 104 tracks for the compact derivative
     - router 0, KLayout 0
     - 405,881 A, 406,435 stepping, 408,405 B, 413,393 compact
   * - `fast attempt 1 <fast_closure.rst#attempts>`_
     - revision B at 5.714 ns, scratch settings
     - global route; reset tree before repair, three clock root buffers
     - +0.355 (func), -0.064 (shift)
     - 
     - +0.10 (both corners)
     - 326 tracks, 168 in core 2's channel
     - not routed
     - 
   * - `fast attempt 2 <fast_closure.rst#attempts>`_
     - revision B at 5.714 ns, scratch settings
     - global route; tree kept from repair, placement timed with the SRAM lead
     - +0.345 (func), +0.813 (shift)
     - 
     - +0.10 (both corners)
     - 727 tracks (572 to 1,908 in variants)
     - not routed
     - 
   * - `fast attempt 3 <fast_closure.rst#attempts>`_
     - revision B at 5.714 ns, scratch settings
     - detailed route; tree by area, no placement lead
     - +0.424 (func) at global route, +0.559 routed (router's extraction)
     - 0.00
     - +0.09 (both corners)
     - 310 tracks, 124 in core 2's channel
     - router 0
     - 
   * - `fast attempt 4 <fast_closure.rst#attempts>`_
     - revision B at 5.714 ns, scratch settings
     - detailed route; channel mouths kept free of cells
     - +0.369 (func) at global route, -0.028 routed (register crossing)
     - -0.03
     - +0.08 (both corners)
     - 126 tracks, 50 in core 2's channel
     - router 0
     - 
   * - `fast attempt 5 <fast_closure.rst#attempts>`_
     - revision B at 5.714 ns, scratch settings
     - detailed route; register file in a box beside the ring
     - -0.220 routed
     - -0.22
     - +0.11 (both corners)
     - 2,374 tracks
     - router 0
     - 
   * - `fast_closure <fast_closure.rst>`_
     - revision B at 5.714 ns, 3a5ca25, 9cf0dfc, 50b2884
     - GDS, SIGNOFF OPEN on a clean clone at release 1.3 (the directed run at 7.14 ns leads and what stops on it),
       recorded alone; SIGNOFF PASS at release 1.3.1 with cases at 5.714 ns, same layout
     - +0.32 (func), +0.34 (shift)
     - 0.00
     - +0.09 (fast)
     - 325 tracks, detailed route clean
     - router 0, KLayout 0
     - 410,922
   * - `release_1_3 <release_1_3.rst>`_
     - 3a5ca25, 9cf0dfc
     - GDS of all five databases; SIGNOFF PASS for the four released under the release bars, SIGNOFF OPEN for the grade with its listed rows alone
     - +1.23 A, +0.50 stepping, +0.34 B, +1.19 compact, +0.32 grade
     - 0.00
     - +0.05 A, stepping and B, +0.08 compact, +0.09 grade
     - as before; 325 tracks for the grade
     - router 0, KLayout 0
     - as before; 410,922 grade
   * - `release_1_3_1 <release_1_3_1.rst>`_
     - 50b2884
     - GDS of all five databases, layouts unchanged; SIGNOFF PASS for all five under the release bars
     - as release 1.3
     - 0.00
     - as release 1.3
     - as release 1.3
     - router 0, KLayout 0
     - as release 1.3
   * - `deep_function <deep_function.rst>`_
     - 7da989d
     - deep-ring derivative's RTL and cases, bench, coverage and mutants, crossed with revision B's
     - -
     - -
     - -
     - -
     - -
     - -
   * - `deep_function, drain after 1023+2 <deep_function.rst#drain-after-1023-2>`_
     - e00b576
     - deep-ring derivative's cases with a drain straight after 1023+2 in ``registers``, bench, coverage and
       mutants (30 of 30)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `deep_function, drain through the collection chain <deep_function.rst#drain-through-the-collection-chain>`_
     - bcf012c
     - deep-ring derivative's drain stalled at every stage and timed (8 cycles to the first word, 0.4286 words a
       cycle, 4,784 cycles for four full rings), race counts, bench, coverage and mutants (30 of 30)
     - -
     - -
     - -
     - -
     - -
     - -
   * - `released_layouts <released_layouts.rst>`_
     - 50b2884
     - the five released configurations rebuilt to GDS from a clean clone; SHA-256 of floorplans, routed DEFs
       and GDS recorded
     - as release 1.3.1
     - 0.00
     - as release 1.3.1
     - as release 1.3.1
     - -
     - as release 1.3.1
   * - `deep_floorplan <deep_floorplan.rst>`_ F1
     - cc1d49d
     - deep-ring derivative, detailed route (global route +0.57, hold +0.11)
     - +0.48
     - 0.00
     - +0.09
     - 1,343 tracks over capacity, detailed route clean
     - router 0
     - 410,998
   * - `deep_floorplan <deep_floorplan.rst>`_ F2, F3 and trials
     - cc1d49d
     - global route or trial global route of the placed design
     - +0.69 (F2, global route)
     - 0.00
     - -
     - 2,479 to 142,002 tracks
     - -
     - -
   * - `deep_closure <deep_closure.rst>`_
     - cc1d49d
     - deep-ring derivative, sign-off of F1 in the working tree (all checks but the record)
     - +0.35 func, +0.12 shift
     - 0.00
     - +0.09
     - 1,343 tracks, detailed route clean
     - router 0, KLayout 0
     - 410,998
   * - `ci_time <ci_time.rst>`_
     - 6d313c5
     - landing checks with the deep-ring derivative, 27 of 27 steps passed in 8 min 42 s under load
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release_1_4 <release_1_4.rst>`_
     - 3f0f50a, 178d32a
     - GDS of all six databases, the five released layouts unchanged; SIGNOFF PASS for all six under the release
       bars, the deep-ring derivative recorded alone before
     - as release 1.3.1; +0.35 func, +0.12 shift deep
     - 0.00
     - as release 1.3.1; +0.09 deep
     - as release 1.3.1; 1,343 tracks deep, detailed route clean
     - router 0, KLayout 0
     - as release 1.3.1; 410,998 deep
   * - `power <power.rst>`_
     - c335a3e
     - power over the workload's throughput window with the SRAM banks counted, recorded with --only power,ir
       for all six configurations on release 1.4's layouts; 54.7 mW for revision A against 33.2 mW before
     - -
     - -
     - -
     - -
     - -
     - -
   * - `lp attempt 1 <lp_closure.rst#attempts>`_
     - b0f7ca4
     - low-power stepping, detailed route and a sign-off run in the working tree: shift-mode reset missed
     - +1.08 func, -0.18 shift (recovery)
     - 0.00
     - +0.05
     - 986 tracks, detailed route clean
     - router 0
     - 409,183
   * - `lp attempt 2 <lp_closure.rst#attempts>`_
     - cef796a
     - low-power stepping with the reset's own tree, sign-off in the working tree (all checks but the record);
       36.44 mW streaming, 2.12 mW between bursts
     - +0.64 (worst of both modes)
     - 0.00
     - +0.07
     - 954 tracks, detailed route clean
     - router 0, KLayout 0
     - 410,504
   * - `release_1_5 <release_1_5.rst>`_
     - 78cdca2, 38cbfd4
     - GDS of all seven databases, the six released layouts unchanged (16 digests); SIGNOFF PASS for all seven
       under the release bars and the stepping's between-burst run passing, the stepping recorded alone before
     - as release 1.4.1; +0.64 stepping
     - 0.00
     - as release 1.4.1; +0.07 stepping
     - as release 1.4.1; 954 tracks stepping, detailed route clean
     - router 0, KLayout 0
     - as release 1.4.1; 410,504 stepping
   * - `metal_eco_trial <metal_eco_trial.rst>`_
     - release 1.5, low-power stepping
     - metal-only ECO stage on the stepping's routed layout, five pin moves that keep the function; frozen check
       passing against the base
     - +0.856 (stage)
     - 0.00
     - +0.072 (stage)
     - touched nets alone, 6 routed
     - router 0
     - 0 cells added
   * - `lp_spares <lp_spares.rst>`_
     - 9594b56
     - low-power stepping with 418 spare cells in 18 clusters and their 130 tie cells, detailed route, the
       stepping's own checks
     - +0.98 (stage)
     - 0.00
     - +0.08 (stage)
     - 999 tracks, detailed route clean
     - router 0
     - 414,454 and 7,134 of spares
   * - `lp_spares attempt 4 <lp_spares.rst#attempt-4-the-spared-base>`_
     - ea9efa7
     - the spared base: 476 spare cells in 20 clusters and 148 tie cells, ID tie pairs beside their readers;
       SIGNOFF PASS recorded alone
     - +1.06
     - 0.00
     - +0.08
     - 814 tracks, detailed route clean
     - router 0, KLayout 0
     - 413,585 and 8,114 of spares
   * - `metal_eco_branch_trial <metal_eco_branch_trial.rst>`_
     - first spared base
     - metal-only ECO stage with branches: three loads on nets with Metal5 wire, kept and branched on Metal2 to
       Metal4; frozen check passing against the base
     - +1.182 (stage)
     - 0.00
     - +0.067 (stage)
     - touched nets alone, 6 routed
     - router 0
     - 0 cells added
   * - `eco_c <eco_c.rst>`_
     - ea9efa7
     - ECO C on the spared base in metal alone: 75 spares used, 214 pins moved, 120 nets routed again and 33
       branched; only Metal2 to Metal4 and Via1 to Via3 changed; SIGNOFF PASS recorded alone
     - +0.96
     - 0.00
     - +0.08
     - touched nets alone
     - router 0, KLayout 0
     - 0 cells added
   * - `release_1_6 <release_1_6.rst>`_
     - ea9efa7, 41a85f8
     - GDS of all eight databases, the six released layouts unchanged and 21 digests held; SIGNOFF PASS for all
       eight under the release bars and both between-burst runs passing, the spared base and ECO C recorded alone
       before
     - as release 1.5; +1.06 spared base, +0.96 ECO C
     - 0.00
     - as release 1.5; +0.08 spared base and ECO C
     - as release 1.5; 814 tracks spared base, detailed route clean
     - router 0, KLayout 0
     - as release 1.5; 413,585 spared base, with 8,114 of spares
   * - `deep attempt 14 <deep_closure.rst#attempts>`_
     - 0e1fc01
     - deep-ring derivative, drain chain with its collection register at core 0's channel foot; built again for
       this record, detailed route and sign-off's extraction alone: collection +0.221, 30 collection nets over 75%
     - +0.649 at global route, +0.221 extracted (collection)
     - 0.00
     - +0.31 (global route)
     - 191 tracks, 42 in core 2's channel
     - router 0
     - -
   * - `deep attempt 21 <deep_closure.rst#attempts>`_
     - b8de19b, 84b95e7
     - the collection register under core 2's bank 0, repair with half of each limit in hand; SIGNOFF PASS recorded
       on a clean clone, not kept: shift-mode reset +0.12
     - +0.37 func, +0.12 shift
     - 0.00
     - +0.09
     - 134 tracks, 35 in core 2's channel, detailed route clean
     - router 0, KLayout 0
     - 413,540
   * - `deep attempt 22 <deep_closure.rst#attempts>`_
     - 9caca2e, 0360410
     - the core reset synchronizer held beside the rst_n pin; SIGNOFF PASS recorded alone on a clean clone
       (21 rows), 58.02 mW streaming, 30.73 mW between bursts (unrecorded)
     - +0.68 func, +0.77 shift
     - 0.00
     - +0.09
     - 148 tracks, 41 in core 2's channel, detailed route clean
     - router 0, KLayout 0
     - 417,317
   * - `release_1_7 <release_1_7.rst>`_
     - 0360410, 4db53a7
     - GDS of all eight databases, the seven other layouts unchanged and 21 digests held; SIGNOFF PASS for all
       eight under the release bars and both between-burst runs passing, the deep-ring derivative recorded alone
       before
     - as release 1.6; +0.68 deep
     - 0.00
     - as release 1.6; +0.09 deep
     - as release 1.6; 148 tracks deep, detailed route clean
     - router 0, KLayout 0
     - as release 1.6; 417,317 deep
   * - `em <em.rst>`_
     - 2f5549d, 8852e2c
     - the eight routed databases' supply grids against the kit's DC current-density limits at 51.8 to 92.9 mA
       judged: every row matched, none over, worst wire 22.1% (deep), worst via array 1.9%, worst strap bound
       8.3%; clock RMS figures of revision B and the grade
     - as release 1.7
     - 0.00
     - as release 1.7
     - as release 1.7
     - router 0, KLayout 0
     - as release 1.7
   * - `release_1_8 <release_1_8.rst>`_
     - 1575765
     - GDS of all eight databases, 21 digests held; SIGNOFF PASS for all eight under the release bars, both
       between-burst runs passing, and every supply grid within the current-density limits
     - as release 1.7
     - 0.00
     - as release 1.7
     - as release 1.7
     - router 0, KLayout 0
     - as release 1.7
   * - `lp 1.9 baseline <lp_closure.rst#baseline>`_
     - 8bc02db
     - release 1.6's spared base built again to global route on a clean clone of release 1.8, before any setting
       changed; overflow at the first route and at the end of the stage by region
     - +1.147 (global route)
     - 0.00
     - +0.101 (global route)
     - 604 tracks (814 in the router's first table), 292 in core 2's channel
     - -
     - 413,585 and 8,114 of spares
   * - `lp 1.9 attempt 1 <lp_closure.rst#attempts>`_
     - e2e5f10
     - the spared base laid out again: routability ratio 0.9, tree skew limit 0.10 ns, setup aim 1.0 ns at global
       route; global route only
     - +1.225 (global route)
     - 0.00
     - +0.101 (global route)
     - 424 tracks, 197 in each middle channel
     - -
     - -
   * - `lp 1.9 attempts 2 and 3 <lp_closure.rst#attempts>`_
     - 5947633, 8510d88
     - ratio 0.85; attempt 3's skew limit of 0.14 ns gave the same tree; attempt 2 goes on, routed with the spare
       outputs kept clear; SIGNOFF PASS in the working tree, then recorded alone on a clean clone; 36.34 mW
       streaming, 2.31 mW between bursts
     - +1.16 func, +2.00 shift
     - 0.00
     - +0.07
     - 287 tracks, 155 in core 2's channel, detailed route clean
     - router 0, KLayout 0
     - 425,061 with spares
   * - `eco_c <eco_c.rst>`_ of release 1.9
     - 8d0aa10
     - ECO C made again on the new spared base: 75 spares used, none passed over, 214 pins moved, 44 nets routed
       again and 33 branched; only Metal2 to Metal4 and Via1 to Via3 changed; every unused spare reachable;
       SIGNOFF PASS recorded alone
     - +0.91 func, +1.86 shift
     - 0.00
     - +0.07
     - touched nets alone
     - router 0, KLayout 0
     - 0 cells added
   * - `release_1_9 <release_1_9.rst>`_
     - 4bd3c04
     - GDS of all eight databases, 21 digests held (the spared base's and ECO C's four new); SIGNOFF PASS for all
       eight under the release bars, both between-burst runs passing, every spare reachable, every supply grid
       within the current-density limits
     - as release 1.8; +1.16 spared base, +0.91 ECO C
     - 0.00
     - as release 1.8; +0.07 spared base and ECO C
     - as release 1.8; 287 tracks spared base, detailed route clean
     - router 0, KLayout 0
     - as release 1.8; 425,061 spared base with spares
   * - `release_2_0 <release_2_0.rst>`_
     - 96622b8
     - GDS of all eight databases laid out again with the repaired RTL, 21 digests held; SIGNOFF PASS for all
       eight under the release bars, both between-burst runs passing, every spare reachable, every supply grid
       within the current-density limits
     - +0.08 the grade (worst), +0.11 revision B
     - 0.00
     - +0.02 revision A and its ECO revisions
     - 128 compact, 186 grade, 166 deep, 701 spared base tracks; every detailed route clean
     - router 0, KLayout 0
     - see the record
   * - `lp 2.0 route ECO <lp_closure.rst#shift-mode-at-sign-off-the-route-eco>`_
     - 605cf16
     - the spared base's detailed route through the ECO stage: ``rst_n``'s own buffer to the test-mode multiplexer,
       19 response register inputs buffered, 113 cells sized in shift mode; ECO C made again on it; both SIGNOFF
       PASS recorded alone
     - +1.31 func, +2.32 shift; ECO C +1.22, +2.03
     - 0.00
     - +0.07
     - 701 tracks, 411 in core 2's channel (global route unchanged), detailed route clean
     - router 0, KLayout 0
     - 428,890 with spares
   * - `release_2_1 <release_2_1.rst>`_
     - e4bf008
     - GDS of all eight databases, 21 digests held (the spared base's and ECO C's four new); SIGNOFF PASS for all
       eight under the release bars, both between-burst runs passing, every spare reachable, every supply grid
       within the current-density limits
     - as release 2.0; +1.31 func, +2.32 shift spared base, +1.22 and +2.03 ECO C
     - 0.00
     - as release 2.0; +0.07 spared base and ECO C
     - as release 2.0; 701 tracks spared base, detailed route clean
     - router 0, KLayout 0
     - as release 2.0; 428,890 spared base with spares
