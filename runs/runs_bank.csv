run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,notes
bank-synth-1,bank,synthesis,-13.1,,,,,2330,14815,,RECORDS_PER_BANK=80; estimate by synthesis; 12884 cells at 64 and 11638 at 48; not routed
bank-place-1,bank,global placement,41.6,0,13.1,,,3000,,53,no corridor region; corridor left empty; not routed
bank-place-2,bank,global placement,-466.6,-4646.3,13.1,,,3017,,53,corridor region kept through repair; repair buffers legalized outside it; not routed
bank-place-3,bank,global placement,-13.6,-13.6,13.1,,,3019,16211,53.4,corridor region for global placement only; SRAM view derated 10%; bank_id 10 ps; 2990 taps besides; not routed
bank-place-4,bank,global placement,21.2,0,13.1,,,,14918,53,write pending flag registered in the intake; synthesis 14918 cells 5033 registers; not routed
bank-route-1,bank,sign-off,,,,747 (adjusted only),3,9033,,55.9,"tree LVT, 314-330 ps at SS, skew 16 ps; 2,666 hold buffers at the tree and 870 at global route; slack passed at sign-off in both modes and all corners; 3 router markers; scan enable tree over 320 ps slew; see bank_route_1.rst"
bank-route-2,bank,detailed route,,,,233 (adjusted only),22,,,56,"SRAMs of a column 0.48 um apart with the lower part of the gap blocked; estimates calibrated to extraction; global route failed (GRT-0116) at 25% on M2 and M4 and passed at 15%; detailed route did not close in the time given; not signed off"
bank-route-3,bank,detailed route,-16.1,,11.3,270 (adjusted only),13,,,56,"as bank-route-2 plus BUFx12f scan enable tree and 171 port buffers; WNS is the global-route estimate; not signed off"
