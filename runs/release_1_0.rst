Release 1.0
===========

Run ``release-1.0`` built commit ``1b3489c`` from a clean clone with
``make signoff`` (8 threads, sign-off on 4 cores), then ran the partition's
sign-off with the release bars and ``make views`` in the same clone. The
commit holds the south band of spine repeaters (``runs/top_spine_band.rst``)
and the pending list with the spine slew as its only row.

``make signoff`` took 8,596 s, from 19:35 to 21:59 UTC on 2026-12-24. The
partition's flow, its sign-off and views, the top's synthesis and flow and
the top's sign-off ran in that order. The top's placement, global routes,
final DEF and GDS came out byte for byte equal to those of ``trm-route-11``,
which ran the same flow on the same netlist (final DEF SHA-256 ``aca33ed4...``,
GDS ``36b9b239...``).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - record
   * - partition, ``make signoff``
     - SIGNOFF PASS (28 passed)
     - ``runs/release_1_0_bank.txt`` (the release-bar run, same result)
   * - partition, ``signoff run signoff/bank.toml --release``
     - SIGNOFF PASS (28 passed, release bars applied)
     - ``runs/release_1_0_bank.txt``
   * - top, ``make signoff``
     - SIGNOFF FAIL: 27 passed, ``record`` failed, ``electrical`` open
     - ``runs/release_1_0_trm.txt``

The top's ``electrical`` check is open on its pending row: slew at SS on
3,635 pins of the spine buses (worst
``u_mid_request_station.gen_port[3].data_q[126]$_DFF_P_/D`` at 0.876 ns
against 0.320 ns), 2,917 at TT and 2,685 at FF. The ``record`` check
failed on one item::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): synth_cells

The top's figures in ``runs/signoff.csv`` came from the recorded sign-off
of ``trm-route-7``, whose run folder lacked the synthesized netlist, so the
size check wrote no cell count. Because the top's sign-off failed,
``make signoff`` stopped before its last step, the project's own checks.
The top was not given the release bars, since an item is open.

Project checks
--------------

The last step of ``make signoff`` was then run in the same clone with the
same targets and arguments (``runs/release_1_0_checks.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``check-xprop``)
     - PASS: every ready output rises at edge 12 after reset, no unknown bit
       on the response status, tag and data
   * - scan shift, partition and top
     - PASS: 2 chains of 5,033 flops and 20 chains of 50,301 flops, 0
       mismatches
   * - Vt share
     - PASS: SLVT 0.52% of the partition's cells, 9.01% of the top's
       (limit 35%)
   * - read latency on the final netlists
     - PASS: 8 cycles at pairs 1 to 4
   * - flat timing
     - PASS: met in every mode: setup +12.2 ps at SS, hold +10.5 ps at FF (func); shift +6.37 ns and +13.6 ps
   * - clock arrival at the partition pins
     - PASS: -28.9 to +39.7 ps at SS, -18.3 to +28.1 ps at FF of each partition's mean (bound 50 ps)

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +8.1 / +146.7 / +217.9 ps
   * - hold, func, SS / TT / FF
     - +27.9 / +22.3 / +12.2 ps
   * - setup, shift, SS
     - +4.83 ns
   * - static drop, worst rail
     - 0.72% (5.01 mV)
   * - power (partitions at their own 24.28 mW)
     - 233.5 mW
   * - clock-pin slew, TT
     - 30.1 ps
   * - clock latency at SS, skew, port skew
     - 801.3 ps, 64.0 ps, 45.5 ps
   * - DRC
     - no judged marker on 316 of 1,577 windows
   * - router markers
     - 0
   * - placed cells (top's own), synthesized cells
     - 64,581, 33,967
   * - mutants, all / control
     - 29 of 30 (96.7%), 100%
   * - coverage, lines / branches
     - 99.8% / 99.3%

The partition's figures equal those of ``bank-route-7``: setup +119.7 ps,
hold +10.5 ps, drop 0.91%, 24.28 mW, 14,914 synthesized cells.

Views
-----

``make views`` wrote every listed file of both levels into
``build/views`` in the clone and exited 0 (38 s).

After the run
-------------

A second whole sign-off of the top on the same layout, with ``--record``
(``signoff run signoff/trm.toml --record`` in the clone, run
``release-1.0-record``, 4,045 s), wrote the top's 40 figures to
``runs/signoff.csv``, ``synth_cells`` (33,967) among them, and ended::

    SIGNOFF OPEN trm (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check that ran passed or is on the pending list
(``runs/release_1_0_trm_record.txt``). The record changes only the
figures of the top, from ``trm-route-7``'s to the release layout's. No
``make signoff`` from a clean checkout has run with it, so the record
check passing in that run is not yet shown.
