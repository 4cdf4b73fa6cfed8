Read lanes off the spine and fewer spine repeaters, to a clean detailed route
==============================================================================

Runs ``trm-place-40`` to ``-45`` (build folders ``t40`` to ``t45``) follow
``trm-route-12``, the detailed route of ``trm-place-32`` that gave up with
235,760 markers. All started from the synthesized netlist of ``t31``
(rebuilt identically) and the partition views of ``trm-place-25``, on 8
threads, and stopped after the global-route stage, which now ends with the
layout tool's routability check on a copy of the repaired layout.
``trm-place-43`` reran only the global-route stage on the clock tree of
``trm-place-42``. ``trm-route-13`` and ``trm-route-14`` are the
detailed-route stages of ``trm-place-44`` and ``-45``.

Cause
-----

In ``trm-route-12`` the spine and channel 1 failed for three reasons that
the global route, with its 30% reserve on M6 and M7, did not show:

* The read lanes took the spine's M7, and with no reserve there the request
  buses ran up the spine too and turned on M6 in channel 1 to their
  repeaters, about 300 a side against the channel's 115 M6 tracks.
* 2,655 pin repeaters stood in the spine, each with an M6 hop in and one
  out.
* Route-stage repair added 9,024 buffers on 8,188 nets (``trm-place-32``),
  most of them against coupling on the nets over the partitions, which no
  limit asks for. Their only rows are the spine's and the channels'. In
  ``trm-place-40`` the cells of channel 1 between x = 60 and 120 um grew
  from 808 after placement to 2,235 after repair, and legalization pushed
  the channel repeaters out of their columns into clumps of 226 and 246
  repeaters in 10 um at x = 60 and 110 um. ``trm-place-32`` had the same
  clumps (235 and 250 at x = 60 and 120 um), and the markers of
  ``trm-route-12`` in channel 1 lie on them, as do the check's worst places
  in ``trm-place-40`` to ``-42``.

Fixes
-----

``flow/top/route_global.tcl``: the spine's M7 is held back 90% over its
whole length again, as in release 1.0, and M3 and M5 60% outside the
station regions. Repair runs for the limits only (``repair_for_limits_only``
in the layout hooks; also set at placement, and kept in the database). The
stage ends with ``routability_check`` (also a hook), which writes
``routability.rpt``.

``flow/top/spine_repeaters.tcl``:

* the read lanes take a band of tracks over the partitions next to the write
  band (band 2), and no bus takes the spine's own tracks;
* a pair gets a pin repeater only where one of its pins takes over 4 fF
  (224 write bits and 4 read bits) or where the segment from the stop before
  it to its farthest load short of the next channel repeater would exceed a
  pair pitch (190 um, Manhattan). The second rule came from
  ``trm-place-40``, whose write lanes past pair 2's pins to the mid
  station's registers read up to 778 ps;
* channel columns start outside the span that placed cells fill to a fifth
  or more beside the spine (channel 1 and 2 from 83.3 and 102.8 um), and
  stand 1.5 times as far apart as their tracks need.

``flow/top/place.tcl``: channel repeaters are held in place (FIRM) once
legal, so that later legalization moves the cells around them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``-32``
     - ``-40``
     - ``-41``
     - ``-42``
     - ``-43``
     - ``-44``
     - ``-45``
   * - change
     - before
     - spine reserve, read band, heavy pins only
     - + columns cut and spread
     - + long-segment pin stops, FIRM columns
     - -42 with M7 free in the station regions
     - -42 with repair for limits only
     - -44 with spine-internal nets on every layer
   * - pin repeaters
     - 2,655
     - 903
     - 903
     - 1,346
     - 1,346
     - 1,346
     - 1,346
   * - setup after the tree (ps)
     - +1.0
     - +8.5
     - +0.8
     - +6.5
     - +6.5
     - +7.5
     - +3.9
   * - after repair: setup / TNS (ps)
     - +23.4 / 0.0
     - +20.4 / 0.0
     - -204.9 / -1,267.4
     - -17.5 / -60.7
     - +2.3 / 0.0
     - -35.1 / -270.9
     - -70.2 / -80.3
   * - hold at FF (ps)
     - +1.0
     - +6.2
     - -17.1
     - +12.5
     - +11.6
     - +12.9
     - +12.4
   * - buffers of route-stage repair
     - 9,024
     - 10,047
     - 8,475
     - 8,123
     - 7,799
     - 94
     - 208
   * - overflow, first pass / last (tracks)
     - 10,273 / 12,843
     - 31,298 / 41,679
     - 29,625 / 39,716
     - 32,081 / 54,007
     - 11,966 / 37,419
     - 32,761 / 25,699
     - 33,001 / 28,259
   * - routability check
     - not run
     - not clean, 373,751
     - not clean, 335,337
     - not clean, 360,207
     - not clean, 384,308
     - clean
     - clean
   * - slew pins over at SS (partition pins)
     - 139 (0)
     - 1,423 (804)
     - 1,239 (679)
     - 428 (189)
     - 301 (127)
     - 783 (256)
     - 886 (259)
   * - top cells, taps aside
     - 66,356
     - 63,989
     - 67,384
     - 67,820
     - not counted
     - 55,232
     - 55,856

Overflow is over the adjusted capacity, so it grew with the spine's M7
reserve. The last figure of ``-40`` to ``-43`` is that of the router's
incremental pass during repair, and that of ``-44`` is the one after
repair, where every edge still had free tracks. The check's count is the
faults that a first detailed pass would leave. Its worst places in
``-40`` to ``-42`` were the channel-1 clumps (at most 6,667 faults in one
4.6 um box at 59.3, 250.8 um) and the spine of pair 2 (85,094 in
``-40``). With M7 free in the station regions (``-43``) the spine of pairs
2 and 3 had 146,000 against 113,000 in ``-42``, so the reserve stays. For
``-44`` it reported:

::

    The design will route. The tightest area, (86.6, 396.7) (88.9, 399.0) um,
    asks for 125% of what detailed routing fills with ease; 1% of the die asks
    for over 100%, and what passes 115% adds up to 71 tracks.

In ``-44`` the setup misses start at one register,
``u_mid_return_station.inc_done_slot[22]``, and end at the fence's
``older`` registers in the south end. Slew pins over by class in ``-44``
(limit 320 ps at the top's cells):

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - worst (ps)
   * - top cells (merge, sort and station gates)
     - 178
     - 626
   * - channel repeater inputs
     - 178
     - 497
   * - partition write pins (``write*_data``, ``write*_line``)
     - 168
     - 440
   * - partition read pins (``read*_line``, ``read*_tag``)
     - 80
     - 448
   * - pin repeater inputs
     - 76
     - 489
   * - mid request station registers
     - 44
     - 476
   * - landings, launches, entries and others
     - 59
     - 381

Repair against coupling had also been cutting long nets, so without it the
slew misses rose from 428 (``-42``) to 783. The light pins that hang on a
channel-to-channel segment, which the spine budget took as meeting the
limit, miss on 256 partition pins, 248 of them write and read pins.

The near station's registers arrive 341 to 364 ps after its partitions'
clock pins at SS in the clock-tree estimate of ``-44`` (345 to 359 ps in
``-40``, 360 to 434 ps in ``-32``), so about 11 to 34 ps after the
partitions' mean with the 330 ps mean insertion taken from ``trm-route-7``.
That is inside the 50 ps bound, on estimates only.

Detailed route (``trm-route-13``)
---------------------------------

The check's verdict did not hold. The detailed route of ``-44``
(``make top-route``, 8 threads) rested after 57 s:

::

    [INFO DRT-0199]   Number of violations = 301155.
    [INFO DRT-0199]   Number of violations = 135999.
    [INFO DRT-0199]   Number of violations = 89709.
    [INFO DRT-0199]   Number of violations = 116942.
    [WARNING DRT-9910] 116942 violations are left after 2 rounds; this layout does not close.
    route_markers: build/t44/droute/droute_drc.rpt: 116942 markers (Short 59693, Cut Spacing 23227,
      Lef58EolKeepOut 18772, Lef58SpacingEndOfLine 7798, Metal Spacing 4088), at most 200 allowed

.. list-table::
   :header-rows: 1

   * - place
     - ``trm-route-12``
     - ``trm-route-13``
   * - the spine (x 90 to 100 um), all heights
     - 112,552
     - 70,125
   * - channel 1 (y 240 to 260 um)
     - 69,536
     - 18,753
   * - channel 2 (y 440 to 460 um)
     - 30,169
     - 10,147
   * - all
     - 235,760
     - 116,942

Markers are counted here by the lower-left corner of each box, for both
runs. Sixty per cent of them now lie in the spine, 40,936 between y = 340
and 440 um, in the mid station's region, 21,640 of those M7 shorts, on the nets
of the mid station's launches, entry repeaters and landings. We counted
1,494 nets of 50 um or more with every pin in the spine and none on a
partition, 1,238 of them driven by a launch: a station register's bus that
goes to a pin repeater, an entry repeater or a landing that stands in the
spine too. Between y = 240 and 480 um, 480 to 690 of them cross every 20 um
of spine height, kept to M6 and M7, where M7 has 156 tracks and 15 after
the reserve.

Spine-internal nets on every layer (``trm-place-45``, ``trm-route-14``)
-----------------------------------------------------------------------

``trm-place-45`` keeps a spine net on M6 and M7 only where it leaves the
spine (a partition pin, a port or a cell outside it), in placement, the
clock tree and global route (``nets_leaving_spine`` in
``flow/top/spine_nets.tcl``). The 1,494 nets that run along the spine
between station cells and repeaters take the whole range, so they use M3
and M5, which are free in the station regions. 4,847 nets stay on M6 and
M7 at global route. The routability check found the layout clean:

::

    The design will route. The tightest area, (86.6, 387.6) (88.9, 389.9) um,
    asks for 116% of what detailed routing fills with ease; 1% of the die asks
    for over 100%, and what passes 115% adds up to 53 tracks.

The detailed route (``make top-route``, 8 threads) reached no marker in
its ninth pass, about 4 minutes in, where ``trm-route-13`` rested at
116,942:

::

    [INFO DRT-9986] Routing starts with dear conflicts: that left 67280 violations, and cheap ones left 169402.
    [INFO DRT-0199]   Number of violations = 67280.
    [INFO DRT-0199]   Number of violations = 58348.
    [INFO DRT-0199]   Number of violations = 24248.
    [INFO DRT-0199]   Number of violations = 2897.
    [INFO DRT-0199]   Number of violations = 586.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The router then went on with its own later passes (shorter ways for nets
near their limits, then ways off the partitions and away from neighbours),
the last of them on about one core, and ended clean after 18 min 15 s
(1,095 s wall, 2,360 s of CPU):

::

    [WARNING DRT-9860] 1003 net(s) miss the layers or lengths of set_net_routing (first: scan_out[10]); report_net_routing lists them.
    [INFO DRT-0199]   Number of violations = 0.
    route_markers: build/t45/droute/droute_drc.rpt: 0 markers, at most 200 allowed

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-route-12``
     - ``trm-route-13``
     - ``trm-route-14``
   * - markers after the first pass
     - 577,231
     - 301,155
     - 67,280
   * - markers at the end
     - 235,760 (gave up)
     - 116,942 (rested)
     - 0
   * - wall time (s)
     - 119
     - 57
     - 1,095

The setup misses at global route (-70.2 ps, TNS -80.3 ps) lie on three
runs from the mid return station to the south end
(``retire_error[3]`` into ``u_control.u_config.retire_increment``, and
``lane_valid[2]`` into a port gate of the response merge). Slew pins over
by class (limit 320 ps at the top's cells):

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - worst (ps)
   * - top cells (merge, sort and station gates)
     - 237
     - 632
   * - channel repeater inputs
     - 223
     - 509
   * - partition write pins
     - 165
     - 489
   * - partition read pins
     - 86
     - 399
   * - pin repeater inputs
     - 72
     - 441
   * - others (landings, launches, entries, station registers)
     - 103
     - 557

The near station's registers arrive 356 to 377 ps after its partitions'
clock pins at SS in the clock-tree estimate, about 26 to 47 ps after the
partitions' mean, inside the 50 ps bound with little to spare.

Not checked
-----------

No timing ECO, extraction or sign-off ran on ``trm-route-14``, so the slew
misses (886 pins,
259 of them on partition pins) and the setup misses are figures of the
global routes only. The light-pin rule of the spine budget does not hold
as it stands: pins that hang on a channel-to-channel segment miss on up to
489 ps. ``trm-place-41`` changed the column cut and the spread together,
and neither was tried alone. How the check's count maps to the router's is
not known: it called ``-44`` clean, where the router rested at 116,942.
Cell areas are counted from the route-stage DEF without taps, which gives
10,070 um2 for ``trm-place-32`` against the 9,921 um2 of its row.
The 1,003 nets that the router reports off their set layers or lengths
(DRT-9860) were not listed or looked at.
