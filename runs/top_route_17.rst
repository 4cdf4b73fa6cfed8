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

trm-route-19: the held nets freed in the timing ECO
----------------------------------------------------

The findings above point at the ECO: there the wires are extracted, and the
held nets that are still slow can be freed for the routed repair. Commit
``f477ed7`` frees, on ``trm-route-17``'s detailed route, every held net with
a load at 300 ps or more on the extracted wires and runs the routed repair
with 5% of each slew limit kept in hand; then, in the same session, it
extracts again, frees those at 250 ps or more and repairs again. The stages
ran outside ``make`` with ``make``'s commands and 8 threads (the
working tree's global-route stamps were older than a comment change of
``route_global.tcl``, and a clone's build can't be moved into the working
tree, because the stamps hold absolute paths).

.. list-table::
   :header-rows: 1

   * - step
     - figures (flow, extracted wires)
   * - before the ECO
     - setup +15.0 ps, hold +12.2 ps, 412 pins at or over a limit
   * - first pass: 424 nets freed at 300 ps, 455 repeaters added
     - round 1 kept (+8.5 ps, 39 pins), rounds 2 and 3 undone; 19 pins past
       a limit
   * - second pass: 855 nets freed at 250 ps
     - eight rounds kept, down to no pin; setup +8.8 ps, hold +12.2 ps, no
       router marker
   * - last-violation stage, final, GDS
     - no cell added, 9 nets routed again, no marker; final DEF
       ``b8243f93``, GDS ``dd54ff0f``

The same two passes as two sessions, the second reading the first's
database, also ended with no pin in the flow (setup +8.0 ps, after two
rounds of the second pass); that variant was not taken further.

Sign-off on ``--only slack,electrical`` (``runs/top_signoff_route_19.txt``)
passes setup and hold in both modes at every corner (setup +19.4 ps at SS,
hold +11.7 ps at FF) and finds 23 slew pins over at SS, 8 at TT and 5 at FF,
against 380, 226 and 166 in ``trm-route-17``. The worst is
``load_slew16352/A`` at 0.401 ns, a buffer that the ECO put on the net that
also feeds ``u_bank3/bank_id[1]``. The others are four partition pins
``bank_id`` (0.348 to 0.372 ns against 0.319 ns), 13 spine repeater inputs
(0.323 to 0.372 ns), four more buffers of the ECO (0.329 to 0.349 ns) and
one gate input, ``_47045_/A``, at 0.32004 ns. On these nets the flow's extraction
reads far less than sign-off's: 226 ps against 401 ps at
``load_slew16352/A``, 280 against 372 at ``spine_repeater9786/A``, 306
against 320 at ``_47045_/A``. Sign-off's SPEF holds 548 coupling
capacitors on that first net, where the flow's extraction reports none
("0 ccs"); whether coupling is the whole difference was not found.

What this leaves
----------------

The slew item stays open in ``signoff/pending``. The release layout
(``release-1.1``, ``trm-route-17``) has 380 pins over at SS; the flow at the
head of main, on the same detailed route, has 23 (``trm-route-19``), which
has had no whole sign-off and no clean ``make signoff`` yet. The findings for
the next attempt: the flow's slew and setup estimates on the global routes
do not predict the extracted ones for the spine's held nets (46 against 332
pins, and -3.2 against -171.5 ps), so these stages can't be judged there; a
probe that read the written route guides back gave slews at about the
extracted ones (median ratio 0.94 on held nets over 200 ps). And the flow's
extraction reads up to 1.8 times less slew than sign-off's on the last 23
pins' nets, so the ECO's slew margin of 5% does not cover them.
