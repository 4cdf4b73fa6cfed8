Runs trm-place-46 to -50 and trm-route-17: the spine repeaters sized for slew
==============================================================================

``trm-route-16`` left 524 pins over the slew limit at SS, and every one lay
on a net that ``spine_repeaters.tcl`` holds (``set_dont_touch``): the output
nets of the spine's launch, channel, entry and pin repeaters, which stay as
placed so that repair cuts no bus into short pieces. Repair neither buffers
a held net nor sizes its driver for slew. These runs are the fourth attempt
at the slew item on release 1.1's arrangement, after ``trm-route-14`` to
``-16``.

All start from the clock-tree database of a clean build of commit
``39a6c9d`` on a new machine of the same kind, whose stages up to the timing
ECO gave ``trm-route-16``'s figures again (global route -74.2 ps, TNS
-103.7 ps, hold +12.2 ps; ECO +19.0 ps and +9.4 ps). Each changes only the
global-route stage (``flow/top/route_global.tcl``) and was judged at its
end: the pins at or over a limit in the flow's own report on the global
routes, setup and hold, and the routability check.

Where the slow nets come from
-----------------------------

A probe on ``trm-route-16``'s repaired global routes listed every held net
with a load at 280 ps or more: 939 nets, 437 of them over 320 ps. The
drivers of 462 of them were BUFx2 to BUFx5, where every spine repeater is
inserted as BUFx8, so timing repair had sized them down; their own output
slew averaged 206 to 284 ps. Sizing all 939 drivers to BUFx16f in the probe,
twice, left 145 nets over 320 ps: the rest are wire-bound, segments of 160
to 210 um.

Global-route attempts
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - change in the global-route stage
     - nets freed, buffers repair added
     - pins at or over a limit
     - setup / TNS, hold (ps)
     - routability check
   * - ``trm-route-16``
     - none
     - none, 184 on other nets
     - 419
     - -74.2 / -103.7, +12.2
     - clean
   * - ``trm-place-46``
     - held nets with a load at 256 ps or more freed for repair
     - 1,614, 1,946
     - 175
     - -72.1 / -1,626.7, +11.6
     - fails: 262,477 predicted markers, worst in channel 1 at x = 50 to 60
       and 128 to 132 um
   * - ``trm-place-47``
     - the same from 300 ps
     - 662, 920
     - 195
     - -56.0 / -322.9, +7.8
     - fails: 240,393
   * - ``trm-place-48``
     - the same from 320 ps
     - 410, 657
     - 247
     - -17.7 / -131.2, +12.8
     - fails: 165,925, the same places in channel 1
   * - ``trm-place-50``
     - drivers of held nets at 280 ps or more sized to BUFx16f and held, in
       two passes
     - none, 120 on other nets
     - 87
     - -39.7 / -39.7, +12.0
     - clean
   * - ``trm-place-49``
     - the sizing of ``trm-place-50``, then the held nets still at 320 ps
       or more freed for repair and held again behind its buffers
     - 36, 172 (51 on the freed nets)
     - 46
     - +15.6 / 0.0, +12.4
     - clean

The buffers that freeing added stood mostly in the spine between channel 1
and channel 2 (387 of the 919 that repair put on slow nets in
``trm-place-47`` at x = 80 to 108 um and y = 300 to 400 um), and
each pulls a bus that runs over the partitions into the spine and out again;
the routability check failed in every such run, with its worst places in
channel 1 beside the near station. Sizing adds no wire. The first sizing run
stopped at placement check, since a channel repeater stands fixed in its
column and four of them, made wider, overlapped tap cells; they are now let
move for one legalization and fixed again.

``trm-place-49`` became the flow (commit ``feed32a``). Its global-route
stage, run again at 8 threads by ``make``, gave the same figures as at 4.

trm-route-17: the flow of ``trm-place-49`` routed to GDS
--------------------------------------------------------

``make top-gds`` at commit ``feed32a`` in the session's working tree, 8
threads, from the clock tree on. ``release-1.1`` then built the same
commit from a clean clone and came out with the same final DEF and GDS
(``runs/release_1_1.rst``), so its whole sign-off is this layout's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-route-16``
     - ``trm-route-17``
   * - global route after repair: overflow (tracks), setup / TNS, hold (ps)
     - 29,833, -74.2 / -103.7, +12.2
     - 31,261, +15.6 / 0.0, +12.4
   * - pins at or over a limit on the global routes (flow)
     - 419
     - 46
   * - detailed route: markers, wall time
     - 0, 903 s
     - 0, 1,027 s
   * - timing ECO on extracted wires: setup before / after, hold (ps)
     - +19.0 / +19.0, +9.4
     - +15.0 / +15.0, +12.2
   * - pins at or over a limit after the ECO (flow)
     - 515
     - 332
   * - last-violation stage
     - no cell
     - no cell
   * - final DEF, GDS (SHA-256 prefix)
     - ``187fe86d``, ``319aa911``
     - ``31c3f5ad``, ``af0e5061``
   * - sign-off: slew pins over at SS, TT, FF; worst at SS
     - 524, 352, 305; ``_48029_/A`` 0.503 ns
     - 380, 226, 166; ``spine_pin_repeater4332/A`` 0.462 ns

The flow's estimate on the global routes missed most of what detailed
routing brought: 46 pins there, 332 on the extracted wires after the ECO.
A probe on the ECO's database found the 330 of them over 320 ps all on
held nets. Of the 332, 178 stand at the height of pair
2, on the segments from the mid station in channel 2 down to the merge in
channel 1 and on pair 2's pin repeaters; 56 in the south end and band, 26
in channel 1, 23 at pair 4, 22 at pair 1, 17 in channel 2, 2 at pair 3 and
8 at data inputs of the mid request station's registers. Of the 330, 134
are driven by a BUFx16f, which only a repeater between the channels would
help, and the rest by smaller buffers that were under 280 ps when the
sizing ran and went over after the repair and routing that followed.

trm-route-18: lower thresholds
------------------------------

To catch the nets that went over after routing, ``trm-route-18`` sized
from 220 ps and freed from 280 ps, on 4 threads outside ``make``: 2,928
drivers sized, 58 nets freed with 58 buffers; at global route 23 pins over,
setup -3.2 ps, hold +11.7 ps, routability check clean; detailed route with
no marker in 1,464 s. On the extracted wires, though, setup read -171.5 ps
(TNS -3,287.5 ps) with 740 pins over a limit, and the ECO ended at -158.3
ps and 626 pins. The 2,928 larger inputs load the segments before them,
which the estimate on the global routes did not show. It was not taken
further.

What this leaves
----------------

The slew item stays open in ``signoff/pending`` with ``trm-route-17``'s
380 pins. Two findings are for the next attempt. The flow's slew and setup
estimates on the global routes do not predict the extracted ones for the
spine's held nets (46 against 332 pins, and -3.2 against -171.5 ps), so
these stages can't be judged there; a probe that read the written route
guides back gave slews at about the extracted ones (median ratio 0.94 on
held nets over 200 ps). And the misses that remain are wire-bound segments
of pair 2's height and repeaters that were sized before the repair that
followed: sizing and freeing should run on the repaired routes, the last
step of the stage, or on the extracted wires of the ECO with the held nets
freed there.
