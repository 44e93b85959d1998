Implementation runs
===================

Each row is one run of the flow on the full design, named by the commit of the flow scripts and of
the RTL it ran on. Setup slack is at SS and hold slack at FF, both in ps. TNS is in ns. Before the
clock tree the clocks are ideal and hold is shown before any hold repair. Overflow is the global
placement overflow at the placement stage and the global route overflow after it. Area is the
standard-cell area without the SRAMs, taps and fill. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - flow, RTL
     - stage
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `1 <01-first-placement.rst>`_
     - 4e74bf9, 96b4b15
     - placed
     - -332.3
     - -2,153
     - -37.0
     - 0.099
     - not run
     - 110,166
     - 17,961
   * - `2 <02-lvt-remap.rst>`_
     - d40932f, d81feb3
     - placed
     - -239.0
     - -762
     - -39.9
     - 0.100
     - not run
     - 134,234
     - 21,491
   * - `3 <03-second-repair.rst>`_
     - 2c51401, d81feb3
     - placed
     - -236.0
     - -29
     - -39.9
     - 0.100
     - not run
     - 134,301
     - 21,507
   * - `4 <04-first-clock-tree.rst>`_
     - 4e95e90, d81feb3
     - clock tree, before repair
     - -456.5
     - -609
     - -282.4
     - not run
     - not run
     - 141,296
     - 22,953
   * - `5 <05-port-gates.rst>`_
     - 5a39540, 3bf85ac
     - placed
     - -19.3
     - -12.9
     - -39.1
     - 0.099
     - not run
     - 130,824
     - 21,536
   * - `6 <06-head-placement.rst>`_
     - c771239, 3bf85ac
     - placed
     - -15.7
     - -0.19
     - -39.3
     - 0.099
     - not run
     - 130,761
     - 21,523
   * - `7 <07-tree-and-repair.rst>`_
     - 5a39540, 3bf85ac
     - clock tree, repaired
     - -166.5
     - -7.0
     - -295.1
     - not run
     - not run
     - 164,975
     - 24,990
   * - `8 <08-cfg-clk-balanced.rst>`_
     - 0359a28, 3bf85ac
     - clock tree, repaired
     - -166.5
     - -6.5
     - -98.7
     - not run
     - not run
     - 164,916
     - 24,985
   * - `9 <09-clean-rebuild.rst>`_
     - b1d7cf9, 3bf85ac
     - placed, from a clean clone
     - -15.7
     - -0.19
     - -39.3
     - 0.099
     - not run
     - 130,761
     - 21,523
   * - `10 <10-first-global-route.rst>`_
     - cb09a54, 3bf85ac
     - global route of run 8, stopped
     - not read
     - not read
     - not read
     - 3,533 tracks after 5 rounds
     - not run
     - 164,916
     - 24,985
   * - `11 <11-planned-clock-tree.rst>`_
     - 251fd80, 3bf85ac
     - planned clock tree, repaired
     - -213.6
     - -15.6
     - -21.4
     - not run
     - not run
     - 158,944
     - 25,117
   * - `12 <12-global-route.rst>`_
     - be2efb2, 3bf85ac
     - global route of run 11, repaired
     - -93.7
     - -5.5
     - -33.2
     - 0
     - not run
     - 160,144
     - 25,242
   * - `13 <13-frozen-rtl-placement.rst>`_
     - 995f924, 2ea4851
     - placed
     - -17.4
     - -0.34
     - -36.8
     - 0.099
     - not run
     - 130,615
     - 19,185
   * - `14 <14-frozen-rtl-clock-tree.rst>`_
     - 5ba9713, 2ea4851
     - planned clock tree, repaired
     - -29.6
     - -0.33
     - -23.6
     - not run
     - not run
     - 157,594
     - 22,627
   * - `15 <15-frozen-rtl-global-route.rst>`_
     - 1b3fe48, 2ea4851
     - global route of run 14, repaired
     - -4.7
     - -0.16
     - -47.7
     - 0
     - not run
     - 158,554
     - 22,729
   * - `16 <16-detailed-route-memory.rst>`_
     - 55bd671, 2ea4851
     - first router iteration of run 15 (``ROUTE_STEPS=1``), fill; timed without the extracted wires
     - -42.7
     - -7.65
     - -89.9
     - 0
     - 66,716 router markers
     - 158,554
     - 22,729
   * - `17 <17-routed-clean.rst>`_
     - 3dbf7fe (final 4595312), 2ea4851
     - full router schedule of run 15 on jemalloc, fill, extracted
     - -129.8
     - -13.79
     - -62.9
     - 0
     - 0 router markers; sign-off drc and lvs clean
     - 158,554
     - 22,729
   * - `18 <18-scan-along-tree.rst>`_
     - d683756 (route cc04472, final 6b29a3a), 2ea4851
     - chains along the tree, region balance on global route, routed from a DEF, fill, extracted
     - -108.4
     - -11.64
     - -44.5
     - 0
     - 0 router markers
     - 142,075
     - 21,086
   * - `19 <19-closure-stage.rst>`_
     - 4a34fc5 closure and final on run 18's route, 2ea4851
     - closure stage (repair on the extracted wires, full route again), fill, extracted; sign-off -69.3 / -35.3
     - -88.1
     - -25.24
     - -34.9
     - 0
     - 0 router markers; sign-off routing, drc and lvs clean
     - 143,253
     - 21,230
   * - `20 <20-kit-update-eco.rst>`_
     - ECO 46b39f5 on run 19's final database, 2ea4851
     - kit-update ECO: swaps, rebuilt gates, repair on the new RC, full route, fill, extracted with the new rules
     - -173.8
     - -60.20
     - -33.6
     - 0
     - 0 router markers; no banned cell
     - 148,358
     - 22,436
   * - `21 <21-closure-on-guides.rst>`_
     - round 5a5fdc2 and final c70df0d on run 19's closure, 2ea4851
     - closure round on kept guides with graded hold pads, fill, extracted, Vt swaps; functional mode from here on
     - -43.4
     - -0.28
     - -18.5
     - 0
     - 0 router markers
     - 143,958
     - 21,302
   * - `21 ECO <21-closure-on-guides.rst>`_
     - round 5a5fdc2 and final c70df0d on run 20's ECO, 2ea4851
     - closure round of the ECO with the updated kit, fill, extracted with the new rules, Vt swaps; functional mode
     - -142.0
     - -0.56
     - -7.4
     - 0
     - 0 router markers; no banned cell
     - 149,129
     - 22,526
   * - `26 <27-estimates-and-branch-pads.rst>`_
     - round 7aa46cb on run 21's round 2, final b661673, 2ea4851
     - closure round 3 with scaled estimates and clock gate skew, fill, extracted, Vt swaps
     - -39.6
     - -0.06
     - -21.2
     - 0
     - 0 router markers
     - 144,095
     - 21,318
   * - `26 ECO <27-estimates-and-branch-pads.rst>`_
     - round b661673 on run 21's ECO round, final fffe25b, 2ea4851
     - second closure round of the ECO (scaled estimates, clock leaves split), fill, extracted with the new rules, Vt swaps
     - -93.2
     - -0.56
     - 0.0
     - 0
     - 0 router markers; no banned cell
     - 149,284
     - 22,549
   * - `27 <27-estimates-and-branch-pads.rst>`_
     - round fffe25b on run 26's round 3, final fffe25b, 2ea4851
     - closure round 4 with branch hold pads, fill, extracted, Vt swaps
     - -114.6
     - -0.90
     - -7.5
     - 0
     - 0 router markers
     - 144,297
     - 21,338
   * - `28 <28-kept-wire-rounds.rst>`_
     - round 4993a38 on run 21's final database, final 4993a38, 2ea4851
     - closure round 5 with kept wires (381 nets routed), fill, extracted, Vt swaps
     - -70.7
     - -0.22
     - -7.2
     - 0
     - 0 router markers
     - 144,138
     - 21,321
   * - `29 <28-kept-wire-rounds.rst>`_
     - round 7904c23 on run 28's round 5, final 7904c23, 2ea4851
     - closure round 6 with kept wires and 1.6 times the resistance in the electrical repair (101 nets), fill, extracted, Vt swaps
     - -40.2
     - -0.09
     - -7.3
     - 0
     - 0 router markers
     - 144,177
     - 21,326
   * - `30 <28-kept-wire-rounds.rst>`_
     - round a312619 on run 29's round 6, final a312619, 2ea4851
     - closure round 7 with kept wires and the fanout bound (208 nets, one restart on DRT-1231), fill, extracted, Vt swaps
     - -26.8
     - -0.08
     - -7.4
     - 0
     - 0 router markers
     - 144,261
     - 21,335
   * - `30 ECO <30-eco.rst>`_
     - make eco 94508a0 on run 30's final database, one closure round with kept wires, final 94508a0, 2ea4851
     - kit-update ECO: swaps, repairs, full route, closure round (1,586 nets), fill, extracted with the new rules, Vt swaps
     - -26.6
     - -0.15
     - -10.3
     - 0
     - 0 router markers; no banned cell
     - 149,756
     - 22,593
   * - `31 <31-final-swaps.rst>`_
     - round 7980302 on run 30's round 7, final a3974bd, 2ea4851
     - clock-leaf round with kept wires (2 nets), extracted, Vt swaps of data gates, clock buffers for setup, gates and capture clocks for hold
     - +0.1
     - 0.00
     - +0.6
     - 0
     - 0 router markers
     - 144,261
     - 21,335
   * - `31 ECO <31-final-swaps.rst>`_
     - run 30 ECO's first round, second round edf9cdd, clock-leaf round 34f82d3, final 0d0c576, 2ea4851
     - kit-update ECO: second closure round with kept wires, clock-leaf round (2 nets), extracted with the new rules, Vt swaps of data gates, clock buffers, gates for hold
     - -27.9
     - -0.05
     - 0.0
     - 0
     - 0 router markers; no banned cell
     - 150,008
     - 22,620
   * - `32 <32-clean-rebuild-and-eco-trials.rst>`_
     - 2f617c2, 2ea4851
     - first clean rebuild: stopped in the global-route stage (GRT-0116 after the repair's incremental route)
     - not reached
     - not reached
     - not reached
     - congested
     - not run
     - not reached
     - not reached
   * - `32 <32-clean-rebuild-and-eco-trials.rst>`_
     - 33b8b9d stage on the first rebuild's clock-tree database, 2ea4851
     - global-route stage with the full route after the repair
     - -37.8
     - -0.09
     - -39.8
     - 0
     - not run
     - 142,188
     - 21,097
   * - `32 ECO trials <32-clean-rebuild-and-eco-trials.rst>`_
     - 42e6e4d ECO stage on run 31's frozen database, 2ea4851
     - ECO repair (swaps, rebuilt gates, three detoured port chains, repairs) on a new global route, not routed
     - -75.4
     - not read
     - -17.8
     - not read
     - not run
     - 155,827 instances
     - not read
   * - `32 ECO, routed <32-clean-rebuild-and-eco-trials.rst>`_
     - 42e6e4d ECO stage on run 31's frozen database, 2ea4851
     - ECO stage routed (0 router markers) and extracted with the updated rules, before any closure round
     - -63.1
     - not read
     - -14.8
     - not read
     - 0 router markers
     - 155,827 instances
     - not read
   * - `33 <33-clean-rebuild.rst>`_
     - 5f3bc2f, 2ea4851
     - make signoff from a clean checkout, under way: global-route stage (full route after the repair)
     - -49.5
     - -6.37
     - -49.4
     - 0
     - not run yet
     - 142,259
     - 21,108
   * - `33 <33-clean-rebuild.rst>`_
     - 5f3bc2f, 2ea4851
     - route stage (one router marker), extracted in closure round 1 before its repair
     - -120.2
     - not read
     - -30.2
     - not read
     - 1 router marker (M1 spacing)
     - 148,821 instances
     - not read
   * - `33 <33-clean-rebuild.rst>`_
     - 587f446 (closure rounds), 2ea4851
     - closure round 1: repair, full route (1 pair of abutting cells parted, LR-31), extracted
     - -214.8
     - -79.76
     - -93.0
     - not read
     - 0 router markers
     - 150,456 instances
     - 21,294
   * - `33 <33-clean-rebuild.rst>`_
     - 587f446 (closure rounds), 2ea4851
     - closure round 2: repair, kept wires (four route attempts on DRT-1231), extracted
     - -179.7
     - -42.96
     - -1.1
     - not read
     - 0 router markers
     - 152,028 instances
     - 21,464
   * - `34 <34-closure-kept-wires.rst>`_
     - f02040a (closure rounds), 2ea4851
     - closure round 1 on run 33's route stage: repair, kept wires with the nets of 1,268 cells beside changed cells (three route attempts on DRT-1231), extracted
     - -170.4
     - -208.66
     - -68.5
     - not read
     - 0 router markers
     - 150,380 instances
     - 21,285
   * - `34 <34-closure-kept-wires.rst>`_
     - f5b30c7 (closure rounds), 2ea4851
     - closure round 1 on run 33's route stage: repair, kept wires (three route attempts on DRT-1231), extracted
     - -167.0
     - -162.74
     - -69.5
     - not read
     - 0 router markers
     - 150,380 instances
     - not read
   * - `35 <35-rtl-mends.rst>`_
     - b509133, b509133
     - placed (start at b509133, stopped in the clock-tree repair)
     - -26.7
     - -0.69
     - -37.0
     - not read
     - not run
     - 136,514
     - 19,820
   * - `35 <35-rtl-mends.rst>`_
     - d254393, b509133
     - placed (paths from ``scan_en`` false in the SDC; CI failed on it)
     - -17.4
     - -0.97
     - -37.0
     - not read
     - not run
     - 136,441
     - 19,822
   * - `35 <35-rtl-mends.rst>`_
     - 3f1a59f, b509133
     - placed (paths from ``scan_en`` false in the flow scripts)
     - -17.4
     - -0.97
     - -37.0
     - not read
     - not run
     - 136,441
     - 19,822
   * - `35 <35-rtl-mends.rst>`_
     - 3f1a59f, b509133
     - clock tree
     - -49.1
     - -3.07
     - -6.4
     - not read
     - not run
     - 147,059
     - 21,589
   * - `35 <35-rtl-mends.rst>`_
     - ecea72e, b509133
     - global route, after the repair and a full global route
     - -62.9
     - -0.46
     - -28.7
     - 0
     - not run
     - 149,297
     - 21,876
   * - `35 <35-rtl-mends.rst>`_
     - ecea72e, b509133
     - closure round 1 on the route stage: repair, kept wires (three route attempts on DRT-1231), extracted
     - -400.7
     - -43.65
     - -43.1
     - not read
     - 0 router markers
     - 150,439
     - 22,014
   * - `35 <35-rtl-mends.rst>`_
     - ecea72e, b509133
     - closure round 2: repair, kept wires (one route attempt), extracted
     - -265.2
     - -12.59
     - -94.5
     - not read
     - 0 router markers
     - 150,756
     - 22,051
   * - `35 <35-rtl-mends.rst>`_
     - ecea72e, b509133
     - closure round 3: repair, kept wires (one route attempt), extracted
     - -168.2
     - -9.49
     - -8.5
     - not read
     - 0 router markers
     - 150,875
     - 22,063
   * - `35 <35-rtl-mends.rst>`_
     - ecea72e, b509133
     - closure round 4: repair, kept wires (one route attempt), extracted
     - -126.8
     - -5.19
     - -10.0
     - not read
     - 0 router markers
     - 151,012
     - 22,075
   * - `35 <35-rtl-mends.rst>`_
     - ecea72e, b509133
     - closure round 5: clock leaves only (no change), kept wires, extracted
     - -126.8
     - -5.19
     - -10.0
     - not read
     - 0 router markers
     - 151,012
     - 22,075
   * - `35 <35-rtl-mends.rst>`_
     - ecea72e, b509133
     - final stage: Vt and clock-buffer swaps on round 5's database, extracted
     - -31.2
     - -0.04
     - -3.4
     - not read
     - 0 router markers
     - 151,012
     - 22,075
   * - `36 <36-row-latency.rst>`_
     - 7bd7e70, 7bd7e70
     - placed (second start, stopped after placement)
     - -29.6
     - -2.25
     - -36.9
     - not read
     - not run
     - 140,312
     - 20,417
   * - `36 <36-row-latency.rst>`_
     - 0aa41d7, 0aa41d7
     - placed (third start)
     - -36.4
     - -2.40
     - -36.9
     - not read
     - not run
     - 141,214
     - 20,425
   * - `36 <36-row-latency.rst>`_
     - 0aa41d7, 0aa41d7
     - clock tree (third start)
     - -65.9
     - -2.41
     - -25.8
     - not read
     - not run
     - 151,966
     - 22,228
   * - `36 <36-row-latency.rst>`_
     - 0aa41d7, 0aa41d7
     - global route (third start; below the route stage's gate of -100 ps)
     - -105.9
     - -21.49
     - -0.6
     - 0
     - not run
     - 154,003
     - 22,494
   * - `36 <36-row-latency.rst>`_
     - 0dc95b0, 0aa41d7
     - global route (again, regions balanced on the final route)
     - -78.4
     - -6.15
     - -12.9
     - 0
     - not run
     - 154,007
     - 22,494
   * - `36 <36-row-latency.rst>`_
     - 0dc95b0, 0aa41d7
     - routed, extracted (closure round 1's first report)
     - -73.2
     - not read
     - -42.7
     - not read
     - 1 router marker
     - 154,007
     - 22,494
   * - `37 <37-misses-listed.rst>`_
     - aefefd6, 0aa41d7
     - final stage (five closure rounds, Vt swaps, GDS); ECO stage routed (-91.0 ps, TNS -7.26 ns, hold -22.4 ps, 160,730 cells, 1 marker); ECO closure rounds next
     - -65.2
     - -0.15
     - -11.8
     - not read
     - 1 router marker
     - 155,917
     - 22,711
   * - `38 <38-chain-ends.rst>`_
     - 773291c, 0aa41d7
     - placed (chains begin and end beside their ports)
     - -20.6
     - -1.87
     - -41.2
     - not read
     - not run
     - 141,310
     - 20,426
   * - `38 <38-chain-ends.rst>`_
     - 773291c, 0aa41d7
     - clock tree, repaired
     - -64.6
     - -5.10
     - -16.3
     - not run
     - not run
     - 152,117
     - 22,240
   * - `38 <38-chain-ends.rst>`_
     - 773291c, 0aa41d7
     - global route, repaired, regions balanced
     - -56.1
     - -2.58
     - -31.2
     - 0
     - not run
     - 154,263
     - 22,538
   * - `38 <38-chain-ends.rst>`_
     - 773291c (closure dbc6625), 0aa41d7
     - routed, extracted (closure round 1's first report); round 1 repaired to +0.1 ps and -23.8 ps on its estimates, its route stopped
     - -89.2
     - not read
     - -26.0
     - not read
     - 1 router marker
     - 154,263
     - 22,538
