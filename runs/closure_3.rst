Run closure-3: make signoff of 852ade2, and the partition's top row
===================================================================

Run ``closure-3`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from
a clean clone of commit ``852ade2`` beside the locked limits, from an empty
build, started at 10:20:58 UTC on 2026-12-26. It is one uninterrupted
invocation. The commit holds the SRAM check derate of ``a3fe20b``, the RTL
of ``724328c`` and the last-violation stage of ``ba239f3``, so its layouts
are those of ``bank-route-9`` and ``trm-route-24`` (``runs/top_route_22.rst``):
every stage figure of the clone's logs equals the working tree's.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - partition final DEF, GDS
     - ``c0739bdc5c3649f3``, ``6c14000649348986``
   * - top final DEF, GDS
     - ``82945aa4b0de87e8``, ``f8610bc4bb66015c``

The partition's final DEF equals the working tree's ``bank-route-9``.

Partition
---------

SIGNOFF FAIL with 27 checks passed and one failed, the static drop:

::

    FAIL  ir           1 of 2 items passed, 853 s
            fail drop/VSS: 5.4386 % (at most 1), 38.1 mV at clkbuf_0_clk (0.594, 181.44)
    SIGNOFF FAIL bank (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.2 ps at SS and hold +11.3 ps at FF, and every other check
passes (``runs/closure_3_bank.txt``). The drop falls evenly along the top
row's ground rail, from 38.1 mV at the clock pin's corner to 0.3 mV at the
taps near x = 50 um. That rail lies on the die edge, where pdngen can set no
via to the M5 straps, so it is fed only by the gap stripe at x = 44.652 um.
The earlier partitions had no cell of weight at its far end. In
``bank-route-9`` the root clock buffer stood there, beside the clock pin.

Commit ``9bb1b43`` keeps the top row free between its end caps and taps.
The partition's flow on it (``bank-route-10``, working tree) placed the root
buffer at (28.2, 166.3) um, and ``signoff run signoff/bank.toml --only
ir,slack,placement,routing`` passes: worst drop 0.79% on VSS and 0.34% on
VDD, setup +15.9 ps at SS, hold +8.3 ps at FF. The floorplan check passes.

Top
---

Every check of the top's own passes, 28 of them. The verdict is SIGNOFF
FAIL only because the levels check reads the partition's report:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail trm_bank: build/signoff/bank/report.json says FAIL
    SIGNOFF FAIL trm (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - ``release-1.1b`` (``trm-route-21``)
     - ``closure-3`` (``trm-route-24``)
   * - setup at SS, hold at FF (func)
     - +11.7 ps, +11.7 ps
     - +10.6 ps, +6.3 ps
   * - pins over a slew, capacitance or fanout limit
     - 0
     - 0
   * - static drop, VDD and VSS
     - 0.83%, 0.82%
     - 0.84%, 0.84%
   * - power
     - 228.7 mW
     - 230.2 mW
   * - clock-pin slew at TT, port register skew at SS
     - 27.6 ps, 18.6 ps
     - 32.9 ps, 20.1 ps
   * - mutants, coverage of lines and branches
     - 29 of 30, 99.8% and 99.3%
     - 29 of 30, 99.77% and 99.29%
   * - synthesized cells
     - 35,644
     - 35,962

The figures went to ``runs/signoff.csv`` (``--record``).

Checks
------

The project's checks and flat timing ran after both sign-offs and pass
(``runs/closure_3_checks.txt``): four-state reset, scan shift (2 and 20
chains, 0 mismatches), Vt share (SLVT 3.16% and 7.30%), read latency of 8
cycles at every pair on the final netlists, flat timing (func setup +6.9 ps
at SS, hold +7.0 ps at FF; shift +6.39 ns and +13.9 ps) and the clock
arrival check (-48.0 to +48.6 ps at SS, -42.3 to +15.5 ps at FF). These
equal ``trm-route-24``'s working-tree figures. ``make signoff`` ended at
12:54:00 with ``signoff: failed: bank bank-verdict trm trm-verdict``, after
2 h 33 min.

While the flat part ran, a ``make top-routed-picture THREADS=4`` in the same
clone, meant only to draw the picture, found the stage stamps changed by the
thread count and rebuilt the top's synthesis to global route in the clone's
build before it was stopped. The flat part had started before it, and reads
only the final DEF, the partition's sign-off outputs and views, none of
which it rewrote. The final DEF and GDS hashes above were taken before it.
The picture was then drawn by the picture script alone.

The top on the new partition
----------------------------

The partition's views changed with ``9bb1b43`` (the clock pin's longest
clock path is 328.5 ps at SS, against 363.0 ps), and the top's synthesis,
floorplan and every later stage read them, so the top was built again in the
working tree (``trm-route-25``). Its tree reached the partitions' clock
pins at 505.7 ps at SS, against 645.5 ps in ``trm-route-24``. Global route
read -11.9 ps (TNS -16.4 ps) where ``trm-route-22`` read -58.6 ps. The
last-violation stage found no south station leaf and no input port leaf
that needed a buffer, and its fourth round found no load at 300 ps or more
(setup +12.8 ps). Sign-off ``--only slack,electrical,parasitics`` passes:
setup +13.1 ps at SS, hold +7.2 ps at FF, no pin over a limit.

Flat timing of ``trm-route-25`` with ``bank-route-10`` passes in both modes
(func setup +4.9 ps at SS, hold +5.7 ps at FF; shift +6.33 ns and
+13.2 ps). The clock arrival check fails, now on the late side and at the
far pairs:

::

    u_bank6   out             565    16.1    60.5  u_mid_return_station.gen_lane[2].data_q[88]$_DFF_P_
    u_bank7   out             565    15.8    60.4  u_mid_return_station.gen_lane[2].data_q[88]$_DFF_P_
    clock-check: func_SS: u_mid_return_station.gen_lane[2].data_q[88]$_DFF_P_ is +60.5 ps from the mean of u_bank6
    clock-check: FAIL

The shallower tree put the top's registers at 765 ps on average at SS and
the partitions at 760 ps, but the mid return station's lane 2 registers see
the edge up to 60.5 ps after the mean of pairs 3 and 4's registers (50.0 ps
at banks 4 and 5), while the mid request station's registers lead them by
at least 7.4 ps. The last-violation stage only delays early registers, so it
did nothing here. Delaying the clock pins of pairs 3 and 4 by about 20 ps
would put both sides within the bound (-4 to +41 ps at banks 6 and 7). A
step that gives a partition a buffer in front of its clock pin when its
boundary registers reach more than 45 ps past its mean was tried on
``trm-route-25``'s ECO database. It moved no partition, because its own
estimate of the boundary registers (the start and end registers of the
worst path through each partition pin) ran from -64.7 to +47.1 ps at banks 4
and 5 and -54.6 to +57.2 ps at banks 6 and 7, wider than the flat check's,
and so failed its guard against the early side. The stage was stopped and
the step not kept.

Not run: a whole ``make signoff`` of ``9bb1b43``, which is the next run. The
figures of ``trm-route-25`` come from the working tree and subsets of
sign-off, and the partition's whole sign-off on ``bank-route-10`` was not
run.
