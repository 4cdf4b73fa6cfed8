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
