run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,notes
bank-synth-1,bank,synthesis,-13.1,,,,,2330,14815,,RECORDS_PER_BANK=80; estimate by synthesis; 12884 cells at 64 and 11638 at 48; not routed
bank-place-1,bank,global placement,41.6,0,13.1,,,3000,,53,no corridor region; corridor left empty; not routed
bank-place-2,bank,global placement,-466.6,-4646.3,13.1,,,3017,,53,corridor region kept through repair; repair buffers legalized outside it; not routed
bank-place-3,bank,global placement,-13.6,-13.6,13.1,,,3019,16211,53.4,corridor region for global placement only; SRAM view derated 10%; bank_id 10 ps; 2990 taps besides; not routed
bank-place-4,bank,global placement,21.2,0,13.1,,,,14918,53,write pending flag registered in the intake; synthesis 14918 cells 5033 registers; not routed
bank-route-1,bank,sign-off,,,,747 (adjusted only),3,9033,,55.9,"tree LVT, 314-330 ps at SS, skew 16 ps; 2,666 hold buffers at the tree and 870 at global route; slack passed at sign-off in both modes and all corners; 3 router markers; scan enable tree over 320 ps slew; see bank_route_1.rst"
bank-route-2,bank,detailed route,,,,233 (adjusted only),22,,,56,"SRAMs of a column 0.48 um apart with the lower part of the gap blocked; estimates calibrated to extraction; global route failed (GRT-0116) at 25% on M2 and M4 and passed at 15%; detailed route did not close in the time given; not signed off"
bank-route-3,bank,detailed route,-16.1,,11.3,270 (adjusted only),13,,,56,"as bank-route-2 plus BUFx12f scan enable tree and 171 port buffers; WNS is the global-route estimate; not signed off"
bank-route-4,bank,detailed route,22.4,0,11.2,0,0,9098,,56,"corridor split into write and read halves by connectivity; read lane select left on the spine side; no cells and no strap vias in the gaps; scan chains cross the inner column once; no global-route capacity in the slot between stacked SRAMs (2 tracks over before); 178 nets through the lower gap and 135 through the upper; router closed in 5 passes; timing is the global-route estimate; SRAMs still clocked from gated leaves"
bank-route-5,bank,sign-off,105.6,0,10.8,2 (adjusted only),0 router; 66 V1.S.3 in 36 of 171 windows,9071,20181,56.0,"SRAM clocks from the net feeding the SRAM-side clock gates, gates held during the tree; extraction fed to timing; timing ECO stage on extracted wires (740 padding buffers); sign-off failed on scan enable slew (50 pins at 0.81 ns), 2 port buffers, V1.S.3 and mutants"
bank-route-6,bank,sign-off,119.7,0,10.5,1 (adjusted only),0 router; 34 V1.S.3 in 36 of 171 windows,9099,20665,56.1,"scan enable tree built after the timing-driven placement; port nets kept from repair; V1 keep-outs around the rail vias; slot between stacked SRAMs blocked but at the pin edge; sign-off passed all but drc (V1.S.3 between rail vias and scan flop SE cuts)"
bank-route-7,bank,sign-off,119.7,0,10.5,1 (adjusted only),0,9099,20665,56.1,"as bank-route-6 with 213 rail via stacks taken out beside cell V1 cuts in the final stage; SIGNOFF PASS; IR drop 0.91% against 1.0%"
bank-route-7,bank,sign-off,119.7,0.0,10.5,,0,,,,"the same layout (final DEF byte for byte) signed off again after its GDS was streamed without a write time; SIGNOFF PASS, record 39 of 39; see bank_signoff_route_7_restream.txt"
release-1.0,bank,sign-off,119.7,0.0,10.5,,0,3393,20665,56.1,"make signoff from a clean clone of 1b3489c: SIGNOFF PASS, and SIGNOFF PASS with the release bars (--release); figures equal to bank-route-7's; see release_1_0.rst"
closure-1,bank,sign-off,119.7,0.0,10.5,,0,3393,20665,56.1,"make signoff from a clean clone of b09e134 (routing stages stop on router markers, view switch renamed): final DEF, GDS and timing views byte for byte those of release-1.0; SIGNOFF PASS, record 39 of 39; see closure_1.rst"
bank-route-8,bank,sign-off,20.0,0.0,11.0,,0,3290,,56,"re-closed under the release 1.1 port budgets (710 ps before an input pin, 650 ps after an output pin); 5 markers after the first route, none after the ECO; SIGNOFF PASS with --record after a first run failed only the record check; abstract pins unchanged; see bank_route_8.rst"
bank-route-9,bank,sign-off,3.2,0.0,11.3,,0,,,,"the partition's flow under the SRAM check derate of a3fe20b (55 ps setup and hold at the SRAM pins); sign-off --only slack,electrical passes; see top_route_22.rst"
closure-3,bank,sign-off,3.2,0.0,11.3,,0,,,,"make signoff --record from a clean clone of 852ade2 (layout of bank-route-9): SIGNOFF FAIL, 27 passed, ir failed (VSS 5.44% at the root clock buffer on the top row's edge rail); see closure_3.rst"
bank-route-10,bank,sign-off,15.9,0.0,8.3,,0,3302.1,,,"the floorplan of 9bb1b43 (top row kept free); sign-off --only ir,slack,placement,routing passes, worst drop 0.79% on VSS; floorplan check passes; see closure_3.rst"
bank-route-11,bank,sign-off,15.9,0.0,8.3,,0,3302.2,,,"the timing ECO's port buffers (128110c: scan_in[1] and scan_en); sign-off --only electrical,slack,ir,placement,routing passes; see top_route_25.rst"
closure-4,bank,sign-off,15.9,0.0,8.3,,0,3302.2,,,"make signoff --record from a clean clone of 128110c (layout of bank-route-11): SIGNOFF PASS, 28 checks; drop 0.79% on VSS; see closure_4.rst"
closure-5,bank,sign-off,15.9,0.0,8.3,,0,3302.2,,,"make signoff --record from a clean clone of 4482b22 (layout of bank-route-11, byte for byte closure-4's): SIGNOFF PASS, 28 checks; see closure_5.rst"
closure-6,bank,sign-off,15.9,0.0,8.3,,0,3302.2,,,"make signoff --record from a clean clone of 5c4b683 (layout of bank-route-11, byte for byte closure-4's): SIGNOFF PASS, 28 checks; see closure_6.rst"
