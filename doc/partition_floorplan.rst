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

Spine pin order
---------------

In the abstract of run ``bank-route-7`` the 851 signal pins are on M4 at the
spine edge, with their centres from y = 1.020 um (``read0_valid``) to
180.396 um (``scan_out[1]``). Neighbouring pins of a group are 0.192 or
0.240 um apart, on M4 tracks, and groups are 0.576 or 0.624 um apart. The
order from south to north follows the spine buses.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - offsets (um)
   * - read lanes
     - ``read0_*`` to ``read3_*`` (valid, line, tag)
     - 80
     - 1.020 to 17.436
   * - write lanes
     - ``write0_*`` to ``write3_*`` (valid, retire, line, data)
     - 572
     - 18.012 to 136.716
   * - increment lane
     - ``inc_valid``, ``inc_record``, ``inc_count``
     - 27
     - 137.340 to 142.716
   * - return lane
     - ``ret_valid``, ``ret_port``, ``ret_tag``, ``ret_data``
     - 137
     - 143.292 to 171.564
   * - pulses
     - ``write_done``, ``retire_credit``, ``inc_done``, ``inc_done_slot``,
       ``done_valid``, ``done_slot``, ``retire_error``
     - 25
     - 172.188 to 177.180
   * - clock
     - ``clk``
     - 1
     - 177.756
   * - reset and strap
     - ``rst``, ``bank_id``
     - 4
     - 178.332 to 178.956
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 5
     - 179.580 to 180.396

Within a group, lanes go in port order and buses from bit 0 upwards. The
floorplan script places the pins from the netlist, and the partition's
abstract is the hand-off view of their exact places.

The document "Spine pin order of the bank partition" gives every port with
its layer, its first and last offset and its pitch, and lists the supply
pins apart. It is generated from the abstract by
``scripts/spine_pin_order.py`` (``make pin-order``), and the committed copy
is from the abstract of run ``bank-route-7``. The script reads the whole
abstract and stops without writing when it meets a statement or a pin shape
that it does not know, or a signal pin that does not start at the spine
edge. On a copy of the abstract with ``bank_id[0]`` moved 0.5 um in from the
edge it stopped with "pin bank_id[0] is off the spine edge".

Offsets are in the partition's own frame, placed R0, where the spine edge is
the west edge. The west partition of each pair is mirrored (MY), so its spine
edge is its east edge, at x = 89.316 um of its outline, and every offset
stays the same. In the top of run ``trm-route-7`` the east partitions stand
at x = 99.306 um and the west ones at x = 0, and pair k stands at
y = 69.12 + 190.08 (k - 1) um. A pin therefore lands at the same height in
both partitions of a pair, facing its twin across the 9.99 um spine. For
example, ``ret_valid`` (offset 143.292 um) of banks 6 and 7 is at
y = 782.652 um.

Port budgets
------------

Every lane, pulse and reset port of the partition lies on a path of one
cycle between a spine station register and a register at the partition's
spine edge. Inputs leave a request station in cycle 2 of the read pipeline
and are captured by the partition's input registers at its end. Outputs
leave the partition's output registers in cycle 6 and are captured in a
return station in cycle 7 (specification, section "Read pipeline"). From
release 1.1 the south request station serves pairs 1 and 2 from the south
end, the mid request station pairs 3 and 4 from channel 2, the near return
station takes pairs 1 and 2 in channel 1, and the mid return station pairs
3 and 4 in channel 2 (document "Top floorplan", section "Spine, channels
and stations").

The partition's constraints split the 1,000 ps of that cycle at the pin.
The input and output delay are the top's share, counted from the mean clock
arrival of the partition's registers. The partition keeps the rest, less
the 30 ps of setup uncertainty. There is no multicycle or false path on a
partition port.

Split of the cycle
~~~~~~~~~~~~~~~~~~

The top's share is the worst run of the top's spine budget for the group,
from the station register to the pin with its repeated wire, in all eight
placements. It holds the 50 ps that the clock-arrival check allows between
a station register and the partition's mean, 5% OCV on cells and wires, and
for outputs the return station's sort (422 ps, as measured on the release
layout) and the station register's setup. The partition's share is read
from its SS timing model (``bank-route-7``): for inputs the setup arc at the
arriving slew plus the mean clock insertion (324 ps), for outputs the
clock-to-output arc less that insertion. Figures are from
``scripts/spine_budget.py`` on the 1.1 arrangement.

.. list-table::
   :header-rows: 1

   * - group
     - worst run, station and wire
     - top's share (ps)
     - partition's share (ps)
     - sum with 30 ps (ps)
   * - write lanes, increment lane
     - south station to the farthest write pin of pair 2: launch in the
       south end, south band, spine repeater at pair 1's pins, channel 1,
       spine repeater at pair 2's pins (about 610 um of track)
     - 690
     - 238
     - 958
   * - read lanes
     - south station to the read pins of pair 2: launch, south band,
       channel 1, spine repeater at the pins (about 420 um)
     - 577
     - 232
     - 839
   * - return lane
     - pair 4 to the mid station: launch at the pin, channel 3, landing in
       the spine at the middle of pair 3 (about 140 um), then the sort
     - 630
     - 282
     - 942
   * - return lane, pairs 1 to 3
     - pin to the station in the channel beside it (at most 42 um and the
       run into the station)
     - 573
     - 282
     - 885
   * - events (write done, credits, increment done and slot, done slot,
       retire error)
     - as the return lane, without the sort: registered as they arrive
     - about 270
     - at most 282
     - under 590

The station's clock leaves the partition's clock pin about 324 ps before it
reaches the station registers, and 5% OCV on that unshared path adds 16 ps
to the top's side, which the clock-arrival window does not hold. So the
budgets are set as follows, one set for all eight placements:

.. list-table::
   :header-rows: 1

   * - ports
     - input or output delay, max (ps)
     - partition keeps (ps)
     - partition needs, from its model (ps)
   * - read, write and increment lanes, reset, scan inputs
     - 710 (690 and 16 of clock OCV, rounded up)
     - 260
     - 238
   * - return lane, events, scan outputs
     - 650 (630 and 16 of clock OCV, rounded up)
     - 320
     - 282
   * - ``bank_id``
     - 10
     - 960
     - strap tied at the top

The delays of release 1.0 were 500 ps each way. The top's return lane then
took 661 to 691 ps (below), and the new spine takes 573 to 630 ps, still
over 500 ps, because the return station's sort alone takes about 420 ps.
The budgets above put that on the top's side, where it is, and leave the
partition 38 ps over what its own model asks on outputs and 22 ps on
inputs. With them the partition is re-closed and signed off again. For
hold, inputs keep an outside minimum of 20 ps and outputs none; with the
stations beside the pins the hold checks into the stations have little
wire, and their hold buffers stand in channels 1 and 2.

Release 1.0
~~~~~~~~~~~

The partition of run ``bank-route-7`` was built and signed off against
500 ps each way. The flat timing of the top of run ``trm-route-7`` with it
(document "Flat timing", section "Results") met every path across a
partition pin in all eight placements, in both modes: the least setup slack
into a partition was 92.8 ps and out of one 22.3 ps, with hold at least
44.2 ps. The split at the pin did not hold on the return lane. The ten
worst setup paths of the run's SS session include three that leave a
partition:

.. list-table::
   :header-rows: 1

   * - path
     - partition's side (ps)
     - top's side (ps)
     - slack (ps)
   * - ``u_bank3/ret_port[1]`` to south return station lane 2, ``data_q[112]``
     - 282.2
     - 665.5
     - 22.3
   * - ``u_bank0/ret_port[1]`` to south return station lane 0, ``data_q[83]``
     - 276.1
     - 660.7
     - 33.2
   * - ``u_bank7/ret_port[0]`` to mid return station lane 3, clock-gate enable
     - 245.5
     - 691.0
     - 33.5

On the bank 3 path 393 ps of the top's side were spine wire and its
buffers, with the M6 hops of the routed buses, and 251 ps the sort. A
partition layout that let ``ret_port[0]`` reach its pin later than 279 ps
after its mean would have passed its own sign-off and failed flat timing at
bank 7. Under the budgets above a partition that passes its own sign-off
leaves the top the 630 ps that its worst return lane takes.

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
