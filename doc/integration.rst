Integration notes
=================

Rhodonite-TRM is delivered to the shader engine as one hard block,
``rhodonite_trm``. It is a north-south strip that stands between the engine's
two cluster columns, with every signal port on its south edge facing the
engine crossbar. Inside it, eight placed copies of the bank partition
``trm_bank`` stand in four mirrored pairs along a central spine, and the
top's own logic and its three record-table SRAMs fill the south end. The
block runs on one clock, ``clk``, at 1.0 GHz, and has one supply pair, VDD
and VSS, which it takes from M9 straps. Chip integration places and connects
only ``rhodonite_trm``. The partition's views are handed over as well,
because the top's netlist and parasitics stop at the partition pins.

The figures below come from the release 1.1 run ``release-1.1b``, which
built both levels with ``make signoff``, the partition at commit
``094a4d9`` and the top at ``377ca83`` (the top of run ``trm-route-21``,
the partition of run ``bank-route-8``), with the hand-off views that
``make views`` wrote in the same clone. Both levels are signed off. Where
a figure still comes from the earlier run ``release-1.1`` (commit
``feed32a``, the same partition, the top's layout before its last timing
stages), it says so.

Outline
-------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed
     - signal routing
     - supply pins
   * - ``rhodonite_trm``
     - 188.622 x 820.800
     - once, R0, south edge toward the crossbar
     - M2 to M7
     - M9 straps (see "Supply")
   * - ``trm_bank``
     - 89.316 x 181.440
     - eight times inside the top, even banks on the east side and odd
       banks on the west; pair 1 (banks 0 and 1) R0 and MY at y = 69.120,
       pairs 2 to 4 flipped north-south, MX and R180, at y = 259.176,
       449.256 and 639.336 (24 nm below the 2.16 um grid, so that the
       partition's M4 pins stay on the top's tracks)
     - M1 to M5
     - M5 straps, 0.12 um wide at a 5.4 um pitch, joined by the top's grid

The top's abstract obstructs M1 to M9 over the whole outline, so the engine
routes nothing across the block. The obstruction reaches 0.1 um past the
east, west and north edges and 9 nm past the south edge, where the M9 straps
end (see "Supply"). The engine's placement should leave that margin free.
The partitions are placed and connected inside the block, so their views
serve only to read the top's netlist and SPEF, or to time the block flat with
the partition's own netlist and SPEF.

Signal pins
-----------

All 1,408 signal pins are on the south edge. The long edges and the north
edge carry none. Pins alternate between M5 (0.024 um wide) and M7 (0.032 um
wide), each on a track of its own layer, and reach 0.4 um into the die from
the edge. The groups run from west to east as below, with 2 um between
groups. Within a cluster group the order is ``req_valid``, ``req_ready``,
``req_opcode``, ``req_operand``, ``req_tag``, ``req_data``, ``rsp_valid``,
``rsp_status``, ``rsp_tag``, ``rsp_data``, and the bits of a bus follow one
another from bit 0 eastwards. The document "Top floorplan", section "Pins",
gives the rule. The positions are those of the abstract of ``trm-route-11``;
in that of ``release-1.1`` ``clk`` and ``cluster0_req_data[0]`` stand at the
same places, and the other signal pins were not compared.

.. list-table::
   :header-rows: 1

   * - group
     - x (um)
     - ports, west to east
   * - cluster 0
     - 0.960 to 39.872
     - ``cluster0_req_*``, then ``cluster0_rsp_*``
   * - cluster 1
     - 42.048 to 80.960
     - ``cluster1_req_*``, then ``cluster1_rsp_*``
   * - middle
     - 83.088 to 105.280
     - ``frontend_in_valid``, ``frontend_in_ready``, ``frontend_in_data``,
       ``scan_en``, ``scan_mode``, ``scan_in``, ``rst_n``, ``clk``,
       ``scan_out``, ``frontend_out_valid``, ``frontend_out_ready``,
       ``frontend_out_data``
   * - cluster 2
     - 107.424 to 146.368
     - ``cluster2_req_*``, then ``cluster2_rsp_*``
   * - cluster 3
     - 148.512 to 187.456
     - ``cluster3_req_*``, then ``cluster3_rsp_*``

For example, ``cluster0_req_data[0]`` is the M7 pin at x = 6.400 um and
``clk`` the M7 pin at x = 94.400 um. The document "Rhodonite-TRM interface",
section "Top-level ports", gives the function of every port.

Supply
------

The block's grid is a mesh of M8 rows running east to west and M9 straps
running north to south. The M9 straps are 1.6 um wide, a VDD and a VSS strap
every 5.4 um, which is the pitch of the partitions' own M5 supply straps. They
run the full height of the block, 9 nm past its north and south edges, and
are its supply pins. The engine must feed every one of them, either from
above through V9 or by continuing straps of the same width and position
across the north and south edges.

Each M8 row is a VDD strap with a VSS strap above it, both 0.608 um wide
with 1.0 um between them, across the full width. The rows are placed from the
partitions rather than on one pitch: nine over each partition, one in the
middle of each channel and seven in the south end. Their ends at the east and
west edges are listed in the abstract as pin shapes, so an engine strap of
the same height can be joined to a row there, but the grid is designed to be
fed through the M9 straps alone, as sign-off analyses it. The VSS strap of
the top row lies along the north edge (y = 820.192 to 820.8 um), so the
abstract lists it whole, as a pin shape over the full width of that edge. The
positions below are read from the abstract of ``trm-route-11``.

.. list-table::
   :header-rows: 1

   * - pin shapes (``trm-route-11``)
     - VDD
     - VSS
   * - M9 straps, 1.6 um wide, y = -0.009 to 820.809 um
     - 35, centred at x = 1.161 + 5.4k um (k = 0 to 34)
     - 35, centred at x = 3.861 + 5.4k um (k = 0 to 34)
   * - M8 strap ends at each long edge, 0.608 um high, 0.04 um deep
     - 46, centred 0.804 um below the row lines
     - 46, centred 0.804 um above the row lines, and the top row's strap
       along the north edge
   * - M1 and M2 rail ends at the long edges, 0.018 um
     - 254 on each layer
     - 262 on each layer

.. list-table::
   :header-rows: 1

   * - M8 row lines
     - y (um)
   * - south end
     - 2.580, 13.326, 24.072, 34.732, 45.392, 56.052, 66.712
   * - pair n (n = 1 to 4)
     - 70.228 + 190.08(n - 1) + 22.403k (k = 0 to 8), from 1.108 um above
       the partitions' south edge to 1.108 um below their north edge
   * - channel above pair n (n = 1 to 3)
     - 254.880 + 190.08(n - 1)

In the abstract of ``release-1.1`` the VDD and VSS shapes were counted
again: 35 M9 straps of each net at the same centres, 92 M8 shapes of each,
254 M1 and 254 M2 rail ends of VDD, and 256 M1 and 256 M2 rail ends of VSS
(262 each in ``trm-route-11``'s). The M8 row lines were not read again.

The rail ends belong to cell rows that reach the edge and are not meant for
connection.

Static drop
~~~~~~~~~~~

The specification allows 3% of static drop on each rail inside the block,
shared out between the levels because their drops add. Sign-off analyses
each level with ideal supplies at its own pins, for the top the 35 M9
straps of each net. The engine's drop up to those straps is its own and
comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``trm_bank``
     - 1.0%
     - 0.56% on VSS, 0.41% on VDD
     - ``release-1.1b`` sign-off (``bank-route-8``)
   * - ``rhodonite_trm``, partitions drawing their own power
     - 1.9%
     - 0.83% on VDD (5.79 mV), 0.82% on VSS (5.76 mV); in ``release-1.1``
       the worst nodes lay in the spine by channel 1, where the near
       station and the merge stand, and they were not located again
     - ``release-1.1b`` sign-off
   * - sum
     - under 3%
     - 1.38% on VSS, 1.24% on VDD
     -

The block draws 228.7 mW at TT on the workload's activity, of which each
partition takes 24.31 mW (``release-1.1b`` sign-off of both levels). The
SRAMs count with 2.5 mW per 256x128 macro and 1 mW per 256x32 macro, the
specification's figures, so power and drop are estimates.

Clock
-----

``clk`` enters on M7 at x = 94.400 um, below the spine, whose centre is at
94.311 um. The block builds its own tree from that pin to the top's
registers, the SRAMs and the eight partition clock pins, and each partition
has its own tree inside. The engine drives the pin and balances its own tree
against the block's insertion delay, which the timing model states as the
clock tree path of ``clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
   * - mean arrival at the 2,715 port registers (ps)
     - 759.6
     - 575.2
     - 470.1
     - ``release-1.1b`` sign-off, func
   * - largest offset of a port register from that mean (ps, bound 50)
     - 18.6
     - 11.4
     - 7.5
     - ``release-1.1b`` sign-off, func
   * - clock tree path in the timing model, min and max, rising, at the
       table's smallest input transition (ps)
     - 620.1, 793.5
     - 465.2, 600.4
     - 377.5, 489.7
     - model of ``release-1.1``
   * - clock tree path of ``trm_bank``, min and max (ps)
     - 239.5, 377.4
     - 172.2, 277.1
     - 134.5, 220.1
     - ``release-1.1`` views (``bank-route-8``)

The model's minimum carries the 5% early derate of the constraints, so it
lies below the mean arrival of the registers.

Port timing
-----------

The constraints stand in ``constraints/`` by level and mode. Port delays
count from the block register whose clock arrival is nearest the mean of all
registers, and every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 5 fF. Both modes use 30 ps of setup and 8 ps of hold
uncertainty, 5% on-chip variation, and 10% on the SRAMs' delays.

.. list-table::
   :header-rows: 1

   * - ports
     - func (1.0 ns), max and min delay (ps)
     - shift (10 ns), max and min delay (ps)
   * - ``cluster*_req_*`` in, ``cluster*_req_ready`` and ``cluster*_rsp_*`` out
     - 400 and 0
     - 400 and 0
   * - ``frontend_*`` in and out
     - 500 and 0
     - 500 and 0
   * - ``scan_in``
     - 100 and 0, ten periods for setup
     - 3,000 and 0
   * - ``scan_out``
     - not timed
     - 3,000 and 0
   * - ``scan_en``, ``scan_mode``
     - held at 0
     - held at 1
   * - ``rst_n``
     - at most one period from the port, no hold check
     - at most one period from the port, no hold check

Inside the block, the partition's constraints give the top 710 ps before a
partition input pin and 650 ps after an output pin, from release 1.1 on
(500 ps each way before), so that the partition keeps 260 ps on its inputs
and 320 ps on its outputs; document "Partition floorplan", section "Port
budgets", derives them. The engine never times these ports, but a partition
rebuilt for another use must keep them.

The engine times the block with the Liberty model at SS and FF
(``rhodonite_trm_ss.lib``, ``rhodonite_trm_ff.lib``). The model was written
from the functional constraints without their driving cells, so its arcs
hold the block's own paths only and the engine adds its real drivers. It
knows nothing of the shift mode. Note that the model keeps arcs to
``scan_out``, which the functional constraints cut, because the writer drops
exceptions given with ``-to``. At SS, for example, the model gives
``cluster0_req_valid`` a setup time of -264 ps and a hold time of 604 ps
against ``clk`` (at the smallest transitions of its table, model of
``release-1.1``), because the port registers see the edge about 750 ps after
the pin does.

Reset
-----

``rst_n`` is asserted asynchronously and released through a synchronizer
inside the block. The document "Rhodonite-TRM specification", section
"Reset", derives the length. Integration must keep to the following.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - shortest assertion, with ``clk`` running
     - 4 cycles
   * - ports closed (``req_ready`` and ``frontend_in_ready`` low)
     - from the second rising edge after ``rst_n`` falls, the third when it
       falls within a setup time of an edge
   * - outputs quiet (``rsp_valid`` and ``frontend_out_valid`` low)
     - from the third rising edge after ``rst_n`` falls, the fourth when it
       falls within a setup time of an edge
   * - ports open (``req_ready`` and ``frontend_in_ready`` high)
     - at the twelfth rising edge after ``rst_n`` rises, the thirteenth when
       it rises within the synchronizer's setup window, never later than the
       sixteenth
   * - ``scan_mode`` changes
     - only while ``rst_n`` is low

The engine should start traffic on ``req_ready`` and ``frontend_in_ready``
rather than on a cycle count. A word offered on ``frontend_out`` and not
taken when reset asserts is dropped, and requests in flight get no response.
So do requests and front-end words accepted after ``rst_n`` falls and before
the ports close, and a register write then is lost.

Scan
----

The block has full scan with 20 chains, shifted at 10 ns with ``scan_en``
and ``scan_mode`` high. ``rst_n`` must be low while ``scan_mode`` changes. The
kit's scan flop has only an inverted output, so a chain inverts at every
flop, and the table gives whether a whole chain inverts. The lengths were
traced with ``scripts/scan_chains.py`` on the netlists that ``make views``
copied from ``trm-route-11`` and ``bank-route-7``, and the scan shift check
passed a walking one through every chain on the same netlists. The scan
shift check of ``release-1.1`` traced the same lengths and inversions on its
final netlists.

.. list-table::
   :header-rows: 1

   * - chains
     - where
     - flops each
     - chain inverts
   * - ``2b`` (``b`` = 0 to 7)
     - bank ``b``
     - 2,517
     - yes
   * - ``2b + 1``
     - bank ``b``
     - 2,516
     - no
   * - 16, 17, 18
     - top
     - 2,510
     - no
   * - 19
     - top
     - 2,507
     - yes

The 20 chains hold 50,301 flops. A load of the longest chain takes 2,517
shift cycles, 25.2 us at 10 ns.

SRAM views
----------

The kit ships each SRAM with a typical Liberty view only, used at every
corner with 10% of derate each way on its delays and its setup and hold
checks, and with no layout.

.. list-table::
   :header-rows: 1

   * - macro
     - where
     - count
   * - ``fakeram_256x128``
     - four in every partition
     - 32
   * - ``fakeram7_256x32``
     - record table at the top's south end
     - 3

The following rest on these views and are estimates:

* every timing path into or out of an SRAM, at both levels and in every
  corner, and the timing models as far as such paths shape them;
* power and static drop, which take the SRAMs' power from the
  specification's figures;
* the GDS, where the SRAM cells are empty. DRC and LVS treat them as black
  boxes known only by their LEF pins, so chip integration must put the real
  macros' layout in under the same cell names.

Views and how to rebuild them
-----------------------------

``make views`` writes the hand-off into ``build/views`` from the built
layouts, and fails when one of them is missing. It does not build the
layouts. ``make signoff`` builds and signs off both levels from the RTL, and
``make bank-gds``, ``make bank-views`` and ``make top-gds`` build the
partition's GDS, its views and the top's GDS alone. ``VIEWS_BANK`` (default ``build/bank``) and ``VIEWS_TOP``
(default ``build/top``) name the layouts to take, and ``VIEWS_DIR`` the
output. For example, ``make views VIEWS_TOP=build/top11
VIEWS_DIR=build/views11`` takes the views of another top build into a folder
of their own. The partition's abstract and Liberty views are copied from its
flow, and ``make views`` stops if the top was built with other ones.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``bank/trm_bank.gds``, ``trm/rhodonite_trm.gds``
     - layout, the top's with the partition merged in
     - copied from ``bank-gds``, ``top-gds``
   * - ``bank/trm_bank.v``, ``trm/rhodonite_trm.v``
     - final netlists, fill and tap cells included
     - copied from the final stage of each level
   * - ``bank/trm_bank.lef``, ``bank/trm_bank_{ss,tt,ff}.lib``
     - partition abstract and timing views
     - copied from ``bank-views``
   * - ``trm/rhodonite_trm.lef``, ``trm/rhodonite_trm_{ss,tt,ff}.lib``
     - top abstract and timing model
     - ``flow/views_top.tcl``, one corner a session
   * - ``*_{ss,tt,ff}.spef``
     - extracted parasitics of each level, the partitions black boxes in the
       top's
     - ``flow/views_bank.tcl``, ``flow/views_top.tcl``
   * - ``*_func.sdc``, ``*_shift.sdc``
     - constraints of each mode with the reference register of the port
       delays resolved on the layout at SS
     - ``flow/views_sdc.tcl``

The kit has one set of extraction rules, so the SPEF files of the three
corners hold the same wires. Only node numbering and the last digit of a few
values differ with the libraries loaded. The written constraints name the
reference register that the slow corner gives. Sign-off finds it for each
corner, and at SS (``release-1.0``) it chose another register, whose arrival
in the views' session lies 0.2 ps from that of the written one; that was not
compared again for ``release-1.1`` or ``release-1.1b``. In ``release-1.1`` ``make views`` took
31 s, and in ``release-1.1b`` 37 s.

What is open
------------

Both levels are signed off in ``release-1.1b``: every check of the top's
sign-off passes, with no pin over a slew, capacitance or fanout limit,
where ``release-1.1`` had 380 slew pins over at SS and release 1.0 3,635.
The block's outline, pins and ports are those of ``release-1.1``. That run
was not one uninterrupted ``make signoff`` of one commit (the partition at
``094a4d9``, the top at ``377ca83``).

The project's checks on ``release-1.1b`` pass: scan shift, the four-state
reset, the Vt share, the read latency on the final netlists, flat timing
(func setup +32.5 ps at SS, hold +11.0 ps at FF) and the clock arrival
check (-16.0 to +46.8 ps at SS against 50 ps).

For release 1.0's hand-off, the LEF files were read back by OpenROAD, the
Liberty files by OpenSTA, and the written constraints read back onto the
netlists of both levels without an error; the views of ``release-1.1`` and
``release-1.1b`` were written by the same ``make views`` and were not read
back, and the model figures above are ``release-1.1``'s. The timing model was not compared
with the flat timing of the block, no engine-level timing run has used it,
and no model exists for the shift mode. The GDS files are the ones that
sign-off judged and were not checked again.
