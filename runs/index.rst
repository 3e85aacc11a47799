Run records
===========

Each row is one flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, timed by the
flow's own report after placement, with ideal clocks. Hold, overflow and DRC
are empty where the run stopped before the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - slice depth 8 synthesis
     - ``219a370``
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 22,843
     - 4,530.7
     - :doc:`window_depth`
   * - slice depth 7 synthesis
     - ``219a370`` with depth 7
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 21,315
     - 4,170.8
     - :doc:`window_depth`
   * - slice 140 x 76.14 um
     - ``be7d646``
     - slice
     - detailed placement
     - 0 (worst +94.6)
     - 0
     -
     -
     -
     - 23,558
     - 3,584.9
     - :doc:`partition_place`
   * - slice 154.60 x 69.66 um
     - see below
     - slice
     - detailed placement
     - 0 (worst +80.6)
     - 0
     -
     -
     -
     - 23,477
     - 3,577.9
     - :doc:`partition_place`
   * - hub 56.16 x 55.00 um
     - ``be7d646``
     - hub
     - detailed placement
     - 0 (worst +189.7)
     - 0
     -
     -
     -
     - 4,355
     - 813.6
     - :doc:`partition_place`
   * - hub 66.26 x 46.44 um
     - see below
     - hub
     - detailed placement
     - 0 (worst +257.2)
     - 0
     -
     -
     -
     - 4,348
     - 813.3
     - :doc:`partition_place`

   * - top 329.20 x 205.76 um
     - see below
     - top
     - detailed placement
     - 0 (worst +66.1)
     - 0
     -
     -
     -
     - 20,136
     - 3,207.1
     - :doc:`top_place`
   * - top, five-entry output stage
     - ``714fc3d``
     - top
     - detailed placement
     - 0 (worst +145.6)
     - 0
     -
     -
     -
     - 21,219
     - 3,497.0
     - :doc:`top_place`
   * - slice route1
     - see below
     - slice
     - routed, GDS
     - -12.6 (sign-off, 8 endpoints)
     - -37.4
     - +3.2 (sign-off)
     - 0
     - 0
     - 5,294 hold cells
     -
     - :doc:`partition_route`
   * - hub route1
     - see below
     - hub
     - routed, GDS
     - -2.65 (sign-off, 4 endpoints)
     - -22.3 (flow)
     - +12.3 (sign-off)
     - 0
     - 0
     - 1,039 hold cells
     -
     - :doc:`partition_route`
   * - slice pass2
     - ``a6afd25`` tree
     - slice
     - global route (stopped in detailed routing)
     - -38 (flow, 20 ps margin)
     - -577 (flow)
     -
     - 0
     -
     -
     -
     - :doc:`partition_pass3`
   * - hub pass2
     - ``a6afd25`` tree
     - hub
     - routed, GDS
     - +32.7 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     - 1,712 um2 cells and macros
     -
     - :doc:`partition_pass3`
   * - slice pass3
     - ``fdd63c8``
     - slice
     - routed, GDS
     - +10.8 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 28,106 logic cells, 4,886 hold cells
     - 4,183.4
     - :doc:`partition_pass3`
   * - hub pass3, pass3eco
     - ``fdd63c8``
     - hub
     - routed, GDS, SIGNOFF PASS
     - +34.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 5,804 logic cells, 1,068 hold cells
     - 994.6
     - :doc:`partition_pass3`
   * - top pass3
     - ``f7607f8`` tree
     - top
     - global route, failed (12,521 overflows)
     -
     -
     - +15 with margin (flow)
     - 12,521
     -
     -
     -
     - :doc:`top_route`
   * - top pass3b
     - ``9624316``
     - top
     - routed, GDS
     - 0 (sign-off, against the partition views); flat +14.5
     - 0
     - flat -10.5 at SS, -5.3 at FF
     - 0
     - 0 (router)
     - 3,311 hold buffers
     -
     - :doc:`top_route`
   * - slice pass3ecob
     - ``cc3efe6`` first version
     - slice
     - routed ECO, one round
     - +14.3 (flow)
     - 0
     - -8.0 at FF (port paths)
     - 0
     - 0 (router)
     - 37 hold buffers added
     -
     - :doc:`closure`
   * - slice pass3ecoc
     - ``5f292ce`` and later
     - slice
     - routed ECO, three rounds, SIGNOFF PASS
     - +12.6 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 28,691 placed
     - 4,192.4
     - :doc:`closure`
   * - hub pass3ecob
     - ``cc3efe6`` first version
     - hub
     - routed ECO, failed (DRT-1231, then 206 router violations)
     -
     -
     -
     -
     - 206
     - 1 slew buffer
     -
     - :doc:`closure`
   * - hub pass3ecoc
     - ``cc3efe6``
     - hub
     - routed ECO, nothing to repair, SIGNOFF PASS
     - +34.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 5,851 placed
     - 994.6
     - :doc:`closure`
   * - top pass4
     - ``a8045a9``
     - top
     - routed, GDS
     - +13.1 (sign-off, views)
     - 0
     - -1.7 at FF (sign-off, views)
     - 0
     - 0 (router)
     - 4,189 hold buffers
     -
     - :doc:`closure`
   * - top pass4eco
     - ``cc3efe6``
     - top
     - routed ECO, two rounds, SIGNOFF FAIL (clock slew)
     - +21.9 (sign-off); flat -8.4
     - 0
     - +10.7 (sign-off); flat -10.7 at FF
     - 0
     - 0 (sign-off drc)
     - 27,897 placed
     - 4,791.4
     - :doc:`closure`
   * - top pass4ecob
     - ``a1b121d``
     - top
     - routed ECO, two rounds, SIGNOFF OPEN (clock slew)
     - +21.8 (sign-off); flat -9.8
     - 0
     - +9.8 (sign-off); flat +0.3 at FF
     - 0
     - 0 (sign-off drc)
     - 30,405 placed, 2,502 flat hold cells
     - 4,938.2
     - :doc:`closure`
   * - top pass4ecoc
     - ``c7dbace``
     - top
     - routed ECO, two rounds, clock steps; SIGNOFF FAIL (4 data pins at 320.5 ps), clock slew open (67.2 ps at TT)
     - pass (sign-off); flat +34.8
     - 0
     - pass (sign-off); flat -14.9 at FF
     - 0
     - 0 (sign-off drc)
     - 300 more flat hold cells
     -
     - :doc:`closure`
   * - top pass4ecod
     - ``e133f7f``, round 2 ``e10e188``
     - top
     - routed ECO: leaf split, top register pad removed; round 2 by hand with flat lists; SIGNOFF PASS
     - +39.8 (sign-off); flat +36.0
     - 0
     - +10.6 (sign-off); flat +3.1 at FF
     - 0
     - 0 (sign-off drc)
     - 596 more flat hold cells
     - 4,993.1
     - :doc:`closure`
   * - slice r6
     - ``2d53a56``
     - slice
     - routed by ``make signoff`` from a clean clone, 10 threads
     - +17.1 (routed, ECO's first timing)
     - 0
     - +7.4 (routed, ECO's first timing)
     - 0
     -
     - 22,296 synthesized
     -
     - :doc:`rebuild`
   * - hub r6
     - ``2d53a56``
     - hub
     - routed by ``make signoff`` from a clean clone, 5 threads
     - +34.2 (routed, ECO's first timing)
     - 0
     - +10.5 (routed, ECO's first timing)
     - 0
     -
     - 4,109 synthesized
     -
     - :doc:`rebuild`
   * - slice r6eco
     - ``bee6a54``
     - slice
     - routed ECO from r6, 8 threads, two rounds; SIGNOFF PASS
     - +25.2 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 28,751 placed
     - 4,190.4
     - :doc:`rebuild`
   * - hub r6eco
     - ``bee6a54``
     - hub
     - routed ECO from r6, nothing to repair in either round; SIGNOFF PASS
     - +34.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 5,851 placed
     - 994.6
     - :doc:`rebuild`
   * - top r6
     - ``2d53a56``
     - top
     - routed with the views of slice and hub r6, 6 threads
     - flat +29.6
     - 0
     - flat -12.6 at FF (433 endpoints)
     - 0
     -
     -
     -
     - :doc:`rebuild`
   * - top r6eco
     - ``bee6a54``
     - top
     - routed ECO from r6, two rounds, clock steps, flat hold lists left for the next run; SIGNOFF FAIL (port skew, one slew pin)
     - +22.3 (sign-off); flat +43.8
     - 0
     - +11.1 (sign-off); flat -8.2 at FF (112 endpoints)
     - 0
     - 0 (sign-off drc)
     -
     - 4,902.7
     - :doc:`rebuild`
   * - top r6ecoeco2
     - ``bee6a54``
     - top
     - second routed ECO run from r6eco (flat lists of r6eco), 12 threads; not signed off
     - flat +7.3
     - 0
     - flat +11.4 at FF
     - 0
     -
     -
     -
     - :doc:`rebuild`
   * - top r6eco3
     - ``5f1c196``
     - top
     - one ECO round from r6ecoeco2 with the branch balance (repeaters, gate pads), 10 threads; not signed off
     - flat +61.5
     - 0
     - flat +4.5 at FF
     - 0
     -
     -
     -
     - :doc:`rebuild`
   * - top r6eco4
     - ``5f1c196``
     - top
     - routed ECO from r6eco3, two rounds (free root and leaf pads), 12 threads; SIGNOFF FAIL (one slew pin)
     - +37.7 (sign-off); flat +20.0
     - 0
     - +10.2 (sign-off); flat +9.0 at FF
     - 0
     - 0 (sign-off drc)
     -
     - 4,910.9
     - :doc:`rebuild`
   * - slice r6eco2
     - ``712c72a``
     - slice
     - routed ECO from r6eco, two rounds, latest clock paths sized, 6 threads; SIGNOFF PASS
     - +26.0 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 28,751 placed
     - 4,190.8
     - :doc:`rebuild`
   * - hub r6eco2
     - ``712c72a``
     - hub
     - routed ECO from r6eco, nothing to repair; SIGNOFF PASS
     - +34.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 5,851 placed
     - 994.6
     - :doc:`rebuild`
   * - top r6eco5
     - ``2f3bbd1``
     - top
     - routed ECO from r6eco4 with the r6eco2 views, slew step, 10 threads; SIGNOFF PASS
     - +36.5 (sign-off); flat +31.6
     - 0
     - +10.1 (sign-off); flat +9.1 at FF
     - 0
     - 0 (sign-off drc)
     -
     - 4,910.9
     - :doc:`rebuild`
   * - slice e2e
     - ``77e9df0`` (stages taken by key in ``550bfe0``)
     - slice
     - routed, 10 threads, same synthesized netlist as r6
     - +17.1 (routed, ECO's first timing)
     - 0
     - +7.4 (routed, ECO's first timing)
     - 0
     -
     - 22,296 synthesized
     -
     - :doc:`rebuild`
   * - hub e2e
     - ``77e9df0`` (stages taken by key in ``550bfe0``)
     - hub
     - routed, 5 threads
     - +34.2 (routed, ECO's first timing)
     - 0
     - +10.5 (routed, ECO's first timing)
     - 0
     -
     - 4,109 synthesized
     -
     - :doc:`rebuild`
   * - slice e2eeco
     - ``550bfe0``
     - slice
     - routed ECO from e2e by ``make signoff``, 4 threads, two rounds with the clock step; SIGNOFF PASS
     - +24.1 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 4,191.5
     - :doc:`rebuild`
   * - hub e2eeco
     - ``550bfe0``
     - hub
     - routed ECO from e2e by ``make signoff``, nothing to repair; SIGNOFF PASS
     - +34.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 994.6
     - :doc:`rebuild`
   * - top e2e
     - ``550bfe0``
     - top
     - routed by ``make signoff`` with the views of slice and hub e2e, 9 threads
     - flat +30.4
     - 0
     - flat -12.9 at FF (473 endpoints)
     - 0
     -
     -
     -
     - :doc:`rebuild`
   * - top e2eeco
     - ``550bfe0``
     - top
     - first routed ECO run of ``make signoff``, two rounds, branch balance, 9 threads
     - flat +1.2
     - 0
     - flat -6.7 at FF (579 endpoints left to the next run)
     - 0
     -
     -
     -
     - :doc:`rebuild`
   * - top e2eeco, next machine
     - ``2d50913``
     - top
     - the same run made again by ``make signoff`` from an empty build
       folder, with the same flat figures; sign-off slack, clocks and 16
       other checks pass, electrical fails on three pins at up to 343.8 ps
       of slew (scan enable net ``net7372``); drc and eleven more not ended
     - +1.2 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     -
     -
     -
     - :doc:`rebuild`
   * - top e2eeco, third machine
     - ``e4fbc7f``
     - top
     - first ECO run of ``make signoff`` from an empty build folder; the
       router stopped with DRT-1231 in both rounds, and the same-process
       retry wrote round 1's database with 466 violations; call stopped
     -
     -
     -
     - 0
     - 466 (round 1)
     -
     -
     - :doc:`rebuild`
   * - top e2eeco, made again
     - ``f3a06e0``
     - top
     - the same ECO run by the same make call: round 1 stopped once with
       DRT-1231, started again in a new process and routed clean, round 2
       clean; sign-off passes electrical and every other check that ended
       but slack, one FF hold path 1.2 ps short
     - flat +2.7
     - 0
     - flat -4.9 at FF (166 endpoints left to the next run)
     - 0
     - 0
     -
     -
     - :doc:`rebuild`
   * - slice e2eeco, final call
     - ``d026c1c``
     - slice
     - routed ECO from e2e by ``make signoff``, made again since ``f3a06e0``
       changed its ECO script, 6 threads; SIGNOFF PASS with the same figures
     - +24.1 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 4,191.5
     - :doc:`rebuild`
   * - hub e2eeco, final call
     - ``d026c1c``
     - hub
     - routed ECO from e2e by ``make signoff``, nothing to repair; SIGNOFF
       PASS with the same figures
     - +34.2 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 994.6
     - :doc:`rebuild`
   * - top e2eecoeco2, final call
     - ``d026c1c``
     - top
     - second ECO run of ``make signoff``, with two pads ahead of each of
       two early leaves of the free registers; skew at SS 84.5 ps (100.7
       in the previous call)
     - flat +27.3
     - 0
     - flat -2.8 at FF (21 endpoints left to the next run)
     - 0
     - 0
     -
     -
     - :doc:`rebuild`
   * - top e2eecoeco2eco3
     - ``d026c1c``
     - top
     - third ECO run of ``make signoff``, 593 delay cells on the flat hold
       list; SIGNOFF PASS; flat setup +27.6, flat hold +3.0 at FF, skew
       84.9 at SS
     - +29.3 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 5,021.5
     - :doc:`rebuild`
   * - slice r7
     - ``eea7de7`` files, 147.96 x 69.66 um
     - slice
     - detailed route, stopped: 54.8% at global route, over the band
     - -15.2 (global route)
     - -29.8
     -
     - 0
     -
     -
     -
     - :doc:`outline`
   * - slice r8
     - ``eea7de7`` files, 151.04 x 69.66 um
     - slice
     - detailed route, stopped: 53.4% at global route, under the band
     - +12.8 (global route)
     - 0
     -
     - 0
     -
     -
     -
     - :doc:`outline`
   * - slice r9
     - ``eea7de7``
     - slice
     - routed at 149.69 x 69.66 um, 53.7%, by hand; taken by ``make
       signoff RUN=r9`` by its keys
     - -8.3 (final report)
     - -11.6
     -
     - 0
     - 0
     -
     -
     - :doc:`outline`
   * - slice r9-eco
     - ``eea7de7``
     - slice
     - routed ECO from r9 by ``make signoff RUN=r9``, four clock buffer
       sizes and repairs in two rounds; sign-off passed every check but the
       record, which ``--record`` writes
     - +33.6 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 3,910.0
     - :doc:`outline`
   * - hub r7, r7-eco
     - ``eea7de7`` files, 68.31 x 46.44 um
     - hub
     - routed and ECO, 55.5%; sign-off passed every check but the record
     - +29.9 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 912.6
     - :doc:`outline`
   * - hub r9, r9-eco
     - ``eea7de7``
     - hub
     - routed at 67.77 x 46.44 um by hand, ECO by ``make signoff RUN=r9``
       (nothing to repair); 56.0%; sign-off passed every check but the
       record, which ``--record`` writes
     - +20.0 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
     - 911.5
     - :doc:`outline`
   * - top r9-eco1, r9-eco2, r9-eco3 (first try)
     - ``8ea8126``
     - top
     - three ECO runs; the clock balance made skew worse (127.6, 149.7,
       153.4 ps at SS), stopped in the third run at the session's end
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`outline`
   * - top r9-eco1, r9-eco2, r9-eco3
     - ``27b1d01``
     - top
     - three ECO runs of ``make signoff RUN=r9``; flat skew 129.5, then
       94.0 ps before the third; sign-off passed every check (29)
     - +20.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 24,368
     - 4,501.5
     - :doc:`outline`
   * - slice r9-late
     - ``beb8865``
     - slice
     - late change on r9-eco: one spare ``OR2x2``, 0 cells touched, 5
       reconnected, 143 nets routed again; sign-off passed every check (29)
     - +33.7 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 25,948
     - 3,910.0
     - :doc:`late_change`
   * - top r9-late
     - ``096baa9``
     - top
     - the closed top r9-eco3 with slice r9-late merged into its GDS;
       sign-off passed every check (30)
     - +20.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 24,368
     - 4,501.5
     - :doc:`late_change`
   * - top fp16 (1.6:1 die)
     - ``ecdcb00``
     - top
     - global route on the routed partitions of r9; the congestion pass sent
       a reorder bank's read net around the south slice
     - -136.0
     -
     -
     - 0
     -
     -
     -
     - :doc:`aspect`
   * - ``make signoff RUN=r10`` (1.6:1 die)
     - ``c545224``
     - all
     - from an empty build folder; stopped at the top's global route after
       the tree step put every branch 19 ps late (one trunk stage too many)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`aspect`
   * - ``make signoff RUN=r10``
     - ``c1b538d``
     - all
     - from an empty build folder on the r9 outline; every layout equal to
       r9's; the sign-off steps stopped on ``--record`` beside ``--release``,
       and the partitions' sign-off by hand with ``--release`` passed (29)
     - +33.6, +20.0 (sign-off)
     - 0
     - +4.3, +3.6 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 25,948 and 5,014
     -
     - :doc:`release_call`
   * - ``make signoff RUN=r11``
     - ``b981d19`` to ``ea5020f``
     - all
     - from an empty build folder, with ``scan_en`` and ``test_mode`` free at
       sign-off; every layout equal to r9's; slice, hub (28 checks) and late
       change (29) signed off; both top sign-offs failed crossings,
       constrained and exceptions on the shift constraints of ``ea5020f``
     - +33.6, +20.0, +20.5 (sign-off)
     - 0
     - +4.3, +3.6, +10.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 25,948, 5,014 and 24,368
     -
     - :doc:`scan_timing`
   * - top sign-offs of r11 by hand
     - ``5b7f50f``
     - top
     - sign-off of top r11-eco3 and r11-late on the call's build folder, with
       ``scan_en`` and ``test_mode`` free in ``func`` over five cycles;
       ``qcu_top`` and ``qcu_top_eco`` signed off (29 and 30 checks)
     - +20.5 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 24,368
     -
     - :doc:`scan_timing`

"See below" rows were made on the tree of the commit that added this table.
Cell counts after placement exclude taps and macros.

The project's own checks that ``signoff`` does not make (four-state reset
simulation, scan shift through every partition chain) are recorded in
:doc:`own_checks`.
