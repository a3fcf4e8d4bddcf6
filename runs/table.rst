Flow runs
=========

Setup WNS and TNS are the ``core_clk`` figures at the slow corner, and hold is
the worst at the fast corner. Before the clock tree, clocks are ideal and hold
is not yet repaired. Area is the standard cells without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`001 <001-first-synthesis>`
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 15,923
   * - :doc:`002 <002-first-placement>`
     - detailed placement
     - -46.4
     - -2,915
     - -13.4
     - 1.53% of tiles (placer)
     - not routed
     - 16,247
   * - :doc:`003 <003-measured-outline>`
     - detailed placement
     - -83.3
     - -1,518
     - -14.0
     - 1.94% of tiles (placer)
     - not routed
     - 15,851
   * - :doc:`004 <004-pin-order>`
     - detailed placement
     - -27.4
     - -838
     - -13.4
     - 1.65% of tiles (placer)
     - not routed
     - 15,847
   * - :doc:`005 <005-clock-tree>`
     - clock tree, setup repaired, hold repair stopped (not converging)
     - 0.0
     - 0
     - -190.0 (repair stopped)
     - not routed
     - not routed
     - not measured
   * - :doc:`006 <006-balanced-clock-groups>`
     - clock tree and balance; repair stopped on EST-0104
     - -10.3 (placement)
     - -157 (placement)
     - -13.8 (placement)
     - 1.46% of tiles (placer)
     - not routed
     - 15,641 (floorplan)
   * - :doc:`007 <007-first-global-route>`
     - global routing without pin access; the flow's step stops on DRT-0073
     - -174.0 unrepaired, -23.2 after repair (``v2``)
     - -68,831 unrepaired
     - -166.9 unrepaired, -74.4 when repair was stopped
     - 0 (global router), 30.7% used
     - not routed
     - 17,068 after the tree
   * - :doc:`008 <008-upright-macros>`
     - global routing with pin access: overflow not removed with bank pairs
       (``v6``), none with each bank facing its column (``v9``, ``v8``)
     - -53.2 after repair (``v8``; -24.2 on register paths); -310.6 at
       global routing
     - -187 after repair (``v8``)
     - -22.4 after repair (``v8``, flow estimate); -199.9 at global routing
     - 763 at best, then rising (``v6``); 0, 30.1% used (``v8``)
     - not routed
     - 18,748 after the tree and hold repair (``v8``)
   * - :doc:`009 <009-first-detailed-route>`
     - global routing with wide gates copied (``v10``, ``v11``); first round of
       detailed routing of ``v8``
     - -52.0 after repair (``v10``); -273.4 at global routing (``v10``)
     - -576 after repair (``v10``)
     - -34.1 after repair (``v10``, flow estimate); -140.2 at global routing
       (``v10``)
     - 0, 30.4% used (``v10``); 0, 30.0% used (``v11``)
     - 53,647 violations after the first round (``v8``), not finished
     - not measured
   * - :doc:`010 <010-first-full-pass>`
     - detailed routing (one round), GDS and the whole ``signoff`` run
       (``v13``)
     - -236.7 (``signoff``, func, SS)
     - -183,100 (``signoff``, all clocks, func, SS)
     - -115.0 (``signoff``, FF)
     - 0, 30.4% used (``v13``); ``v12`` stopped with overflow
     - 54,231 violations after the first round; ``signoff`` routing 36,222
       markers, 2,871 shorts in LVS
     - 19,024 in the final database
   * - :doc:`011 <011-frozen-rtl-layout>`
     - the frozen RTL through the tree and global routing (``v16``, and
       ``v17`` with the grid fix); whole detailed route of ``v13`` tried
       (``v15``)
     - -20.2 after repair at global routing (``v17``; -40.3 ``v16``); -41.5
       after the tree (``v16``, flow estimate)
     - -1,061.5 after repair at global routing (``v17``); -246.9 after the
       tree (``v16``)
     - -101.3 at global routing (``v17``; -153.1 ``v16``); -4.6 after the
       tree (``v16``, flow estimate)
     - 51 with M6 derated 15% (stopped); 0, 29.0% used with M6 at 5% and
       M4 at 20% (``v16``); 0, 28.9% (``v17``)
     - ``v15``: 54,231 violations after the first round, stopped in the
       second; deck on ``v17``'s placed grid: no judged rule failure
     - not measured
   * - :doc:`012 <012-revised-clock-tree>`
     - the revised tree (eight taps, inverter trunk under a wide rule) in
       trials t1 to t7 on ``v17``'s placement; the 24-chain RTL through
       global routing with the trees of t3 (``v18``) and t6 (``v19``)
     - -12.9 after repair at global routing (``v19``; -34.7 ``v18``); -0.9
       after the tree (``v19``, flow estimate)
     - -283.2 after repair at global routing (``v19``)
     - -18.5 at global routing (``v19``; -162.0 ``v18``); -12.3 after the
       tree (``v19``, flow estimate)
     - 0, 28.40% (``v19``); 0, 28.79% (``v18``)
     - 72,501 violations after the first round (``v19``), 21,882 of them from the trunk rule's widths
     - not measured
   * - :doc:`013 <013-ci-time>`
     - detailed placement with CI's settings (``ci``, not timing-driven)
     - -706.3 (flow estimate)
     - -781,266
     - -14.0
     - not measured
     - not routed
     - 16,378
   * - :doc:`014 <014-route-convergence>`
     - the layout of ``v20`` (``v19``'s tree with the trunk rule at default
       widths and double spacing) rebuilt from an empty build folder
       through detailed routing, filler and GDS (2 hours 38 minutes), and
       the whole ``signoff`` run on it; layer derates (``v21`` to ``v24``)
       and padding (``v23``, ``v25``) at global routing
     - -33.8 at sign-off (167 endpoints, SS); -5.9 after repair at global
       routing
     - -1,880 at sign-off
     - -26.7 at sign-off in func mode, -28.7 in shift mode (FF); -22.4 at
       global routing
     - 0, 28.42% (``v20``); 0, 35.38% with the regional derates (``v24``)
     - 0 router violations after nine rounds in 93 minutes on 12 threads
       (``v20``); the deck and the trace of the wires find nothing
     - 18,200.4
   * - :doc:`015 <015-eco>`
     - the scripted ECO on ``v20f`` (``v20e``): clock buffers for far
       registers, slew and setup repair, hold repair with cells at the
       endpoints the resizer leaves, V5 cuts in the supply stacks; the
       whole ``signoff`` run on it
     - -52.1 at sign-off (149 endpoints, SS)
     - -1,710 at sign-off
     - met at sign-off in both modes (+1.4 in shift mode at FF)
     - not rerun (the ECO's incremental global route)
     - 1,384 router markers after 64 rounds of the ECO's route; sign-off's
       routing, drc and lvs pass
     - not measured
   * - :doc:`016 <016-eco-second-pass>`
     - a second ECO pass on ``v20e`` (``v20e2``): reference registers
       chosen on the extracted block, sizing checked on the extracted
       wires with the hold cells kept out, faster hold cells for setup,
       the route in a session of its own; the whole ``signoff`` run on it
     - +0.7 at sign-off (SS, func mode; u_htx head_data[39])
     - 0 at sign-off
     - -2.1 at sign-off in shift mode, -0.9 in func mode (FF), one
       endpoint
     - not rerun (the ECO's incremental global route)
     - 0 router violations after four rounds of the ECO's route in 63
       minutes on 8 threads, peak 40.4 GB; sign-off's routing, drc and lvs
       pass
     - 18,220.1
   * - :doc:`017 <017-narrow-window>`
     - a third ECO pass on ``v20e2`` (``v20e3``): an SL buffer and
       threshold-voltage steps open the last hold window; the whole
       ``signoff`` run on it, twice
     - +0.7 at sign-off (SS, func mode)
     - 0 at sign-off
     - +1.0 at sign-off (FF); the first run failed slack only on the
       stale hold row, which was removed; the second gave SIGNOFF PASS
     - not rerun (the ECO's incremental global route)
     - 0 router violations after the ECO's route in 54 minutes on 8
       threads, peak 40.8 GB; sign-off's routing, drc and lvs pass
     - 18,220.1
   * - :doc:`018 <018-release-lineage>`
     - ``make signoff`` on a clean clone (``base``): the flow, then the
       first ECO pass (``base-eco1``) with the hold loop fixed
     - -5.2 in the ECO's own timing after its first pass
     - 
     - -0.2 in the ECO's own timing after its first pass (FF)
     - 0 (the flow's global route, equal to run 014's)
     - the flow's route: 0 after nine rounds, 90 minutes on 12 threads,
       peak 43.0 GB; the first ECO pass's route stopped twice with
       DRT-1231 on one SE pin
     - 18,200.4 (``base``, before the ECO)
   * - :doc:`019 <019-repaired-rtl>`
     - the repaired RTL (c9c99c3), variant ``base``: global route of the
       first tree (then the tree tried three other ways and built again
       as committed), detailed route and final stage
     - -30.3 (global route)
     - -702 (global route, all clocks)
     - -99.6 (global route, FF, 277 endpoints)
     - 0 (29.14% of the resources)
     - 0 after eight rounds, 91.8 minutes on 12 threads, peak 44.4 GB
     - 18,539.9 (after the tree)
   * - :doc:`020 <020-reset-drain-tags>`
     - the RTL of 5c360a2 (tags held across the reset drain), variant
       ``base``: detailed route and final stage; first ECO pass
       (``base-eco1``) to its edits, route not ended
     - -93.9 (routed, extracted, before the ECO); -67.6 at global route
     - -34,153 (global route, all clocks)
     - -82.4 (routed, FF, 579 endpoints)
     - 0 (28.61% of the resources)
     - 0 after eight rounds, 104.4 minutes on 12 threads, peak 44.3 GB
     - 18,572.6 (routed, before the ECO)
   * - :doc:`021 <021-clock-gates-at-registers>`
     - run 020's placement with the clock gates moved to their registers
       (ff2963e), variant ``gm``: tree, global and detailed route, final
       stage; variant ``gl`` (6601b6d, leaf nets split) to global route
     - -95.6 (routed, extracted); -49.3 at global route (``gl``: -23.5)
     - -21,392 (global route, all clocks; ``gl``: -677)
     - -78.1 (routed, FF, 71 endpoints); ``gl`` -32.1 at global route
     - 0 (28.41% of the resources; ``gl`` 28.36%)
     - 0 after eight rounds, 109.4 minutes on 12 threads, peak 43.7 GB
     - 26,485 (design area with macros, final stage)
   * - :doc:`022 <022-window-output-register>`
     - the RTL of dbd8ee4 (window queue output register), variant
       ``base`` from an empty build folder: detailed route and final
       stage; first ECO pass (``base-eco1``) to its edits, route stopped
       after two DRT-1231 stops
     - -52.4 (routed, extracted, before the ECO); -15.5 at global route
     - -85.1 (global route, after its repair)
     - -47.5 (routed, FF, 178 endpoints)
     - 0 (28.01% of the resources)
     - 0 after six rounds, 96.9 minutes on 12 threads, peak 44.0 GB
     - 18,472.9 (routed, before the ECO)
