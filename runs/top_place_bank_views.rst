Top placement with the partition's own views
============================================

Runs ``trm-place-1`` to ``trm-place-6`` placed the real top RTL (34,551
cells of its own after synthesis, 10,039 registers) with the partition views
of run ``bank-route-1``: an abstract of 89.316 x 181.44 um with its 851 pins
on M4 at the west edge and obstructions over M1 to M5, and Liberty written
from the routed partition with its clock tree (192.7 to 309.9 ps of insertion
at the slow corner). The timer takes the partition's flops as clocked at the
ideal edge, so its clock pin reads 192.7 ps early when it captures and
309.9 ps early when it launches. Figures are estimates, since the views come
from a layout with open DRC markers and the top has no clock tree.

Cause
-----

``trm-place-1`` ran the flow that had served the stand-in partition. Repair
inserted 70,851 buffers in 31,542 nets, most of them on nets it took as too
long, while the same flow on the stand-in view took no net as too long and
inserted 5,666. The repeaters filled the spine to about 85% from pair 1 to
pair 4, and the router found 72% of the die over what detailed routing can
fill. Placement read -1,187.0 ps and the global route -3,453.0 ps.

``trm-place-2`` placed by wire length alone and left all buffering to repair,
which took the spine back to a few repeaters outside the mid station. It
gave -894.3 ps at placement, the best of these runs on the negative slack,
and ``trm-place-4`` repeated it to the picosecond. Routed in a session of its
own, that placement read -3,867.7 ps. ``trm-place-3`` sized the
south end for the 1.8 times growth that repair had shown (101.5 um in place
of 71.3 um). Repair then took 54,473 nets as too long and inserted 147,624
buffers, and placement read -4,622.6 ps, so the south end went back to the
factor of 1.2. ``trm-place-5`` adds the buffer tree on ``scan_en``, for which
the flow lifts the enable's case analysis while repair runs. In
``trm-place-6`` the port pins start at the die edge. Before, their shapes
reached 0.19 um below it, which the floorplan check now catches. That small
move alone shifted the result by 80 ps, which is the spread to expect between
placements of this design.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - placement TNS (ps)
     - routed WNS (ps)
     - overflow
     - top cell area (um2)
   * - trm-place-1
     - -1,187.0
     - -2,347,329.9
     - -3,453.0
     - 72% of the die
     - 15,850
   * - trm-place-2
     - -894.3
     - -644,677.3
     - -3,165.8
     - 61% of the die
     - 10,845
   * - trm-place-3
     - -4,622.6
     - -6,733,270.4
     - not routed
     -
     -
   * - trm-place-5
     - -833.6
     - -719,584.7
     - -3,750.4
     - 60% of the die
     - 10,622
   * - trm-place-6
     - -916.2
     - -792,086.3
     - -3,880.3
     - 61% of the die
     - 10,848

Worst paths
-----------

Of 2,862 failing ends in ``trm-place-4`` (the same placement as
``trm-place-2``), all but a few run between the mid
station and pairs 3 and 4, in both directions. The worst are the write lanes
from the mid request station to pair 4, which reach four partitions on both
sides of the spine, up to 380 um away::

    u_mid_request_station.gen_port[0].data_q[96]/QN   49.7 fF     79.0
    rebuffer178580/Y (BUFx24)                         76.2 fF    513.2
    rebuffer192193/Y (BUFx6f)                         79.4 fF    809.3
    rebuffer178578/Y (BUFx16f)                        90.0 fF   1139.0
    rebuffer200632/Y (BUFx12f)                        22.7 fF   1512.6
    u_bank7/write0_data[96]                                     1531.8
    clock network delay (ideal)                      -192.7
    library setup time                                +72.9
    -681.5   slack (VIOLATED)

The repeaters stand at the ends of the run, with 80 to 90 fF each, where one
every 100 um would be expected. The return lanes from pair 3 start with a
partition output that drives 82 fF before its first buffer, over the view's
own limit of 46 fF::

    u_bank4/ret_valid   82.3 fF   slew 1289.3   822.8
    -509.8   slack (VIOLATED)

The scan ports of bank 6 fail by 857 and 894 ps in functional mode, since
their 100 ps budgets leave about 700 um of wire to the far pair within one
period.

In the RTL, the paths at risk are the broadcast lanes from the mid request
station (write, retire, increment and read lanes to banks 4 to 7) and the
partition outputs into the mid return station. The partition's own clock
insertion costs the top 192.7 ps of every lane into a partition and 309.9 ps
of every lane out of one, until the tree is built and balanced.

Congestion
----------

The global route of ``trm-place-6`` used M3 at 120% and M5 at 148% of their
tracks, and M7 at 81%. The tightest place was the spine edge of bank 1 at its
foot (83.2, 71.8 um), at 743%. The partition's obstructions reach its edge on
M4 and M5, so every one of its 851 pins is reached from the spine alone, and
each pair asks the 10 um spine for the vertical jogs of 1,702 pins.

What failed or was not checked
------------------------------

* Setup at placement misses by -916.2 ps (``trm-place-6``) against the
  target of -50 ps.
* The floorplan check fails: the south end is 76.4% full against 70%.
* After setup repair the placement still holds slew violations of up to
  1.71 ns at the inputs of repair buffers (``electrical.rpt``).
* Why repair takes so many nets as too long with these views, and not with
  the stand-in, is not yet understood.
* Hold, the clock tree and detailed routing were not run. The early
  sign-off runs on ``trm-place-4`` and ``trm-place-6`` passed every check
  they judge (lock, placement, exceptions, constrained, sdc).
