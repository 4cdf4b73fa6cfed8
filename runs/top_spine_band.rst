South band for the spine repeaters, and columns by partition pins
=================================================================

After ``trm-route-10`` the top's open items were the slew on the spine
buses (5,271 pins over at SS) and setup at SS (-5.6 ps on two write-data
endpoints, through the same wires). The first attempt at the slew, the
wire plan of ``runs/top_spine_plan.rst``, did not route. This record gives
the second and third attempts, both judged at global route against
``trm-route-10`` on the same synthesized netlist, partition views
(``bank-route-7``) and thread count (8), and the routed run of the second.

Where the misses were
---------------------

The routed nets of ``trm-route-10`` were read from its final DEF against
the sign-off's slew report (``timing/func/SS/max_slew.rpt``): 5,270 pins
on 2,475 nets, every one a spine bus segment of 220 to 516 um of routed
wire, 34% of it M6. By where the segment's driver and loads
stand:

.. list-table::
   :header-rows: 1

   * - segment
     - nets over
     - routed length, min / median / max (um)
   * - channel-1 repeater to loads in the south end
     - 734
     - 230 / 316 / 506
   * - launch in the south end to pair 1 and channel 1
     - 725
     - 241 / 333 / 440
   * - channel-2 repeater to pair 3 and channel 3
     - 448
     - 235 / 321 / 456
   * - launch at a pair-1 partition pin to the south end
     - 174
     - 222 / 312 / 516
   * - channel-1 repeater to pair 2 and channel 2
     - 201
     - 221 / 270 / 331
   * - others
     - 193
     -

``spine_bus5158``, the worst (1.06 ns against 0.275 ns), runs from a launch
at y = 17 um in the south end past both partitions of pair 1 to the
channel-1 repeater: 236 um of M7 and 93 um of M6, although its driver,
loads and repeater all stand within 9 um of the spine, since the M7 tracks
beside the spine are taken. Two thirds of the misses cross between the
south end and channel 1, a run of the south end's 69 um plus a partition
height with no repeater site between.

Attempts at global route
------------------------

Attempt 2 (``trm-place-21``, build folder ``top11``) keeps the top 8.64 um
of the south end as a band for repeaters, like a channel
(doc/top_floorplan.rst, South band). Attempt 3 (``trm-place-22``, build
folder ``top13``) adds to it an order of the columns in every channel and
the band: repeaters whose segment has partition pins take the columns
nearest the spine, on the side of the bus's ends, so that their M6 hops
stay short, and buses that only pass a pair take the outer columns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-route-10``
     - ``trm-place-21`` (band)
     - ``trm-place-22`` (band, columns by pins)
   * - spine buffers (band)
     - 6,842 + 589 landings
     - 8,606 (1,859) + 573 landings
     - 8,606 (1,859) + 573 landings
   * - placed setup at SS
     - +152.5 ps
     - +119.6 ps
     - +105.4 ps
   * - south end full (floorplan check, 70% allowed)
     - 50.6%
     - 53.4%
     - not run
   * - global route: setup / TNS / hold
     - -31.2 / -267.1 / -0.3 ps
     - -3.8 / -4.0 / +11.8 ps
     - -18.3 / -92.2 / -3.4 ps
   * - global route congestion total (M7)
     - 85,441 (55,619)
     - 66,432 (40,330)
     - 64,662 (38,491)
   * - slew misses on the global routes (pins / nets)
     - 4,545 / 2,228
     - 3,007 / 1,577
     - 3,469 / 1,667

With the band, the nets over whose driver stands in the south end fell
from 681 to 299 and those driven from channel 1 from 851 to 476 (global
routes of ``trm-route-10`` and ``trm-place-21``, by the same reading). What remains is led by the
pair-1 return lanes (174 nets: their pins stand at the top of pair 1, 160
to 175 um above the band, and the global routes take them far off the
spine, whose tracks are full), the channel-2 repeaters into pair 3 (380)
and the launches from the south end that still miss (290).

Columns by partition pins cut the channel-1 misses into the south end
further (268 to 190 nets) but the launches from the south end rose from
290 to 463 and the channel-2 segments from 124 to 217: a bus whose segment
had pins on one side of a channel and none on the other changed column
there, and the column change costs an M6 jog. Attempt 3 was not routed.

A further variant on the band, ``trm-place-23`` (build folder ``top14``),
moved the launch of every partition output whose loads all lie south, from
a pin within 45 um below a channel, up into that channel, to take the
pair-1 return lanes off the full spine beside their pins. It raised 970
launches. The pair-1 return lanes over the limit fell from 174 nets to 20,
but the raised launches crowded the channels beside the spine: 3,955 slew
misses, setup -98.0 ps (TNS -9,702.5 ps) and a congestion total of
100,333 on the global routes. It was not routed and is not kept.

Attempt 2 routed
----------------

``trm-route-11`` ran attempt 2 from its floorplan to GDS (build folder
``top11``, the flow of commit ``bb8abf8``) in 3,049 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - ``trm-route-10``
     - ``trm-route-11``
   * - router markers after detailed routing
     - 0 (1,394 s)
     - 0 (1,408 s)
   * - sign-off on the detailed-routed layout (slack and electrical
       only), setup / hold
     - -14.3 / -4.5 ps
     - +11.6 / +12.2 ps
   * - slew misses at SS on the detailed-routed layout
     - 5,271 (final layout)
     - 3,662, worst ``u_bank2/read0_valid`` 0.88 ns against 0.320 ns
   * - after the timing ECO, the flow's extraction, setup / hold
     - +6.3 / +3.6 ps
     - +9.5 / +12.7 ps
   * - after the last-violation stage, the flow's extraction
     - +8.3 / +9.0 ps
     - +10.2 / +12.7 ps

The sign-off figures on the detailed-routed layout come from
``signoff run signoff/trm.toml --only slack,electrical`` on a copy of
that layout. The final layout's whole sign-off is the release run
(``runs/release_1_0.rst``), which rebuilt the same layout from a clean
checkout: its placement and global routes came out byte for byte equal to
``trm-route-11``'s.

Setup margin of the last-violation stage
----------------------------------------

Before the band, ``trm-fix-1`` ran the last-violation stage of
``trm-route-10`` again with a setup margin of 20 ps in place of 10, to
reach the two endpoints that the flow read at +8 ps and sign-off at
-5.6 ps. It resized 41 cells, read -4.1 ps itself, and sign-off read
-13.8 ps on 4 endpoints. The margin stays at 10 ps; the band removed the
cause.
