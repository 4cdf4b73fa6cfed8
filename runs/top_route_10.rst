Top routed on the new power grid and clock tree
===============================================

Run ``trm-route-10`` built the top from synthesis to GDS with the flow at
commit ``fe8f76d``: the spine repeaters of ``trm-route-5`` (once a channel),
the new power grid and the new clock tree (``doc/top_floorplan.rst``), the
partition views and GDS of ``bank-route-7``, on 8 threads. It took 3,904 s
to GDS. The spine wire plan that came first did not route
(``runs/top_spine_plan.rst``), so this run answers whether the grid and the
tree alone close.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - ``trm-route-5``
     - ``trm-route-10``
   * - placement, setup at SS
     - +134.0 ps
     - +152.5 ps
   * - global route after repair, setup / TNS / hold
     - -80.1 / -2,298.9 / +9.0 ps
     - -31.2 / -267.1 / -0.3 ps
   * - router markers after detailed routing
     - 0 (1,528 s)
     - 0 (1,394 s)
   * - sign-off on the detailed-routed layout, setup / hold
     - -48.9 / +1.0 ps (the flow's extraction)
     - -14.3 ps (3 endpoints) / -4.5 ps (1 endpoint)
   * - after the timing ECO, the flow's extraction
     - +5.8 / +3.9 ps
     - +6.3 / +3.6 ps
   * - last-violation stage
     - 21 cells sized, 1 delay cell
     - 1 delay cell (``_53352_/B``, the same fence path)
   * - sign-off of the final layout, setup at SS
     - -2.6 ps (2 endpoints)
     - -5.6 ps (2 endpoints, TNS -11.0 ps)
   * - sign-off of the final layout, hold
     - -1.7 ps at FF
     - +2.3 ps, met in both modes at every corner
   * - static drop, VDD / VSS
     - 3.65% / 3.25% (``trm-route-7``)
     - 0.67% / 0.62%
   * - clock-pin slew at TT
     - 72.45 ps (``trm-route-7``)
     - under 60 ps at every pin (39.1 ps on the detailed-routed layout)
   * - DRC in the supply stacks
     - 1,084 M6.W.2, 190 V7.M7.EN.1 (``trm-route-7``)
     - none judged (detailed-routed layout, 316 windows)
   * - slew on the spine buses at SS
     - 5,614 pins (``trm-route-7``)
     - 5,271 pins

The sign-off subset on the final layout passed structure, placement,
routing, LVS, the grid, macros, parasitics, power, IR, corners, clocks,
constraints, exceptions and the SDC checks. The figures come from
``signoff run signoff/trm.toml --only structure,placement,routing,lvs,grid,parasitics,slack,corners,electrical,clocks,power,ir,constrained,sdc,exceptions,macros,antenna``
(``runs/top_signoff_route_10_final.txt``). The DRC figures come from the
run on the detailed-routed layout before the ECO stages
(``runs/top_signoff_route_10_timing.txt``, ``runs/top_signoff_route_10_drc.txt``).

Remaining setup paths
---------------------

Both setup misses are write-data bits of port 3 into pair 2, through a
spine launch, the channel-1 repeater, a landing buffer and three buffers
that repair put at the partition pin::

    spine_launch5298/Y (BUFx16f_ASAP7_75t_SL)   92.3 fF   26.6 ps
    spine_repeater5297/Y (BUFx12f_ASAP7_75t_L)  25.4 fF  265.2 ps
    spine_landing5296/Y (BUFx8_ASAP7_75t_R)     16.2 fF  132.7 ps
    ... u_bank3/write3_data[83]                         -5.6 ps slack

The 265 ps stage is the bus itself, the same wire that misses the slew
limit, so the setup miss and the slew item have one cause. The flow's
extraction read these endpoints within its 10 ps margin, and the sizing
pass of the last-violation stage did not move them at sign-off.

Not run
-------

The whole sign-off (bench, gate simulation, equivalence, coverage, mutants,
crossings, levels and goals) and the DRC deck on the final layout did not
run in the time left. The flat timing and clock-arrival figures are in the
README when their run has ended.
