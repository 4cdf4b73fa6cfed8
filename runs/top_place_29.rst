Station entry repeaters and a second setup pass, judged at global route
=====================================================================

Runs ``trm-place-29`` and ``trm-place-30`` (build folders ``t26`` and
``t27``) keep the committed floorplan and regions of ``trm-place-25`` and
add repeaters for the runs that it left long. ``trm-place-30`` reran only
the global-route stage of ``trm-place-29`` with one more repair step. Both
used the synthesized netlist and partition views of ``trm-place-25`` and 8
threads, and stopped after the global-route stage.

Cause
-----

The misses of ``trm-place-25`` outside the request buses were single
segments of 223 to 258 um that no channel breaks: pair 4's return lanes
into the mid station's sort gates at 405 um, the mid station lanes into the
merge's gates in the near station's spine, the merged lanes out of it to
the band, and the mid station's read lanes launched at the south end of
its region (``runs/top_place_25.rst``).

Fix
---

``flow/top/spine_repeaters.tcl`` adds, for buses without partition pins,
a repeater in the spine where a bus enters a station region whose spine or
channel holds all its far loads (``spine_entry_repeater``, when more than
60 um of the run lie inside), and one where a bus leaves its own station
for a run of more than a pair pitch to its next stop. A bus launched in a
station now takes a repeater in that station's channel where its run to
the next stop would be longer than a pair pitch. In ``trm-place-29`` these
rules placed 966 entry and exit repeaters, most of them at the boundary of
the two stations' regions at 350 um.

The global-route stage of ``trm-place-29`` ended 84.1 ps short on
``cluster2_req_valid`` into ``u_port2.gen_entry[0].held[12]``: its hold
repair put two ``BUFx4`` on the input after its setup repair had rebuilt
the enable tree behind it as a chain of 13 buffers::

    cluster2_req_valid (in) -> port_buffer15766 -> hold29256 -> hold29257 -> remap13990 -> ... 13 x BUFx12f ...
                                                                   -84.1   slack (VIOLATED)

``trm-place-30`` runs setup repair once more after hold repair
(``flow/top/route_global.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-place-25``
     - ``trm-place-29``
     - ``trm-place-30``
   * - spine buffers (at partition pins, at station edges)
     - 8,942 (2,655, 0)
     - 9,988 (2,655, 966)
     - 9,988 (2,655, 966)
   * - setup at SS after placement / after the tree (ps)
     - +177.0 / +7.4
     - +188.3 / +3.1
     - the same
   * - global route before repair: setup / hold (ps)
     - -122.3 / +4.4
     - -167.8 / -7.4
     - the same
   * - after repair: setup / TNS / hold at FF (ps)
     - +20.2 / 0.0 / +9.4
     - -84.1 / -3,419.3 / +2.4
     - -32.0 / -39.5 / +0.3
   * - overflow, first pass / after repair (tracks)
     - 5,850 / 6,410
     - 7,596 / 11,172
     - 7,596 / 17,494
   * - slew pins over at SS (on partition pins)
     - 533 (0)
     - 95 (0)
     - 115 (0)
   * - top cells, taps aside
     - 66,102
     - 68,100
     - 69,629
   * - run time from placement
     - 2 min 25 s
     - 3 min 2 s
     - 3 min 29 s (global-route stage)

Slew pins over by class (limit 320 ps at every pin below):

.. list-table::
   :header-rows: 1

   * - class
     - ``trm-place-25``
     - ``trm-place-29``
     - ``trm-place-30``, worst
   * - read lanes, south station
     - 20
     - 34
     - 37, 476 ps at ``spine_pin_repeater3132/A``
   * - merged lanes
     - 81
     - 13
     - 26, 443 ps
   * - write, retire and increment lanes
     - 21
     - 23
     - 31, 396 ps
   * - read lanes, mid station
     - 72
     - 11
     - 6, 345 ps
   * - mid station lanes to the merge
     - 111
     - 4
     - 3, 350 ps
   * - return lanes into their station
     - 206
     - 1
     - 0
   * - events and others
     - 22
     - 9
     - 12, 365 ps

The second setup pass left two endpoints short, both on the run from the
mid return station through the merge to the port output registers (cycle
7 to 8), which the spine budget gives the least margin (+16 ps)::

    u_mid_return_station.gen_lane[3].data_q[37] -> u_response_merge.gen_port[3].data_q[37]   -32.0
    u_mid_return_station.gen_lane[3].data_q[126] -> u_response_merge.gen_port[3].data_q[126]  -7.5

On this run the lane passes the launch, the entry repeater at 350 um, the
merge's inverter and OR in the spine, the merged lane's launch and the band
repeater, one stage more than the plan allows for. It cost hold margin
(+0.3 ps) and overflow (17,494 tracks after repair, of which 10,638 lie
where the spine crosses channel 1 and 2,409 at the station boundary).

The misses left are mostly where the spine crosses channel 1: the south
station's read lanes run from their channel-1 repeaters in the spine to
the read pins of pair 2, and their global routes step out into the
channel first, as in ``trm-place-25``.

Clock arrival of the stations
-----------------------------

Estimated on the global routes at SS (late) and FF (early), station
registers less their partitions' clock pins, in ps:

.. list-table::
   :header-rows: 1

   * - station
     - first run (``t21``), SS
     - ``trm-place-25``, SS / FF
     - ``trm-place-30``, SS / FF
   * - near return station
     - 387 to 465
     - 371 to 428 / 193 to 220
     - 419 to 476 / 222 to 256
   * - mid request station
     - 387 to 460
     - 368 to 466 / 184 to 239
     - 385 to 485 / 194 to 266
   * - mid return station
     - 382 to 445
     - 421 to 472 / 212 to 241
     - 394 to 448 / 194 to 225

The check holds each station register within 50 ps of its partitions'
mean, the clock pin plus the partition's mean insertion. The partition's
model gives 236 to 400 ps at SS and 133 to 264 ps at FF from pin to
register, and its mean insertion was about 330 ps (SS) and 200 ps (FF) in
the flat timing of ``trm-route-7``; on those figures the near station
stands about 40 to 100 ps (``trm-place-25``) and 90 to 146 ps
(``trm-place-30``) late at SS, over the bound. The mid stations, which met
the bound in release 1.0, read the same. The tree of ``trm-place-29`` was
113 ps deeper at the partition pins than that of ``trm-place-25``. The
tree script was not changed in these runs.

Not checked
-----------

No detailed route, extraction or sign-off ran, so the router's markers
around the 2,655 pin repeaters and their M6 hops, the risk that stopped
``trm-route-9``, are unknown. The clock arrival above is an estimate on
global routes with an assumed partition mean. Only the functional mode at
SS and FF was timed.
