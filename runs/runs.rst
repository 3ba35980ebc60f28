Runs
====

Slack is at SS with 5% OCV and 30 ps setup uncertainty, hold at FF with 8 ps; before the clock tree, clocks are ideal. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - 8453c29
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 6,907 and 6,446
     - 01-first-synthesis.rst
   * - first placement
     - 6a94c65
     - cdpc_engine
     - detailed placement
     - 0 (worst +156)
     - 0
     - -15.4 (ideal clocks)
     - not run
     - not run
     - 7,426
     - 02-first-placement.rst
   * - first placement
     - 6a94c65
     - cdpc_tile
     - detailed placement
     - 0 (worst +1.5)
     - 0
     - -9.7 (ideal clocks)
     - not run
     - not run
     - 4,611
     - 02-first-placement.rst
   * - stitched placement
     - a9fa160
     - cdpc_engine
     - scan stitching
     - 0
     - 0
     - -11.7 (ideal clocks)
     - not run
     - not run
     - 7,427
     - 03-stitched-placement.rst
   * - stitched placement
     - a9fa160
     - cdpc_tile
     - scan stitching
     - 0
     - 0
     - -5.1 (ideal clocks)
     - not run
     - not run
     - 4,659
     - 03-stitched-placement.rst
   * - first clock tree
     - a9fa160
     - cdpc_engine
     - clock tree
     - +107.1
     - 0
     - +8.8
     - not run
     - not run
     - not measured
     - 03-stitched-placement.rst
   * - first routing, no scan chains
     - 30d7415
     - cdpc_engine
     - detailed route (stopped at fill)
     - +89.6 (global route)
     - 0
     - +10.1 (global route)
     - 0
     - 0
     - not measured
     - 04-first-routing.rst
   * - first routing, stitched
     - 30d7415
     - cdpc_engine
     - global route (GRT-0183)
     - +107.1 (clock tree)
     - 0
     - +8.8 (clock tree)
     - not reached
     - not run
     - not measured
     - 04-first-routing.rst
   * - first clock tree
     - 30d7415
     - cdpc_tile
     - clock tree (register tree unbuffered)
     - -21,667
     - -8,271,984
     - -21,559
     - not run
     - not run
     - not measured
     - 04-first-routing.rst
   * - first routed engine and sign-off
     - 2c5992b
     - cdpc_engine
     - GDS, views, full sign-off (FAIL)
     - +91.7
     - 0
     - +4.3
     - 0
     - 0
     - 7,749
     - 05-routed-engine.rst
   * - first routed top and sign-off
     - 1a51218
     - cdpc_tile
     - GDS, views, sign-off without DRC (FAIL)
     - -25.7
     - -104.4
     - -7.8
     - 0
     - not finished
     - about 4,680 (18.1% of the rows)
     - 06-routed-tile.rst
   * - clean rebuild (make signoff)
     - 279f080
     - both
     - engine routed (0 violations); top stopped in detailed route
     - +76.6 (engine, global route)
     - 0
     - +8.9 (engine, global route)
     - 0
     - not run
     - 7,749
     - 07-clean-rebuild.rst
   * - second engine sign-off, --record
     - a9038d0
     - cdpc_engine
     - full sign-off (26 passed, IR open)
     - +91.7
     - 0
     - +4.3
     - 0
     - 0
     - 7,749
     - 05-routed-engine.rst
   * - engine grid moved (17 VSS straps)
     - 444fff8
     - cdpc_engine
     - full sign-off with --record (26 passed, IR 0.70% and 0.79%)
     - +99.0
     - 0
     - +6.7
     - 0
     - 0
     - 7,747
     - 08-rebuilt-pair.rst
   * - engine grid, all straps
     - 514312a
     - cdpc_engine
     - full sign-off with --record, SIGNOFF PASS (27 passed)
     - +107.3
     - 0
     - +7.1
     - 0
     - 0
     - 7,736
     - 08-rebuilt-pair.rst
   * - rebuilt top, margins and Vt swaps
     - 5e2d44b
     - cdpc_tile
     - full sign-off stopped in DRC; DRC alone passed
     - -12.2 (one output), registers met
     - -12.2
     - met
     - 0
     - 0
     - standard cells on 18.9% of the rows
     - 08-rebuilt-pair.rst
   * - top stopped in detailed routing (M6 over the engines' pin row)
     - c4a5158
     - cdpc_tile
     - detailed route, stopped at 31 markers
     -
     -
     -
     - 0
     - 31 router markers
     -
     - 09-top-grid-and-pins.rst
   * - top with dense grid, scan ports below the engines, routed engine views
     - dcfe3e1
     - cdpc_tile
     - full sign-off with --record, SIGNOFF OPEN (27 passed; power and IR tool rows)
     - +24.1
     - 0
     - +7.7
     - 0
     - 0
     - 4,883 (standard cells on 18.9% of the rows)
     - 09-top-grid-and-pins.rst
   * - top with engines' clock pins on buffers of their own, engine pin limits
     - 175f418
     - cdpc_tile
     - full sign-off with --record, SIGNOFF OPEN (27 passed; power and IR tool rows)
     - +16.4
     - 0
     - +11.2
     - 0
     - 0
     - 4,898 (standard cells on 19.0% of the rows)
     - 10-engine-clock-pins.rst
   * - clean rebuild with make -j 3 signoff (design of runs/08 and runs/09)
     - 0da7f51
     - both
     - both sign-off runs, checks; stopped at flat timing (hold -0.7 ps at FF) after 253.6 min
     - +107.3 and +24.1
     - 0
     - +7.1 and +7.7
     - 0
     - 0
     - 7,736 and 4,883
     - 11-clean-rebuild.rst
   * - clean run at a98cd92, top hold margin 10 ps (engine identical to runs/08; new views)
     - a98cd92 and bc0e936
     - both
     - engine full sign-off with --record, SIGNOFF OPEN (26 passed; goals:die_aspect, the limit's fault); the top stopped at its final stage after 165 min (crash in the hold swaps; hold -29.3 ps at FF)
     - +107.3 and -2.5
     - 0 and -4.5
     - +7.1 and -29.3
     - 0
     - 0 and not run
     - 7,736 and not judged
     - 12-closure.rst
   * - top rebuilt from its tree stage with the hold margin at 25 ps, same build
     - cbd6dc8
     - cdpc_tile
     - full sign-off with --record, SIGNOFF OPEN (26 passed; open levels and goals:die_aspect)
     - +7.9
     - 0
     - +4.1
     - 0
     - 0
     - 4,907 (standard cells on 19.0% of the rows)
     - 12-closure.rst
   * - slip ECO trials on the top of runs/10
     - 3be1a55
     - cdpc_tile-eco
     - ECO stage to detailed routing; stopped at iteration 1 (1,371 markers), no sign-off
     - +464.8 in the sequencer loop before the ECO
     - not run
     - not run
     - not reported (incremental)
     - not run
     - 278 cells added, 179 removed
     - 13-slip-eco-trial.rst
   * - clean rebuild of the base, empty build on a fresh machine
     - ac59ae1
     - cdpc_engine
     - full sign-off with --record, SIGNOFF OPEN (26 passed; goals:die_aspect)
     - +107.3
     - 0
     - +7.1
     - 0
     - 0
     - 7,736
     - 14-release-run.rst
   * - the same build
     - ac59ae1
     - cdpc_tile
     - full sign-off with --record, SIGNOFF OPEN (26 passed; levels, goals:die_aspect); project checks passed
     - +7.9
     - 0
     - +4.1
     - 0
     - 0
     - 4,907
     - 14-release-run.rst
   * - slip ECO on that top, third pass
     - df2a3e2
     - cdpc_tile-eco
     - full sign-off with --record, SIGNOFF OPEN (27 passed; levels, goals:die_aspect); slip checks and hand-off sets passed
     - +19.2
     - 0
     - +3.4
     - 0 (incremental)
     - 0
     - 4,918 (280 cells added, 180 removed)
     - 14-release-run.rst
   * - release 1.0.1 build from an empty folder
     - 36db332
     - cdpc_engine
     - full sign-off with --record, SIGNOFF PASS (27 passed); --release SIGNOFF PASS (29 passed)
     - +107.3
     - 0
     - +7.1
     - 0
     - 0
     - 7,736
     - 15-release-1.0.1.rst
   * - the same build
     - 36db332
     - cdpc_tile
     - full sign-off with --record, SIGNOFF PASS (28 passed); --release SIGNOFF PASS (30 passed); project checks passed
     - +7.9
     - 0
     - +4.1
     - 0
     - 0
     - 4,907
     - 15-release-1.0.1.rst
   * - slip ECO on that top, in the same make
     - 36db332
     - cdpc_tile-eco
     - full sign-off with --record, SIGNOFF PASS (30 passed); --release SIGNOFF PASS (31 passed); slip checks and hand-off sets passed
     - +19.2
     - 0
     - +3.4
     - 0 (incremental)
     - 0
     - 4,918 (280 cells added, 180 removed)
     - 15-release-1.0.1.rst
   * - top with hold repair by class after the last setup repair, trial 3 (routing margins 12 and 7)
     - 048887d (its flow, routing margins 12 and 7 set for the trial)
     - cdpc_tile
     - final stage, flow's extraction; not signed off
     - +13.0
     - 0
     - +0.9 (after 5 Vt swaps)
     - 0
     - 0 router markers
     - 4,703
     - 16-hold-and-eco-trials.rst
   * - slip ECO with only its own nets routed, on the release 1.0.1 top
     - 01de76b
     - cdpc_tile-eco
     - final stage; signoff --only frozen,goals,rebuilt PASS on those; nets_rerouted 558
     - +9.4
     - 0
     - +5.0
     - 0 (incremental)
     - 0 router markers
     - 280 cells added, 180 removed
     - 16-hold-and-eco-trials.rst
   * - release 1.1 build (engine and top signed off, slip revision open)
     - cf55c16
     - all three
     - full sign-off with --record; cdpc_engine and cdpc_tile SIGNOFF PASS, cdpc_tile-eco SIGNOFF FAIL on routing, drc, lvs
     - +16.1 (top)
     - 0
     - +2.3 (top)
     - 0
     - 85 routing violations in the slip top
     - 4,703.8 (top)
     - 17-release-1.1-build.rst
   * - release 1.1 (signed off)
     - 9025df0 (base at 578b9a4, no base input changed)
     - all three
     - full sign-off with --record and release runs; SIGNOFF PASS at cdpc_engine, cdpc_tile and cdpc_tile-eco
     - +16.1 (top and slip top)
     - 0
     - +2.3 (top and slip top)
     - 0
     - 0 router violations, DRC pass; slip ECO 700 nets rerouted
     - 4,703.8 (top), 4,715.2 (slip top)
     - 18-release-1.1.rst
   * - release 1.2 (signed off)
     - e05dcdc (first build at 14d6cc8 failed the slip revision's frozen table only)
     - all three
     - engine power recovery (LVT/RVT synthesis, final-stage swaps to RVT, hold in the top's order); full sign-off with --record and release runs; SIGNOFF PASS at cdpc_engine, cdpc_tile and cdpc_tile-eco
     - +20.4 (engine), +21.1 (top)
     - 0
     - +6.5 (engine), +0.2 (top)
     - 0
     - 0 router violations, DRC pass; slip ECO 672 nets rerouted (first build)
     - 7,720.8 (engine), 4,694.1 (top)
     - 19-release-1.2.rst
   * - release 1.3
     - f3f1c03 (make started at f2a5d45 from an empty folder; trial builds at 2b1d5cc, 456bd9b and 19757ba)
     - all three
     - 595 spare cells in the base, slew repair on the top's last route; slip revision as a metal-only ECO on the spares; full sign-off with --record
     - +20.4 (engine), +28.8 (top)
     - 0
     - +6.5 (engine), +0.9 (top)
     - 0
     - 0 router violations, DRC pass; slip ECO 215 spares used, 0 cells added, removed, moved or resized
     - 7,720.8 (engine), 4,814.0 (top)
     - 20-release-1.3.rst
   * - release 1.4
     - 4280b40 (base at ce89473 and b882df3; no base input differs)
     - all three
     - ring node leaves a raised request to the bridge; mode SDCs with reference pins; top laid out again, slip revision made again on its spares with the new slew buffering; full sign-off with --record
     - +20.4 (engine), +15.2 (top)
     - 0
     - +6.5 (engine), +0.6 (top)
     - 0
     - 0 router violations, DRC pass; slip ECO 243 spares used, 0 cells added, removed, moved or resized
     - 7,720.8 (engine), 4,798.9 (top)
     - 21-release-1.4.rst
   * - release 1.4, one make
     - d78d3bb (inputs equal 4280b40's)
     - all three
     - one make from an empty folder at one commit; full sign-off with --record and release runs; DEFs and sign-off figures equal runs/21's
     - +20.4 (engine), +15.2 (top)
     - 0
     - +6.5 (engine), +0.6 (top)
     - 0
     - 0 router violations, DRC pass; slip ECO 243 spares used, 0 cells added, removed, moved or resized
     - 7,720.8 (engine), 4,798.9 (top)
     - 22-release-1.4-one-make.rst
