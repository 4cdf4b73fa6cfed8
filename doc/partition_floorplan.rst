Bank partition floorplan
========================

The bank partition (``trm_bank``) is one 16-byte bank of the ring with its
four 256x128 SRAMs. It is placed eight times along the spine, so its outline,
pin order and power grid are fixed once and shared by every copy. Every
signal pin lies on the spine edge, which is the west edge in R0. The west
partition of each pair is mirrored (MY) at the top, so both partitions of a
pair face the spine with the same pin order from south to north.

.. image:: images/bank_placed.png
   :width: 40%

The picture shows the placed partition (run ``bank-place-3`` in runs/), with
the supply wiring left out.

Outline
-------

The outline follows from the first synthesis at ``RECORDS_PER_BANK`` = 80
(run ``bank-place-1``) and the utilization target of 52%, measured as cell,
tap and macro area over the core. The core is the whole die.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four SRAMs, 16.72 x 84 um each
     - 5,618
   * - standard cells after the scan swap
     - 2,700
   * - taps and end caps (2,990)
     - 87
   * - sum
     - 8,405

At 52% this needs a core of 16,160 um2. The height is set by the two SRAMs
of a column (168 um) and a gap of about 7 um above and below, which gives
672 rows of 0.27 um (181.44 um). The width is then 89.1 um. We take 1,654
sites (89.316 um), which gives a corridor of 25.2 um with the inner column
at 30.672 um, a multiple of 0.432 um, the grid that sites and M5 tracks
share. The placed partition measures 53.4% (run ``bank-place-3``), because
placement adds the scan enable tree and repair buffers.

Columns
-------

From the spine edge eastwards the partition holds the following bands.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - contents
   * - spine-side logic
     - 0 to 30.672
     - request intake and write queues, write select, slot arbiters,
       reference counts, partition output registers
   * - inner SRAM column (MY)
     - 30.672 to 47.392
     - SRAMs 0 and 1, pins on their east edge
   * - corridor
     - 47.392 to 72.596
     - write register, read data register, SRAM address and enable select,
       read data select, hold buffers
   * - outer SRAM column (R0)
     - 72.596 to 89.316
     - SRAMs 2 and 3, pins on their west edge

Both columns start at y = 6.48 um. The two SRAMs of a column stand 0.48 um
apart (ten M4 tracks), because abutted, the upper SRAM's lowest read data
pin lies 48 nm from the lower one's M4 obstruction and cannot be routed
without a spacing violation (run ``bank-route-1``). The lower 0.36 um of
that gap is blocked on M2 to M4, so that it is no channel. The gaps beside
the inner column are then 6.48 um below and above. Because the SRAMs block M1 to M4, wires
between the corridor and the spine side must pass through these gaps. We
place the port select on the spine side, so only the selected write (138
wires), the read address and enables, and the read data with its port and
tag (136 wires) cross them. The SRAM positions lie on the M4 track pitch
(0.048 um) and the row pitch, so their M4 pins sit on tracks.

The SRAMs keep a halo of 1.08 um, in which the rows are cut. The corridor is
a placement region during global placement only. The region is removed
before repair, because the layout tool keeps every other cell out of a
region and would otherwise legalize repair buffers on corridor nets far away.

Spine pins
----------

The 851 signal pins are on M4 at the west edge, from y = 1.0 um to
180.4 um, about 0.21 um apart, with eight tracks between groups. The order,
from south to north, follows the spine buses.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
   * - read lanes
     - ``read0_*`` to ``read3_*`` (valid, line, tag)
     - 80
   * - write lanes
     - ``write0_*`` to ``write3_*`` (valid, retire, line, data)
     - 572
   * - increment lane
     - ``inc_valid``, ``inc_record``, ``inc_count``
     - 27
   * - return lane
     - ``ret_valid``, ``ret_port``, ``ret_tag``, ``ret_data``
     - 137
   * - pulses
     - ``write_done``, ``retire_credit``, ``inc_done``, ``inc_done_slot``,
       ``done_valid``, ``done_slot``, ``retire_error``
     - 25
   * - clock
     - ``clk``
     - 1
   * - reset and strap
     - ``rst``, ``bank_id``
     - 4
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 5

Within a group, lanes go in port order and buses from bit 0 upwards. The
exact positions are generated from the netlist by the floorplan script and
are a hand-off view (the partition's abstract).

Port budgets
------------

The specification's read pipeline puts a station register in the spine on
both sides of the partition, and every partition port is captured or
launched by a register at the spine edge. The longest spine segment between
a station and a partition pin is about 450 um. We budget that segment at the
slow corner as follows.

.. list-table::
   :header-rows: 1

   * - part of the outside path
     - ps
   * - station clock to output (scan flop at SS)
     - 80
   * - 450 um on M7 (12.5 ohm/um, 0.147 fF/um) in three repeated segments
     - 180
   * - clock skew between the station and the partition's mean arrival
     - 50
   * - 5% derate on the above
     - 15
   * - total
     - 325

Both input and output delays are therefore set to 500 ps against the mean
clock arrival of the partition's registers. That leaves the top 175 ps over
the segment estimate, and the partition 470 ps (after 30 ps of uncertainty)
for the short path between its pin and its spine-edge register. For hold, an
input arrives at least 20 ps after the edge (a station beside the pins at
the fast corner), and outputs have no outside minimum delay. The same set
holds in all eight placements, because the farthest pair uses the mid
station and no segment is longer than the one budgeted.

``bank_id`` is a strap tied at the top. It feeds the bank match in the same
cycle as the lane registers, so it gets a token input delay of 10 ps rather
than the spine budget. ``clk`` has no budget. The timing views for the top are
written without the driving cell on the inputs, so that the top times its
own repeater at every pin.

Power grid
----------

Standard cells are fed by M1 rails (0.018 um) along the rows. Vertical M5
straps, 0.12 um wide at a pitch of 5.4 um, cross the whole partition,
including the SRAMs, where vias join them to the SRAMs' horizontal M4 supply
pins. The straps are the partition's supply pins for the top's via stacks
from M8 and M9. Supply and signal routing stay on M1 to M5, which leaves M6
and M7 above the partition to the spine.

Scan
----

Synthesis maps flops to ``DFFHQNx*``. After the floorplan each is replaced by
the ``SDFHx*`` of the same drive and threshold, with ``scan_en`` on its scan
enable. After a first global placement the flops are ordered in stripes of
10 um from north to south, alternating in direction, and cut into two chains
of equal length (2,515 and 2,514 flops at ``RECORDS_PER_BANK`` = 80). The
scan enable gets a two-level tree of ``BUFx4`` buffers, one for each 8 um
tile of loads and one for each 30 um tile of those, which repair leaves
alone. The ICG test enables are loads of the same tree.
