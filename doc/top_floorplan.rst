Top floorplan
=============

The top level (``rhodonite_trm``) is a north-south strip. Its south edge faces
the engine crossbar and carries every port. The four partition pairs stand
along a narrow spine that runs north from the south end, pair 1 (banks 0 and
1) nearest the ports and pair 4 (banks 6 and 7) farthest. Even banks are the
east partition of their pair and are placed R0, odd banks the west one and
are placed MY, so the spine edges of the two partitions, where all their pins
lie, face each other across the spine. The south end holds the top's own
logic and the three record-table SRAMs. The mid station stands halfway up, in
the channel between pairs 2 and 3.

.. figure:: images/top_placement.png
   :width: 30%

   The placed top of runs ``trm-route-16`` and ``-17`` (release 1.1), whose
   placements are the same. The partitions
   are the light blocks and the top's cells are grey: the south end, the
   near station and return merge in the spine around channel 1, the mid
   station in the spine around channel 2, the columns of repeaters in the
   channels and in the south band at the top of the south end, and the pin
   repeaters along the spine. The three SRAMs stand at the south-east
   corner and reach into the band.

The floorplan is worked out by ``flow/top/floorplan.py`` from three inputs:
the partition's abstract, the SRAM's LEF and the synthesized netlist. Every
size below follows from them, so a new abstract or a new netlist gives a new
floorplan without edits.

Outline
-------

Across the strip we have the west partition, the spine and the east
partition. Along it we have the south end, then four pairs, each a partition
height plus one channel, with no channel above pair 4.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - quantity
     - value (um)
     - rule
   * - partition
     - 89.316 x 181.440
     - from the abstract of run ``bank-route-1``
   * - spine
     - 9.990
     - the widest multiple of the site width (0.054) within 10
   * - pair pitch
     - 190.080
     - partition height plus the channel, rounded down to 2.16
   * - channel between pairs
     - 8.640 (8.616 under a flipped pair)
     - pair pitch less the partition height, less the 24 nm that a flipped
       pair moves south
   * - south end
     - 69.120
     - see below, rounded up to 2.16
   * - die and core
     - 188.622 x 820.800
     - two partitions and the spine, by the south end and four pairs

Pair 1 stands on a grid of 2.16 um, where the standard-cell rows (0.27 um)
and the M4 tracks (0.048 um) of the partition pins line up again, so that a
partition pin lands on a top track in both of its copies. Pairs 2 to 4 are
flipped north-south (MX and R180) from release 1.1. The partition's pins lie
12 nm plus a multiple of 48 nm above its origin, so under MX they land
half a track off when the origin is on that grid. The flipped pairs
therefore stand 24 nm south of it (at 259.176, 449.256 and 639.336 um),
found by the floorplan step from the abstract and the track grid. The row
that straddles a flipped pair's south edge is lost, so channels 1 to 3 keep
31 rows each instead of 32. The channel limit and the spine limit (10 um each) are the
specification's. The strip is about 4.4 times as long as it is wide.

South end
---------

The south end holds the port fronts, read dispatch, credits, the south
request station, the control unit with the record table, the response merge
and the reset synchronizer and tree. Its height is the larger of two
figures:

* the SRAM height (42 um) plus twelve rows, so that rows below the SRAMs can
  take the hold buffers of their inputs;
* the area of the top's cells in the synthesized netlist, counting every flop
  as the scan flop that replaces it, times 1.2 for what placement repair adds,
  over a target density of 0.6, plus the SRAM area, divided by the die width.
  The near return station, which stands in channel 1 from release 1.1, is
  left out; the mid station is still counted, as it was when the outline
  was frozen, so the south end stays 69.12 um high.

For run ``trm-place-16`` the netlist holds 5,964 um2 of cells with scan flops,
which asks for 68.8 um, so the south end is 69.12 um high. The factor of 1.2
was measured on the stand-in partition (run ``trm-stub-7``). With the real
views and the spine repeaters of the next section the placed south end is
50.9% full, taps included, against the 70% that the floorplan check allows,
so the factor stands. Runs ``trm-place-2`` to ``trm-place-6`` filled it to
73 to 76% with the tens of thousands of buffers that their repair inserted.

The three record-table SRAMs (8.36 x 42 um) stand at the east end of the
south end, flush with the east edge, 15 um apart, and as high as the
partitions' 2.16 um grid allows below pair 1 (y = 25.92 um), so that their
M4 pins stay on tracks. Their pins are all on their west edge (M4), so all
three are placed R0 and face west into rows of cells. The gaps are wider than
the 14 um under which a row beside a macro gets no tap cell. Up to run
``trm-route-4`` they stood on the south edge, above cluster 3's port pins.
Every wire from those pins then went round them to the port front, and the
global route's most crowded place, the worst input paths and a clock leaf with
97 um of wire for 9 flops all lay at their west side.

The lowest four rows (below 1.08 um) are removed. The port pins reach 0.4 um
into the die on M5 and M7, so the M5 straps of the supply grid start at
0.79 um, and the rails of the lowest rows had no via to them along a pin
group. In ``trm-route-4`` a buffer in the lowest row dropped 22.5 mV, where
the rest of the south end dropped 8 mV at most.

Spine, channels and stations
----------------------------

Release 1.1 rearranges the spine so that no return lane passes over a pair
that it does not come from, and every partition's outputs stand next to the
station that takes them. The read pipeline keeps its eight cycles and its
registers; only their places change.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - unit
     - place
     - serves
   * - south request station (``u_south_request_station``)
     - south end
     - pairs 1 and 2, and the write, retire and increment lanes of the
       mid station
   * - near return station (``u_near_return_station``)
     - channel 1 and the spine beside it
     - pairs 1 and 2
   * - station merge (``u_return_merge``, 540 two-input ORs)
     - channel 1
     - the port lanes of both return stations, after their registers
   * - mid request and return stations (``u_mid_request_station``,
       ``u_mid_return_station``)
     - channel 2 and the spine from the middle of pair 2 to the middle of
       pair 3
     - pairs 3 and 4
   * - response merge and event logic (``u_response_merge``,
       ``u_credits``, ``u_control``)
     - south end
     - the merged lanes, the control unit's answers, every bank's events

Pair 1 stays as it was (even bank R0 east, odd bank MY west). Pairs 2, 3 and
4 are flipped north-south, the even bank MX and the odd bank R180, and stand
24 nm lower, so that the partition's M4 pins stay on the top's M4 tracks.
The return lane, the events and the clock pin lie at the north end of the
partition's spine edge, so they face these channels:

.. list-table::
   :header-rows: 1

   * - pair
     - read pins (um)
     - write pins (um)
     - return lane (um)
     - faces
   * - 1
     - 70.1 to 86.6
     - 87.1 to 205.8
     - 212.4 to 240.7
     - channel 1 (250.6 to 259.2)
   * - 2 (flipped)
     - 423.2 to 439.6
     - 303.9 to 422.6
     - 269.1 to 297.3
     - channel 1
   * - 3 (flipped)
     - 613.3 to 629.7
     - 494.0 to 612.7
     - 459.2 to 487.4
     - channel 2 (440.6 to 449.3)
   * - 4 (flipped)
     - 803.4 to 819.8
     - 684.1 to 802.8
     - 649.2 to 677.5
     - channel 3, 95 um above the north end of the mid station's region

The heights are those of the partition's abstract (``bank-route-7``) on the
release floorplan, before the 24 nm shift, as the spine budget below prints
them.

The buses are repeated with ``BUFx8`` by ``flow/top/spine_repeaters.tcl``:
a launch beside each driver, in the spine beside the pin for a partition
output, a repeater in each channel that a bus crosses, and one in the south
band, the top 8.64 um of the south end, kept free of logic during global
placement like a channel. The band took the release layout's slew misses
from 5,271 to 3,635 (``runs/top_spine_band.rst``); the three attempts
before this arrangement are in that record and in
``runs/top_spine_plan.rst``. The budget below adds spine repeaters at the
request pins of every pair and at the read pins of pairs 2 to 4.

Spine budget
~~~~~~~~~~~~

Every figure of this section is printed by ``scripts/spine_budget.py``
(``make spine-budget``, from ``flow/top/budget.mk``), run on the partition
views of ``bank-route-7`` and checked against the release layout
``trm-route-11`` with its sign-off of run ``closure-1``. No layout of the
new arrangement had been made when they were written. The script exits 1 when a place has more
buses than usable tracks, a class is over its slew limit or a run has no
setup margin.

The model takes the wire from the kit's extraction rules, a minimum wire
between two neighbours at minimum space with a layer above and below: M6
11.88 ohm/um and 0.217 fF/um, M7 12.51 ohm/um and 0.238 fF/um, and 8.2 ohm
a V6 cut from the kit's RC script. A segment is the repeater's SS table at
the segment's whole load, and the Elmore time from the repeater to each pin,
with the pins of a pair where they join the trunk. The slew at a pin is the
driver's slew and ln 9 times the Elmore time added in quadrature, and the
wire's delay is ln 2 times the Elmore time. Planned lengths are stretched
by 1.15, the median of routed over straight length of the release layout's
two-pin spine nets, and every segment is charged ten V6 cuts. Each
partition pin is taken with its own capacitance and limit from the
partition's SS model, up to 17.9 fF and down to 240 ps (``write3_line[8]``).

Check against the release layout
''''''''''''''''''''''''''''''''

The script first reads the routed M6 and M7 of every spine segment of
``trm-route-11`` and its V6 cuts from the final DEF, finds the driver of
each and the bus that it belongs to by tracing through the buffers, and
predicts the slew at its worst pin. The sign-off's slew report gives the
segments that missed.

.. list-table::
   :header-rows: 1

   * - class
     - segments
     - over, sign-off
     - over, model
     - both
     - worst, sign-off / model there (ps)
     - model less sign-off, median of misses (ps)
   * - write, retire and increment lanes
     - 3,020
     - 935
     - 1,268
     - 912
     - 876 / 893
     - +42
   * - mid station lanes and events to the south end
     - 1,898
     - 326
     - 311
     - 257
     - 630 / 685
     - 0
   * - return lanes
     - 1,761
     - 317
     - 355
     - 295
     - 793 / 902
     - 0
   * - read lanes
     - 252
     - 151
     - 156
     - 151
     - 876 / 834
     - +28
   * - events
     - 334
     - 73
     - 70
     - 62
     - 515 / 548
     - -13
   * - read copy to the mid station
     - 214
     - 10
     - 15
     - 9
     - 465 / 573
     - -10
   * - other
     - 41
     - 1
     - 0
     - 0
     - 353 / 307
     - -47
   * - all
     - 7,520
     - 1,813
     - 2,175
     - 1,686
     -
     -

The class "other" holds the 41 segments that the tracing does not tie to
a bus, such as scan links and nets into the south end's gates, and the
total counts them too. The model finds 93% of the segments that sign-off
reports over (1,686 of 1,813) and puts the worst of each bus class within
-42 to +109 ps. It calls 489 segments over that sign-off passes, most of
them write lanes, because it takes the whole routed wire in series to the
farthest pin, where a segment with four partition pins branches. Of the
3,635 pins over, 3,519 lie on the segments of the table. The misses of the release layout were
segments of about 190 um of M7 and 100 to 130 um of M6 in steps: their
median was 30 to 100 V6 cuts a segment, against 16 to 42 on the segments
that passed. Without the cuts the model read 75 ps low on the misses. So
the plan below keeps every bus on one track and charges only ten cuts a
segment.

Tracks
''''''

The M7 tracks left after the supply stacks are 2,869 at the middle of a
pair (2,947 across the die, less 70 stacks on the partitions and 8 on the
spine) and 2,772 in a channel, where the row at the channel's centre puts a
stack on every top strap. A partition takes 35 stacks, one on each of its
34 full-height M5 straps and one on the short VSS pin at its north end,
which the M8 row at that end reaches. The script compares these 78 with
the DEF of ``trm-route-11``, which has stacks at 78 M7 positions over
pair 1. The global route holds back 30% of M7, so 70% is usable. Buses
with pins in a pair take the tracks next to the spine, half on each side,
and buses that pass take the tracks outside them. The read lanes take the
156 tracks over the spine itself.

.. list-table::
   :header-rows: 1

   * - place
     - buses
     - usable tracks
     - margin
     - reach from the spine edge (um)
   * - south band
     - 1,499
     - 1,940
     - 441
     - 69.2
   * - pair 1, middle
     - 1,499
     - 2,008
     - 509
     - 66.5
   * - pair 2, middle
     - 1,399
     - 2,008
     - 609
     - 61.8
   * - pair 3, middle
     - 1,003
     - 2,008
     - 1,005
     - 43.3
   * - pair 4, middle
     - 679
     - 2,008
     - 1,329
     - 28.1
   * - channel 1
     - 859
     - 1,940
     - 1,081
     - 38.0
   * - channel 3
     - 1,003
     - 1,940
     - 937
     - 45.0

Channel 2 has no bus that crosses it, since every bus ends or starts at the
mid station. The release arrangement had 2,047 buses at pair 1 against the
same 2,008 usable tracks.

.. list-table::
   :header-rows: 1

   * - class
     - buses
     - band from the spine edge, each side (um)
     - horizontal runs
     - repeaters
   * - read lanes, each station
     - 80
     - over the spine (148 tracks left there, 103 usable)
     - none
     - launch, south band, channel 1; a spine repeater at the read pins
       of pairs 2, 3 and 4
   * - write, retire and increment lanes, each station
     - 599
     - 0 to 28.1 (29.2 in a channel)
     - M6 from the track to the spine repeater at the pins
     - launch, south band or station, every channel crossed, a spine
       repeater at each bit's pins in every pair, which drives both
       partitions' pins
   * - read copy to the mid station
     - 80
     - 28.1 to 31.8, pairs 1 and 2
     - none
     - launch, south band, channel 1
   * - mid station lanes to the merge
     - 540
     - 31.8 to 57.2 over pair 2
     - M6 in channels 1 and 2
     - launch in channel 2
   * - merged lanes to the south end
     - 540
     - 31.8 to 57.2 over pair 1
     - M6 in channel 1; M4 and M6 in the south end
     - channel 1 (the OR), south band
   * - events of banks 0 to 3, 4 to 7
     - 100 each
     - 57.2 to 61.8 and 61.8 to 66.5 over pair 1
     - none
     - launch, every channel crossed, south band
   * - return lanes and events, pairs 1 to 3
     - 324 a pair
     - none, in the spine to the channel beside the pins
     - into the station
     - launch in the spine at the pin
   * - return lanes and events, pair 4
     - 324
     - 28.1 to 43.3 over pair 3
     - M6 to the spine at the middle of pair 3
     - launch at the pin, channel 3; they land at the north end of the
       mid station's region

The worst stub of a bus with pins is its band's outer edge plus the spine,
38 um for the write lanes, against 90 um in the release layout. With a
spine repeater at the pins, that stub lies on the segment into the
repeater, whose only load is the repeater, and the partition pins hang on
the repeater's output about 6 um away.

The horizontal runs into the stations do not fit in the channels on M6
alone. A channel holds 115 M6 tracks after the two stack rows, and the
near station takes 4 x 162 lane and event bits and the 540 lanes from the
mid station, about 1,190 runs or about 590 on each side of the spine. The
station registers must therefore stand in the spine beside the pins, as the
mid station's already do: the near station's region is channel 1 and the
spine from the return pins of pair 1 to those of pair 2 (212 to 297 um), so
that each lane runs north or south on M5 and M7 in the spine and only the
merged lanes turn in the channel. The budget does not check the area of
that region.

Segments
''''''''

The longest segment of each class, on lengths as planned and stretched by
1.15, with the repeater that the flow places (``BUFx8``, R):

.. list-table::
   :header-rows: 1

   * - class
     - segment
     - trunk / worst stub (um)
     - slew / limit at the pins (ps)
     - slew at the far end (ps)
     - margin (ps)
   * - write, retire, increment
     - spine repeater at pair 1's pins on to channel 1
     - 196 / 6
     - 179 / 252 (17.9 fF pin)
     - 260
     - +60
   * - write, retire, increment
     - channel to the spine repeater at the farthest pins of pairs 2 to 4
     - 168 / 28
     - -
     - 207
     - +113
   * - write, retire, increment
     - spine repeater at the pins of pairs 2 and 3 on to the next channel
     - 169 / 6
     - 162 / 240
     - 216
     - +79
   * - read lanes
     - south band to channel 1, pair 1's pins beside the band
     - 190 / 6
     - 183 / 275
     - 265
     - +55
   * - read lanes
     - channel 1 or 2 to the spine repeater at the read pins of pair 2 or 3
     - 185 / 6
     - -
     - 201
     - +119
   * - read lanes
     - spine repeater at pair 3 to the one at pair 4
     - 190 / 6
     - 174 / 275
     - 255
     - +65
   * - read copy, events, merged lanes
     - channel to channel
     - 190 / 0
     - -
     - 201
     - +119
   * - return lanes, pairs 1 to 3
     - pin launch into the station
     - 42 / 47
     - -
     - 70
     - +250
   * - return lanes, pair 4
     - channel 3 to the mid station's north end
     - 95 / 43
     - -
     - 124
     - +196
   * - mid station lanes
     - channel 2 to the OR in channel 1
     - 190 / 47
     - -
     - 292
     - +28

The least margin is the mid station's lanes into the OR, whose last 47 um
run in channel 1 or the spine to the merge cell. The read lanes of pair 2
stay on the tracks over the spine and get a spine repeater at their pins.
Feeding pair 2 from the mid station's read copy, which would save that
repeater, is an RTL change that the figures do not call for. Each read
lane's repeater stands at that lane's own pins, which lie at the same
height in the flipped pairs 3 and 4, so the segment between those two
repeaters is one pair pitch, and the repeater at pair 4 drives its pins in
place.

Runs
''''

Every register-to-register run on the spine at SS, with 30 ps of
uncertainty and 5% OCV. Into or out of a partition the clock term is the
50 ps that the clock-arrival check allows between a station register and
the partition's mean; between two top registers it is 40 ps, the OCV of the
unshared clock paths on the release layout's worst spine path. The
partition's share comes from its SS model: the setup arcs of its inputs at
the arriving slew, and the clock-to-output arcs of its outputs, each less
its mean insertion (324 ps). The return station's sort is 422 ps, as
measured from the last spine repeater to the station register on the
release layout's worst path (``u_bank6/ret_port[1]`` to
``u_mid_return_station``). The repeaters on these runs are timed as
``BUFx16f`` (L), the size that the release layout's repair gave its
critical spine buffers.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - top's share (ps)
     - partition's share (ps)
     - slack (ps)
     - from
   * - port fronts to the mid station
     - 1 to 2
     -
     -
     - +128
     - release sign-off, path unchanged
   * - south station to the mid station
     - 2 to 3
     -
     -
     - +63
     - release sign-off, path unchanged
   * - south station to the farthest write pin of pair 2
     - 2 to 3
     - 690
     - 238
     - +42
     - model
   * - south station to the farthest read pin of pair 2
     - 2 to 3
     - 577
     - 232
     - +161
     - model
   * - mid station to the farthest write pin of pair 4
     - 2 to 3
     - 613
     - 238
     - +119
     - model
   * - mid station to the farthest read pin of pair 4
     - 2 to 3
     - 493
     - 232
     - +245
     - model
   * - return lanes of pairs 1 to 3 to their station
     - 6 to 7
     - 573
     - 282
     - +115
     - model, sort measured
   * - return lanes of pair 4 to the mid station
     - 6 to 7
     - 630
     - 282
     - +58
     - model, sort measured
   * - mid station through the OR in channel 1 to the port output
       registers
     - 7 to 8
     -
     -
     - +16
     - release sign-off (+75.3 ps) less the OR (59 ps with OCV)
   * - near station through the OR to the port output registers
     - 7 to 8
     -
     -
     - +149
     - the line above, one segment shorter
   * - mid station events to the credits and fence logic
     - 7 to 8
     -
     -
     - +106
     - release sign-off, path unchanged

The run from the mid station to the port output registers has the least
margin. Its figure is the release layout's sign-off on the same registers
and wires, since the model does not hold the response merge's own logic
(its valid bit enables the lane's clock gate), less the OR of the merge.
The model's own figure for the wire and the OR is +161 ps, which shows how
much of that run is logic in the south end.

Pair 4's return lanes land at the north end of the mid station's region,
the spine at the middle of pair 3, and not in channel 2. Landed in channel 2
they take 95 um more and the run reads -7 ps. The release arrangement
fails the same budget (``--arrangement release``): 2,047 buses at pair 1
against 2,008 usable tracks, and -92 ps on the return lanes of pairs 2 and
4.

As built
~~~~~~~~

The layout runs of release 1.1 changed three points of the plan above,
because the spine could not carry it (``runs/top_place_25.rst`` to
``runs/top_place_40.rst``, ``runs/top_route_12.rst``):

* The read lanes take a band over the partitions next to the write band,
  not the spine's own M7 tracks. The route stage again holds back 90% of
  the spine's M7, and 60% of M3 and M5 outside the station regions (review
  finding S12). With the spine's M7 free, the first detailed route
  (``trm-route-12``) gave up with 235,760 markers, half of them in the
  spine.
* A pair gets a spine repeater at the pins of a bus only where one of its
  pins takes over 4 fF or the segment would run longer than a pair pitch,
  1,346 of the 2,655 that the budget counts. The others drive their pins
  from the channel repeater below, as in release 1.0.
* Repair buffers for the constraints' limits only. Buffering against the
  coupling of neighbours on the nets over the partitions had added 8,000 to
  10,000 buffers that could stand only in the spine and the channels.
  Nets that run only along the spine may use every layer, and the channel
  repeaters are fixed once legal, in columns that start outside the
  station cells.

The return merge's ORs and their inverters stand in the spine within 25 um
of channel 1's centre, not in channel 1's band (S14), which crowded the
channel (``runs/top_place_26.rst``). With these changes the detailed route
of ``trm-place-45`` ended with no marker, at the price of setup (-70.2 ps
at SS on the global routes) and slew (886 pins over) before the timing
ECO.

Pins
----

Every port pin is on the south edge. The long edges carry no signal pins.
Pins alternate between M5 and M7, both vertical, each on a track of its own
layer, at a step of 0.127 um along the edge. Each pin is 0.4 um long and
starts at the die edge. Groups run from west to east in
the order below, with 2 um between groups and 1 um at each end, so that the
ports of a cluster enter next to their port front and the shared signals
enter at the spine.

.. list-table::
   :header-rows: 1

   * - group
     - ports, in order
   * - cluster 0
     - ``cluster0_req_*`` then ``cluster0_rsp_*``
   * - cluster 1
     - ``cluster1_req_*`` then ``cluster1_rsp_*``
   * - middle
     - ``frontend_in_*``, ``scan_en``, ``scan_mode``, ``scan_in``, ``rst_n``,
       ``clk``, ``scan_out``, ``frontend_out_*``
   * - cluster 2
     - ``cluster2_req_*`` then ``cluster2_rsp_*``
   * - cluster 3
     - ``cluster3_req_*`` then ``cluster3_rsp_*``

Bits of a bus follow one another from bit 0. The 1,408 pins take 0.127 um
each. ``clk`` is always on M7 and, since the middle group sits at the centre
of the edge, lands within 0.2 um of the spine centre (94.416 um against
94.311 um in run ``trm-place-16``).

Clock entry
-----------

The clock enters at the south edge below the spine. Its trunk will run north
in the spine on M5, and the placement estimates price clock wires on M5. The
two partitions of a pair have their clock pins at the same height, since
they differ only by mirroring about their vertical axis. From release 1.1
the flipped pairs have theirs at the south end of the pair, so the clock
pins stand at 246.9, 262.9, 452.9 and 643.0 um for pairs 1 to 4, each next
to the channel of its return station or one pitch above it.

Ideal clocks are used up to placement. The partition's timing model states
its shortest and longest clock path (192.7 and 309.9 ps at the slow corner),
and with ideal clocks the timer puts the partition's clock pin that much
ahead of the edge, the shortest path where the partition captures and the
longest where it launches. Its flops are thus timed at the ideal edge like
the top's own. For example, ``u_bank7/ret_tag[1]`` launches at -309.9 ps,
and its clock-to-output arc of 359.7 ps brings it to the pin at 49.8 ps.
A ``set_clock_latency`` on the partition clock pins would add to this (a
latency of -310 ps moved that launch to -619.9 ps), so the constraints set
none. The tree must later reach the partition clock pins about 250 ps, the
mean of the two paths, ahead of the top's own flops.

Clock tree
----------

The tree is built by ``flow/top/cts.tcl``. The tree builder takes each
partition clock pin as a sink with the insertion delay of the partition's
timing model, so it puts the pins ahead of the top's flops by itself. With the
views of ``bank-route-1`` (193 to 310 ps inside the partition) ``u_bank0/clk``
saw the edge at 556 ps and the flops of the south return station at 786 ps
(run ``trm-cts-1``). The farthest clock pin stands 816 um north of the clock
port, so the top's flops end up deep in the tree, 500 to 850 ps at SS with
BUFx4 to BUFx12f and 394 to 743 ps once BUFx16f and BUFx24 were allowed
(``trm-cts-2``). Among themselves they are tight: after repair the top's
10,042 registers saw the edge between 817 and 867 ps at SS.

A deep tree costs hold at the inputs. Port delays count from the register
nearest the mean arrival, and 5% OCV puts its early arrival and a port
register's late one about a tenth of the insertion apart (60 to 70 ps at SS).
Each data input therefore gets two ``HB4xp67`` delay cells in front of the
three queue entries behind it, and hold repair may use the kit's delay
cells, which the flow otherwise bars. The valid and ready inputs carry logic
and are left to hold repair.

The three record-table SRAMs are kept off the tree and clocked afterwards
through a ``BUFx4`` each, from the net above the leaf of the nearest
free-running register (one whose clock runs back to the port through buffers
alone, with no clock gate), so they see the edge with their registers rather than
on a macro tree of their own. Skew is bounded to 30 ps.

The tree aims at 45 ps of slew at the flops at SS. Its leaves hold at most 16
sinks within 15 um, and no tree wire runs more than 60 um between two cells.
These settings come from the routed ``trm-route-7``, whose worst clock pins
(74.7 ps at TT in our own extraction, 72.45 ps at sign-off) sat behind a read
gate of the south request station. That gate drove its 19 flops directly,
40 um away, and the router's path to the farthest flop had twice the
resistance of the global-route estimate (2.1 against 1.0 kohm). Long nets
higher up (180 to 320 um routed) gave up to 148 ps at buffer inputs. The
tree builder builds a tree behind a gate with many flops, but leaves one with
a few dozen whole. So before the tree is built, each gate with at most 32
loads that spread over more than 20 um gets a ``BUFx6f`` for each group of at
most 16 loads within 15 um (34 buffers), and the tree balances them with
the rest.

The tree builder balances a partition clock pin against the longest clock
path of the partition's model (about 380 ps at SS). The partition's registers
see the edge about 330 ps after the pin on average, so the top's registers at
the partition pins came out 11 to 54 ps after the partition's mean. Once the
tree stands, each partition clock pin therefore gets a ``BUFx4`` of its own,
kept through repair, which moves the partition later.

The trials below start from the placement of ``trm-route-7`` and were
measured on their global routes, after the global-route stage's repair
(``trm-route-5`` is the same placement and tree as ``trm-route-7``). The
offset is a top register's clock arrival at a partition pin less the mean
arrival of that partition's registers, taken as the partition clock pin's
arrival plus the partition's own mean insertion. That insertion (328 to
334 ps at SS, 199 to 203 ps at FF) comes from the flat timing of
``trm-route-7``. On that routed top the same sum gives the flat check's
53.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-route-5``
     - ``trm-cts-8``
     - ``trm-cts-10``
   * - register clock pins, worst at SS / TT (ps)
     - 67.1 / 49.3
     - 88.4 / 66.8
     - 48.2 / 33.9
   * - register clock pins over 55 / 60 ps at SS
     - 23 / 10
     - 6 / 6
     - 0 / 0
   * - clock gate inputs, worst at SS / TT (ps)
     - 82.1 / 75.6
     - 78.3 / 56.1
     - 81.1 / 76.0
   * - buffer inputs, worst at SS / TT (ps)
     - 176.2 / 155.7
     - 115.1 / 89.7
     - 110.6 / 95.9
   * - clock buffers
     - 941
     - 1,308
     - 1,339
   * - top registers, SS min / max (ps)
     - 762.7 / 811.4
     - 818.9 / 894.1
     - 787.6 / 860.1
   * - south return station offset at SS (ps)
     - +39.7 to +67.0
     - +7.3 to +35.5
     - +1.5 to +21.9
   * - every offset at SS (ps)
     - +20.7 to +67.0
     - -15.9 to +35.5
     - -17.3 to +21.9
   * - every offset at FF (ps)
     - -10.7 to +46.3
     - -20.5 to +19.8
     - -18.1 to +18.7
   * - setup / hold after the tree stage (ps)
     - +3.3 / +3.3
     - +1.9 / -14.0
     - +2.4 / +14.6
   * - setup after the global-route stage (ps)
     - -80.1
     - -80.7
     - -127.0

In ``trm-cts-8`` the leaves were smaller, the wire bound was set and the
partition buffers were added. The gates' own nets were still whole, and a
leaf of six flops on both sides of the westmost record-table SRAM was routed
to 120 um (88.4 ps). ``trm-cts-9`` split every gate and left one gate driving
19 of the new buffers over 53 um, so the split is limited to gates of at most
32 loads (``trm-cts-10``). The worst setup path of ``trm-cts-10`` captures in
the south return station from a partition. It had used the late capture
edge that the balance removes, so the timing ECO after routing has more to
do. Nets that cross a record-table SRAM and one 211 um leaf buffer net
(``clknet_leaf_16_clk``) still reach 96 ps at TT at buffer inputs. These
runs were not detailed-routed. The routed top of ``trm-route-10``, built
with this tree, met sign-off's clock-pin slew limit at TT, and every top
register at a partition pin arrived within -18.0 to +32.9 ps of its
partition's mean at SS (``runs/top_route_10.rst``).

The last-violation stage (``flow/top/fix.tcl``) sets the partitions against
their boundary registers once more, on the routed tree. The padding that the
tree builder puts above the top's leaves comes out unequal: in
``trm-route-25`` the tree reached the clock pins of pairs 3 and 4 about
45 ps after those of pairs 1 and 2, and the mid return station's registers,
behind their lane gates, saw the edge up to 60.5 ps after bank 6's registers
at SS, against the check's 50 ps. ``flow/top/partition_clock.tcl`` takes the
top registers at each partition's pins as the clock arrival check selects
them and sets each against the partition's mean: the clock pin's arrival
plus the mean insertion of the partition's registers, which the partition's
view session writes beside its timing view (289.4 ps at SS for
``bank-route-10``). A partition whose boundary registers come more than
50 ps after its mean gets a buffer in front of its clock pin, the strongest
of ``BUFx12f`` to ``BUFx2`` that brings them within 50 ps while none comes
more than 40 ps early, the paths that the partition launches read no worse
than -10 ps of setup at SS and the paths into it keep 15 ps of hold at FF.
The setup repair that follows sizes the launched paths to its own margin,
and the stage reads them short of the final layout. With no room below
zero, ``closure-4`` left banks 1 and 2 at +50.3 and +59.6 ps in the clock
arrival check; with -10 ps the same database (``trm-route-31``) gave
+42.6 ps at most and sign-off's setup +15.3 ps. On ``trm-route-25``'s
timing-ECO database the estimate read 6 to 11 ps later than flat timing of
the final layout (71.2 against 60.5 ps at bank 6), 5 ps of it on the top's
wires before the final stage and 6 ps in the partition's mean insertion, so
the limit of 50 ps keeps that in hand.

Clocking partitions later moves the mean arrival over both levels later.
The SDC counts the port budgets from the late arrival at the register
nearest the mean, which the layout tool takes over the top's own registers
(the partitions are macros there) and flat timing over both levels. So the
same stage estimates that reference across both levels, with each
partition's registers at its clock pin plus their mean insertion and their
mean half gap between early and late, and asks the input-port paths for
25 ps of setup in flat timing, by that estimate, before it gives their
registers' leaves a later clock.

Power grid
----------

The supply enters on M9 straps that run the whole length of the die and are
the top's supply pins. M8 rows cross them and drop onto the partitions' M5
straps, and onto the M5 straps of the top's own rows, through via stacks
(``flow/top/power_grid.tcl``). The rows over the partitions are placed from
the placed partition instances, and the M9 straps from the x positions of
the partition straps, so every partition sees the same grid.

Current and budget
~~~~~~~~~~~~~~~~~~

The top's share of the static drop is 1.9% of 0.7 V, 13.3 mV at the typical
corner, and the grid aims at 1.5% (10.5 mV) on each net to leave room for the
routed top.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current at 0.7 V
   * - one partition (its own run)
     - 24.28 mW
     - 34.7 mA, 2.04 mA on each of its 17 straps a net
   * - one record-table SRAM
     - 1 mW
     - 1.4 mA
   * - the top's own cells
     - about 39 mW
     - 56 mA, mostly in the south end and the mid station

A partition's LEF supply pins are full-height M5 straps, 0.12 um wide, a
VDD and a VSS strap 0.192 um apart every 5.4 um. The sign-off solver puts
a partition's current on the nodes of these pin shapes. Each strap draws
0.7 to 1.2 mA at mid-height and the rest at its two ends.
The M5 strap has 3.86 ohm/um, so the distance from mid-height to the nearest
via stack of the same net sets the drop. In ``trm-route-7`` the M8 straps
stood every 21.6 um from the die's south edge, out of step with the 190.08 um
pair pitch, and that distance ranged from 1.2 to 10.5 um: 25.5 mV (3.65%) on
VDD and 22.7 mV (3.25%) on VSS.

Path and resistance
~~~~~~~~~~~~~~~~~~~

The M9 straps are the sources. From a partition strap's mid-height node the
current flows as follows (resistances of the sign-off solver):

.. list-table::
   :header-rows: 1

   * - segment
     - size
     - resistance (ohm)
   * - M5 strap, mid-height to the first cut row
     - 0.5 um of 0.12 um
     - 1.93
   * - V5
     - 8 cuts
     - 1.48
   * - V6
     - 8 cuts
     - 1.03
   * - V7
     - 8 cuts
     - 1.03
   * - M8, stack to the edge of the M9 strap
     - 0.45 to 0.65 um of 0.608 um
     - 0.30 to 0.43
   * - V8
     - 5 x 14 cuts
     - 0.09
   * - total
     -
     - about 6.0

At 0.7 to 1.0 mA that is 4.1 to 6.0 mV. The cuts set most of it, so the stack
uses every cut row that the M6 width rule leaves.

Straps
~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - place
     - reason
   * - M1, M2
     - 0.018
     - rails on the top's rows
     - the cells' supply pins
   * - M5
     - 0.12
     - a VDD and a VSS strap every 2.16 um from x = 0.54, over the top's rows,
       the spine, the channels and the SRAMs
     - joins the rails to the M8 rows
   * - M8
     - 0.608
     - rows of a VDD strap and a VSS strap 1.0 um above it, centred on a row
       line (below)
     - 8 cut rows at 0.078 um fit, with M6 and M7 pads 0.600 um tall. The deck
       allows M6 0.64 um at most, and long M8 edges need 1.0 um between them
   * - M9
     - 1.6
     - a strap of each net every 5.4 um, VDD 1.35 um west and VSS 1.35 um
       east of x = 2.511 + 5.4k
     - all four families of partition straps (VDD and VSS, east and west
       copies) lie within 0.105 um of 2.511 + 5.4k, so each stack is 0.45 to
       0.65 um of M8 from its net's M9 strap. The gap between M9 straps is 1.1 um

The row lines are these:

.. list-table::
   :header-rows: 1

   * - region
     - row lines
     - why
   * - each partition
     - its mid-height, 1.108 um inside each end, and three lines evenly between
       each end and the middle (22.40 um apart), repeated every pair pitch
     - the VDD and VSS stacks stand 0.5 um either side of the mid-height node.
       At each end one net's strap lies flush with the partition edge, over the
       end node, and the other's 1.6 um inside
   * - each channel
     - the channel's centre
     - the channel rows and their M5 straps
   * - south end
     - 7 lines at most 10.8 um apart, one of them 0.2 um below the SRAMs' halo
       and the top one 0.1 um below the SRAMs' tops
     - no row crosses the end of an M5 strap there. A row that does gets a
       shorter stack whose V6 and V7 row counts differ, and the end V7 cut then
       lacks its M7 enclosure

The sign-off solver sees only the lumped nodes, but in the partition the
current enters evenly along the straps, 2.04 mA over 181.44 um or
11.2 uA/um. Midway between stacks 22.40 um apart a strap then drops
11.2 uA/um x 3.86 ohm/um x (22.40 um)^2 / 8, about 2.7 mV, and with half as
many rows it would drop 10.9 mV. That sets the row pitch over the partitions.

Via stacks
~~~~~~~~~~

Each partition strap gets 9 stacks of its net, one on each row of that net.
The two short VSS pin stubs at the partition's ends get one stack each.

.. list-table::
   :header-rows: 1

   * - via
     - array
     - pads
     - rules kept
   * - V5 (M5 to M6)
     - 1 x 8, pitch 0.078 um
     - M6 0.046 to 0.074 x 0.600 um
     - M6.W.2 (at most 0.64 um), M6.W.3 (not an even multiple of 32 nm),
       V5.S.1-2-3
   * - V6 (M6 to M7)
     - 1 x 8, pitch 0.078 um
     - M7 0.032 x 0.600 um, on an M7 track
     - V6.S.1-2-3, V6.M6.EN.1, V6.M7.AUX.2
   * - V7 (M7 to M8)
     - 1 x 8, pitch 0.078 um
     - the same M7 pad
     - V7.M7.EN.1 (V6 and V7 have the same rows, so the pad ends 11 nm past
       the end cuts), V7.S.1-2-3
   * - V8 (M8 to M9)
     - 5 x 14, pitch 0.114 um
     - the straps
     - V8.S.1-2, V8.M8.EN.1, V8.M9.EN.2

The M7 pads are snapped to the M7 tracks (``-ongrid M7``), so that each
stack column takes one M7 track rather than two.

Tracks taken over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted on the floorplan over pair 1, a track being lost where a minimum
wire on it would come closer to a pad than the spacing:

.. list-table::
   :header-rows: 1

   * - layer
     - this grid
     - ``trm-route-7``'s grid
     - tracks there
   * - M7 over both partitions
     - 70 (2.5%)
     - 132
     - 2,791
   * - M7 over the spine
     - 8
     - 16
     - 156
   * - M6 over the pair's height
     - 189 (6.7%)
     - 433
     - 2,835

The M6 tracks are lost in 19 bands of 10 or 11 tracks, 22.4 um apart, so an
M6 hop to a partition pin that falls in a band moves up to 0.35 um.

Estimated drop
~~~~~~~~~~~~~~

These figures are the estimate of the floorplan experiment ``trm-grid-1``:
the floorplan of the ``trm-route-7`` netlist with the top's cells at their
``trm-route-7`` places, solved by OpenROAD's ``analyze_power_grid`` with
sign-off's layer resistances and M9 sources, 24.28 mW in each partition,
1 mW in each SRAM and 39 mW spread over the top's cells by area. The same
set-up on the old grid gave ``trm-route-7``'s sign-off figures (3.65% and
3.24%). Routed in ``trm-route-10``, the grid reads 0.67% on VDD and 0.62%
on VSS at sign-off, and the deck finds no judged marker in its stacks on the
detailed-routed layout (``runs/top_route_10.rst``).

.. list-table::
   :header-rows: 1

   * - node
     - VDD (mV)
     - VSS (mV)
   * - even banks (east), each
     - 4.30
     - 4.23
   * - odd banks (west), each
     - 4.36
     - 4.33
   * - worst top cell (mid station, spine)
     - 4.32
     - 4.17
   * - worst cell in the south end
     - 1.80
     - 1.49
   * - SRAMs
     - 0.72
     - 0.76
   * - worst, against 13.3 mV
     - 4.36 (0.62%)
     - 4.33 (0.62%)

The kit's rule deck, run flat on the M4 to M9 layers of the floorplan
streamed with the partition's GDS, finds no M6.W.2, V7.M7.EN.1 or V5, V6 and
V7 spacing or enclosure marker (the old grid's floorplan had 3,783 M6.W.2).
It leaves 35,880 V5.M6.AUX.2 and 35,880 V7.M8.AUX.2 markers (74,140 and
77,923 before), classes that stock blocks have too.

Routing layers
--------------

Top signals route on M2 to M7. Only M7 runs north-south over the
partitions, whose obstructions cover M1 to M5, and M6 takes the short hops
from an M7 track back to a partition pin at the spine. M8 and M9 carry power
alone. Placement estimates price wires on M6 for east-west runs and M7 for
north-south runs, which suits the long spine buses and flatters the short
wires in the south end.

The 10 um of the spine hold only 277 M3 and 208 M5 tracks, which the pin
connections need. Every signal net that reaches above the south end and runs
at least 50 um north is therefore held to M6 and M7 for the router and for
repair, clocks and ``scan_en`` aside (6,230 nets in ``trm-place-16``). The
connections into the pins may still use the lower layers. The setting goes
through the layout hook, and the global route stage sets it again on the
repaired netlist. Routed without it, the placement of ``trm-place-12`` used
M3 and M5 in the spine much as with it, but read -123.0 ps against
-93.0 ps.

The global route of ``trm-place-16`` left no gcell edge over its capacity.
The table gives the tracks in use over the height of pair 1, averaged from
the route guides, against the tracks that cross it.

.. list-table::
   :header-rows: 1

   * - layer
     - spine at pair 1
     - partitions and spine at pair 1
     - channel between pairs 1 and 2
   * - M3
     - 188 of 277
     - 188 of 5,240
     - 265 of 5,240
   * - M5
     - 132 of 208
     - 132 of 3,930
     - 326 of 3,930
   * - M7
     - 160 of 156
     - 1,944 of 2,947
     - 2,487 of 2,947

M7 above the spine itself is full, so the buses spread over the partitions,
and the channel between pairs 1 and 2, with its 1,647 repeaters, is the
busiest place on M7.

The detailed router could not use the spine that way. Routed as above, it
stopped after its first pass with 290,613 markers, 214,464 of them over the
spine and most of them M7 shorts between spine buses (run ``trm-route-1``).
The global route stage (``flow/top/route_global.tcl``) therefore holds back
90% of M7 inside the spine above the south end, 60% of M3 and M5 there
outside the station regions of release 1.1, and
15% of M2 to M5 and 30% of M6 and M7 everywhere. The buses then turn over a
partition on M6 and run north on their own M7 tracks. Keep-out bands of
0.1 um on M4 and M5 run along the partitions' north and south edges, where
channel wires otherwise came too close to the partitions' obstructions
(144 spacing markers in ``trm-route-4``). In ``trm-route-5`` the detailed
router closed to no marker in 1,528 s.

The spine buffers were placed for segments of about 28 fF, and the M6 hops
make some of them drive up to 114 fF. The launch and channel buffers may
therefore be sized at global route, while their nets stay as placed, and a
timing ECO on the extracted wires follows detailed routing. That took the
sign-off's setup from -231.1 ps (``trm-route-4``) to -2.6 ps
(``trm-route-5``). A last stage sizes the few cells on the paths still
within 10 ps and puts a delay cell on each short hold path at a pin with
setup slack to spare, and ``trm-route-7`` met setup and hold at sign-off.

The hops still cost slew. The kit's M6 and M7 carry about 15 ohm/um, and a
spine segment keeps its slew under the partitions' 262 ps pin limit only
below about 200 um of routed wire. With buffers once a pair pitch and an M6
hop of 30 to 90 um at every load at the spine, 3,312 spine nets ran longer
in ``trm-route-5``, and their loads were the sign-off's 5,615 slew misses
(``runs/top_route_5.rst`` gives the figures). The south band took the
segments between the south end and pair 1 down to a pair pitch, which left
3,662 misses after detailed routing in ``trm-route-11``
(``runs/top_spine_band.rst``). The floorplan offers no buffer site between
channels along the buses, so the rest stays open.

.. figure:: images/top_routed.png
   :width: 30%

   M6 (blue) and M7 (pink) of the final top of run ``trm-route-21``
   (the layout of ``release-1.1b``), after the timing ECO, the
   last-violation stage and fill. The buses' M7 covers the partitions from
   the south end to pair 3 and narrows over pair 4. The last slew misses of
   release 1.1's arrangement were closed in the last-violation stage
   (``runs/top_route_20.rst``).

Scan
----

After the floorplan every ``DFFHQN`` flop of the top becomes the ``SDFH``
scan flop of the same drive and threshold voltage, with ``SE`` on
``scan_en``. In functional mode the constraints cut ``scan_out``, because no
chain shifts there, and time ``scan_in`` as an input of ``clk`` with ten
periods for setup and the usual hold check, so that the flow repairs hold at
the first flop of every chain (``trm-route-4``, which cut ``scan_in`` for
hold, missed it by 112 ps in the shift mode). The reset synchronizer stays out. After a first global
placement the top's flops are cut into chains 16 to 19, in bands of 10 um
from south to north that turn at each end, each chain about a quarter of the
flops. Chains 0 to 15 run through the partitions, chain ``2b + k`` through
scan input and output ``k`` of bank ``b``. The kit's scan flop has only
``QN``, so a chain inverts at every flop.

Floorplan check
---------------

``scripts/check_top_floorplan.py`` holds a placed top (or, with
``--no-chains``, a floorplan) to this section:

* every signal pin on the south edge, on M5 or M7, and inside the die;
* banks 0 to 7 present, even banks east and odd banks west, pair 1 at R0
  and MY, pairs 2 to 4 at MX and R180, the two partitions of a pair at the
  same height, the spine centred alike for every pair;
* every signal pin of every partition on a top track of its layer, read
  from the DEF's tracks and the partition's abstract, so a flipped pair
  left on the 2.16 um grid fails (851 pins of bank 2 24 nm off a track, in
  the check's own trial on a copy of the ``trm-place-24`` floorplan);
* the spine over 0 and at most 10 um, each channel at most 10 um;
* the top's cells at most 70% of the area beside the macros, and the south
  end at most 70% full;
* signal routing up to M7 in the flow's settings and in any routed wire, the
  supply mesh on M8 and M9 with supply pins on those layers;
* every chain from its ``scan_in`` to its own ``scan_out``, through buffers
  and inverters, with chains 0 to 15 through their own partition only, every
  scan flop in exactly one chain, the top chains within 10% of each other,
  and every ``SE`` on ``scan_en`` without inversion.
