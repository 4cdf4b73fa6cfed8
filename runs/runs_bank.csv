run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,notes
bank-synth-1,bank,synthesis,-13.1,,,,,2330,14815,,RECORDS_PER_BANK=80; estimate by synthesis; 12884 cells at 64 and 11638 at 48; not routed
bank-place-1,bank,global placement,41.6,0,13.1,,,3000,,53,no corridor region; corridor left empty; not routed
bank-place-2,bank,global placement,-466.6,-4646.3,13.1,,,3017,,53,corridor region kept through repair; repair buffers legalized outside it; not routed
bank-place-3,bank,global placement,-13.6,-13.6,13.1,,,3019,16211,53.4,corridor region for global placement only; SRAM view derated 10%; bank_id 10 ps; 2990 taps besides; not routed
bank-place-4,bank,global placement,21.2,0,13.1,,,,14918,53,write pending flag registered in the intake; synthesis 14918 cells 5033 registers; not routed
