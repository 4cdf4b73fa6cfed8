run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,notes
trm-synth-1,trm,synthesis,,,,,,,34083,,real top RTL with a stand-in partition view; 9959 registers; count includes 8 partitions and 3 SRAMs; not routed
trm-stub-1,trm,global placement,-859.9,-292137.6,,,,,,,stand-in partition 92.0 x 182.3 um; south end 45.4 um; fences on port fronts and stations; kit's averaged wire RC; not routed
trm-stub-2,trm,global placement,-982.4,-354275.3,,,,,,,south end sized from the netlist (67.0 um); control logic drifted up the spine; not routed
trm-stub-3,trm,global placement,,,,,,,,,every south-end unit fenced; repair buffers could not be legalized (7817 sites short); failed
trm-stub-4,trm,global placement,-593.9,-50542.8,,,,,,,soft keep-outs over spine and channels; mid station fence; 206 failing ends all from the mid return station; not routed
trm-stub-5,trm,global placement,-937.4,-27838.9,,,,,,,mid station group re-sorted after each repair; detours through the mid region gone; not routed
trm-stub-6,trm,global route,-624.9,-209693.2,,15% of die,,,,,wire RC by direction from M6 and M7: +134.7 ps at placement; global route overflows in the spine (147% at 100.3 350.0)
trm-stub-7,trm,global route,-632.3,-254632.1,,16% of die,,7110,,88.8,scan ports with 100 ps budgets in func; +87.2 ps at placement; floorplan check PASS; early sign-off PARTIAL with every judged check passed
trm-place-1,trm,global route,-3453.0,-7699186.9,,72% of die,,15850,,94.4,partition views of bank-route-1; timing-driven global placement; 70851 repair buffers; -1187.0 ps at placement
trm-place-2,trm,global route,-3165.8,-5779277.9,,61% of die,,10845,,91.2,placement by wire length; -894.3 ps at placement; south end 72.8% full (check FAIL)
trm-place-3,trm,global placement,-4622.6,-6733270.4,,,,,,,south end sized for 1.8 times growth (101.5 um); 147624 repair buffers on 54473 long wires; check FAIL (south end 75.8%); not routed
trm-place-4,trm,global route,-3867.7,-6490657.9,,61% of die,,10845,,91.2,repeat of trm-place-2 (placement -894.3 ps to the picosecond); route in its own session; M3 120% M5 148% M7 81%; worst 749% at 82.1 71.8; early sign-off PARTIAL with every judged check passed
trm-place-5,trm,global route,-3750.4,-6533231.2,,60% of die,,10622,67635,91.2,scan_en buffer tree; placement -833.6 ps TNS -719584.7; M3 120% M5 147% M7 81%; worst 768% at 83.2 71.8; SLVT 21.7% of cells; slew violations up to 1.67 ns after setup repair; floorplan check FAIL (south end 72.8%)
trm-place-6,trm,global route,-3880.3,-6618473.9,,61% of die,,10848,67285,91.3,port pins moved inside the die; placement -916.2 ps TNS -792086.3; M3 120% M5 148% M7 81%; worst 743% at 83.2 71.8; SLVT 29.2% of cells; slew violations up to 1.71 ns; floorplan check FAIL (south end 76.4%); early sign-off PARTIAL with every judged check passed
trm-place-7,trm,global route,-692.3,-532569.3,,63732 total; 34% of die,,,,,mid station region and spine keep-outs lifted before repair; spine buses held to M6 and M7; scan ports cut in func; placement +75.2 ps TNS 0; repair 14.5k buffers about 64 um apart; M3 42% M5 37% M6 32% M7 36%; worst 251% at 86.6 112.9
trm-place-8,trm,global route,-340.2,-123835.8,,2 total (M6),,,,,own repeaters: launch buffer at each spine bus driver and one repeater per channel crossed (6550 buffers); repair adds 1007; placement +77.2 ps
trm-place-9,trm,global route,-301.4,-85652.6,,0,,,,,landing buffers among loads spread across the strip (14); placement +90.9 ps
trm-place-10,trm,global route,-66.2,-1223.7,,0,,,,,channel repeaters spread over the whole channel width; detours around the spine gone; placement +84.0 ps; slew violations on repeated buses
trm-place-11,trm,global route,-91.1,-1241.7,,0,,,,,landing buffers also for more than 4 loads (772); placement +74.6 ps; 65 slew violations
trm-place-12,trm,global route,-93.0,-1887.5,,0,,,,,landings in their repeater's column; placement +84.6 ps
trm-place-13,trm,global route,-492.8,-287495.5,,133289 total; 34% of die,,,,,repeaters released to setup repair with a 100 ps margin: it added 18457 buffers and cut the buses again; placement +165.0 ps; failed
trm-place-14,trm,global route,-38.6,-128.2,,0,,,,,repeaters kept; setup repair with a 100 ps margin; placement +169.1 ps
trm-place-15,trm,global route,70.5,0.0,,0,,,,,channel columns ordered by the buses' ends; south-end loads left on the driver's net; placement +175.8 ps; 14 slew violations
trm-place-16,trm,global route,40.2,0.0,,0,,7922,45424,89.7,repeater in a channel once 60 um of bus lie beyond it; placement +164.1 ps TNS 0; 11468 repair buffers of which 7565 placed by the flow; no slew or load violations; south end 50.9% full; floorplan check PASS; early sign-off PARTIAL with every judged check passed; SLVT 2.8% of cells; M6 16% M7 41% of tracks
trm-place-17,trm,global placement,166.5,0.0,,,,,,90,make ci at commit 0a02a7d from a clean clone; partition views from the partition routed by the committed flow (bank-route-7 scripts); 11907 repair buffers; SLVT 4.7% of cells; floorplan check and early sign-off pass; not routed
trm-cts-1,trm,clock tree,-10.9,-15.1,-112.2,,,9196,64907,90,"tree on trm-place-16 with views of bank-route-1; partition clock pins 230 ps ahead of the top's flops from their timing model; latency 510 to 854 ps at SS; hold repair stopped at its limit of 10818 buffers, input ports 110 ps short; placement estimates"
trm-cts-2,trm,clock tree,3.3,0.0,-94.3,,,9163,64674,90,"BUFx16f and BUFx24 allowed in the tree: latency 394 to 743 ps; 10408 hold buffers"
trm-cts-3,trm,clock tree,0.1,0.0,-103.3,,,8856,61346,90,"kit delay cells let into hold repair: 7080 hold cells; the queue entries behind each input still padded apart"
trm-cts-4,trm,clock tree,4.4,0.0,15.0,,,8741,60002,90,"two HB4xp67 at each of 746 data inputs before repair, then about 4600 hold cells; no hold miss at SS or FF on placement estimates"
trm-route-1,trm,detailed route,-14.3,-32.4,12.0,0,290613 (router stopped),,,,"routes of trm-cts-4; global route clean by its own count but 17% of the die over what detailed routing fills; 214464 markers over the spine, mostly M7 shorts between spine buses; WNS is the global-route figure"
trm-route-2,trm,detailed route,-67.8,-574.2,-1.1,31737 M7 (against reserves),151300 (router stopped),,,,"M7 closed in the spine to the global router; 15% reserve on M2 to M5 and 30% on M6 and M7; buses moved to M3 and M5 in the spine"
trm-route-3,trm,detailed route,-79.0,-1581.7,7.2,41031 M7 (against reserves),754,,,,"M3 and M5 mostly closed in the spine too; router converged in 17 rounds (883 s); markers left in the mid station channel and the south end beside the spine; delay cells open to every repair of the stage"
trm-route-4,trm,sign-off,-218.5,-45541.0,-6.3,40021 M7 (against reserves),43,9539,71273,91,"tree and routes again with the views of bank-route-7 (insertion 236 to 375 ps at SS); 740 inputs with delay cells; global route -152.7 ps; router 335236 to 43 markers in 28 rounds (1690 s); WNS TNS hold on extracted wires (hold at FF); ECO stage not run; spine buses detour, a repeated segment drives up to 114 fF; see top_route_1.rst"
trm-route-5,trm,global route,-80.1,-2298.9,9.0,,,,,,"fixes from the sign-off of trm-route-4: SRAMs against pair 1, rows under the pins removed, port buffers, scan_in timed for hold, spine buffers sized at global route, keep-out bands at the partition edges; placement +134.0 ps; tree +3.3 ps setup and hold on placement estimates"
trm-route-5,trm,detailed route,-48.9,-310.6,1.0,,0,,,,"router 0 markers in 1528 s; extracted before the ECO"
trm-route-5,trm,sign-off,-2.6,-4.1,-1.7,,0,9536,62784,91,"timing ECO with 5 ps margins (3142 s): +5.8 ps setup, +3.9 ps hold by the flow's extraction; sign-off -2.6 ps setup at SS (2 endpoints), -1.7 ps hold at FF (1 endpoint), 5615 slew misses at SS on spine buses, 13 clock pins over 60 ps at TT; routing, LVS, static drop, port buffers, crossings pass; see top_route_5.rst"
trm-route-6,trm,ECO,-1.4,-1.4,1.8,,,,,,"the ECO of trm-route-5 again with 12 ps setup and 10 ps hold margins: its rounds stopped short at -1.4 ps by the flow's extraction, worse than with 5 ps margins"
trm-place-17,trm,global route,-78.7,-4350.3,6.0,70138,,,,,"spine wire plan: a track column per bus, 200 um segments; 4964 slew misses on the global routes (5359 in trm-route-5); floorplan of trm-route-5; see top_spine_plan.rst"
trm-place-18,trm,global route,-168.8,-20650.0,-12.9,54822,,,,,"170 um segments, south-edge stops, new clock tree; 3757 slew misses; see top_spine_plan.rst"
trm-place-19,trm,global route,-224.7,-12869.7,2.4,59271,,,,,"south-edge buffers' nets left to repair; 2531 slew misses; see top_spine_plan.rst"
trm-place-20,trm,global route,-74.5,-8817.3,7.0,90044,,,,,"spine repeaters along long runs for tracks within 40 um of the spine; 1533 slew misses, 1088 of them at partition pins; not routed; see top_spine_plan.rst"
trm-grid-1,trm,floorplan,,,,,0,,,,"new power grid, static drop estimate 0.62% on each rail (3.65% and 3.25% in trm-route-7); no M6.W.2 or via marker in the grid by the kit's deck on the floorplan; see top_spine_plan.rst"
trm-route-8,trm,detailed route,-189.1,-13685.9,12.0,,416616,,,,"committed flow from synthesis with the new grid, tree and wire plan; global route figures; detailed route stopped after its first pass with 416616 markers, 259383 of them in the south end where every launch and landing stands at the top edge; not usable; see top_spine_plan.rst"
trm-route-9,trm,detailed route,-140.9,-3227.0,10.5,,113192,,,,"wire plan with launches at their drivers' height and south landings at their nearest load; 3220 slew misses at global route; detailed route left 113192 markers (M6 shorts, V6 cut spacing); not usable; see top_spine_plan.rst"
trm-route-10,trm,global route,-31.2,-267.1,-0.3,,,,,,"the flow at the head of main: channel repeaters of trm-route-5 with the new grid and clock tree; 4545 slew misses at global route"
trm-route-10,trm,detailed route,,,,,0,,,,"router 0 markers in 1394 s; sign-off static drop 0.68% VDD, 0.62% VSS on this layout (top_signoff_route_10_ir.txt)"
trm-route-10,trm,sign-off,-5.6,-11.0,2.3,,0,9447,62153,,"sign-off subset on the final layout: setup -5.6 ps at SS (2 spine bus endpoints), hold met; routing, LVS, grid, IR (0.67% VDD, 0.62% VSS), clocks (clock-pin slew under 60 ps at TT) pass; 5271 slew misses on spine buses; see top_route_10.rst"
trm-place-21,trm,global route,-3.8,-4.0,11.8,66432,,,,,"south band: the top 8.64 um of the south end kept for 1859 spine repeaters, on trm-route-10's netlist; 3007 slew misses at global route against 4545; see top_spine_band.rst"
trm-place-22,trm,global route,-18.3,-92.2,-3.4,64662,,,,,"south band and channel columns ordered by partition pins (nearest the spine first); 3469 slew misses at global route; not routed; see top_spine_band.rst"
trm-fix-1,trm,sign-off,-13.8,,2.4,,,,,,"trm-route-10's ECO database through the last-violation stage with a 20 ps setup margin in place of 10: 41 cells resized, the flow's own setup -4.1 ps, sign-off setup -13.8 ps on 4 endpoints (against -5.6 ps on 2); margin left at 10"
trm-route-11,trm,detailed route,11.6,,12.2,,0,,,,"south band (flow of bb8abf8) from the floorplan to GDS in 3049 s; router 0 markers in 1408 s; sign-off slack and electrical on the detailed-routed layout: setup +11.6 ps, hold +12.2 ps, 3662 slew misses at SS; see top_spine_band.rst"
trm-route-11,trm,final,10.2,0.0,12.7,,,,,,"after the timing ECO and the last-violation stage, the flow's own extraction; the whole sign-off is the release run"
trm-place-23,trm,global route,-98.0,-9702.5,12.6,100333,,,,,"south band, and 970 partition-output launches with all loads south raised into the channel above their pin: pair-1 return lanes over 174 to 20 nets, but 3955 slew misses in all; not routed; see top_spine_band.rst"
release-1.0,trm,sign-off,8.1,0.0,12.2,,0,9721,64581,91.0,"make signoff from a clean clone of 1b3489c: the layout of trm-route-11 byte for byte; SIGNOFF FAIL on the record check (synth_cells missing from runs/signoff.csv), electrical open (3635 slew pins at SS); flat timing and clock arrival pass; see release_1_0.rst"
closure-1,trm,sign-off,8.1,0.0,12.2,,0,9721,64581,91.0,"make signoff from a clean clone of b09e134: final DEF and GDS byte for byte those of trm-route-11 and release-1.0; SIGNOFF OPEN with electrical the only open check (3635 slew pins at SS, pending); record 42 of 42; flat timing, clock arrival, scan shift, four-state reset, Vt share and latency pass; see closure_1.rst"
trm-repeat-1,trm,detailed route,,,,,0,,,,"closure-1 stages run again from their inputs on 1 to 4 cores at 8 threads: clock tree, global route, detailed route (3 cores) and timing ECO (3 cores) byte for byte; detailed route on 1 core stopped at its 1800 s limit with no marker and another layout (DEF e31e58e7 against 798abeae); wall-clock limits taken out of the top routing stages; runs/top_repeat_1.rst"
trm-place-24,trm,global route,-0.1,-0.1,4.7,62730,,,62401,91,"release 1.1 floorplan (pairs 2 to 4 flipped and moved 24 nm, near station fenced in channel 1) with release 1.0's channel repeaters; 2642 slew pins at SS on the global routes (3007 in the release flow at the same stage), most on write and retire lanes; floorplan check passes (6808 partition pins on tracks)"
trm-place-25,trm,global route,20.2,0.0,9.4,6410,,9951,66102,91,"release 1.1 floorplan with the spine budget's repeaters: 2655 spine repeaters at partition pins, channel columns in M7 bands from the spine, no extra M7 reserve over the spine; 533 slew pins at SS on the global routes (none on partition pins) against 2642, first-pass overflow 5850 against 62730; see top_place_25.rst"
trm-place-26,trm,global route,-111.5,-1745.0,-0.7,47806,,10214,70149,91,"return merge in its own region in channel 1 (31.8 to 57.1 um band); its group grew over the near station's registers; 159 slew pins; not kept; see top_place_26.rst"
trm-place-27,trm,global route,-65.5,-264.7,8.9,28004,,10165,69083,91,"merge band with gates only, near station over the whole channel 1: route-stage legalization moved about 300 spine buffers by over 20 um; 243 slew pins; not kept; see top_place_26.rst"
trm-place-28,trm,global route,-23584.7,,-143.1,,,14316,118760,94,"merge band, near station in the spine only: global route -146.7 ps before repair, repair ran away (28 min, 14780 slew pins); cause not found; not kept; see top_place_26.rst"
trm-place-29,trm,global route,-84.1,-3419.3,2.4,11172,,10038,68100,91,"committed regions; repeaters where buses enter or leave a station region (966) and in a station's own channel on runs over a pair pitch; 95 slew pins (none on partition pins); worst setup a port-front input after route-stage hold repair; see top_place_29.rst"
trm-place-30,trm,global route,-32.0,-39.5,0.3,17494,,10154,69629,91,"trm-place-29 with setup repair run again after hold repair at global route: 2 endpoints short on the mid station to response merge run; 115 slew pins; first-pass overflow 7596; near station clock arrival estimated 419 to 476 ps after its partitions' clock pins at SS; see top_place_29.rst"
trm-place-31,trm,global route,2.7,0.0,-1.9,7012,,9844,64984,91,"entry, exit and own-channel repeaters only on runs over 210 um (295 left of 966): setup met, but 86 mid station lanes over the slew limit into merge gates spread down to 230 um; 201 slew pins; first-pass overflow 6939; see top_place_31.rst"
trm-place-32,trm,global route,23.4,0.0,1.0,12843,,9921,66356,91,"return merge's gates and inverters steered into the spine within 25 um of channel 1's centre; 139 slew pins (none on partition pins), mostly 200 um runs through the crossing of the spine and channel 1; first-pass overflow 10273; near station clock arrival estimated 360 to 434 ps after its partitions' clock pins at SS; see top_place_31.rst"
trm-place-33,trm,global route,-46.0,-432.1,0.5,53125,,10286,70443,91,"return merge's region moved to the spine from channel 1's south edge to 25 um north of its centre: first-pass overflow 6849 but 53125 after repair, 366 slew pins; not kept; see top_place_31.rst"
trm-route-12,trm,detailed route,,,,,235760,,,,"probe: detailed route of trm-place-32 despite its overflow, to see where the router fails; gave up after 119 s with 235760 markers, half in the spine and 69525 in channel 1 at the channel repeater columns; not used further; see top_route_12.rst"
trm-place-40,trm,global route,20.4,0.0,6.2,41679,,9632,63989,91,"spine M7 reserved 90% again, read lanes in a band over the partitions, pin repeaters only at pins over 4 fF (903); routability check not clean (373751 faults, worst on channel-1 repeater clumps pushed aside by 10047 route-stage repair buffers); 1423 slew pins (804 on partition pins); see top_place_40.rst"
trm-place-41,trm,global route,-204.9,-1267.4,-17.1,39716,,10159,67384,91,"trm-place-40 with channel columns outside the placed station cells and 1.5 times apart; check not clean (335337); setup lost on the reset to the mid station's clock gates; 1239 slew pins; see top_place_40.rst"
trm-place-42,trm,global route,-17.5,-60.7,12.5,54007,,10027,67820,91,"pin repeaters also where a segment would exceed a pair pitch (1346), channel repeaters FIRM once legal; check not clean (360207); 428 slew pins (189 on partition pins); see top_place_40.rst"
trm-place-43,trm,global route,2.3,0.0,11.6,37419,,,,,"route stage of trm-place-42 with M7 free in the station regions: check not clean (384308, more in the stations' spine), not kept; see top_place_40.rst"
trm-place-44,trm,global route,-35.1,-270.9,12.9,25699,,8276,55232,91,"trm-place-42 with repair for the limits only (94 route-stage buffers against 8123); routability check clean (125% at the tightest place, 71 tracks over 115%); 783 slew pins (256 on partition pins); setup misses from one mid return station register to the fence; see top_place_40.rst"
trm-route-13,trm,detailed route,,,,,116942,,,,"detailed route of trm-place-44: rested after 57 s with 116942 markers (235760 in trm-route-12), 70125 in the spine, 40936 of them in the mid station's region on launch nets that run along the spine; not converged; see top_place_40.rst"
trm-place-45,trm,global route,-70.2,-80.3,12.4,28259,,8272,55856,91,"trm-place-44 with spine nets kept to M6 and M7 only where they leave the spine (1494 spine-internal nets take every layer); routability check clean (116% at the tightest place, 53 tracks over 115%); 886 slew pins (259 on partition pins); setup misses on three mid return station to south end runs; see top_place_40.rst"
trm-route-14,trm,detailed route,,,,,0,,,,"detailed route of trm-place-45: 67280 markers after the first pass, none from the ninth, clean at the end after 1095 s on 8 threads; 1003 nets off their set layers or lengths (DRT-9860) not looked at; timing ECO not run; see top_place_40.rst"
trm-route-15,trm,sign-off,28.3,0.0,-3.9,33075,0,,,90,"the flow at 427d0a4 from synthesis with the partition of bank-route-8 (39 min 41 s): no marker at any stage; sign-off --only slack,electrical: 948 slew pins at SS (worst 0.545 ns), hold -3.9 ps at FF on one port input (cluster3_req_valid); project checks pass; see top_route_15.rst"
trm-route-16,trm,sign-off,32.4,0.0,9.9,38581,0,,,90,"as trm-route-15 with a pin repeater at every pair of every request bus (2668), from a clean clone: no marker at any stage; sign-off --only slack,electrical: setup and hold met in both modes at every corner, 524 slew pins at SS (worst 0.503 ns); scan, Vt, latency pass; best routed top of release 1.1; see top_route_15.rst"
closure-2,trm,sign-off,,,,,0,,,,"make signoff --record from a clean clone of 39a6c9d on a new machine: both levels byte for byte as bank-route-8 and trm-route-16 (top final DEF 187fe86d); partition SIGNOFF PASS, top SIGNOFF OPEN on the slew row only (524 pins at SS), lock check passed, project checks pass; see closure_2.rst"
trm-place-46,trm,global route,-72.1,-1626.7,11.6,40459,,,,,"held spine nets with a load at 256 ps or more freed for repair (1614 nets, 1946 buffers): 175 pins over a limit, routability check fails (262477 predicted markers in channel 1); see top_route_17.rst"
trm-place-47,trm,global route,-56.0,-322.9,7.8,,,,,,"the same from 300 ps (662 nets, 920 buffers): 195 pins over, routability check fails (240393); see top_route_17.rst"
trm-place-48,trm,global route,-17.7,-131.2,12.8,35115,,,,,"the same from 320 ps (410 nets, 657 buffers): 247 pins over, routability check fails (165925); see top_route_17.rst"
trm-place-50,trm,global route,-39.7,-39.7,12.0,29734,,,,,"drivers of held spine nets at 280 ps or more sized to BUFx16f and held (1022): 87 pins over, routability check clean; see top_route_17.rst"
trm-place-49,trm,global route,15.6,0.0,12.4,31261,,,,,"the sizing of trm-place-50, then held nets still at 320 ps or more freed for repair (36 nets, 51 buffers): 46 pins over, routability check clean; the flow from feed32a; see top_route_17.rst"
trm-route-17,trm,sign-off,20.3,0.0,11.7,31261,0,8330.5,53846,90,"trm-place-49 routed to GDS, no marker at any stage; whole sign-off in release-1.1: 380 slew pins over at SS (worst 0.462 ns), the rest passes; see top_route_17.rst and release_1_1.rst"
trm-route-18,trm,timing ECO,-158.3,-3143.5,12.5,27428,0,,,,"sizing from 220 ps and freeing from 280 ps (2928 sized, 58 freed): 23 pins over at global route and -3.2 ps, but -171.5 ps and 740 pins on the extracted wires of its detailed route; not taken further; see top_route_17.rst"
release-1.1,trm,sign-off,20.3,0.0,11.7,,0,8330.5,53846,90,"make signoff --record of feed32a from a clean clone beside the locked limits: partition SIGNOFF PASS (and with the release bars), top SIGNOFF OPEN on slew only (380 pins at SS), project checks, flat timing and clock arrival pass, make views; see release_1_1.rst"
trm-route-19,trm,sign-off,19.4,0.0,11.7,,0,,,,"trm-route-17's detailed route with the ECO of f477ed7 (held nets over 300 ps then 250 ps freed for the routed repair): no pin over a limit in the flow, no marker; sign-off --only slack,electrical: 23 slew pins over at SS (worst load_slew16352/A 0.401 ns), 8 at TT, 5 at FF; see top_route_17.rst"
trm-fix-2,trm,last-violation ECO,-81.9,-344.1,12.2,,0,,,,"trm-route-19's ECO database; OpenRCX's SPEF read; held nets with a load at 290 ps or more freed and repair_design -slew_margin 5 run: repair made a spine launch a BUFx2; flow's figures after routing, not taken to sign-off; see top_route_20.rst"
trm-fix-3,trm,last-violation ECO,-38.8,-101.7,12.2,,0,,,,"repeaters of the driver's size halfway on two-pin nets over 290 ps, repair_design on the rest (made a pin repeater a BUFx2); flow's figures after routing, not taken to sign-off; see top_route_20.rst"
trm-fix-4,trm,sign-off,3.9,0.0,11.7,,0,,,,"a repeater halfway to each load over 300 ps; tie tree's buffers removed and only partition pins tied on their own; sign-off --only slack,electrical: 130 slew pins over at SS (1.893 ns at constant registers' data inputs); see top_route_20.rst"
trm-fix-5,trm,sign-off,-0.4,-0.4,11.7,,0,,,,"every tied pin tied on its own; sign-off --only slack,electrical: 4 slew pins at SS (0.420 ns), 1 capacitance pin (a delay cell left as a spine launch, 25.5 fF); see top_route_20.rst"
trm-fix-6,trm,sign-off,0.1,0.0,11.7,,0,,,,"BUFx12f repeaters and a second round on OpenRCX's extraction of the first round's routes; sign-off --only slack,electrical: 1 slew pin at SS (0.467 ns); see top_route_20.rst"
trm-fix-7,trm,sign-off,13.3,0.0,11.7,,0,,,,"rounds until clean, three after the first at most; sign-off --only slack,electrical: 1 slew pin at SS (0.568 ns, a split net held to M6 and M7 that detoured to 5.8 kohm); see top_route_20.rst"
trm-route-20,trm,sign-off,15.4,0.0,11.7,,0,,,,"the last-violation stage of 6d5aa0d (split nets free of the layer range) in the clean build release-1.1b; sign-off --only slack,electrical: no pin over a slew, capacitance or fanout limit; the whole sign-off then failed parasitics (143 of 148 tie cells' nets open at the load in OpenRCX) and was stopped; see top_route_20.rst"
trm-route-21,trm,sign-off,11.7,0.0,11.7,,0,,,,"the last-violation stage of 377ca83 (tie trees' buffers made BUFx16f, 127 repeaters in three rounds, the fourth found none to add) in release-1.1b; sign-off --only slack,electrical,parasitics passes; whole sign-off in release-1.1b; see top_route_20.rst"
release-1.1b,trm,sign-off,11.7,0.0,11.7,,0,8414.1,54482,90,"make signoff --record beside the locked limits, partition at 094a4d9 and top at 377ca83 (trm-route-21): both levels SIGNOFF PASS, and again with the release bars; project checks, flat timing and clock arrival pass; make views; see release_1_1b.rst"
trm-route-22,trm,sign-off,10.6,0.0,7.8,38609,0,,,,"the flow of cfbbbb2 on the RTL of 724328c and bank-route-9's views; global route -58.6 ps (TNS -270.0); sign-off --only slack,electrical,parasitics passes; flat timing passes; clock arrival fails (-53.8 ps at SS, south request station against bank 0); see top_route_22.rst"
trm-route-23,trm,sign-off,10.5,0.0,6.5,,0,,,,"trm-route-22's ECO database with the last-violation stage's south station leaves (53 of 100 given a buffer); clock arrival passes (-47.3 to +48.3 ps at SS); flat func setup -4.3 ps at frontend_in_data[5]; see top_route_22.rst"
trm-route-24,trm,sign-off,10.6,0.0,6.3,,0,8918.6,,90,"and leaves of registers on input port paths under 25 ps (4 given a buffer); sign-off --only slack,electrical,parasitics passes; flat func setup +6.9 ps at SS, hold +7.0 ps at FF; clock arrival -48.0 to +48.6 ps at SS; see top_route_22.rst"
trm-route-25,trm,sign-off,13.1,0.0,7.2,,0,,,,"the top on bank-route-10's views (9bb1b43): global route -11.9 ps; no leaf given a buffer; sign-off --only slack,electrical,parasitics passes; flat timing passes (func +4.9 ps SS, hold +5.7 ps FF); clock arrival fails (+60.5 ps at SS, mid return station against banks 6 and 7); see closure_3.rst"
closure-3,trm,sign-off,10.6,0.0,6.3,,0,8692.9,,,"make signoff --record from a clean clone of 852ade2 (layout of trm-route-24): 28 checks pass, SIGNOFF FAIL on the levels check only (the partition failed ir); project checks pass; see closure_3.rst"
trm-route-26,trm,sign-off,12.6,0.0,6.5,,0,,,,"trm-route-25's ECO database with partitions 4 and 5 behind a BUFx12f and 6 and 7 behind a BUFx4 in the last-violation stage; sign-off --only slack,electrical,parasitics passes; clock arrival -14.8 to +36.1 ps at SS; flat func setup -4.1 ps at SS (frontend_in_data[7], flat timing's port reference 36 ps later); see top_route_25.rst"
trm-route-27,trm,sign-off,12.7,0.0,6.4,,0,,,,"and the input-port leaves judged on flat timing's reference (8 leaves); sign-off --only clocks passes; flat func +1.1 ps at SS, hold +5.8 ps at FF; clock arrival -14.6 to +36.2 ps at SS; see top_route_25.rst"
trm-route-28,trm,sign-off,12.2,0.0,6.4,,0,,,,"27 with weaker leaf buffers where input paths stayed short; twelve hold delay cells; flat func +1.3 ps at SS; not kept; see top_route_25.rst"
trm-route-29,trm,sign-off,12.7,0.0,6.4,,0,,,,"27 with hold delay cells judged on flat timing's reference (38c431a); figures as 27; see top_route_25.rst"
closure-4,trm,sign-off,10.6,0.0,6.2,,0,8401.2,,90,"make signoff --record from a clean clone of 128110c (top trm-route-30, built again on bank-route-11's views): SIGNOFF PASS, 29 checks; flat timing passes; clock arrival fails (+59.6 ps at bank 2 at SS); see closure_4.rst"
trm-route-31,trm,sign-off,15.3,0.0,6.0,,0,,,,"closure-4's timing-ECO database with the last-violation stage of 6dcb274 (launched-setup room -10 ps), working tree at 4 threads (the same final DEF at 8 threads in closure-4's clone); sign-off --only slack,electrical,parasitics passes; flat func +26.0 ps at SS, hold +8.6 ps at FF; clock arrival -34.5 to +42.6 ps at SS (PASS); see closure_4.rst"
closure-5,trm,sign-off,-54.5,-160.7,6.0,,0,8876.9,,90,"make signoff --record from a clean clone of 4482b22 (top trm-route-32, new RTL of 4d5d94d): SIGNOFF FAIL, 27 passed; slack (20 endpoints) and electrical (8 slew pins at SS, 2 ports without a buffer) fail; flat func -22.0 ps at SS, hold -3.6 ps at FF; clock arrival -67.0 ps at bank 3 at SS; see closure_5.rst"
closure-6,trm,sign-off,13.5,0.0,8.8,,0,8549.7,,90,"make signoff --record from a clean clone of 5c4b683 (top trm-route-33, new RTL of e4bcf2f), top sign-off and checks again at d8c2de1 on the same build after two stale pending rows: SIGNOFF PASS, 29 checks; flat func +20.8 ps at SS, hold +10.2 ps at FF; clock arrival -21.7 to +38.9 ps at SS; see closure_6.rst"
