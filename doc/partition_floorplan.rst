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

The picture shows the placed partition (run ``bank-route-6`` in runs/), with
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
     - write register with the SRAM address and enable select (lower
       half), read data register with the read data select (upper half),
       hold buffers
   * - outer SRAM column (R0)
     - 72.596 to 89.316
     - SRAMs 2 and 3, pins on their west edge

Both columns start at y = 6.48 um. The two SRAMs of a column stand 0.48 um
apart (ten M4 tracks), because abutted, the upper SRAM's lowest read data
pin lies 48 nm from the lower one's M4 obstruction and cannot be routed
without a spacing violation (run ``bank-route-1``). The gap is blocked on
M2 to M4, so that it is no channel through the column. Only its top 0.12 um
stays open for 0.5 um at the pin edge, because a blockage closer than that
to the upper SRAM's lowest pins breaks their spacing in the same way.

Gaps
----

The SRAMs block M1 to M4, and M5 runs north and south only, so every wire
between the corridor and the spine side passes through one of the two gaps
beside the inner column, 6.48 um high and 18.9 um long with the halo. Each
gap has 166 M2 and 135 M4 tracks. The global router keeps 15% of them for
the detailed router, which leaves about 255 for each gap.

We place the port select on the spine side, so only the selected write
(128 data bits, the entry and the port), the read address and enables, and
the read data with its valid flag cross. That is about 300 wires, too many
for one gap, so each group is steered to its own gap.

* The write register and the logic from it to the SRAM address, enable and
  write data pins are kept in the lower half of the corridor. The write
  lanes are the lower part of the spine edge, so the selected write reaches
  the write register through the lower gap. The read address takes the
  same way from the read lanes at the south end.
* The read data register and the read data select are kept in the upper
  half of the corridor. The return lane's output registers stand near its
  pins in the upper part of the spine edge, so the read data take the upper
  gap.

The groups are found from the SRAM pins by connectivity, and each is a
placement region during global placement only. The regions are removed
before repair, because the layout tool keeps every other cell out of a
region and would otherwise legalize repair buffers on corridor nets far
away. Logic fed only by spine-side registers, such as the read lane select,
is left out of the groups, so that only its result crosses a gap. In run
``bank-route-6`` the global routes led 177 nets through the lower gap and
132 through the upper one. One gcell edge beside the lower gap was a track
over the router's reserve, and detailed routing left no marker.

No cell is placed in the gaps. The via stacks from the M5 straps down to
the M1 rails block M2 to M4 around each strap, so in the gaps they are taken
out, except on the two rails next to the die edge. Those rails tie the
straps over the inner column, and the corridor's rails, to the rest of the
grid.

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

Each strap reaches the rails of its net through a stack of vias from M1 to
M5. The V1 of these stacks has no 5 nm M2 end-cap, so the kit's rule deck
wants 30 nm corner to corner from it to any other V1 (rule V1.S.3), while
the router keeps only the 18 nm of the technology LEF. Two measures keep
that distance:

* Every rail via gets a frame of V1 obstructions 18 nm outside it, which
  holds the router's vias at least 54 nm away in x or y.
* Scan flops and a few other cells carry a V1 of their own on the M2 track
  next to a rail. Where placement puts one within 30 nm of a rail via, the
  final stage takes that via stack out, as long as its rail keeps at least
  two others. In run ``bank-route-7`` this took out 213 of about 7,500
  stacks.

The gaps beside the inner SRAM column keep their stacks only on the two
rails next to the die edge (see Gaps).

Scan
----

Synthesis maps flops to ``DFFHQNx*``. After the floorplan each is replaced by
the ``SDFHx*`` of the same drive and threshold, with ``scan_en`` on its scan
enable. After a first global placement the flops are ordered in stripes of
10 um, alternating in direction, and cut into two chains of equal length
(2,517 and 2,516 flops at ``RECORDS_PER_BANK`` = 80). The order runs through
the corridor from north to south first and then through the spine side from
south to north, so the chains cross the inner SRAM column once rather than
once for every stripe. The scan enable gets a two-level tree of buffers, one
for each 8 um tile of loads and one for each 30 um tile of those, which
repair leaves alone. They are placed as ``BUFx4`` and sized to ``BUFx12f``
before the clock tree, because a leaf buffer drives about 50 scan enables.
The ICG test enables are loads of the same tree.

SRAM clocks
-----------

The registers beside the SRAMs (write register, read data register) sit
behind clock gates, while the SRAMs take the free-running clock. The SRAM
clock pins are taken off the clock net before the tree is built, and the
two SRAM-side clock gates are held in place while it is built, because the
tree builder otherwise moves gates towards its trunk. Each SRAM is then
clocked through a ``BUFx4`` of its own, 2 um off its pin edge, from the net
that feeds the nearest of those gates. The SRAM so sees the clock edge about
a gate and a buffer level before the registers that drive its inputs, which
covers its 50 ps input hold time. In run ``bank-route-6`` this left no hold
miss at the SRAM pins at SS or FF on extracted wires.

A register leaf would clock the SRAM after those registers, and a leaf behind
a gate would stop the SRAM clock whenever the gate is closed. Runs
``bank-route-2`` to ``bank-route-4`` hung each SRAM on the nearest leaf,
which was always one behind the write, read data or return gate.
``bank-route-1`` used the same rule, and its tree log was not kept.
