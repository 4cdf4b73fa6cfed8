Long runs only, and the return merge beside channel 1, judged at global route
============================================================================

Runs ``trm-place-31`` to ``-33`` (build folders ``t28`` to ``t30``) follow
``trm-place-30``. Both started from the synthesized netlist
and partition views of ``trm-place-25``, on 8 threads, and stopped after
the global-route stage with its repair (2 min 45 s, 3 min 3 s and 5 min
25 s).

Cause
-----

In ``trm-place-30`` the two endpoints short at global route (-32.0 ps) lay
on the run from the mid return station through the merge to the port
output registers, which passed an entry repeater at 350 um and an exit
repeater at 162 um. Neither was needed: the mid lane ran 79 + 77 um from
its launch at 431 um to the merge's inverter at 273 um, and the merged lane
96 + 95 um from the OR at 258 um to the band. The rules had fired on any run
longer than a pair pitch (190 um) or with 60 um inside the region.

Fixes
-----

``trm-place-31``: an entry or exit repeater, and a repeater in a station's
own channel, only where the run they split is longer than a pair pitch and
a local reach, 210 um (``flow/top/spine_repeaters.tcl``). Entry and exit
repeaters fell from 966 to 295. Setup met, but 86 mid station lanes then
missed the slew limit, up to 559 ps at ``_47455_/A``: the merge's gates had
spread down the near station's spine to 230 um, and a lane launched at
438 um ran 207 um in one segment through the crossing of the spine and
channel 1.

``trm-place-32``: the merge's 540 gates and their inverters (1,612 cells,
registers left out) get a region of their own for global placement, the
spine within 25 um of the centre of channel 1 (``flow/top/floorplan.tcl``,
``flow/top/stations.tcl``), so that the lanes into and out of the merge
each stay one segment of about 200 um or less.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-place-30``
     - ``trm-place-31``
     - ``trm-place-32``
   * - entry and exit repeaters
     - 966
     - 295
     - 333
   * - setup after placement / after the tree (ps)
     - +188.3 / +3.1
     - +188.4 / +6.9
     - +173.5 / +1.0
   * - global route before repair: setup / hold (ps)
     - -167.8 / -7.4
     - -98.5 / -13.9
     - -64.3 / +5.0
   * - after repair: setup / TNS / hold at FF (ps)
     - -32.0 / -39.5 / +0.3
     - +2.7 / 0.0 / -1.9
     - +23.4 / 0.0 / +1.0
   * - overflow, first pass / after repair (tracks)
     - 7,596 / 17,494
     - 6,939 / 7,012
     - 10,273 / 12,843
   * - slew pins over at SS (on partition pins)
     - 115 (0)
     - 201 (0)
     - 139 (0)
   * - top cells, taps aside
     - 69,629
     - 64,984
     - 66,356

Slew pins over by class (limit 320 ps):

.. list-table::
   :header-rows: 1

   * - class
     - ``trm-place-31``
     - ``trm-place-32``, worst
   * - mid station lanes to the merge
     - 86
     - 42, 568 ps at ``_39945_/A``
   * - merged lanes
     - 35
     - 24, 441 ps at ``spine_repeater9804/A``
   * - return lanes and events into their station
     - 18
     - 29, 395 ps
   * - read lanes, both stations
     - 27
     - 24, 487 ps at ``spine_pin_repeater2851/A``
   * - write, retire and increment lanes
     - 28
     - 16, 391 ps
   * - others
     - 7
     - 4, 381 ps

The worst hold paths of both runs (-1.9 and +1.0 ps at FF) run between
registers of the near station.

In ``trm-place-32`` the merge's inverters stood at the south edge of their
region, 230 to 236 um, and the mid station lanes reached them from
launches at about 442 um, 207 to 212 um in one segment, on which the
global routes detour around the crossing of the spine and channel 1. The
merged lanes from the OR at 265 um to their band repeater 27 um west of
the spine ran 198 um plus the hop. That crossing holds about 9,000 of
the 12,843 tracks of overflow (y 220 to 300 um), where the near station, the
merge, the channel-1 repeaters of 859 buses and the read lanes' repeaters
over the spine meet. Runs of 200 um through it miss at 440 to 570 ps,
where the spine budget predicts 292 ps for 190 um on a straight track.

Clock arrival of the stations in ``trm-place-32``, estimated on the global
routes, station registers less their partitions' clock pins: near return
station 360 to 434 ps at SS and 187 to 231 ps at FF, mid request station
371 to 445 / 189 to 230 ps, mid return station 370 to 445 / 189 to 230 ps.
With the partition's mean insertion of about 330 ps at SS, the near
station stands about 30 to 104 ps after its partitions' mean, against the
bound of 50 ps.

The merge moved north
---------------------

Run ``trm-place-33`` (build folder ``t30``) moved the merge's region to the
spine from the south edge of channel 1 to 25 um north of its centre, to
shorten the mid station lanes. The first global route improved (6,849
tracks of overflow, setup -61.7 ps before repair), but repair left setup
at -46.0 ps (TNS -432.1 ps, on the near and mid stations' runs to the
port output registers and on the pins of pairs 1 and 2), hold at +0.5 ps,
53,125 tracks of overflow, about 47,600 of them at y 200 to 280 um, and 366
slew pins, among them 90 merged lanes, 75 mid station lanes, 65 read lanes
and 51 write lanes of the south station. The region of ``trm-place-32`` is
kept.

Not checked
-----------

No detailed route, extraction or sign-off ran. The partition's mean
insertion above is taken from the flat timing of ``trm-route-7``, not
measured on these views.
