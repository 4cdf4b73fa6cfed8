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
spine edge. Inputs leave a request station in cycle 2 of the read
pipeline and are captured by the partition's input registers at its end.
Outputs leave the partition's output registers in cycle 6 and are captured in
a return station in cycle 7 (specification, section "Read pipeline"). The
south stations, in the south end, serve pairs 1 and 2, and the mid stations,
in the channel between pairs 2 and 3, serve pairs 3 and 4. Writes,
retires and increments for pairs 3 and 4 pass both request stations, but the
stretch between the stations is a path of the top alone, so no partition port
sees more than one station's reach of spine.

The partition's constraints split the 1,000 ps of that cycle at the pin. The
input and output delay are the top's share, counted from the mean clock
arrival of the partition's registers. The partition keeps the rest, less the
30 ps of setup uncertainty. There is no multicycle or false path on a
partition port.

The top's share
~~~~~~~~~~~~~~~

The top floorplan stands pair k at y = 69.12 + 190.08 (k - 1) um, and the
lanes and pulses take offsets 1.0 to 177.2 um of the partition, so the
farthest pin of each station is the top of the pulses of its outer pair.

.. list-table::
   :header-rows: 1

   * - stations
     - registers placed at
     - farthest pin
     - spine to it
   * - south
     - south end, y below 69.12 um
     - pair 2, y = 436.4 um
     - 367 to 436 um, and the run inside the south end
   * - mid
     - mid station region, y = 349.9 to 540.0 um
     - pair 4, y = 816.5 um
     - 277 to 467 um

Either way a crossing path takes about 450 um of spine. The top floorplan
repeats the buses once a pair pitch with ``BUFx8`` and prices a 190 um
segment on M7 at about 90 ps at SS, so 450 um take about three segments,
270 ps. The clock term is the bound that the clock-arrival check holds the
top to: every top register at a partition pin within 50 ps of that
partition's mean arrival. On the output side the return station sorts the
lines into per-port lanes, so the decode of ``ret_port`` with ``ret_valid``,
the fanout of each select to the 134 bits of its lane and an AND-OR of four
banks lie between the pin and the station register. At about 20 ps a level
for six levels we allow 120 ps for them. The estimate at SS is as follows.

.. list-table::
   :header-rows: 1

   * - part of the top's share
     - input (ps)
     - output (ps)
   * - station register's clock after the partition's mean
     - 50
     - 0
   * - station clock to output (scan flop)
     - 120
     -
   * - spine, three repeated segments
     - 270
     - 270
   * - return station sort and lane clock-gate enable
     -
     - 120
   * - station setup
     -
     - 50
   * - 5% derate on the cells and wires above
     - 20
     - 20
   * - total
     - 460
     - 460

A station register that sees the clock after the partition's mean costs an
input that much and gives an output as much, so the output column counts it as
zero. The clock to output is taken from the partition's own output registers,
scan flops like the stations', in the flat run below (113.0 and 129.6 ps on
its worst paths). Both delays are set to 500 ps, which leaves the partition
470 ps. Its side of an input is only the wire from the pin to the input
register and that register's setup, and its side of an output the clock offset
and clock to output of the output register and the wire to the pin, since
every port is registered at the spine edge. The margin is thus kept on the
top's side.

For hold, an input arrives at least 20 ps after the mean edge (a station
beside the pins at the fast corner), and outputs have no outside minimum
delay. ``bank_id`` is a strap tied at the top. It feeds the bank match in the
same cycle as the lane registers, so it gets a token input delay of 10 ps
rather than the spine budget. ``clk`` has no budget. The scan ports take the
spine budgets too, although they lead to the top's scan ports rather than to
a station, and ``scan_en`` is held at 0 in the functional mode. The timing
views for the top are written without the driving cell on the inputs, so
that the top times its own repeater at every pin.

Check in all eight placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition of run ``bank-route-7`` was built and signed off against this
one set of budgets. The flat timing of the top of run ``trm-route-7`` with
it (document "Flat timing", section "Results") times every path across a
partition pin whole, with the extracted wires of both levels, and writes the
worst setup and hold path into and out of each partition for every session.
The table gives them for the functional mode, setup at SS and hold at FF,
which was lower than SS for every entry.

.. list-table::
   :header-rows: 1

   * - bank
     - pair, station
     - placed
     - setup into (ps)
     - setup out (ps)
     - hold into (ps)
     - hold out (ps)
   * - 0
     - 1, south
     - R0
     - 174.5
     - 33.2
     - 81.1
     - 72.0
   * - 1
     - 1, south
     - MY
     - 175.2
     - 80.1
     - 75.7
     - 71.3
   * - 2
     - 2, south
     - R0
     - 92.8
     - 36.0
     - 177.9
     - 184.3
   * - 3
     - 2, south
     - MY
     - 92.9
     - 22.3
     - 177.6
     - 189.1
   * - 4
     - 3, mid
     - R0
     - 271.0
     - 138.3
     - 128.1
     - 44.2
   * - 5
     - 3, mid
     - MY
     - 268.3
     - 65.0
     - 127.7
     - 50.0
   * - 6
     - 4, mid
     - R0
     - 179.2
     - 44.6
     - 189.2
     - 100.8
   * - 7
     - 4, mid
     - MY
     - 180.6
     - 33.5
     - 188.6
     - 110.9

In the shift mode every crossing path meets setup by 9,159.6 ps or more and
hold by 44.2 ps or more. Every path across a partition pin is therefore met
in all eight placements, in both modes. The worst setup path of the whole
flat run, +22.3 ps, is one of them (bank 3's ``ret_port[1]`` into the south
return station). On its inputs the mirrored partition of a pair closes
within 3 ps of the R0 one.

The top registers at the pins arrive 10.7 to 53.8 ps after their
partition's mean at SS and -15.4 to 36.7 ps at FF. The clock-arrival check
fails at SS, and it names only the worst register of each partition.
Counted from the session's arrival file in the same way, 27 registers of the
south return station's lanes 0 and 2 are 50.0 to 53.8 ps after the mean of
banks 0 and 1, over the 50 ps of the estimate. All of them capture outputs,
where a late clock helps setup.

How the cycle is split
~~~~~~~~~~~~~~~~~~~~~~

The run's files give the split at the pin only for the ten worst setup paths
of each session, which it writes in full. Three of those at SS cross a
partition, all of them outputs. For each, the partition's side is the arrival
at the output of its last buffer before the pin, less the partition's mean
clock arrival, and the top's side is what the 970 ps leave after the
partition's side and the slack.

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

The partition keeps its outputs well inside its 470 ps, but on these paths
the top takes 161 to 191 ps more than its 500 ps. The estimate missed on the
top's side in two places. On the bank 3 path, 393 ps of the 644.4 ps from
the pin to the station register's input are spine wire and its buffers, in
stretches of 75.4, 107.6 (a 51 fF run and the inverter that it drives),
156.7 and 53.3 ps, against 270 ps estimated. The M6 hops of the routed buses
make a segment slower than the 90 ps of the floorplan (top floorplan,
section "Routing layers"). The other 251 ps are the sort, against 120 ps
estimated: the gates that decode ``ret_port`` (71.4 ps), the fanout of the
select to its lane (116.7 ps) and the AND-OR (63.2 ps). On the bank 7 path
the capturing element is the enable of the lane's clock gate. Its clock
reaches the gate 63.3 ps ahead of bank 7's mean (643.2 ps early arrival and
28.0 ps of reconvergence credit, against 734.5 ps), and the clock-arrival
check leaves clock gates out.

So the one set of budgets holds as the specification asks it to: the
partition built to it closes with the top in all eight placements. It does
not hold as a split on the return lane. There it rests on the partition's
output registers standing beside their pins, and a partition layout that let
``ret_port[0]`` reach its pin later than 279 ps after its mean would still
pass its own sign-off and fail flat timing at bank 7. The input side is not
split in the run's files, so whether the top keeps its inputs within 500 ps
is not shown. The least setup slack of a whole path into a partition is
92.8 ps. Splitting every crossing path at its pin needs the flat sessions to
report the arrival at the partition pins, which they do not do yet. Until
then the output budget of the return lane is open.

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
