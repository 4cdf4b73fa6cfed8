Run closure-2: trm-route-16 rebuilt on a new machine
====================================================

Run ``closure-2`` is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit ``39a6c9d`` on a machine of the same kind that had just
replaced the one where every earlier run was made (15 cores, 47 GB,
``THREADS=8``, sign-off on 4 cores). The clone stood beside the locked
limits, so the lock check compared them. It took 3 h 5 min wall clock, from
14:12:55 to 17:17:59 UTC on 2026-12-25, while other runs of this session
shared the machine (the global-route attempts of
``runs/top_route_17.rst`` and, from 15:41, the first half of
``release-1.1`` at lower priority).

The commit builds the layouts as ``trm-route-16``'s commit ``a7bb20d``
does: the commits between them changed documents, the spine budget script,
the pin-order target and the passing of ``make signoff``'s flags to the
sign-off, none of which is an input of a layout stage.

Layouts
-------

Both levels came out byte for byte as before, which the first item of
``runs/top_repeat_1.rst`` had not yet shown for the top on another machine:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits) in ``closure-2``
     - earlier run with the same
   * - partition final DEF, GDS
     - ``1138d87a01f4f4e6``, ``03005de3cf7d305b``
     - ``bank-route-8``
   * - top final DEF, GDS
     - ``187fe86dc16fb02f``, ``319aa91157601a46``
     - ``trm-route-16``

The top's synthesized netlist (``2d48959c3070cb91``), floorplan DEF
(``2c8238c9e55b494d``), placed DEF (``20e253f9930ee4da``) and clock-tree DEF
(``6bbf5ba7021a3066``) equal those of a second build of the same commit in
the session's working tree, and its global-route and timing-ECO figures
equal ``trm-route-16``'s record (-74.2 ps, TNS -103.7 ps, hold +12.2 ps at
global route; +19.0 ps and +9.4 ps after the ECO).

Verdicts
--------

- Partition: SIGNOFF PASS, 28 passed, the lock check among them; the record
  check stood N/A because ``--record`` wrote the 37 figures instead of
  comparing them.
- Top: SIGNOFF OPEN, 28 passed (the lock check among them), open:
  electrical, the slew item of ``signoff/pending``: 524 pins over at SS
  (worst ``_48029_/A`` 0.503 ns against 0.32 ns), 352 at TT, 305 at FF, the
  same as ``trm-route-16``'s ``--only slack,electrical`` run.
- The project's checks, run after both sign-offs: four-state reset, scan
  shift of both levels (2 and 20 chains, 0 mismatches), Vt share (SLVT
  1.52% and 6.08%), read latency of 8 cycles at every pair on the final
  netlists, flat timing (func setup +31.7 ps at SS, hold +11.0 ps at FF;
  shift +6.29 ns and +11.0 ps) and the clock-arrival check all PASS.
- ``make signoff`` ended with ``signoff: failed: trm-verdict`` and a
  non-zero exit: the top is not SIGNOFF PASS, and every other part ran and
  passed.

The figures that ``--record`` wrote in this clone's ``runs/signoff.csv``
were not kept: ``release-1.1`` records the layout that follows it
(``runs/release_1_1.rst``).
