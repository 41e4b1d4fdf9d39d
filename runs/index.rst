Runs
====

Each row is one run that decided something. Slack is setup at SS with 5% OCV and the
specification's uncertainty; a dash is a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area
     - cells
   * - :doc:`001 <001-cand-rows>`
     - 03973f6
     - engine
     - synthesis at each ``CAND_ROWS``
     - -
     - -
     - -
     - -
     - -
     - -
     - 43,804 to 61,067
   * - :doc:`002 <002-engine-placed>`
     - c9de9c4
     - engine
     - detailed placement
     - -26.9 ps
     - -0.06 ns
     - -
     - -
     - -
     - 6,772 um2
     - 48,317
   * - :doc:`003 <003-top-placed>`
     - b85325e
     - top
     - detailed placement
     - -220 ps
     - -46.5 ns
     - -
     - -
     - -
     - 7,621 um2
     - 52,628
   * - :doc:`004 <004-rtl-paths>`
     - 1821b25
     - engine
     - detailed placement
     - -0.12 ps
     - -0.0001 ns
     - -
     - -
     - -
     - 6,730 um2
     - 47,596
   * - :doc:`004 <004-rtl-paths>`
     - 1821b25
     - top
     - detailed placement
     - -63.2 ps
     - -0.063 ns
     - -
     - -
     - -
     - 7,558 um2
     - 52,571
   * - :doc:`005 <005-scan-input-bound>`
     - 9c61b3d
     - top
     - run 004's placement, timed again
     - +7.5 ps
     - 0
     - -
     - -
     - -
     - 7,558 um2
     - 52,571
   * - :doc:`006 <006-engine-routed>`
     - 235f819
     - engine
     - detailed route (database lost in fill)
     - +4.0 ps at global route
     - 0
     - +10.0 ps at FF
     - 0
     - 2
     - 7,279 um2
     - 51,874
   * - :doc:`007 <007-clean-build-and-shift-ir>`
     - 91903f7
     - engine
     - detailed placement
     - -0.12 ps
     - -0.0001 ns
     - -
     - -
     - -
     - 6,730 um2
     - 47,596
   * - :doc:`007 <007-clean-build-and-shift-ir>`
     - 91903f7
     - top
     - detailed placement
     - +2.9 ps
     - 0
     - -
     - -
     - -
     - 7,559 um2
     - 52,582
   * - :doc:`008 <008-mutants>`
     - 26cc2df
     - both
     - CI: bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`009 <009-flat-placed>`
     - ae1f762
     - both, flat
     - detailed placement
     - -189.3 ps (capture)
     - -0.35 ns
     - -5.1 ps at FF
     - -
     - -
     - -
     - -
   * - :doc:`010 <010-engine-final>`
     - 80b5edb
     - engine
     - final database and GDS, after the routed repair
     - +0.6 ps
     - 0
     - +8.8 ps at FF
     - 0
     - 0
     - 7,203 um2
     - 48,710
   * - :doc:`011 <011-top-clock-and-route>`
     - 80b5edb
     - top
     - detailed route, stopped in its second pass (figures at global route)
     - -469 ps
     - -29.8 ns
     - -
     - 0
     - 35,802 after the first pass
     - 8,874 um2
     - 67,622
   * - :doc:`012 <012-engine-signoff>`
     - 80b5edb
     - engine
     - full sign-off run (SIGNOFF FAIL, 23 passed)
     - +0.6 ps
     - 0
     - +8.9 ps at FF
     - -
     - 0
     - 7,203 um2
     - 48,710
   * - :doc:`013 <013-gate-enable>`
     - ba1c0e5
     - both
     - bench, coverage and mutants after the gate enable change
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`014 <014-top-gds>`
     - 1afe0cb
     - top
     - detailed route, first pass (figures at global route), with the engine's sign-off run again (SIGNOFF OPEN, 26 passed)
     - -279 ps
     - -24.6 ns
     - -82 ps at FF
     - 0
     - 22,244 after the first pass
     - 9,006 um2
     - 69,016
   * - :doc:`015 <015-top-routed>`
     - 8696d45
     - top
     - detailed route (one pass), GDS, hand-off views, sign-off run stopped in drc
     - -324 ps
     - -40.3 ns
     - -113 ps at FF
     - 0
     - 22,244 after the first pass
     - 9,006 um2
     - 51,097 without fill, decap and taps
   * - :doc:`016 <016-formatter-and-shift-hold>`
     - 910852c
     - both
     - engine again to GDS and sign-off (SIGNOFF OPEN, 25 passed); top to GDS, one routing pass, sign-off slack, clocks and electrical
     - -276 ps (top, sign-off)
     - -25.7 ns
     - -89 ps at FF (top)
     - 0
     - 19,692 after the first pass (top)
     - 9,427 um2 (top)
     - 55,764 without fill, decap and taps (top)
   * - :doc:`017 <017-top-signoff-and-spread>`
     - aa6c8a3 (sign-off), e473195 (build)
     - top
     - sign-off in full on run 016's routed top (GDS streamed again); the top built again with the cells spread and the shift session fixed, to GDS with one routing pass
     - -276 ps (run 016's top, sign-off); -202 ps at global route (new build)
     - -25.7 ns; -29.4 ns
     - -89 ps at FF; -238 ps at FF at global route
     - 0
     - 18,642 after the first pass (new build); 13,887 by sign-off's routing check (run 016's top)
     - 10,075 um2 at global route (new build)
     - 63,399 without taps at global route (new build)
   * - :doc:`018 <018-engine-outline-and-grid>`
     - 27ab5f0
     - engine
     - detailed route (new outline, grid and macro clock buffers)
     - -1.1 ps at global route
     - -
     - +9.8 ps at FF at global route
     - 0
     - 0 violations after detailed routing
     - 7,290 um2 at global route
     - 51,808 with 3,300 taps at global route
   * - :doc:`019 <019-engine-signoff-and-top-route>`
     - 63434f2
     - engine
     - sign-off in full: SIGNOFF PASS, 28 checks
     - +5.0 ps
     - 0
     - +9.3 ps at FF
     - 0
     - 0 (routing and drc)
     - 7,260 um2
     - 49,086 placed, 42,470 at synthesis
   * - :doc:`019 <019-engine-signoff-and-top-route>`
     - 2bf8322
     - top
     - final database and GDS; sign-off in part (rtl passes, lvs 3 shorts)
     - -193.1 ps
     - -13.2 ns (flow)
     - -169.8 ps at FF
     - 0 after 9 extra iterations
     - 0 violations after detailed routing
     - 9,957 um2
     - 63,212 without fill, decap and taps
   * - :doc:`020 <020-engine-margins-and-group-roots>`
     - bc64a40
     - engine
     - sign-off in full: SIGNOFF PASS, 28 checks (margins blocked)
     - +2.8 ps
     - 0
     - +9.3 ps at FF
     - 0 after extra iterations
     - 0 (routing and drc)
     - 7,258 um2
     - 42,470 at synthesis
   * - :doc:`020 <020-engine-margins-and-group-roots>`
     - 30ea358
     - top
     - sign-off in full: SIGNOFF FAIL; lvs, macros, drc, routing, rtl pass; slack, clocks,
       electrical open
     - -115.3 ps
     - -6.55 ns
     - -57.7 ps at FF in func; -236.3 ps at SS in shift
     - 0 after 9 and 7 extra iterations
     - 0 violations after detailed routing; drc passes
     - 9,009 um2
     - 32,019 at synthesis
   * - :doc:`021 <021-survivor-enable-and-routed-repair>`
     - 47101a3
     - top
     - sign-off in full: SIGNOFF FAIL; drc, routing, lvs, rtl, ir pass; levels failed on the
       engine report's fingerprint; slack, clocks, electrical open
     - -87.2 ps
     - -2.90 ns
     - -16.7 ps at FF in func; -24.8 ps at FF in shift
     - 0 after extra iterations
     - 0 violations after detailed routing and the routed repair; drc passes
     - 9,170 um2
     - 32,405 at synthesis
   * - :doc:`022 <022-far-leaves-and-second-routed-repair>`
     - 15642da
     - top
     - sign-off in full: SIGNOFF FAIL; drc, routing, lvs, rtl, ir, parasitics, levels pass;
       clocks failed only on its stale pending row; slack, electrical open
     - -91.8 ps
     - -0.51 ns
     - -8.6 ps at FF in func; -9.4 ps at FF in shift
     - 0 after extra iterations
     - 0 violations after detailed routing and both routed repairs; drc passes
     - 9,153 um2
     - 32,405 at synthesis
   * - :doc:`023 <023-reset-ports-and-engine-rebuild>`
     - c94e818 to 05a2881
     - both
     - RTL and check mends with their tests; the engine rebuilt to its routed repair, which
       ended at 894 routing violations (DRT-1231); a top trial against that engine through
       global route; not signed off
     - -158.1 ps (top, global route, flow)
     - -
     - -
     - 0 (top)
     - engine: 894 violations after its routed repair
     - -
     - -
   * - :doc:`024 <024-engine-reroute-and-result-port>`
     - 948189f, 1ad4bdb
     - both
     - engine: routed repair rerouted whole, SIGNOFF PASS (948189f); top: tree stage at
       948189f (``res_valid`` placement fault), built again from placement at 1ad4bdb to its
       tree stage; not routed
     - +2.78 ps (engine, sign-off); -10.6 ps (top at 1ad4bdb, tree, flow; -156.9 ps at 948189f)
     - 0 (engine)
     - +9.26 ps at FF (engine)
     - -
     - 0 (engine)
     - 7,258 um2 (engine)
     - 49,049 placed (engine)
   * - :doc:`025 <025-top-hold-branches>`
     - d3f5be5, 32aba1d
     - top
     - branch hold repair at the tree stage; tree, global route, detailed route and routed
       repair against run 024's engine; not signed off
     - -80.9 ps (routed repair, flow)
     - -
     - -10.6 ps at FF (routed repair, flow)
     - 0
     - 0 violations after detailed routing
     - -
     - -
   * - :doc:`026 <026-last-routed-eco>`
     - 17a76b3
     - top
     - last routed ECO on run 025's routed repair (port-register clocks, budgets at each
       corner's mean, capture clock delays), fill, final; full sign-off fails (slack, electrical, clocks, rtl)
     - -41.1 ps (sign-off)
     - -0.07 ns
     - -38.2 ps at FF (sign-off)
     - -
     - 0 violations after detailed routing; sign-off's routing passes
     - -
     - -
   * - :doc:`027 <027-reset-feeds-and-estimated-eco>`
     - 28937d8 to ade8f0d
     - top
     - last routed ECO again on run 025's routed repair (estimated wires for new nets, core
       reset synchronizer to the mean with reset feeds, shift and slew phases, a patch of the
       route's last violations), fill, final; full sign-off SIGNOFF OPEN (clocks now passes; slack, electrical, rtl open)
     - -49.1 ps (sign-off)
     - -0.84 ns
     - -38.4 ps at FF (sign-off)
     - -
     - 0 violations after the patch's detailed route
     - -
     - -
