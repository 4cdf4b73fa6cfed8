Run closure-5: make signoff of 4482b22
======================================

Run ``closure-5`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from
a clean clone of commit ``4482b22`` beside the locked limits, from an empty
build, started at 21:06:33 UTC on 2026-12-26 and ended at 23:54 with
``signoff: failed: trm trm-verdict flat``, after 2 h 48 min. It is one
uninterrupted invocation. The commit holds the allocator of ``4d5d94d``
(pass counts before a hold, ``CLEAR_RESERVATION`` ending no wait) and the
flow of ``6dcb274``. The partition's RTL and flow are those of
``closure-4``; the top was synthesized and laid out again from the new RTL.

The partition is signed off again. The top is not: sign-off's slack and
electrical checks fail, and flat timing and the clock arrival check fail.
The head has a further allocator change (``24e096d``, the ``CANCEL`` tag)
that this run does not hold.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - partition final DEF, GDS
     - ``f21f94a0610ada4e``, ``2588d10edb718667``
   * - top final DEF, GDS
     - ``3520444f1d617a5e``, ``d39ccf1954dff6b1``

The partition's final DEF and GDS equal ``closure-4``'s (``bank-route-11``).
The top's layout is new and is called ``trm-route-32`` in the run tables.

Partition
---------

SIGNOFF PASS, 28 checks passed (``runs/closure_5_bank.txt``), with the
figures of ``closure-4``: setup +15.9 ps at SS, hold +8.3 ps at FF, worst
static drop 0.79% on VSS, 24.28 mW at TT, mutants 28 of 30 and 19 of 20,
coverage 100% of lines and branches.

Top
---

SIGNOFF FAIL, 27 checks passed (``runs/closure_5_trm.txt``):

::

    fail setup/func/SS: -0.054539 ns (at least 0), u_mid_return_station.gen_lane[0].data_q[27]$_DFF_P_/QN to
        u_response_merge.gen_port[0].data_q[27]$_DFF_P_/D; 20 of 25669 endpoints miss, by 0.1607 ns in all
    fail slew/func/SS: 8 pins over; worst rebuffer10913/Y 0.3598 ns (at most 0.32), rebuffer10920/Y 0.3547 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: cluster0_req_opcode[0], cluster0_req_opcode[2]
    SIGNOFF FAIL trm (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - ``closure-4`` (``trm-route-30``)
     - ``closure-5`` (``trm-route-32``)
   * - setup at SS, hold at FF (func)
     - +10.6 ps, +6.2 ps
     - **-54.5 ps** (20 endpoints, -160.7 ps in all), +6.0 ps
   * - shift setup at SS, hold at FF
     - +5.47 ns, +6.2 ps
     - +5.47 ns, +6.0 ps
   * - pins over a slew limit, SS
     - 0
     - **8** (worst 0.360 ns, limit 0.32 ns)
   * - ports that meet logic with no buffer
     - 0
     - **2** (``cluster0_req_opcode[0]``, ``[2]``)
   * - static drop
     - 0.85%
     - 0.88%
   * - power
     - 229.2 mW
     - 230.0 mW
   * - clock-pin slew at TT, port register skew at SS
     - 32.1 ps, 21.8 ps
     - 31.7 ps, 33.9 ps
   * - mean register arrival at SS
     - 881.3 ps
     - 823.0 ps
   * - mutants, coverage of lines and branches
     - 29 of 30, 99.77% and 99.29%
     - 29 of 30, 99.78% and 99.31%
   * - synthesized cells
     - 35,728
     - 35,814

DRC, LVS, equivalence, gate simulation, the bench (with the new allocator
runs), clocks, drop and the levels check pass.

Where it went wrong
-------------------

The layout tool's own figures, from the clones' logs, set this run apart
after detailed routing from ``trm-route-31``, which is ``closure-4``'s
layout up to its timing ECO, finished by the same last-violation stage as
this run's (``6dcb274``, at 8 threads in ``closure-4``'s clone):

.. list-table::
   :header-rows: 1

   * - stage
     - ``trm-route-31``
     - ``closure-5``
   * - global route, setup
     - -48.0 ps
     - -46.0 ps
   * - timing ECO, setup at its start and end
     - -31.3 ps, +6.8 ps
     - -26.7 ps, -26.4 ps
   * - last-violation stage: nets split in its first round
     - 176
     - 648
   * - south request station leaves given a buffer
     - 0 of 94
     - 84 of 85
   * - buffers in front of partition clock pins
     - 11
     - 4
   * - OpenRCX setup after rounds 2, 3 and 4
     - +2.1, +14.6, +14.5 ps
     - -80.5, -60.2, -64.0 ps
   * - last-violation stage, setup at its end
     - +1.7 ps
     - -71.8 ps

The timing ECO undid its later rounds ("what it won weighs less than what
it lost") and ended at -26.4 ps with 567 pins over a slew or load limit on
its working parasitics. Its worst paths were the south station's reset
register ``rst_out`` to the mid request station's clock-gate enables
(-26.4 ps, through an ``INVx1`` that drives the spine) and the mid return
station's ``inc_done_slot`` to the fence. The last-violation stage then
found the south request station's registers more than 45 ps ahead of the
partitions' insertion and gave 84 of its 85 leaves a ``BUFx12f``, which
made the paths that the station launches later, and its repeaters on the
spine, split "halfway", added wire delay (one ``BUFx12f`` repeater took
129 ps into 7.8 fF). Port 0's request registers still saw the edge up to
67 ps before the partitions' mean in flat timing, and the clock arrival
check failed on them. Whether they sit on the one leaf that the stage left,
and why its estimate and flat timing differ there, was not looked into.
Sign-off's worst path runs from the mid return station down the spine to
the response merge (-54.5 ps).

Two of sign-off's port buffer items failed: ``cluster0_req_opcode[0]`` and
``[2]`` meet logic with no buffer. The top's flow buffers its inputs after
placement, and no later stage checks that every input still has one; which
stage removed these two was not looked into.

Checks
------

The project's checks pass (``runs/closure_5_checks.txt``): four-state
reset, scan shift (2 and 20 chains, 0 mismatches), Vt share (SLVT 0.88% and
5.23%) and read latency of 8 cycles at every pair on the final netlists.
Flat timing fails in func and passes in shift:

::

    func_SS     setup    -22.0  hold     27.7  unannotated 0+0  verdict FAIL setup slack below zero
    func_FF     setup    193.6  hold     -3.6  unannotated 0+0  verdict FAIL hold slack below zero
    shift_SS    setup   6224.8  hold     31.5  unannotated 0+0  verdict PASS
    shift_FF    setup   6513.5  hold     12.4  unannotated 0+0  verdict PASS

Its worst setup paths are input-port paths (``cluster2_req_data[53]`` and
``frontend_out_ready``, -22.0 ps), and its worst hold path the output
``cluster1_req_ready`` (-3.6 ps at FF). The clock arrival check fails on
the early side:

::

    u_bank3   into            680   -67.0    14.6  u_south_request_station.gen_port[0].data_q[57]$_DFF_P_
    clock-check: func_SS: u_south_request_station.gen_port[0].data_q[57]$_DFF_P_ is -67.0 ps from the mean of u_bank3
    clock-check: FAIL

Every offset lies between -67.0 and +49.0 ps at SS and between -58.2 and
+15.8 ps at FF.

The timing ECO, tried again
---------------------------

The timing ECO's log shows why its repair stopped. Its first round could
not be routed (the router left 3,002 violations, 1,740 cells were put back
and the round was undone), and the later rounds did the same or gained too
little. In ``closure-4`` the first round left 93 violations and was kept,
and the second reached +6.8 ps. Global route's total congestion figure was
41,040 here against 37,250 there, and both were rated routable.

The ECO stage was run again, after this run, on a copy of this run's routed
database at 8 threads, with the one change of ``0e8034b``: every round that
gains is kept. It kept ten rounds up to round 23 and ended at -5.0 ps of
setup at SS (hold +5.1 ps), where this run's ECO ended at -26.4 ps, in about
38 minutes against 17. The last-violation stage, the final stage and
sign-off were not run on it.

What was not done
-----------------

No ECO of this layout beyond the trial above was tried, and ``make
views`` was not run. A trial of
the last-violation stage with the partitions' mean register insertion in
place of the view's longest clock path, for the south station leaves, was
started on a copy of this run's timing-ECO database and stopped before
that step: with that reference fewer leaves would get a buffer, while the
station's registers were already up to 80 ps early by the stage's estimate,
so it could only have made the early side worse.
