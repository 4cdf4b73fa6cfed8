Return merge in channel 1, judged at global route
=================================================

Runs ``trm-place-26`` to ``-28`` (build folders ``t23`` to ``t25``) tried
the return merge in its own region, the band of channel 1 that lies 31.8
to 57.1 um from the spine on each side, under the tracks of the mid station
lanes and the merged lanes. That is the fix for the merged lanes' turns in
channel 1 found in the design review (S14). Each run also had the stop
rules of ``trm-place-29`` in an earlier form (a repeater where a bus enters
a station region, and one in a station's own channel on long runs). They
started from the synthesized netlist of ``trm-place-25``, with a new
floorplan, on 8 threads, and stopped after the global-route stage. None of
the region changes is kept.

Cause
-----

In ``trm-place-25`` the merge's gates spread over the near station's spine
from 221 to 297 um, so the mid station lanes ran 223 um from their launch
to the merge and the merged lanes 233 um from the merge to the band.

Runs
----

``trm-place-26`` grew the merge's group from its 540 gates by every cell
whose loads all lay in the group, as the station groups grow. That took
the near station's registers and their logic (3,280 cells) into the band,
and the return lanes of pair 2 reached them through chains of up to 25
slew buffers: -111.5 ps at global route, from ``u_bank2/ret_port[1]``.

``trm-place-27`` grew the group by gates alone (1,612 cells, the ORs and
their inverters). The near station's region was still the spine and the
whole of channel 1, and its registers stood up to 30 um out in the
channel, among the channel repeaters of the request buses. When the
global-route stage's repair sized those repeaters and added its buffers,
the legalizer moved about 300 spine buffers by more than 20 um, the
farthest from the channel at 251 um to the spine at 204 um::

    spine_repeater3547  BUFx16f  ( 84186 251100 ) at the tree, ( 97038 203850 ) after repair

The slew misses fell to 243, but those moved repeaters gave 84 write lanes
and 74 read lanes of the south station over the limit, and setup fell from
-2.3 ps before repair to -65.5 ps after it.

``trm-place-28`` kept the near station to the spine beside channel 1.
Placement (+120.1 ps) and the tree (+5.9 / +14.9 ps) were sound, but the
global route before repair read -146.7 ps with 14,910 tracks of
overflow, and its repair ran away: 50,000 more cells, 28 min, setup
-23.6 ns and 14,780 slew pins. The cause was not found.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-place-25``
     - ``trm-place-26``
     - ``trm-place-27``
     - ``trm-place-28``
   * - merge and near station
     - committed regions
     - merge band, group grown over registers
     - merge band, gates only
     - merge band, near station in the spine
   * - setup before repair (ps)
     - -122.3
     - -24.9
     - -2.3
     - -146.7
   * - setup / TNS / hold after repair (ps)
     - +20.2 / 0.0 / +9.4
     - -111.5 / -1,745.0 / -0.7
     - -65.5 / -264.7 / +8.9
     - -23,584.7 / - / -143.1
   * - overflow, first pass / after repair (tracks)
     - 5,850 / 6,410
     - 15,305 / 47,806
     - 9,024 / 28,004
     - 14,910 / -
   * - slew pins over at SS
     - 533
     - 159
     - 243
     - 14,780

With the merge in the band, the near station's 540 lanes turn from the
spine into the band on M6 next to channel 1, and the overflow gathers
there (y 200 to 280 um held about 26,400 of ``trm-place-27``'s 28,004 tracks,
against 4,300 in ``trm-place-25``). Left in the spine, the merge spreads
those turns over both pairs' heights instead. The flow therefore keeps the
committed regions, and the mid station lanes and merged lanes get a
repeater where they enter or leave the near station's part of the spine
(``trm-place-29``).

Not checked
-----------

Why the repair of ``trm-place-28`` ran away was not found. No run here was
detailed-routed, extracted or signed off.
