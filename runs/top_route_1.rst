Top clock tree and routing
==========================

Runs ``trm-cts-1`` to ``trm-cts-4`` built the clock tree on the placement of
``trm-place-16`` and repaired it at SS and FF. Runs ``trm-route-1`` to
``trm-route-3`` routed the result of ``trm-cts-4``. These ran with the
partition views of run ``bank-route-1``. ``trm-route-4`` repeated the tree and
the routing with the views of ``bank-route-7``, which arrived meanwhile and
is the partition layout that passed its own sign-off, and went on to fill, GDS
and sign-off. All ran on 8 threads. Every slack rests on a partition timing
model and is an estimate.

Clock tree
----------

The tree builder takes the partitions' clock pins as sinks with the insertion
delay of their timing model, so it puts them about 230 ps ahead of the top's
own flops without being told (``trm-cts-1``)::

    555.4 ^ clkbuf_leaf_0_clk/Y (BUFx6f_ASAP7_75t_L)
    556.2 ^ u_bank0/clk (trm_bank)
    ...
    786.0 ^ u_south_return_station.gen_lane[2].data_q[12]$_DFF_P_/CLK

The price is a deep tree. The farthest clock pin stands 816 um north of the
clock port, and the top's flops must come about 250 ps after it, so they sit
500 to 850 ps down the tree. The top's own flops are tight among themselves
(10,042 registers between 817 and 867 ps at SS after repair). BUFx16f and
BUFx24 in the buffer list (``trm-cts-2``) took the latency down to 394 to
743 ps.

The deep tree hurts hold at the inputs. A port's delay counts from the
register nearest the mean arrival, and with 5% OCV that register's early
arrival and a port register's late one lie about 0.1 times the insertion
apart, 60 to 70 ps at SS and about 50 ps at FF. Before hold repair 2,085
endpoints missed at SS and 2,532 at FF, 2,024 of them the queue entries of
the port fronts. Hold repair padded each of the three entries behind a pin on
its own and stopped at its buffer limit (10,818 buffers in ``trm-cts-1``,
still -112.2 ps). Two changes fixed it:

* the kit's delay cells (``HB*xp67``), which the flow bars with the other
  fractional drives, are let into hold repair (``trm-cts-3``, 7,080 buffers);
* two ``HB4xp67`` cells go in front of every data input before repair
  (``trm-cts-4``, 1,492 cells on 746 inputs), so that the padding is shared by
  the entries behind the pin.

With the views of ``bank-route-7`` (``trm-route-4``) the tree ran from 357 to
754 ps, 740 inputs got the delay cells and hold repair added 3,434 cells.

The three record-table SRAMs are taken off the tree and each is clocked
through a ``BUFx4`` from the net above the leaf of the nearest free-running
flop. In ``trm-cts-4`` no hold miss was left at either corner on placement
estimates.

Routing
-------

The first global route (``trm-route-1``) left no gcell edge over capacity and
read -14.3 ps after repair, but the detailed router left 290,613 markers after
its first pass and stopped, judging that the layout would not close. Of them
213,075 were shorts, 178,362 on M7, and 214,464 lay between x = 80 and 100 um,
that is over the spine. They were spine buses sharing M7 tracks along the
spine::

    Short | srcs: net:spine_bus2918 net:spine_bus7557 | (89.344, 83.957) - (89.376, 87.275) on M7

The guides ran the buses north along the spine, whose 156 M7 tracks they
filled, because the global router counts every track of a layer as usable.
The router's own estimate of what detailed routing can fill put 17% of the
die over that limit, all of the worst places in the spine.

``trm-route-2`` closed M7 in the spine to the global router (90% of its
capacity held back from the south end to the die top) and held back 15% of M2
to M5 and 30% of M6 and M7 everywhere. The estimate fell to 1% of the die, but
the buses moved to M3 and M5 in the spine, and the detailed router stopped
after two rounds at 151,300 markers, 81,104 of them still over the spine.
``trm-route-3`` also held back 60% of M3 and M5 in the spine. The buses then
turned over the partitions on M6 and ran north on their own M7 tracks, and the
detailed router converged: 188,754 markers after its first pass, 23,562 after
seven rounds and 754 after 17, where it stopped because the count no longer
fell fast enough.

``trm-route-4`` used the same settings from a new tree. The router went from
335,236 markers to 43 in 28 rounds (1,690 s) and stopped there. They lie in
two places: the mid station channel west of the spine (x = 78 to 85 um,
y = 443 to 453 um) and the south end at x = 133 to 135 um below y = 46 um,
mostly end-of-line spacing on M2 and M4 and shorts on M6.

.. list-table::
   :header-rows: 1

   * - run
     - global route WNS (ps)
     - TNS (ps)
     - hold (ps)
     - router markers
     - detailed route (s)
   * - trm-route-1
     - -14.3
     - -32.4
     - +12.0
     - 290,613 (stopped)
     - 71
   * - trm-route-2
     - -67.8
     - -574.2
     - -1.1
     - 151,300 (stopped)
     - 180
   * - trm-route-3
     - -79.0
     - -1,581.7
     - +7.2
     - 754
     - 883
   * - trm-route-4
     - -152.7
     - -23,121.9
     - +10.6
     - 43
     - 1,690

Closing the spine costs setup, because the buses now take an M6 hop each way
across a partition, and the global route overflows its reduced M7 capacity
(40,021 over in ``trm-route-4``), so many buses detour. The repeaters were
placed for 190 um segments of about 28 fF; on the extracted layout of
``trm-route-4`` a write lane to pair 2 looks like this::

     114.3  194.9   54.7  941.6 ^ spine_launch5579/Y (BUFx8_ASAP7_75t_R)
      89.4  193.1  520.5 1462.1 ^ spine_repeater5578/Y (BUFx8_ASAP7_75t_R)
            531.4  167.9 1629.9 ^ u_bank3/write3_line[4] (trm_bank)
     ...
                           -152.7   slack (VIOLATED)

(global route figures; fanout, cap in fF, slew, delay and time in ps). On
extracted wires the worst setup path of ``trm-route-4`` runs from the south
request station to banks 2 and 3 at -218.5 ps, TNS -45,541.0 ps at SS, and
hold misses by 6.3 ps at FF (response merge to ``rsp_valid``).

The newer partition views state 236 to 375 ps of insertion at SS in place of
193 to 310, so the tree of ``trm-route-4`` puts the partition pins about 60 ps
further ahead. The same routed database of ``trm-route-3`` timed with both
views on placement estimates read -13,831.6 ps of TNS with the new ones, all
of it on the mid return station's lanes, against -99.8 ps with the old.

.. list-table:: Final database of ``trm-route-4`` (extracted wires)
   :header-rows: 1

   * - item
     - value
   * - setup WNS, TNS at SS
     - -218.5 ps, -45,541.0 ps
   * - hold at SS, FF
     - +27.6 ps, -6.3 ps
   * - router markers
     - 43
   * - cells without fill (macros, taps included)
     - 71,273
   * - top cell area without fill, taps included
     - 9,539 um2
   * - stage times (s)
     - tree 18, global route 157, detailed route 1,694, fill and extraction
       10, GDS 62

What failed or was not checked
------------------------------

* The timing ECO stage (``flow/top/eco.tcl``) was written but not run for
  lack of time, so the 43 markers, the setup misses and the hold miss at FF
  went to sign-off as they were.
* The routing settings trade the spine's congestion for detours. The spine
  and channels do not hold the buses as placed, and the next step is in the
  floorplan and the repeater placement, not in the router.
* In ``trm-route-3`` the delay cells were open to every repair of the global
  route stage, and electrical repair used ``HB1xp67`` as slew buffers on the
  worst path. From ``trm-route-4`` on they are open to hold repair alone, and
  the valid and ready inputs no longer get the two delay cells, since their
  paths carry logic (740 inputs get them).
* ``trm-route-4`` reused the placement of ``trm-place-16``, which was made
  with the views of ``bank-route-1``.
