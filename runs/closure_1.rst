Closure run: make signoff from a clean clone
============================================

Run ``closure-1`` built commit ``b09e134`` from a clean clone with
``make signoff`` (8 threads, sign-off on 4 cores): the partition's flow and
its whole sign-off, its timing views, the top's synthesis and flow, the top's
whole sign-off, and the project's own checks with flat timing and the clock
arrival check. It took 10,424 s (2 h 53 min 44 s wall clock), from 00:01:45
to 02:55:29 UTC on 2026-12-25, and exited 0. Peak memory was 10.7 GB.

The commit differs from the release commit ``1b3489c`` in three ways that
reach the flow: the routing stages of both levels stop on any router marker
(``scripts/route_markers.py`` reads the router's marker report of each
detailed route; it was seen to fail on the 113,192 markers of
``trm-route-9``'s report and on a missing or malformed report); the
partition's constraints switch the driving cell off only under their own
variable ``BANK_VIEW_SESSION``, so that the top's ``BANK_VIEWS`` can no
longer reach them; and the record of the top's figures in
``runs/signoff.csv`` now comes from the release layout, with
``synth_cells``.

Layouts
-------

Every layout came out byte for byte equal to the release run's, and so to
``trm-route-11`` and ``bank-route-7``:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits), equal in ``closure-1`` and ``release-1.0``
   * - top final DEF
     - ``aca33ed40d45e559``
   * - top GDS
     - ``36b9b239c1e046be``
   * - partition final DEF
     - ``d2c5b414533628b2``
   * - partition GDS
     - ``4cbbdf50ec32986e``

The partition's LEF and its SS, TT and FF Liberty views are equal to the
release run's as well, so the renamed switch changed no view. The top's
placed, clock-tree and global-route DEFs were compared with
``trm-route-11``'s while the run went on, and were equal. Each of the five
detailed routes (partition: first route and ECO; top: first route, timing
ECO and last-violation stage) ended with 0 markers.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - excerpt
   * - partition ``trm_bank``
     - SIGNOFF PASS: 28 passed, record 39 of 39
     - ``runs/closure_1_bank.txt``
   * - top ``rhodonite_trm``
     - SIGNOFF OPEN (not signed off): 28 passed, ``electrical`` open on its
       pending row, record 42 of 42
     - ``runs/closure_1_trm.txt``

The top's only open check is the slew on the spine buses, as in the release
run: 3,635 pins over at SS (worst
``u_mid_request_station.gen_port[3].data_q[126]$_DFF_P_/D`` at 0.876 ns
against 0.320 ns), 2,917 at TT and 2,685 at FF, in both modes. It stands in
``signoff/pending`` after the three attempts of ``runs/top_spine_plan.rst``
and ``runs/top_spine_band.rst``. Everything else in the top's sign-off
passes, among it setup and hold in both modes at every corner, DRC, LVS,
IR drop, clocks, equivalence, size, gate simulation, mutants, coverage,
goals and the record of figures.

The release run had failed the top's record check (``synth_cells``
missing), and ``make signoff`` had then stopped before the project's
checks. Here the record check passes and ``make signoff`` ran to its end.

Figures
-------

From the two sign-offs' ``report.json`` and the checks' log:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS (func; shift)
     - +119.7 ps; +9.12 ns
     - +8.1 ps; +4.83 ns
   * - hold slack at FF (func; shift)
     - +10.5 ps; +10.5 ps
     - +12.2 ps; +12.2 ps
   * - static IR drop
     - 0.91%
     - 0.72%
   * - power
     - 24.28 mW
     - 233.5 mW (each partition at 24.28 mW)
   * - clock-pin slew at TT
     - 34.7 ps
     - 30.1 ps
   * - placed cells; sign-off's utilization figure
     - 20,665; 56.1%
     - 64,581; 91.0%
   * - synthesized cells
     - 14,914
     - 33,967
   * - router markers; judged DRC markers
     - 0; 0
     - 0; 0
   * - mutants caught (all; control)
     - 28 of 30; 19 of 20
     - 29 of 30; 20 of 20
   * - coverage (lines; branches)
     - 100%; 100%
     - 99.8%; 99.3%

Project checks (``runs/closure_1_checks.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``check-xprop``)
     - PASS: every ready output rose at edge 12 after release; no unknown
       bit on the response ports at edge 40
   * - scan shift (``check-scan-bank``, ``check-scan-top``)
     - PASS: partition 2 chains, 5,033 flops; top 20 chains, 50,301 flops;
       0 mismatches
   * - Vt share (``check-vt-bank``, ``check-vt-top``)
     - PASS: SLVT 0.52% of the partition's cells, 9.01% of the top's
   * - final-netlist read latency (``check-latency-top``)
     - PASS: 8 cycles at pairs 1 to 4
   * - flat timing (``flat-timing``)
     - PASS: func SS setup +12.2 ps, func FF hold +10.5 ps; shift SS setup
       +6.37 ns, shift FF hold +13.6 ps
   * - clock arrival (``clock-check``)
     - PASS: top registers at the partition pins -28.9 to +39.7 ps from the
       partition's mean at SS (bound 50 ps)

Partition SLVT share
--------------------

The README once gave 2.9% for the partition's SLVT share; that figure is of
the placed partition, which CI checks. On this run's layouts the placed DEF
has 471 SLVT cells of 16,351 (2.88%) and the final DEF 107 of 20,665
(0.52%). Of the 471 placed SLVT cells, 215 are gone from the final DEF, 171
are RVT and 60 LVT there, and 25 stay SLVT; 15 SLVT cells are new. The repair
steps after placement removed or resized them; the counts come from the two
DEFs' component lists.

Not run
-------

The hand-off views (``make views``) and the release bars were not run on
this commit: the layouts and views are those of ``release-1.0``, where
``make views`` passed and the partition passed the release bars. The top
cannot take the release bars while the slew item is open.
