Spine repeaters of the release 1.1 plan, judged at global route
==============================================================

Run ``trm-place-25`` (build folder ``t22``) is the first placement of the
release 1.1 floorplan with the repeaters that the spine budget plans
(Top floorplan, sections Spine, channels and stations and Spine budget).
It started from the synthesized netlist and floorplan of the first run of
this floorplan (build folder ``t21``, with the repeater logic of release
1.0) and its partition views (the routed partition's views of 25 December,
08:51, unchanged during these runs), on 8 threads, and stopped after the
global-route stage with its repair (2 min 25 s from placement). Slew
counts are pins over their limit at SS in the flow's electrical report on
the global routes, sorted into classes by the register or partition pin
that drives each bus.

Cause
-----

The first run (``t21``) kept the repeaters of release 1.0: one in each
channel, a launch at the driver and a landing among far loads. The
channel repeaters stood in columns spread over the whole width of each channel, in the order
of the buses' ends, and every request bus drove its partition pins from
the channel below. With the pins of a pair 87 to 206 um up the spine edge,
a write lane's segment from the band to channel 1 took its partition pins
on stubs of up to 90 um, and its worst pin read 908 ps
(``u_bank6/write3_data[95]``, limit 278.6 ps). The route stage also held
back 90% of M7 over the whole spine, where the plan puts the read lanes.

Fix
---

``flow/top/spine_repeaters.tcl`` now gives every request bus a repeater in
the spine at the pins of each pair it serves (``spine_pin_repeater``),
which drives both partitions' pins and the bus on. A pin stop within 20 um
past a channel stop is left to the channel repeater (the read pins of
pair 1 beside the band), and a channel stop within 20 um past a pin stop
is dropped (channel 3 after the read pins of pair 3). Channel repeaters
are packed in M7 bands outwards from the spine, a column per 28 rows at
2.56 um (one track a row at 70% usable share): read lanes in the spine,
buses with partition pins next to it, then the read copy and pair 4's
return lanes, the station lanes and last the events, each band starting at
the same column in every channel. A bus launched inside a station region
takes no repeater in that station's channel. The repeaters carry no
``dont_touch`` of their own any more, so repair at placement and at the
tree may size them; their nets keep it.

``flow/top/route_global.tcl`` lifts the extra M7 reserve over the spine
and keeps 60% of M3 and M5 reserved there only outside the station
regions (the spine from the middle of pair 1 to that of pair 3).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run (``t21``)
     - ``trm-place-25``
   * - spine buffers (at partition pins)
     - 6,755 + 455 landings
     - 8,942 (2,655) + 450 landings
   * - setup at SS after placement
     - +116.2 ps
     - +177.0 ps
   * - global route before repair: setup / hold
     - -187.8 / -1.3 ps
     - -122.3 / +4.4 ps
   * - global route after repair: setup / TNS / hold (FF)
     - -0.1 / -0.1 / +4.7 ps
     - +20.2 / 0.0 / +9.4 ps
   * - overflow over the adjusted capacity, first pass / after repair
     - 62,730 / 55,162 tracks
     - 5,850 / 6,410 tracks
   * - edges short of tracks
     - 0
     - 0
   * - slew pins over at SS (on partition pins)
     - 2,642 (1,544)
     - 533 (0)
   * - top cells, taps aside
     - 62,401
     - 66,102

Slew pins over by class in ``trm-place-25``:

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - worst (ps, limit 320)
   * - return lanes into their station
     - 206
     - 568 at ``spine_landing1874/A``
   * - mid station lanes to the merge
     - 111
     - 630 at ``_48363_/A``
   * - merged lanes
     - 81
     - 489
   * - read lanes, mid station
     - 72
     - 738 at ``spine_pin_repeater5642/A``
   * - read lanes, south station
     - 20
     - 538
   * - write, retire and increment lanes, both stations
     - 21
     - 440
   * - others
     - 22
     - 423

Every partition pin now meets its limit, and the write lanes, which had
1,969 of the misses, have 21 left. The rest are runs that the plan gives
no repeater and that the placement made longer than planned:

* the return lanes of pair 4 (``spine_launch2159`` at 650 um) ran to the
  mid return station's sort gates at 405 um, 245 um in one segment;
* the mid station lanes were launched at 444 um and ran to the merge's
  gates, which placement spread over the near station's spine down to
  221 um, 223 um in one segment;
* the merged lanes ran from the merge at up to 297 um to the band, 233 um;
* the mid station's read lanes were launched at the south end of its
  region (357 um) and ran 258 um to the read pins of pair 3, since a bus
  launched in a station took no repeater in its channel;
* a south read lane's channel-1 repeater in the spine was routed 25 um
  west into the channel before turning north, where the spine crosses
  channel 1 (the tightest area, 118% of what detailed routing fills at
  93.5, 258.8 um).

The overflow lies where the spine crosses channel 1 (y 240 to 280 um:
4,328 of the 6,410 tracks) and around channel 2.

Not checked
-----------

No detailed route, extraction or sign-off ran. The clock arrival of the
stations was estimated on the global routes only (see the run record
of ``trm-place-29``).
