Run closure-4: make signoff of 128110c
======================================

Run ``closure-4`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from
a clean clone of commit ``128110c`` beside the locked limits, from an empty
build, started at 15:50:27 UTC on 2026-12-26. It is one uninterrupted
invocation. The commit holds the partition floorplan of ``9bb1b43``, the
last-violation stage of ``38c431a`` and the partition's port buffers of
``128110c`` (``runs/top_route_25.rst``). Its partition is the working
tree's ``bank-route-11``; its top is new, since the partition's views
changed at two ports and the top's synthesis and every later stage read
them.

A first clean run of ``38c431a`` was stopped during the partition's
sign-off, after its electrical check had failed on ``scan_in[1]``
(``runs/top_route_25.rst``, "Partition port buffer").

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - partition final DEF, GDS
     - ``f21f94a0610ada4e``, ``2588d10edb718667``
   * - top final DEF, GDS
     - ``c71b6347c7091524``, ``f01e085a355ea551``

The partition's final DEF equals the working tree's ``bank-route-11``. The
top's layout is new and is called ``trm-route-30`` in the run tables.

Partition
---------

SIGNOFF PASS, 28 checks passed (``runs/closure_4_bank.txt``):

::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.9 ps at SS, hold +8.3 ps at FF, worst static drop 0.79% on VSS
(5.51 mV at ``u_ref_counts.inc_done_slot[1]``) and 0.34% on VDD, power
24.33 mW at TT on the workload, clock-pin slew 28.0 ps at TT, port register
skew 28.2 ps at SS, mutants 28 of 30 and 19 of 20, coverage 100% of lines
and branches, 14,172 cells. The timing ECO buffered ``scan_in[1]`` and
``scan_en``.

Top
---

SIGNOFF PASS, 29 checks passed, the levels check among them
(``runs/closure_4_trm.txt``):

::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS trm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - ``closure-3`` (``trm-route-24``)
     - ``closure-4`` (``trm-route-30``)
   * - setup at SS, hold at FF (func)
     - +10.6 ps, +6.3 ps
     - +10.6 ps, +6.2 ps
   * - shift setup at SS, hold at FF
     - +5.54 ns, +6.3 ps
     - +5.47 ns, +6.2 ps
   * - pins over a slew, capacitance or fanout limit
     - 0
     - 0
   * - static drop, VDD and VSS
     - 0.84%, 0.84%
     - 0.85%, 0.83%
   * - power
     - 230.2 mW
     - 229.2 mW
   * - clock-pin slew at TT, port register skew at SS
     - 32.9 ps, 20.1 ps
     - 32.1 ps, 21.8 ps
   * - mean register arrival at SS
     - 915.7 ps
     - 881.3 ps
   * - mutants, coverage of lines and branches
     - 29 of 30, 99.77% and 99.29%
     - 29 of 30, 99.77% and 99.29%
   * - synthesized cells
     - 35,962
     - 35,728

The figures went to ``runs/signoff.csv`` (``--record``). DRC drew 316 of
the die's 1,577 windows and found no judged marker.

The flow's stages, from the clone's logs: the tree reached the registers
between 496.4 and 851.2 ps; global route read -48.0 ps of setup (TNS
-359.5 ps), the timing ECO started at -31.3 ps and ended at +6.8 ps on the
layout tool's extraction, and the last-violation stage put nine buffers in
front of partition clock pins and one input-port leaf buffer, and ran four
rounds (the fourth found no load at 300 ps or more, setup +10.3 ps).

Checks
------

The project's checks and flat timing ran after both sign-offs
(``runs/closure_4_checks.txt``). Four-state reset, scan shift (2 and 20
chains, 0 mismatches), Vt share (SLVT 0.88% and 4.20%), read latency of 8
cycles at every pair on the final netlists and flat timing pass: func setup
+23.6 ps at SS and hold +8.7 ps at FF; shift setup +6.35 ns at SS and hold
+11.5 ps at FF. The clock arrival check fails, and ``make signoff`` ended at
18:07:16 with ``signoff: failed: flat``, after 2 h 17 min.

The clock arrival check
-----------------------

::

    u_bank1   out             565    36.2    50.3  u_near_return_station.retire_error[1]$_DFF_P_
    u_bank2   out             565    48.3    59.6  u_near_return_station.done_slot[18]$_DFF_P_
    clock-check: func_SS: u_near_return_station.retire_error[1]$_DFF_P_ is +50.3 ps from the mean of u_bank1
    clock-check: func_SS: u_near_return_station.done_slot[18]$_DFF_P_ is +59.6 ps from the mean of u_bank2
    clock-check: FAIL

Every offset lies between -28.2 and +59.6 ps at SS and between -25.9 and
+20.3 ps at FF. The new tree put the top's registers at 865.1 ps on average
at SS in flat timing. By the last-violation stage's estimate the latest
boundary registers came 55 to 83 ps after their partition's mean at banks 0
to 3 and 58 to 64 ps at banks 4 to 7. The
stage put nine buffers in front of partition clock pins (bank 3 two, the
others one) and stopped at banks 0, 1 and 2, where a slower or one more
buffer would have taken the paths that they launch below 0 ps of setup by
its estimate (-0.1, -3.1 and -1.5 ps). Flat timing afterwards had +23.6 ps
of setup at SS, and sign-off +10.6 ps, so the estimate reads those paths
short of the final layout.

``trm-route-31``: the last-violation stage of ``6dcb274``, which allows
-10 ps there, was run in the working tree on this run's timing-ECO database
(a copy of the clone's, the rcx, last-violation and final scripts run by
hand with the make file's settings but at 4 threads, where ``make
signoff`` runs 8; see below for the same stages at 8 threads). Banks 0 and 2 got a second buffer and bank 1 a ``BUFx2`` in place
of its ``BUFx6f``, eleven in all. The setup repair of its first round sized
25 endpoints, and the fourth round found no load at 300 ps or more (setup
+14.5 ps); the router report had no marker. Sign-off ``--only
slack,electrical,parasitics`` passed with setup +15.3 ps at SS and hold
+6.0 ps at FF. Flat timing passed in func (+26.0 ps at SS, hold +8.6 ps at
FF) and the clock arrival check passed:

::

    func_SS: -34.5 to +42.6 ps (u_bank7 out +42.6 ps)
    func_FF: -28.7 to +13.0 ps
    clock-check: PASS

The shift sessions of that flat run passed as well (setup +6.35 ns at SS,
hold +11.4 ps at FF).

Afterwards the clone of this run was pulled to ``3f19924`` (which holds
``6dcb274``) and ``make top-final THREADS=8`` run in it: its stamps reran
only the last-violation and final stages, at 8 threads, and the final DEF
came out byte for byte equal to ``trm-route-31``'s (SHA-256
``2c941b4a81f1f343...``). The partition's flow has not changed since
``128110c``. ``make top-signoff THREADS=8`` in that clone then signed the
layout off: ``SIGNOFF PASS trm: 30 passed; not applicable: frozen,
antenna, rebuilt, faults`` (18:28 to 19:19 UTC). One uninterrupted ``make
signoff`` of the head was not run; it is the next run.

