Runs
====

Each row is one flow run at full size, at the slow corner (SS, 892.8 ps)
with scan flops, clock gates, 5% derates and clock uncertainty. Clocks are
ideal up to placement and propagated from the clock tree on. Slack and area
are from the flow's own reports (``REPORTS_DIR/3_*_summary.rpt`` and
``4_cts_summary.rpt``, written by ``flow/scripts/timing_report.tcl``, and
``6_finish.rpt`` after routing). Hold is the worst hold slack.
Utilization counts standard cells, taps and macros over the core. Hold,
global-route overflow and DRC have figures only for the runs that reached
the clock tree or routing. Pictures are in ``runs/pictures``, made by
``make pictures``.

.. list-table:: Run table
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - utilization
     - outcome
   * - 2026-12-20 mapping trial
     - ``ire_slice``
     - floorplan
     - -43.7
     - -4,997
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - stopped in global placement; FA cells too slow
   * - 2026-12-20 slice
     - ``ire_slice``
     - global placement
     - -56.6
     - -4,687
     - not run
     - not run
     - not run
     - 5,597
     - 49.1%
     - before repair
   * - 2026-12-20 slice
     - ``ire_slice``
     - detailed placement
     - -5.6
     - -109
     - not run
     - not run
     - not run
     - 5,599
     - 49.1%
     - within 5% of the period
   * - 2026-12-20 project
     - ``ire_project``
     - global placement
     - -104.1
     - -15,683
     - not run
     - not run
     - not run
     - 8,995
     - 49.1%
     - before repair
   * - 2026-12-20 project
     - ``ire_project``
     - detailed placement
     - -13.7
     - -130
     - not run
     - not run
     - not run
     - 9,000
     - 49.1%
     - within 5% of the period
   * - 2026-12-20 top, run 1
     - ``ire_top``
     - detailed placement
     - -93.8
     - -1,353
     - not run
     - not run
     - not run
     - 2,667
     - 80.7% (partitions as macros)
     - scan enable missed
   * - 2026-12-20 top, run 2
     - ``ire_top``
     - detailed placement
     - failed
     - failed
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - DPL-0017 in a fence
   * - 2026-12-20 top, run 3
     - ``ire_top``
     - global placement
     - -229.3
     - -37,100
     - not run
     - not run
     - not run
     - 2,570
     - 80.6%
     - before repair
   * - 2026-12-20 top, run 3
     - ``ire_top``
     - detailed placement
     - -25.0
     - -80
     - not run
     - not run
     - not run
     - 2,600
     - 80.6%
     - within 5% of the period
   * - 2026-12-20 slice, commit 64f9b97
     - ``ire_slice``
     - detailed placement
     - -5.8
     - -114
     - not run
     - not run
     - not run
     - not recorded
     - 49.2%
     - as commit a897c5e
   * - 2026-12-20 slice, commit 64f9b97
     - ``ire_slice``
     - clock tree
     - 0.0
     - 0
     - +20.0
     - not run
     - not run
     - 6,022
     - 51.3%
     - met
   * - 2026-12-20 slice, commit 64f9b97
     - ``ire_slice``
     - detailed route (extracted)
     - -16.3
     - -42
     - met
     - 0
     - 0
     - not recorded
     - not recorded
     - 3,268 slew misses
   * - 2026-12-20 project
     - ``ire_project``
     - clock tree
     - -61.6
     - -25,103
     - +20.0
     - not run
     - not run
     - 10,034
     - 52.6%
     - scan-enable pins miss
   * - 2026-12-20 full pass, commit c8f62f2
     - ``ire_slice``
     - detailed placement
     - -9.6
     - -252
     - not run
     - not run
     - not run
     - 5,730
     - 49.8%
     - scan stitched, spares placed
   * - 2026-12-20 full pass, commit c8f62f2
     - ``ire_slice``
     - clock tree
     - +15.0
     - 0
     - +17.0
     - not run
     - not run
     - 6,000
     - 51.2%
     - LVT tree, delay cells for hold
   * - 2026-12-20 full pass, commit c8f62f2
     - ``ire_slice``
     - detailed route (extracted)
     - +8.5
     - 0
     - met
     - 0
     - 0
     - 6,031
     - 51.3%
     - GDS written; whole sign-off run
   * - 2026-12-20 full pass, commit c8f62f2
     - ``ire_project``
     - detailed placement
     - -9.4
     - -78
     - not run
     - not run
     - not run
     - 9,196
     - 49.8%
     - scan stitched, spares placed
   * - 2026-12-20 full pass, commit c8f62f2
     - ``ire_project``
     - clock tree
     - +14.2
     - 0
     - +20.0
     - not run
     - not run
     - 9,978
     - 52.4%
     - memories hung on leaves
   * - 2026-12-20 full pass, commit c8f62f2
     - ``ire_project``
     - global route
     - +14.5
     - 0
     - -191.5
     - 0
     - not run
     - not recorded
     - not recorded
     - stopped: memory inputs miss hold
   * - 2026-12-20 full pass, placed views
     - ``ire_top``
     - detailed placement
     - -21.3
     - -63
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - two tries stopped in legalization
   * - 2026-12-20 full pass, placed views
     - ``ire_top``
     - clock tree
     - -3,264
     - -2,295,602
     - -3,258
     - not run
     - not run
     - not recorded
     - not recorded
     - views without a tree, 5 ns latency
   * - 2026-12-20 full pass, commit ab64ef2
     - ``ire_project``
     - clock tree
     - +15.0
     - 0
     - +19.1
     - not run
     - not run
     - 9,949
     - 52.3%
     - memories on buffers of their own
   * - 2026-12-20 full pass, commit ab64ef2
     - ``ire_project``
     - global route
     - +15 margin met
     - 0
     - +8.7
     - 0
     - not run
     - not recorded
     - not recorded
     - detailed route stopped with the session
   * - 2026-12-20 full pass, commit ab64ef2
     - ``ire_top``
     - clock tree
     - +7.5
     - 0
     - +20.0
     - not run
     - not run
     - not recorded
     - not recorded
     - on the project's tree-stage view
   * - 2026-12-20 full pass, commit ab64ef2
     - ``ire_top``
     - detailed route, 6th pass
     - not reported
     - not reported
     - not reported
     - 0
     - 685 router violations
     - not recorded
     - not recorded
     - stopped with the session
   * - 2026-12-20 second pass, commit e2eb799
     - ``ire_slice``
     - clock tree
     - +13.9
     - 0
     - not reported
     - not run
     - not run
     - not recorded
     - 51.1%
     - scan ports buffered
   * - 2026-12-20 second pass, commit e2eb799
     - ``ire_slice``
     - routed, sign-off run
     - +25.4
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 5,924
     - 51.3%
     - SIGNOFF FAIL: IR drop 0.63%, clock slew 69.9 ps
   * - 2026-12-20 second pass, commit c406ab1
     - ``ire_slice``
     - clock tree
     - +14.4
     - 0
     - not reported
     - not run
     - not run
     - 6,018
     - 51.3%
     - memory and spare clock buffers
   * - 2026-12-20 second pass, commit c406ab1
     - ``ire_slice``
     - routed, sign-off run
     - +26.3
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 5,951
     - 51.4%
     - SIGNOFF PASS, 27 checks
   * - 2026-12-20 second pass, commit e2eb799
     - ``ire_project``
     - clock tree
     - +15.0
     - 0
     - not reported
     - not run
     - not run
     - 9,953
     - 52.3%
     - +15 ps margin met
   * - 2026-12-20 second pass, commit e2eb799
     - ``ire_project``
     - global route
     - +7.4
     - not reported
     - repaired (119 buffers)
     - 0
     - not run
     - not recorded
     - not recorded
     - hold repaired; detailed route next
   * - 2026-12-20 second pass, commit e2eb799
     - ``ire_project``
     - detailed route
     - not reported
     - not reported
     - not reported
     - 0
     - 4 router violations after the 8th pass
     - not recorded
     - not recorded
     - still routing at the stop
   * - 2026-12-20 second pass, commit 1da2924
     - ``ire_top``
     - clock tree
     - +5.1
     - 0
     - not reported
     - not run
     - not run
     - 2,858
     - 80.8% with partitions
     - on the slice's first view and the project's tree view
   * - 2026-12-20 second pass, commit 1da2924
     - ``ire_top``
     - routed, flow report
     - -3.1
     - -9.0
     - no violation
     - 0
     - 0
     - not recorded
     - not recorded
     - GDS merge waits for the project's GDS
   * - 2026-12-20 third pass, commit e2eb799
     - ``ire_project``
     - routed, sign-off run
     - +29.4
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 9,998
     - 52.5%
     - SIGNOFF FAIL on structure, then OPEN: clock slew 229.8 ps, slew 338 ps
   * - 2026-12-20 third pass, commit 2697172
     - ``ire_project``
     - clock tree
     - +15.0
     - 0
     - not reported
     - not run
     - not run
     - 9,964
     - 52.4%
     - one long leaf split
   * - 2026-12-20 third pass, commit 2697172
     - ``ire_project``
     - global route
     - not reported
     - not reported
     - repaired (139 buffers)
     - 0
     - not run
     - not recorded
     - not recorded
     - 88 slew buffers; detailed route running at the stop
   * - 2026-12-20 third pass, commit 41b3a9f
     - ``ire_top``
     - routed, sign-off run
     - +1.4 (flow), -15.0 (sign-off)
     - -18.6 (sign-off)
     - -0.9 (flow)
     - 0
     - 0
     - 2,924
     - 80.9% with partitions
     - SIGNOFF run stopped in drc: slew, setup, port skew, IR, rtl, structure
   * - 2026-12-20 third pass, commit 66a0322
     - ``ire_top``
     - routed, sign-off run
     - +11.8 (flow), -2.9 (sign-off)
     - -4.6 (sign-off)
     - +14.1 (sign-off)
     - 0
     - 0
     - 2,960
     - 80.9% with partitions
     - SIGNOFF FAIL, 23 checks pass: slew, setup, port skew, IR, rtl, levels
   * - 2026-12-21 A1 provisions
     - ``ire_slice``
     - detailed placement
     - -14.6
     - -253
     - not run
     - not run
     - not run
     - 5,720
     - 49.7%
     - A1 spare map PASS
   * - 2026-12-21 A1 provisions
     - ``ire_project``
     - detailed placement
     - -14.3
     - -425
     - not run
     - not run
     - not run
     - 9,365
     - 50.4%
     - A1 spare map PASS
   * - 2026-12-21 A1 provisions
     - ``ire_top``
     - detailed placement
     - +4.5
     - 0
     - not run
     - not run
     - not run
     - 2,688
     - 80.7% with partitions
     - A1 spare map PASS

   * - 2026-12-21 closure round, commit b99270f
     - ``ire_slice``
     - routed
     - +12.4 (sign-off)
     - 0
     - -10.6 at FF (sign-off)
     - 0
     - 0
     - 5,939
     - 51.3%
     - SIGNOFF FAIL: hold at 13 memory inputs
   * - 2026-12-21 closure round, commit 338de86
     - ``ire_project``
     - clock tree
     - +14.6
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - 50%
     - builder's own gate trees, 19 delay buffers at the root
   * - 2026-12-21 closure round, commit 6b0099b
     - ``ire_top``
     - routed
     - -19.8 (sign-off)
     - -89.0 (sign-off)
     - -0.5 at FF (sign-off)
     - 0
     - 0
     - not recorded
     - not recorded
     - on the views of c406ab1 and e2eb799; slew, clock slew, setup and
       port skew fail
   * - 2026-12-21 closure, second round, commit f16a5b8
     - ``ire_slice``
     - routed
     - +15.9 (sign-off)
     - 0
     - +7.4 at FF (sign-off)
     - 0
     - 0
     - 5,898
     - 51.1%
     - SIGNOFF PASS
   * - 2026-12-21 closure, second round, commit f16a5b8
     - ``ire_project``
     - global route
     - +10.2
     - 0
     - not recorded
     - 0
     - 1,237 after three detailed-route passes
     - not recorded
     - not recorded
     - detailed route killed for memory once, resumed, not ended
   * - 2026-12-21 closure, second round, clone of ef3d3cc to 4291ad3
     - ``ire_top``
     - clock tree
     - -86.9 (partitions' placed views)
     - -177.2
     - -6.6
     - not run
     - not run
     - not recorded
     - not recorded
     - global placement diverged until its routability mode was left out;
       stray clock sinks found and moved
   * - 2026-12-21 closure, third round, commit 08dfcdb
     - ``ire_slice``
     - routed
     - +15.9 (sign-off)
     - 0
     - +7.4 at FF (sign-off)
     - 0
     - 0
     - 5,898
     - 51.1%
     - SIGNOFF PASS; the same database as f16a5b8's
   * - 2026-12-21 closure, third round, commit 08dfcdb
     - ``ire_project``
     - routed
     - +38.6 (sign-off)
     - 0
     - +4.8 at FF (sign-off)
     - 0
     - 0
     - not recorded
     - 52.8%
     - SIGNOFF FAIL: clock slew at spare flops, port skew, a stale row;
       detailed route 11,549 to 0 in five passes
   * - 2026-12-21 closure, third round, commit 076de53
     - ``ire_project``
     - routed
     - +7.6 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0
     - 10,014
     - 52.9%
     - SIGNOFF FAIL on a stale row and the recorded setup; port skew
       45.0 ps pending
   * - 2026-12-21 closure, third round, commit 076de53
     - ``ire_top``
     - detailed placement
     - -690.8
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - timing-driven placement spread the logic; stopped in global routing
   * - 2026-12-21 closure, third round, commit 29bdedc
     - ``ire_top``
     - global route
     - -34.4 (placement)
     - -51.7 (placement)
     - not recorded
     - 406
     - not run
     - not recorded
     - not recorded
     - global route failed (GRT-0116) in the first slot memory gap
   * - 2026-12-21 closure, third round, commit 6ccb7f9
     - ``ire_top``
     - detailed route
     - +9.0 (global route repair)
     - not recorded
     - not recorded
     - 0
     - 81 after ten passes, one spot
     - not recorded
     - not recorded
     - stopped; a 12 x 11 um spot at 75% cell density
   * - 2026-12-21 closure, third round, commit 91018ed
     - ``ire_top``
     - routed
     - -41.6
     - -117.4
     - not recorded
     - 0
     - 0 after six passes
     - not recorded
     - not recorded
     - flow's final report; no sign-off run
   * - 2026-12-22 closure, fourth round, commit 0ee47e5
     - ``ire_project``
     - routed
     - +33.4
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0 after seven passes
     - 10,025
     - 52.9%
     - SIGNOFF PASS, 29 checks
   * - 2026-12-22 closure, fourth round, commit eeafdcb
     - ``ire_top``
     - routed
     - -13.6
     - not recorded
     - -2.3 (sign-off, FF)
     - 0
     - 0 after five passes
     - not recorded
     - not recorded
     - on the project views of 08dfcdb; sign-off setup -11.5 ps at two scan inputs
   * - 2026-12-22 closure, fourth round, commit 747fa25
     - ``ire_top``
     - routed
     - -30.4
     - -48.2
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 3,639
     - not recorded
     - SIGNOFF FAIL, 26 checks pass; setup -27.2 ps at ``scan_out[35]``, -3.6 ps at ``u_slot2``
   * - 2026-12-22 closure, fourth round, commit 1ce36d9
     - ``ire_top``
     - routed
     - -0.4
     - -0.4
     - +11.5 (sign-off, FF)
     - 0
     - 0 after seven passes
     - 3,474
     - not recorded
     - SIGNOFF OPEN, 28 checks pass; output setup -1.4 ps at ``scan_out[0]`` (pending)
   * - 2026-12-22 closure, fifth round, commit d99481c
     - ``ire_top``
     - routed, final ECO
     - +11.3
     - 0
     - +11.5 (sign-off, FF)
     - 0
     - 0 (route of 1ce36d9)
     - 3,474
     - not recorded
     - SIGNOFF PASS, 29 checks; 12 buffers to SLVT on three scan paths, sign-off setup +10.3 ps
   * - 2026-12-22 closure, fifth round, trial top (branch top-trial, first build)
     - ``ire_top``
     - routed
     - +2.0
     - 0
     - -1.4 (sign-off, FF)
     - 0
     - 0 after five passes
     - not recorded
     - not recorded
     - spares over every free bin; sign-off timing run only: hold -1.4 ps at one scan hop; stopped when its route was rebuilt
   * - 2026-12-22 closure, fifth round, commit 0acabc6 (branch top-trial, rebuilt)
     - ``ire_top``
     - routed, final ECO
     - +12.0
     - 0
     - +8.3 (flow, fast)
     - 0
     - 0 after five passes
     - 3,502
     - not recorded
     - SIGNOFF PASS, 29 checks (commit 0acabc6); one flop to SLVT for slew, ten cells for setup; ``make targets`` passes
   * - 2026-12-22 A1 ECO, commit 582568b
     - ``ire_slice``
     - A1 ECO, routed
     - -262.6
     - -45,351
     - +7.3 (sign-off, FF)
     - not run
     - 0 after seven passes
     - 5,898
     - 51.1%
     - SIGNOFF FAIL, 27 checks pass: frozen (M1), setup, record
   * - 2026-12-22 A1 ECO, commit 61492d6
     - ``ire_slice``
     - A1 ECO, routed in a window
     - -264.1
     - -45,764
     - +7.3 (sign-off, FF)
     - not run
     - 2 supply-to-clock faults on A0 wires
     - 5,898
     - 51.1%
     - SIGNOFF FAIL, 27 checks pass: frozen (M1), setup, record
   * - 2026-12-22 A1 ECO, commit 61492d6
     - ``ire_project``
     - A1 ECO, routed in a window
     - -6.1
     - -6.1
     - +2.2 (sign-off, FF)
     - not run
     - 1 supply-to-clock fault on A0 wires
     - 10,025
     - 52.9%
     - SIGNOFF FAIL, 27 checks pass: frozen (M1), setup at the flag, record

   * - 2026-12-22 release build, top of commit 5bbeb8a
     - ``ire_top``
     - routed, final ECO, on the partitions' routed views
     - +12.2
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0
     - 3,505
     - 81.4%
     - SIGNOFF PASS, 29 checks
   * - 2026-12-22 release build, top A1 ECO of commit e53bbfe
     - ``ire_top``
     - A1 ECO, routed in a window
     - not timed
     - not timed
     - not timed
     - not run
     - 40 after 20 passes
     - 3,505
     - 81.4%
     - ECO FAIL, no database
   * - 2026-12-22 A1 route with held nets, commit 5e7ee4e
     - ``ire_slice``
     - A1 ECO, routed in the ECO's session
     - -264.1
     - -45,760
     - +7.3 (sign-off, FF)
     - not run
     - 2 supply-to-clock faults on A0 wires
     - 5,898
     - 51.1%
     - SIGNOFF OPEN, 28 checks pass: frozen (M1), setup
   * - 2026-12-22 A1 route with held nets, commit 5e7ee4e
     - ``ire_project``
     - A1 ECO, reordered flag recipe, routed in the ECO's session
     - +27.2
     - 0
     - +2.2 (sign-off, FF)
     - not run
     - 1 supply-to-clock fault on A0 wires
     - 10,025
     - 52.9%
     - SIGNOFF OPEN, 28 checks pass: frozen (M1)
   * - 2026-12-22 A1 route with held nets, commit 5e7ee4e
     - ``ire_top``
     - A1 ECO, routed with every other net held
     - +15.1
     - 0
     - +8.0 (sign-off, FF)
     - not run
     - 0 in the router, 1 M3 corner-to-corner in sign-off
     - 3,505
     - 81.4%
     - SIGNOFF FAIL: equiv, rtl, gatesim (no ``ID`` edit, second stage inverted), routing, drc, frozen
   * - 2026-12-23 top A1 recipe, commit 30404e3
     - ``ire_top``
     - A1 ECO with the ``ID`` edit and the synchronizer inverter, routed with every other net held
     - +15.1
     - 0
     - +8.0 (sign-off, FF)
     - not run
     - 0 in the router, 0 in sign-off
     - 3,505
     - 81.4%
     - SIGNOFF OPEN, 28 checks pass: frozen (10 VIA12s), levels
   * - 2026-12-23 top A1 recipe, scan links (branch trial, not merged)
     - ``ire_top``
     - A1 ECO with both synchronizer flops in the ``hclk`` chain, routed with every other net held
     - passed (sign-off ``slack``)
     - 0
     - +8.0 (sign-off, FF); +16.0 on the new links in shift
     - not run
     - 0 in the router, 2 M3 corner-to-corner in sign-off
     - 3,505
     - 81.4%
     - run stopped after ``routing`` failed; ``scan-check`` of the top passed chain 41 at 302 flops
   * - 2026-12-23 top A1 recipe, scan links (branch trial, not merged)
     - ``ire_project``
     - A1 ECO with the flag flop in a ``clk`` chain, routed in the ECO's session
     - not reached
     - not reached
     - not reached
     - not run
     - 60 after 18 passes (V1 against the blockages)
     - 10,025
     - 52.9%
     - ECO FAIL, not routed
   * - 2026-12-23 make signoff from an empty folder, commit 96425c1
     - ``ire_slice``
     - routed, final ECO
     - +15.9
     - 0
     - +7.4 (sign-off, FF)
     - not read
     - 0
     - 5,898
     - 51.1%
     - SIGNOFF PASS, 29 checks (after the record was renewed)
   * - 2026-12-23 make signoff from an empty folder, commit 96425c1
     - ``ire_project``
     - routed, final ECO
     - +33.4
     - 0
     - +2.2 (sign-off, FF)
     - not read
     - 0
     - 10,025
     - 52.9%
     - SIGNOFF PASS, 29 checks (after the record was renewed)
   * - 2026-12-23 make signoff from an empty folder, commit 96425c1
     - ``ire_top``
     - routed, final ECO, on partition views with the ``scan_en`` setup check
     - +11.5
     - 0
     - +9.5 (sign-off, FF)
     - not read
     - 0
     - 3,503
     - 81.4%
     - SIGNOFF OPEN, 29 checks pass: electrical (slew at ``st_spare_load/A``)
   * - 2026-12-23 top A1 ECO of commit 97ca9c9 on the top of 96425c1
     - ``ire_top``
     - A1 ECO, ``u_ahb/_0971_`` routed again, routed with every other net held
     - +8.5
     - 0
     - +11.2 (sign-off, FF)
     - not run
     - 0 in the router, 10 in sign-off (5 corner, 5 M4 spacing)
     - 3,503
     - 81.4%
     - SIGNOFF FAIL, 27 checks pass: routing (M4 spacing, listed since); drc, frozen, levels open
   * - 2026-12-24 top laid out again, commit e92c114
     - ``ire_top``
     - routed, final ECO, ``st_spare`` repeater and 50 ps flow margin on the clk scan inputs
     - +15.0
     - 0
     - +8.2 (sign-off, FF)
     - not read
     - 0
     - 3,507
     - 81.4%
     - SIGNOFF PASS, 29 checks; flat setup -24.5 ps
   * - 2026-12-24 top A1 ECO on the top of e92c114
     - ``ire_top``
     - A1 ECO, held route checked by the router's checker
     - +15.0
     - 0
     - +8.2 (sign-off, FF)
     - not run
     - 0 in the router and in sign-off
     - 3,507
     - 81.4%
     - SIGNOFF OPEN, 28 checks pass, run again on the partitions' finished A1 runs: frozen and levels open

Records
-------

* `2026-12-20, synthesis mapping <2026-12-20-synthesis-mapping.rst>`_
* `2026-12-20, partition placement <2026-12-20-partition-placement.rst>`_
* `2026-12-20, top placement <2026-12-20-top-placement.rst>`_
* `2026-12-20, partition clock trees and slice routing <2026-12-20-partition-clock-tree.rst>`_
* `2026-12-20, slice sign-off run <2026-12-20-slice-signoff.rst>`_
* `2026-12-20, first full pass <2026-12-20-first-full-pass.rst>`_
* `2026-12-20, second full pass <2026-12-20-second-pass.rst>`_
* `2026-12-20, third pass: every level routed and signed off <2026-12-20-third-pass.rst>`_
* `2026-12-21, A1 provisions <2026-12-21-a1-provisions.rst>`_
* `2026-12-21, closure, first round <2026-12-21-closure-first-round.rst>`_
* `2026-12-21, closure, second round <2026-12-21-closure-second-round.rst>`_
* `2026-12-21, closure, third round <2026-12-21-closure-third-round.rst>`_
* `2026-12-22, slice A1 against A0's base layers <2026-12-22-a1-slice-m1.rst>`_
* `2026-12-22, closure, fourth round <2026-12-22-closure-fourth-round.rst>`_
* `2026-12-22, closure, fifth round <2026-12-22-closure-fifth-round.rst>`_
* `2026-12-22, A1 ECO timing and the project's ECO <2026-12-22-a1-eco-timing.rst>`_
* `2026-12-22, top A1 ECO <2026-12-22-a1-top.rst>`_
* `2026-12-22, make signoff from a clean checkout <2026-12-22-make-signoff.rst>`_
* `2026-12-22, release build of both revisions <2026-12-22-release-build.rst>`_
* `2026-12-22, mutant survivors <2026-12-22-mutant-survivors.rst>`_
* `2026-12-22, A1 route with held nets <2026-12-22-a1-held-route.rst>`_
* `2026-12-23, top A1 recipe <2026-12-23-a1-top-recipe.rst>`_
* `2026-12-23, make signoff on the release databases <2026-12-23-make-signoff.rst>`_
* `2026-12-23, scan enable timed in shift <2026-12-23-scan-enable-shift.rst>`_
* `2026-12-24, top laid out again at commit e92c114 <2026-12-24-top-relayout.rst>`_
* `2026-12-24, top A1 signed off again on finished partition runs <2026-12-24-top-a1-signoff.rst>`_
