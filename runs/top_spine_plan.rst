Spine wire plan, power grid and clock tree, judged at global route
==================================================================

After ``trm-route-7`` the top's open items were the slew on the spine
buses, the static drop and the supply-stack DRC, and the clock-pin slew with
the clock-arrival bound. Each got a new design (``doc/top_floorplan.rst``,
sections Spine repeaters, Power grid and Clock tree). This record gives the
runs that judged them at global route, and the first detailed route of them
together, which did not close.

Spine buses
-----------

In ``trm-route-7`` the slew misses sat on segments of 250 to 450 um of
routed wire, mostly M6. Reading the routed nets against the sign-off's slew
report showed three causes:

* repeaters of one bus stood in different columns in successive channels,
  because each channel sorted its repeaters on its own. Segments between
  channel repeaters with no column change were 190 um and never missed; with
  a change their M6 ran up to 150 um;
* launch buffers beside a south-end driver and loads in the south end added
  40 to 170 um of M6 to the first and last segment. ``spine_repeater543``
  (channel 1) drove one cell in the south end over 292 um of M7 and 160 um
  of M6, 0.82 ns at SS;
* the buses with loads at the spine had no claim on the tracks near it, and
  no segment could be shorter than a pair pitch.

The new plan (``flow/top/spine_repeaters.tcl``) gives each bus a track
column, inner columns for buses with spine loads, every buffer under its
track, a landing under the track at the south end's top edge, and spine
repeaters where a segment with its hops would exceed the planned length.
The runs start from the floorplan of ``trm-route-5`` (old power grid) with
the partition views of ``bank-route-7``, on 8 threads, and stop after the
global-route stage with its repair. The slew counts are pins over their
limit at SS on the global routes, by place.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spine buffers (in the spine)
     - setup placed (ps)
     - setup / TNS / hold at global route (ps)
     - slew misses: partition pins, spine, channels, south end
   * - ``trm-route-5``
     - repeaters once a channel
     - 
     - +134.0
     - -80.1 / -2,298.9 / +9.0
     - 5,359: 2,139, 457, 1,016, 1,747
   * - ``trm-place-17``
     - track columns, segments of 200 um planned
     - 7,221 (379)
     - +113.1
     - -78.7 / -4,350.3 / +6.0
     - 4,964: 1,284, 869, 1,035, 1,776
   * - ``trm-place-18``
     - 170 um, the hop to a spine repeater counted, south-edge stops
     - 8,750 (689)
     - +54.5
     - -168.8 / -20,650.0 / -12.9
     - 3,757: 906, 914, 676, 1,261
   * - ``trm-place-19``
     - south-edge buffers' nets left to repair
     - 7,531 (689)
     - +106.9
     - -224.7 / -12,869.7 / +2.4
     - 2,531: 960, 824, 650, 97
   * - ``trm-place-20``
     - spine repeaters along a long run, each where its budget ends, for
       tracks within 40 um of the spine, the mid station included
     - 10,458 (3,616)
     - +132.6
     - -74.5 / -8,817.3 / +7.0
     - 1,533: 1,088, 313, 55, 77

``trm-place-17`` ran the tree stage of an intermediate version of the new
tree script, and ``trm-place-18`` to ``-20`` the committed one, which costs
setup by itself (below). The worst remaining misses are partition pins at
up to 0.79 ns, on buses whose tracks lie more than 40 um from the spine, so
they get no spine repeater, and on segments through the channel between
pairs 2 and 3, where the mid station's logic keeps the spine crowded.

.. figure:: ../doc/images/top_placed_spine_plan.png
   :width: 30%

   The placed top of ``trm-place-20``: the repeaters of each channel stand
   under their buses' columns, and the spine holds the pin buffers and the
   3,616 spine repeaters.

``trm-place-20`` leaves the global route fuller than ``trm-route-5`` did:
82,292 tracks short on 69,776 gcell edges against 66,112 on 41,453, with M7
at 69% of its tracks. ``trm-route-5`` routed clean from its figure; the
detailed route of the same plan in ``trm-route-8`` (below) did not.

Power grid
----------

The floorplan experiment ``trm-grid-1`` read the new grid
(``flow/top/power_grid.tcl``) with the solver and resistances that sign-off
uses, each partition at 24.28 mW, each SRAM at 1 mW and 39 mW spread over
the top's cells at their ``trm-route-7`` places. On the old grid the same
set-up read 3.65% and 3.24%, as sign-off did.

.. list-table::
   :header-rows: 1

   * - figure
     - old grid (``trm-route-7``)
     - new grid (``trm-grid-1``, estimate)
   * - worst drop VDD / VSS
     - 25.5 / 22.7 mV (3.65% / 3.25%)
     - 4.36 / 4.33 mV (0.62% / 0.62%)
   * - M6.W.2 markers, the kit's deck on the floorplan's GDS
     - 3,783
     - 0
   * - V5 to V7 spacing and enclosure markers
     - 0 (190 V7.M7.EN.1 after routing)
     - 0
   * - M7 tracks over pair 1 taken by the grid
     - 132
     - 70

Sign-off's solver puts each partition's current at the middle and the ends
of its M5 straps, and in ``trm-route-7`` those nodes lay up to 10.5 um of
0.12 um M5 (about 40 ohm) from the nearest stack. The new M8 rows stand at
every partition's middle and ends and between them, placed from the
partitions, so every node is 0.5 um from a stack of its net. The V7
enclosure misses of ``trm-route-7`` appeared only after routing, so only a
routed run can show them gone.

Clock tree
----------

The tree script (``flow/top/cts.tcl``) was tried on the placement of
``trm-route-5`` as ``trm-cts-8`` to ``trm-cts-10``, measured on the global
routes (doc/top_floorplan.rst, Clock tree, has the table). In
``trm-cts-10``, the committed version, the worst register clock pin reads
48.2 ps at SS and 33.9 ps at TT (67.1 and 49.3 before), and the south return
station registers arrive 1.5 to 21.9 ps after their partitions' mean against
39.7 to 67.0 ps before and the 50 ps bound. Setup at global route fell from
-80.1 to -127.0 ps, on paths captured at the return station, whose capture
edge the balance moved earlier. Clock-gate and buffer inputs still reach 76
and 96 ps at TT on the global routes. Global routes underestimate leaf slew
(38 ps against 75 ps routed on one net), so the margin is not yet shown on
routed wire.

Routed with the committed flow
------------------------------

``trm-route-8`` ran the committed flow from synthesis to GDS on 8 threads,
the new grid, tree and wire plan together (805 s). It reached +114.6 ps at
placement and -189.1 / -13,685.9 / +12.0 ps at global route, with 1,778
slew misses on the global routes. Detailed routing did not close: the
router stopped after its first pass with 416,616 markers and reported that
81,005 nets met in more places than its rounds could part::

    Violations left: 72357 Short on M6, 49949 Short on M7, 29114 Cut Spacing on V6,
    28811 Short on M2, 20966 Lef58EolKeepOut on M4, 20880 Lef58EolKeepOut on M2, ...

By place, 259,383 markers lie in the south end, 87,338 over the partitions,
44,413 in the spine and 25,471 in the channels. The plan puts the launch
buffer of every north-going bus and the landing of every south-going one
under its track at the south end's top edge, so about 3,500 buffers stand
in the top rows of the south end, and every driver and load of the south
end reaches them there. ``trm-route-5`` spread its launches beside their
drivers and routed clean. The launch and landing sites are the next change:
spread over the south end's height, under the track or beside the driver.
The later stages ran on regardless, since the detailed-route stage does not
stop on markers, and their results mean nothing.

``trm-route-9`` put each launch under its track at its driver's height and
each south landing at its nearest load, so that they spread over the south
end. Setup at global route was -140.9 ps (TNS -3,227 ps) with 3,220 slew
misses, and the detailed route still stopped, at 113,192 markers: 21,958
M6 shorts, 20,409 V6 cut spacings and 10,749 M7 shorts lead, around the
3,661 spine repeaters, each of which takes two M6 hops and their V6 cuts
beside the grid's stacks. ``trm-route-10`` ran the same flow with the
channel repeaters of ``trm-route-5`` in place of the plan: -31.2 ps setup,
-0.3 ps hold and TNS -267 ps at global route (4,545 slew misses), and its
detailed route closed with no marker in 1,394 s. The flow
keeps the channel repeaters, and the plan waits for repeater sites whose M6
hops the tracks can carry, for example fewer spine repeaters placed only on
the buses that miss, or buffers in the channels on short spurs.

The partition was rebuilt during ``trm-route-8``, because its stage stamps now
hold the thread count, and it came out different from ``bank-route-7``:
the run's make call named ``BANK_VIEWS`` on its command line for the top,
make passed it on to the partition's flow, and the partition's constraints
then left out ``set_driving_cell`` as they do for its timing views. The
build was put back from a clean build of the same commit, whose final DEF
and GDS equal those of ``bank-route-7``. ``make signoff`` names no such
variable.

Not run
-------

No ECO that counts, sign-off or flat timing ran on any of these. The slew,
drop and clock figures above are estimates on global routes or on the
floorplan.
