Release 1.1 run, second attempt
===============================

Run ``release-1.1b`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clone
of main made beside the locked limits, so that the lock check compared
them, on 8 threads with sign-off on 4 cores, at lower scheduling priority,
on 2026-12-25. It was not one uninterrupted run of one commit: the top's
last-violation stage was being changed while the run went on, and the clone
was brought forward while ``make`` was paused. What ran, in order:

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - clone at
     - what ran
   * - 20:16 to 21:04
     - ``094a4d9``
     - ``make signoff`` from an empty build: the partition from RTL to GDS
       and its whole sign-off (SIGNOFF PASS), its views, and the top from
       RTL through the timing ECO; ``make`` then paused (stopped by signal)
       before the last-violation stage
   * - 21:21 to 21:48
     - ``094a4d9``
     - the partition's sign-off with the release bars (``signoff run
       signoff/bank.toml --release``): SIGNOFF PASS
   * - 22:02 to 22:55
     - ``6d5aa0d``, then ``d2e2055``
     - ``make`` resumed: the last-violation stage (``trm-route-20``),
       final stage and GDS; paused for ``--only slack,electrical``, which
       passed but for the pending row; the row removed (``d2e2055``) and
       ``make`` resumed into the top's whole sign-off, which failed the
       parasitics check on the tie cells' nets (``runs/top_route_20.rst``);
       ``make`` stopped
   * - 22:56 to 01:08
     - ``377ca83``
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PARTS="trm:bank-views,top-signoff checks:signoff-checks flat:-k,flat-timing,clock-check"``,
       the same command without the partition's part, in the same build:
       the partition's views written again; the top's stages through
       detailed routing kept, their inputs' content unchanged; the timing
       ECO run again, since ``tools/hooks/eco.tcl`` had gained a procedure
       that only the last-violation stage calls, with the same DEF as
       before (``64b7b05d13e89c30``); the last-violation stage
       (``trm-route-21``), final stage and GDS; a pause for ``--only
       slack,electrical,parasitics`` (pass); then the top's whole sign-off,
       the project's checks, flat timing and the clock-arrival check

Between ``094a4d9`` and ``377ca83`` only ``flow/top/fix.tcl``,
``flow/top/top.mk``, ``tools/hooks/eco.tcl``, ``tools/README.rst`` and
``signoff/pending`` differ, so every partition file and every top stage
before the timing ECO is the same at ``377ca83``. A single uninterrupted
``make signoff`` of ``377ca83`` from an empty build was not run.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
     - equal to
   * - partition final DEF, GDS
     - ``1138d87a01f4f4e6``, ``03005de3cf7d305b``
     - ``bank-route-8``, ``release-1.1``, ``closure-2``
   * - top detailed route DEF
     - ``46f95ef3f27463b6``
     - ``trm-route-17`` (``release-1.1``)
   * - top timing-ECO DEF
     - ``64b7b05d13e89c30``
     - ``trm-route-19``
   * - top final DEF, GDS
     - ``36bad099023bf7e0``, ``fe2473c66c30d18d``
     - ``trm-route-21``

Every detailed route and ECO round of both levels ended with no router
marker.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - excerpt
   * - partition, ``make signoff`` (first invocation)
     - SIGNOFF PASS: 28 passed, the lock check among them; record N/A
       (``--record`` wrote 37 figures)
     - ``runs/release_1_1b_bank.txt``
   * - partition, ``--release``
     - SIGNOFF PASS: 29 passed, the record 39 of 39 among them, release
       bars applied
     - ``runs/release_1_1b_bank_release.txt``
   * - top, ``make signoff`` (second invocation)
     - SIGNOFF PASS: 29 passed, the lock check among them, nothing
       pending; record N/A (``--record`` wrote 40 figures)
     - ``runs/release_1_1b_trm.txt``
   * - top, ``--release``
     - SIGNOFF PASS: 30 passed, the record 42 of 42 among them, release
       bars applied (00:41 to 01:53, after the top's sign-off above, while
       the project's checks and flat timing ran)
     - ``runs/release_1_1b_trm_release.txt``
   * - project checks, flat timing, clock arrival
     - all PASS; ``make signoff`` ended with ``signoff: both levels
       SIGNOFF PASS and every check passed`` (this invocation judged the
       top's verdict only, the partition's having passed in the first)
     - ``runs/release_1_1b_checks.txt``

Figures
-------

From the two sign-offs' ``report.json`` and the checks' logs; the
partition's are ``release-1.1``'s, its layout being the same:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS (func; shift)
     - +20.0 ps; +9.02 ns
     - +11.7 ps; +5.47 ns
   * - hold slack at FF (func; shift)
     - +11.0 ps; +11.0 ps
     - +11.7 ps; +11.7 ps
   * - slew, capacitance and fanout limits
     - met
     - met in both modes at SS, TT and FF (``release-1.1``: 380 slew pins
       over at SS)
   * - static IR drop (VDD; VSS)
     - 0.41%; 0.56%
     - 0.83% (5.79 mV); 0.82% (5.76 mV)
   * - power at TT on the workload
     - 24.31 mW
     - 228.7 mW
   * - clock-pin slew at TT; port-register offset from the mean at SS
     - 28.0 ps; 33.1 ps
     - 27.6 ps; 18.6 ps in func, 20.0 ps in shift (mean arrival 759.6 ps)
   * - placed cells; sign-off's utilization figure
     - 19,502; 55.5%
     - 54,482; 90.1%
   * - synthesized cells; registers
     - 14,160; 5,033
     - 35,644; 10,039
   * - wire length
     - 236.0 mm
     - 1,690.6 mm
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
     - 2.06%
   * - flat timing across both levels
     - func setup +32.5 ps at SS, hold +11.0 ps at FF; shift +6.33 ns and
       +11.0 ps
     -
   * - clock arrival of top registers at partition pins (bound 50 ps)
     - -16.0 to +46.8 ps at SS, -14.4 to +20.5 ps at FF
     -

Scan shift passed on both levels (2 chains of 5,033 flops, 20 chains of
50,301 flops, no mismatch), the four-state reset check saw every ready
output rise at edge 12, and the read latency on the final netlists was 8
cycles at every pair. The figures that ``--record`` wrote are
``runs/signoff.csv``.

The static drop of the two levels adds up to 1.24% on VDD (0.41% and
0.83%) and 1.38% on VSS (0.56% and 0.82%), inside the specification's 3%.
