Run trm-repeat-1: why the top did not rebuild byte for byte on another machine
===============================================================================

A clean ``make signoff`` of commit ``8386748`` on another machine of the
same kind (15 cores, ``THREADS=8``) took 4 h 41 min against the 2 h 54 min of
``closure-1``. It rebuilt the partition byte for byte but not the top. Its
final DEF hashed ``e0c6df2a576f27bc`` against ``aca33ed40d45e559`` here, with
63,955 placed cells against 64,581 and setup +11.5 ps against +8.1 ps at SS.
Its synthesized netlist, floorplan DEF and placed DEF hashed the same as
ours (``caa87da82cd2aafe``, ``2f7715c5529537a5``, ``87a5e4dd8239dc53``), so
the first stage that differed comes after placement.

Stages run again
----------------

We ran each later stage of ``closure-1`` again from its input database, on
the same commit, with the thread count pinned at 8 but the process confined
to fewer cores, so that it ran slower. SHA-256 prefixes of the DEF written:

.. list-table::
   :header-rows: 1

   * - stage
     - cores
     - wall time
     - DEF
     - ``closure-1``
   * - clock tree
     - 4
     - not recorded
     - ``730528b7135eb81b``
     - same
   * - global route and repair
     - 4
     - not recorded
     - ``c5dbea2e4ed76934``
     - same
   * - detailed route
     - 3
     - 1,445 s
     - ``798abeaefa4c87c4``
     - same
   * - timing ECO
     - 3
     - not recorded
     - ``662f89b4eddd2a1a``
     - same
   * - detailed route
     - 1
     - 1,803 s (stopped)
     - ``e31e58e7157ecc66``
     - differs

The detailed route of ``closure-1`` took 1,539 s of its 1,800 s limit
(``-droute_time_limit 1800`` in ``flow/top/droute.tcl``). Confined to one
core, it was still in its last passes when the limit came ("At work:
shorter branches", wall 1,800 s) and stopped there with no marker left, but
with another layout: 2,060,188 um of wire and 1,073,619 vias against
2,058,845 um and 1,068,353. The router also changes what it routes again in
the last quarter of the limit. At the other machine's pace (1.6 times our
whole run) the same route would take about 2,460 s, past the limit, which
fits a different layout with no marker, as that run found. The timing ECO
(2,400 s for all its routes) and the last-violation stage (1,200 s) carried
limits of the same kind.

Fix
---

The three routing stages of the top (``droute.tcl``, ``eco.tcl``,
``fix.tcl``) no longer set a wall-clock limit. The router's iteration bound
(64) still ends a route that does not close, so a stuck run leaves a
database to read. The partition's stages never had a limit, and its rebuild
on the other machine was byte for byte.

The detailed route's stop on router markers now allows up to 200 markers
(``DROUTE_MARKERS_MAX``), which the timing ECO routes again first, and the
ECO and last-violation stages still allow none. A partition rebuilt under
the release 1.1 port budgets left 5 markers after its detailed route, which
the earlier rule stopped, and none after its ECO.

Not done
--------

The whole top was not rebuilt on a second machine with the fix; the clean
``make signoff`` of release 1.1 is the next test of it. No stage was tried
at another thread count, and the stages before the clock tree were not run
again here, since the other machine's hashes matched ours.
