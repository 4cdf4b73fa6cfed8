Release 1.1 run
===============

Run ``release-1.1`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit ``feed32a``, made beside the locked limits so that the lock
check compared them, on 8 threads with sign-off on 4 cores. It ran from
15:41:10 to 18:42:54 UTC on 2026-12-25 (3 h 2 min) at lower scheduling priority, while the
session's other runs shared the machine. In the same clone the partition's
sign-off then ran again with the release bars (``signoff run
signoff/bank.toml --release``), and ``make views`` wrote the hand-off views
(31 s). The commit holds the global-route stage of ``trm-place-49``: slow
spine repeaters sized to BUFx16f and held, the segments still over the
limit buffered before detailed routing (``runs/top_route_17.rst``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - equal to
   * - partition final DEF, GDS
     - ``1138d87a01f4f4e6``, ``03005de3cf7d305b``
     - ``bank-route-8``, ``closure-2``
   * - top final DEF, GDS
     - ``31c3f5adceeb9e15``, ``af0e50612ed88bf2``
     - ``trm-route-17``

Every detailed route and ECO of both levels ended with no router marker.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - excerpt
   * - partition, ``make signoff``
     - SIGNOFF PASS: 28 passed, the lock check among them; record N/A
       (``--record`` wrote 37 figures)
     - ``runs/release_1_1_bank.txt``
   * - partition, ``--release``
     - SIGNOFF PASS: 29 passed, the record 39 of 39 among them, release
       bars applied
     - ``runs/release_1_1_bank_release.txt``
   * - top, ``make signoff``
     - SIGNOFF OPEN (not signed off): 28 passed, the lock check among them;
       open: ``electrical``, on its pending row; record N/A (``--record``
       wrote the figures)
     - ``runs/release_1_1_trm.txt``
   * - project checks, flat timing, clock arrival
     - all PASS
     - ``runs/release_1_1_checks.txt``

``make signoff`` ended with ``signoff: failed: trm-verdict``, its only
failed part. The top's open item is slew at SS on 380 pins (worst
``spine_pin_repeater4332/A`` 0.462 ns against 0.320 ns), 226 at TT and 166
at FF, in both modes. The top was not given the release bars: they admit no
open item, so that run could only fail on this one, and its hour went to
the next attempt at the item instead (``trm-route-19``,
``runs/top_route_17.rst``).

Figures
-------

From the two sign-offs' ``report.json`` and the checks' logs:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS (func; shift)
     - +20.0 ps; +9.02 ns
     - +20.3 ps; +5.48 ns
   * - hold slack at FF (func; shift)
     - +11.0 ps; +11.0 ps
     - +11.7 ps; +11.7 ps
   * - static IR drop (VDD; VSS)
     - 0.41%; 0.56%
     - 0.89% (6.21 mV at ``_48092_``, channel 1); 0.87%
   * - power at TT on the workload
     - 24.31 mW
     - 228.5 mW
   * - clock-pin slew at TT; port-register offset from the mean at SS
     - 28.0 ps; 33.1 ps
     - 27.6 ps; 18.4 ps (mean arrival 752.6 ps)
   * - placed cells; sign-off's utilization figure
     - 19,502; 55.5%
     - 53,846; 90.1%
   * - synthesized cells; registers
     - 14,160; 5,033
     - 35,644; 10,039
   * - router markers; judged DRC markers
     - 0; 0
     - 0; 0 (316 of 1,577 windows drawn)
   * - mutants caught (all; control)
     - 28 of 30; 19 of 20
     - 29 of 30; 20 of 20
   * - coverage (lines; branches)
     - 100%; 100%
     - 99.8%; 99.3%
   * - SLVT share of the final DEF
     - 1.52%
     - 1.51%
   * - flat timing across both levels
     - func setup +32.4 ps at SS, hold +11.0 ps at FF; shift +6.34 ns and
       +11.0 ps
     -
   * - clock arrival of top registers at partition pins (bound 50 ps)
     - -16.3 to +46.1 ps at SS, -14.6 to +20.1 ps at FF
     -

Scan shift passed on both levels (2 chains of 5,033 flops, 20 chains of
50,301 flops, no mismatch), the four-state reset check saw every ready
output rise at edge 12, and the read latency on the final netlists was 8
cycles at every pair. The figures that ``--record`` wrote are
``runs/signoff.csv``.

The static drop of the two levels adds up to 1.30% on VDD (0.41% and
0.89%) and 1.43% on VSS (0.56% and 0.87%), inside the specification's 3%.
