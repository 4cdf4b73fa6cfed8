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

   The placed top of run ``trm-place-6``. The partitions are the filled
   blocks, the grey boxes are the mid station region, and the three SRAMs
   stand at the south-east corner. The top's own cells are too small to show
   at this scale.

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
     - 8.640
     - pair pitch less the partition height
   * - south end
     - 71.280
     - see below, rounded up to 2.16
   * - die and core
     - 188.622 x 822.960
     - two partitions and the spine, by the south end and four pairs

Partitions stand on a grid of 2.16 um, where the standard-cell rows (0.27 um)
and the M4 tracks (0.048 um) of the partition pins line up again, so that a
partition pin at the same place in its own view lands on a top track in every
copy. The channel limit and the spine limit (10 um each) are the
specification's. The strip is about 4.4 times as long as it is wide.

South end
---------

The south end holds the port fronts, read dispatch, credits, the south
stations, the control unit with the record table, the response merge and the
reset synchronizer and tree. Its height is the larger of two figures:

* the SRAM height (42 um) plus twelve rows, so that rows above the SRAMs can
  take the hold buffers of their inputs;
* the area of the top's cells in the synthesized netlist, counting every flop
  as the scan flop that replaces it, times 1.2 for what placement repair adds,
  over a target density of 0.6, plus the SRAM area, divided by the die width.

For run ``trm-place-6`` the netlist holds 5,994 um2 of cells with scan flops,
which asks for 69.1 um, so the south end is 71.28 um high. The factor of 1.2
was measured on the stand-in partition (run ``trm-stub-7``). With the
partition's real views placement repair has added far more (see the run
records), and the south end ends up 76.4% full against the 70% that the
floorplan check allows. That check fails until the repair is understood.

The three record-table SRAMs (8.36 x 42 um) stand at the east end of the
south end, flush with its south edge and the east edge, 15 um apart. Their
pins are all on their west edge (M4), so all three are placed R0 and face
west into rows of cells. The gaps are wider than the 14 um under which a row
beside a macro gets no tap cell.

Spine, channels and stations
----------------------------

The spine and the channels are kept for repeaters. Soft placement blockages
cover them, so the placer leaves them empty while repair can still put
buffers there. Two places are open to cells:

* the south end;
* the mid station region, made of the whole channel between pairs 2 and 3
  and the spine from the middle of pair 2 to the middle of pair 3.

The mid station region is a fence. Its group holds every register of
``u_mid_request_station`` and ``u_mid_return_station``, found by name, and
every gate of the synthesized netlist whose loads all lie in that group,
found by connectivity. Buffers that repair adds can inherit the group of a
station driver while they serve the south end, so after each repair step
the flow takes out of the group every cell that is not a station register
and drives anything outside the group, and moves it to the centre of its
pins before legalization. The south stations need no fence: with the spine
and the channels closed, the south end is the only room near their ports.

The mid station sits 2 x 190.08 um above the south end, so the wire between
the south and mid request stations, and between the mid return station and
the response merge, is about 380 um plus the run along the south end. That
is within the 450 um that the read pipeline allows for one stage.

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
94.311 um in run ``trm-place-6``).

Clock entry
-----------

The clock enters at the south edge below the spine. Its trunk will run north
in the spine on M5, and the placement estimates price clock wires on M5. The
partitions' clock pins stand at the same place in every copy, since the
copies differ only by mirroring about their vertical axis, which keeps pin
heights. Ideal clocks are used up to placement. The partition's timing model
states its own insertion delay (the mean of its shortest and longest clock
path is about 250 ps at the slow corner), and the timer takes the partition's
flops as clocked at the ideal edge, so the tree must later reach the
partition clock pins that much ahead of the top's own flops.

Power grid
----------

The top's supply mesh is on M8 and M9 and drops onto the partitions' M5
straps by via stacks. The top's own rows get M1 and M2 rails and M5 straps,
which the grid keeps off the partitions.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the top's rows
     - 0.018
     - 0.54
   * - M5
     - straps over the top's rows and the record-table SRAMs
     - 0.12
     - 2.16
   * - M8
     - mesh, east to west
     - 1.6
     - 21.6
   * - M9
     - mesh, north to south, and the supply pins
     - 1.6
     - 21.6

Vias between M5 and M8 and between M8 and M9 are spread to the cut pitches
that the kit's rules ask for (0.078 and 0.114 um). Static drop has not been
analysed yet. The top's share of the drop is the specification's 1.9%.

Routing layers
--------------

Top signals route on M2 to M7. Only M7 runs north-south over the
partitions, whose obstructions cover M1 to M5, and M6 takes the short hops
from an M7 track back to a partition pin at the spine. M8 and M9 carry power
alone. Placement estimates price wires on M6 for east-west runs and M7 for
north-south runs, which suits the long spine buses and flatters the short
wires in the south end.

Scan
----

After the floorplan every ``DFFHQN`` flop of the top becomes the ``SDFH``
scan flop of the same drive and threshold voltage, with ``SE`` on
``scan_en``. The reset synchronizer stays out. After a first global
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
* banks 0 to 7 present, even banks east at R0, odd banks west at MY, the two
  partitions of a pair at the same height, the spine centred alike for every
  pair;
* the spine over 0 and at most 10 um, each channel at most 10 um;
* the top's cells at most 70% of the area beside the macros, and the south
  end at most 70% full;
* signal routing up to M7 in the flow's settings and in any routed wire, the
  supply mesh on M8 and M9 with supply pins on those layers;
* every chain from its ``scan_in`` to its own ``scan_out``, through buffers
  and inverters, with chains 0 to 15 through their own partition only, every
  scan flop in exactly one chain, the top chains within 10% of each other,
  and every ``SE`` on ``scan_en`` without inversion.
