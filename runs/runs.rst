Runs
====

Every run of the flow that decided something is listed here, failed ones too.
Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps
of uncertainty, from wire estimates at placement. Hold before the clock tree
is not meaningful and is left out. Area is standard-cell area without taps,
with the 3,974.5 um2 of macros beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - 3ba2a0a
     - synthesis
     -
     -
     -
     -
     -
     - 53,207
     - 6,752
     - `Sizing <sizing.rst>`_, `Trial placement <trial_placement.rst>`_
   * - 2
     - 3ba2a0a
     - placement
     - -51.6
     - -238.1
     -
     -
     -
     - 54,434
     - 7,571
     - `Trial placement <trial_placement.rst>`_
   * - 3
     - 2acdcdb in progress
     - placement
     - -2.7
     - -12.0
     -
     -
     -
     - 54,776
     - 7,604
     - `Trial placement <trial_placement.rst>`_
   * - 4
     - 2acdcdb in progress
     - clock tree, stopped in repair (RSZ-0060)
     - -235.6 before repair
     - -28,391.5 before repair
     - -81.7 when stopped
     -
     -
     - 57,258 before repair
     -
     - `First clock tree <first_clock_tree.rst>`_
   * - 5
     - 2acdcdb
     - placement, from a clean checkout of ad7b854
     - -22.7
     - -482.5
     -
     -
     -
     - 53,430
     - 7,492
     - `Trial placement <trial_placement.rst>`_

Run 6 is the second clock-tree attempt on run 3's placement, after the fix
that its record gives. Its slack is from placement estimates of the wires.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Record
   * - 6
     - 2acdcdb in progress
     - clock tree with repair
     - 0.02
     - 0
     - 1.84
     - 69,898
     - `First clock tree <first_clock_tree.rst>`_
   * - 7
     - 2acdcdb in progress
     - global route with repair, on run 6
     - 0.26 (-97.1 before repair)
     - 0 at endpoints
     - 5.0 (-28.6 before repair)
     - 71,277 before repair
     - `First clock tree <first_clock_tree.rst>`_

Runs 8 and 9 start from a clean build of the frozen RTL (``2acdcdb``) with
the outline frozen. Slack and hold are the flow's figures at the slow and fast
corners after its repair, from estimated wires. Cells are without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 8
     - 0cf2ef7
     - detailed route, stopped in its second iteration
     - 0.04 after global route
     - 0
     - 5.0
     - none
     - 19,866 after the first iteration
     - 64,591
     - 8,524
     - `First routed block <first_route.rst>`_
   * - 9
     - d6559af
     - detailed route, two iterations
     - 0.11 after global route
     - 0
     - 5.0
     - none
     - 3,208 after the second iteration
     - 58,642
     - 8,166
     - `First routed block <first_route.rst>`_
   * - 10
     - e6a270f
     - timing ECO on run 9's routing, stopped in its detailed route
     - 3.6 after repair (-25.7 extracted before)
     -
     - 5.0 (-19.7 extracted before)
     - none
     - 4,839 after the second iteration
     - 58,642 and 111 hold buffers
     -
     - `ECOs and the whole sign-off <eco_and_grid.rst>`_
   * - 11
     - eff073d
     - grid ECO on run 9's routing, GDS, views, whole sign-off
     - -23.9 signed off
     - -626.8 signed off
     - -12.9 signed off
     - none
     - 2,699 router markers, 42 non-stock deck markers
     - 58,642
     - 8,166
     - `ECOs and the whole sign-off <eco_and_grid.rst>`_
   * - 12
     - 2acdcdb (frozen RTL)
     - global route, stopped (variant ``c``, flow of ``356d705``)
     - 25.1 after global route
     - 0
     - 10.0
     - none
     -
     - 63,352 with taps
     - 8,430 with taps
     - `Closure runs 12 and 13 <closure.rst>`_
   * - 13
     - 9769514
     - detailed route, stopped after the first iteration (variant ``e``)
     - -18.2 after global route
     - -902
     - 10.0
     - none
     - 19,800 after the first iteration
     - 65,993 with taps
     - 8,628 with taps
     - `Closure runs 12 and 13 <closure.rst>`_
   * - 14
     - 9769514
     - run 13's global route again with new layer adjustments, detailed route, stopped in its third iteration (variant ``f``)
     - not timed
     -
     -
     - none
     - 18,073 after the first iteration, 2,285 after the second
     - 65,993 with taps
     - 8,628 with taps
     - `Closure runs 12 and 13 <closure.rst>`_
   * - 15
     - 9769514
     - run 14's global route, detailed route to zero markers (12 threads), finish, GDS, views, sign-off without the timing ECO (variant ``f``)
     - -53.9 signed off
     - -603.2 signed off
     - -26.5 signed off (FF)
     - none
     - 0 router markers, none beyond the stock rules in the deck
     - 63,239
     - 8,547
     - `Run 15 <run15.rst>`_
   * - 16
     - 9769514
     - placement with AO221, AO222, OA222 and AO32 barred (variant ``h``, ``flow/barred_cells.mk``); its clock tree was started
     - -9.8
     - -20.4
     -
     -
     -
     - 55,877
     - 7,648
     - `Detailed-route markers and time <routing_cause.rst>`_
   * - 17
     - 9769514
     - timing ECO on run 15's routing (variant ``g``), stopped by the kernel for lack of memory in its detailed route
     - 3.3 after repair (-53.9 extracted before)
     -
     - 10.0 after repair (-22.8 extracted before)
     - none
     - 2,026 at 40% of the first iteration
     - 63,239 and 147 hold buffers
     -
     - `Run 15 <run15.rst>`_
   * - 18
     - 9769514
     - synthesis to sign-off with the complex AND-OR cells barred, the new clock-tree and global-route steps and the threshold-voltage ECO, no timing ECO (variants ``h``, ``h2`` and ``h3``, the last two with the ECO of ``ca17030`` and ``625c599``); SIGNOFF OPEN, 25 checks passing
     - -9.6 after global route; +6.4 signed (``h3``)
     - 
     - 10.0 after global route; +2.8 signed at SS, -3.5 at FF (``h3``)
     - none
     - 0 after five iterations (15,491, 1,396, 663, 10, 0), 3 hours on 12 threads
     - 55,877 after placement, 65,549 at the end
     - 7,648 after placement, 8,723 at the end
     - `Run 18 <run18.rst>`_
   * - 19
     - 9769514
     - timing ECO with new cells on run 18's route (variant ``h4``): 374 cells changed, 1,251 nets routed again; not finished, each router row about an hour with 4,300 markers
     -
     -
     -
     - none
     - 4,304 after the first ECO pass
     -
     -
     - `Run 19 <run19.rst>`_
   * - 20
     - f6cd828
     - synthesis to sign-off and views with the ECO's fixes in the clock tree and after global route (variant ``j``; variant ``i`` on 9769514 to the clock tree); 24 checks passing, IR open
     - +5.7 after global route; +11.4 signed
     -
     - 10.0 after global route; +4.5 signed at FF
     - none
     - 0 after six iterations (15,040, 1,455, 715, 4, 4, 0), 1 hour 53 minutes on 14 threads
     - 53,864 after placement, 61,476 at the end
     - 8,497 at the end
     - `Run 20 <run20.rst>`_

   * - 21
     - f6cd828
     - ``make signoff`` from a clean checkout of ``8758b17``, with one delay buffer ahead of each clock gate whose port registers are early; stopped in the finish, after detailed routing, at the end of the working session
     - -0.4 after global route
     -
     - 10.0 after global route
     - none
     - 0 after seven iterations (15,108, 1,401, 817, 9, 3, 2, 0), 1 hour 57 minutes on 14 threads
     - 61,312 after global route
     -
     - `Run 21 <run21.rst>`_
   * - 22
     - f6cd828
     - ``make signoff`` from a clean checkout of ``58330d5``, 3 hours 8 minutes; 28 sign-off checks passing, IR failing (VDD 2.725%), own checks passing but the partial-load budget
     - -0.4 after global route; +10.5 signed
     -
     - 10.0 after global route; +6.4 signed at FF
     - none
     - 0 after seven iterations (15,089, 1,358, 846, 6, 2, 2, 0), 1 hour 20 minutes on 14 threads
     - 61,326 at the end
     - 8,486 at the end
     - `Run 22 <run22.rst>`_
   * - 23
     - f6cd828
     - lean through bus (``BUS_LEAN=1``, variant ``bus``) to global route, beside run 22
     - +11.3 after global route
     -
     - 9.7 after global route
     - none
     -
     - 58,629 after global route
     - 8,260 after global route
     - `Lean through bus <bus_lean.rst>`_
   * - 24
     - f6cd828
     - the grid of ``cb3e560`` (M6 every 5.4 um, one more M5 pair above node bank 3) on the base flow, to detailed route and the VDD drop
     - +7.9 after global route; +10.5 signed
     -
     - 9.6 after global route; +5.6 signed at FF
     - none
     - 0 after six iterations (15,369, 1,547, 750, 18, 1, 0), 1 hour 5 minutes on 14 threads; VDD drop 1.77%
     -
     -
     - `Run 24 <run24.rst>`_
   * - 25
     - f6cd828
     - the lean through bus on the grid of ``cb3e560`` (variant ``combo``), to global route
     - -67.1 after global route
     -
     - 9.8 after global route
     - none
     -
     -
     -
     - `Lean through bus <bus_lean.rst>`_
   * - 26
     - f6cd828
     - ``make signoff`` from a clean checkout of ``7c1a36d``, 3 hours 5 minutes; SIGNOFF PASS (29 checks), own checks passing but the partial-load budget (71.9%)
     - -8.2 after global route; +5.3 signed
     -
     - 9.7 after global route; +6.1 signed at FF
     - none
     - 0 after seven iterations (15,467, 1,515, 696, 14, 1, 1, 0), 1 hour 28 minutes on 14 threads beside another run; VDD drop 1.72%
     - 61,634 at the end
     - 8,511 at the end
     - `Run 26 <run26.rst>`_
   * - 27
     - f6cd828
     - run 24's placement with the trunk buffers sized to their loads (``TRUNK_SIZING=1``), to global route
     - -18.6 after global route
     -
     - 10.0 after global route
     - none
     -
     -
     -
     - `Clock trunk sizing <clock_trunk.rst>`_
   * - 28
     - b6c3401
     - lean through bus (``BUS_LEAN=1``) and the narrowed engine enables, variant ``power``, to ``make signoff``; SIGNOFF FAIL on IR (2.56%), a slew pin, a port buffer and the record; partial load 68.4%
     - +9.8 after global route; +12.1 signed
     -
     - 8.5 after global route; +1.2 signed at FF
     - none
     - 0 after seven iterations (17,033, 1,705, 1,067, 30, 1, 1, 0), 1 hour 40 minutes on 14 threads beside run 26
     - 59,851 at the end
     - 8,372 at the end
     - `Power attempts <power_attempts.rst>`_
   * - 29
     - b6c3401
     - run 28's placement with the trunk sized (``TRUNK_SIZING=1``), routed to ``make final``; partial load 70.3%, not signed off
     - -30.2 before the setup repair of global route's hold step, +4.0 after; +3.7 after the threshold-voltage ECO
     -
     - 9.1 after global route; +2.9 after the ECO
     - none
     - 0 after seven iterations (17,044, 1,899, 1,143, 21, 1, 1, 0), 1 hour 14 minutes on 14 threads; a first attempt beside run 30's sign-off ran out of memory
     -
     -
     - `Power attempts <power_attempts.rst>`_
   * - 30
     - b6c3401
     - ``make signoff`` from a clean checkout of ``f50576e``, the release commit, 3 hours 17 minutes; SIGNOFF PASS (29 checks), own checks passing but the partial-load budget (71.6%)
     - -0.5 after global route's hold step, +22.8 after its setup repair; +9.4 signed
     -
     - 10.0 after global route; +2.6 signed at FF
     - none
     - 0 after five iterations (15,423, 1,438, 676, 3, 0), 1 hour 24 minutes on 14 threads; VDD drop 1.78%, VSS 1.89%
     - 61,767 at the end
     - 8,518 at the end
     - `Run 30 <run30.rst>`_
   * - 31
     - b6c3401
     - ``make signoff`` from a clean checkout of ``ff64dfc`` on a second machine, 2 hours 4 minutes; SIGNOFF FAIL (26 checks), slew 330 ps at four pins and port skew 88.2 ps
     - -30.35 before global route's hold step, +12.99 after; +10.2 signed
     -
     - 6.63 after global route; +2.8 signed
     - none
     - 0 after eight iterations, 53 minutes
     -
     - 8,578 at the end
     - `Rebuild <rebuild.rst>`_
   * - 32
     - b6c3401
     - two clean builds of ``ff64dfc`` side by side to global route; identical digests at every stage, equal to run 30's through placement and to run 31's figures after
     - -30.35 before global route's hold step, +12.99 after
     -
     - 6.63 after global route
     - none
     -
     -
     -
     - `Rebuild <rebuild.rst>`_
   * - 33
     - b6c3401
     - ``make signoff`` from a clean checkout of ``2485c4c``, release 1.0.1, 3 hours 28 minutes; SIGNOFF PASS (28 checks, lock passed apart), own checks passing but the partial-load budget (71.6%)
     - +4.73 after global route; -9.88 routed, +9.5 signed after the threshold-voltage ECO
     -
     - 10.01 after global route; +6.1 signed at FF
     - none
     - 0 after seven iterations (14,791, 1,430, 766, 7, 4, 4, 0), 1 hour 25 minutes on 14 threads; VDD drop 1.785%, VSS 1.886%; port skew 25.2 ps
     - 61,458 at the end
     - 8,493 at the end
     - `Run 33 <run33.rst>`_
   * - 34
     - b6c3401
     - second clean build of ``2485c4c``; digests equal to run 33's at every stage to global route, the router's first two iterations equal; router killed for memory in its third iteration
     - +4.73 after global route
     -
     - 10.01 after global route
     - none
     - 14,791 and 1,430 after two iterations, then killed
     -
     -
     - `Run 33 <run33.rst>`_
   * - 35
     - b80a497, and copies of it with each rule
     - synthesis and global placement of four E4 drop rules for duplicate successors and of the RTL without one (``make ci-flow``, 7 threads); every rule over the outline's 52% at global placement (52.04% at best), the RTL without a rule 51.9%
     -
     -
     -
     -
     -
     - 52,924 synthesized without a rule, 53,770 to 63,041 with one
     -
     - `Run 35 <run35.rst>`_
   * - 36
     - b80a497
     - ``make signoff`` from a clean checkout of ``b80a497``, stopped in global route's hold step for a setup miss
     - -381.9 at global route before its repair, -292.0 after it, about -216 when stopped
     -
     - +9.49 after the tree (estimates), +3.18 after global route
     - none
     -
     - 52,935 synthesized
     -
     - `Run 36 <run36.rst>`_
   * - 37
     - b6c3401
     - ``make grt`` from a clean checkout of ``2485c4c`` beside run 36; the same clock tree and global-route figures as run 33
     - -71.4 at global route before its repair, +4.73 after the hold step
     -
     - 10.01 after global route
     - none
     -
     - 52,567 synthesized
     -
     - `Run 36 <run36.rst>`_
   * - 38
     - b80a497
     - run 36's tree database routed globally with M4 to M7 at an adjustment of 0, then the flow's global-route steps with the settings of ``f5a0e4e`` (six threads)
     - -96.1 at global route before its repair, +25.0 after it, +7.05 after the hold step
     -
     - +10.00 after global route
     - none
     -
     - 52,935 synthesized
     -
     - `Run 38 <run38.rst>`_
   * - 39
     - b80a497
     - ``make signoff`` from a clean checkout of ``f5a0e4e``, still in detailed routing (fifth iteration) when recorded
     - -96.1 at global route before its repair, +25.0 after it, +7.05 after the hold step
     -
     - +10.00 after global route
     - none
     - 85 after the fourth iteration
     - 52,935 synthesized
     -
     - `Run 39 <run39.rst>`_
   * - 40
     - 7619fe4 with run 35's newest-entry drop rule
     - placement only (four threads), the through bus's data ports without port buffers
     - -31.3 on placement estimates
     -
     -
     -
     -
     - 53,770 synthesized
     - 11,644 with macros and taps (51.9%)
     - `Run 40 <run40.rst>`_
   * - 41
     - b80a497
     - ``make signoff`` on ``21022fc``, detailed route stopped in its tenth iteration
     - -96.1 at global route before its repair, +25.0 after it, +7.05 after the hold step
     -
     - +10.00 after global route
     - none
     - 7 after the ninth iteration
     - 52,935 synthesized
     -
     - `Run 41 <run41.rst>`_
   * - 42
     - 21022fc with E4 drop rules
     - bench at four and six workers, synthesis and global placement of two rules (two threads)
     - -55.5 on placement estimates (two-row rule)
     -
     -
     -
     -
     - 53,315 (one row) and 54,539 (two rows) synthesized
     - 51.9% and 52.8% with macros and taps
     - `Run 42 <run42.rst>`_
   * - 43
     - b80a497
     - run 41's tree database with the closed channel ends blocked below M6, global route and the router's first iteration
     - -130.8 at global route before its repair, -14.9 after it, -17.93 after the hold step
     -
     - +10.01 after global route
     - none
     - 19,336 after the first iteration, then stopped
     - 52,935 synthesized
     -
     - `Run 43 <run43.rst>`_
   * - 44
     - b80a497
     - ``make signoff`` from a clean clone of ``98f1662``, still in detailed routing (37th iteration) when recorded
     - -96.1 at global route before its repair, +25.0 after it, +7.05 after the hold step
     -
     - +10.00 after global route
     - none
     - 1 after the 20th iteration, still 1 after the 36th
     - 52,935 synthesized
     -
     - `Run 44 <run44.rst>`_
   * - 45
     - b80a497
     - run 44's global-route database routed to the end, then the ECOs of ``b6d6685``, which stopped at the second threshold-voltage ECO on a setup miss; a copy without the timing ECO through sign-off (fails setup at SS and the record's setup and wire length)
     - -26.18 routed, -21.03 after the threshold-voltage ECO (sign-off -21.0), +5.26 in the timing ECO's own timing, -12.66 extracted after its route
     - -173.0 routed, -33.2 after the timing ECO
     - +2.45 routed at FF, +5.18 after the timing ECO (sign-off +5.2 at FF)
     - none
     - 0 after 46 iterations (4 hours 27 minutes); 0 after the timing ECO's route (3,124 after its first pass)
     - 52,935 synthesized, 62,514 at the end
     - 8,607
     - `Run 45 <run45.rst>`_
   * - 46
     - b80a497
     - ``make grt`` from a clean clone of ``482067d`` on a newly built machine; run 44's figures
     - -96.1 at global route before its repair, +25.0 after it, +7.05 after the hold step
     -
     - +10.00 after global route
     - none
     -
     - 52,935 synthesized
     -
     - `Runs 46 to 48 <run46.rst>`_
   * - 47
     - b80a497
     - run 46's placement, the candidate gate clocked 75.6 ps later, through global route
     - -90.1 at global route before its repair, +24.7 after it, +15.78 after the hold step
     -
     - +10.00 after global route
     - none
     -
     - 52,935 synthesized
     -
     - `Runs 46 to 48 <run46.rst>`_
   * - 48
     - b80a497
     - run 47's tree database with the channel ends blocked (the settings of ``317daa0``), then ``make signoff``, stopped in detailed routing
     - -107.3 at global route before its repair, +25.13 after it, +24.88 after the hold step
     -
     - +10.00 after global route
     - none
     - 82 after ten iterations, still routing when stopped (2 hours 30 minutes)
     - 52,935 synthesized
     -
     - `Runs 46 to 48 <run46.rst>`_

Runs 10 and 11 start from run 9's routed database, and run 17 from run 15's. Their slack is the
sign-off command's or the flow's with extracted parasitics, as noted, as is run 18's signed figure.

Run 7 routed 70,558 nets globally with no overflow on any layer (M2 43.7%, M3
43.0%, M4 30.2%, M5 24.8%, M6 13.7%, M7 6.6% of the resources) and 638,107 um
of wire. Its repair resized and buffered 310 setup endpoints and added 1,306
hold buffers, in 30 minutes on 8 threads. Detailed routing had started when
these records were written, and its result is not in them.

Runs 3, 4 and 6 synthesized the RTL while the last changes of 2acdcdb were
being made. Run 5 repeats their placement on the committed RTL.

DRC counts belong to detailed routing: the router's own markers, or for
run 11 the sign-off command's.

Earlier findings of the flow
----------------------------

These findings of the runs no longer describe the flow as it stands, and
each is described in the records named beside it.

.. list-table::
   :header-rows: 1

   * - Finding
     - Record
   * - 18,000 to 20,000 router markers after the first iteration, most of
       them M2 end-of-line keep-out inside four complex AND-OR masters, now
       barred
     - `Detailed-route markers and time <routing_cause.rst>`_
   * - markers and route times of runs 15 to 19 (18,073 on run 15, 15,491 on
       run 18 with the masters barred, 3 hours 32 minutes and 3 hours)
     - `Run 15 <run15.rst>`_, `Run 18 <run18.rst>`_
   * - the timing ECO's detailed route, about an hour a router row with
       4,300 markers, so its fixes moved ahead of the route
     - `Run 19 <run19.rst>`_, `Run 20 <run20.rst>`_
   * - stale delays in OpenSTA after ``replace_cell``, so the
       threshold-voltage ECO loads the parasitics again each round
     - `Run 18 <run18.rst>`_
   * - hold repair spinning on a scan input it cannot mend, about 3,000
       iterations in the clock tree and 40 minutes in global route
     - `Run 18 <run18.rst>`_, `Run 20 <run20.rst>`_
   * - the VDD drop where rows begin at a macro's halo, 2.725% on run 22,
       mended by the finer grid
     - `Run 22 <run22.rst>`_, `Run 24 <run24.rst>`_, `Run 26 <run26.rst>`_
   * - the narrowed engine enables, 0.08 mW more at partial load on run 28
     - `Power attempts <power_attempts.rst>`_
   * - ``make signoff`` from a clean checkout, 3 hours 8 minutes on run 22,
       3 hours 5 minutes on run 26 and 3 hours 17 minutes on run 30
     - `Run 22 <run22.rst>`_, `Run 26 <run26.rst>`_, `Run 30 <run30.rst>`_
   * - a second detailed route beside run 30's finish and sign-off, killed
       for lack of memory on the 47 GB machine
     - `Run 30 <run30.rst>`_
