Run closure-6: make signoff of 5c4b683 and d8c2de1
===================================================

Run ``closure-6`` is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from
a clean clone of commit ``5c4b683`` beside the locked limits, from an empty
build, started at 03:36:48 UTC on 2026-12-27. The commit holds the allocator
of ``e4bcf2f`` (the wait kept to its marking ``ALLOC``, the hold that keeps
only the cycle before the holding ``ALLOC`` free) and the flow of
``a781270`` (a buffer for an input that meets logic in the last-violation
stage, and held nets on failing paths freed in the timing ECO). The
partition's RTL and flow are those of ``closure-4``; the top was synthesized
and laid out again from the new RTL.

The partition's sign-off, the whole top flow to GDS and the first 12 minutes
of the top's sign-off ran in that invocation. Its slack and electrical
checks then reported their only failures: the pending rows ``trm:slack`` and
``trm:electrical`` of ``closure-5``, under which nothing failed any more.
The invocation was stopped at 05:29, the rows were removed (``d8c2de1``), and
a second invocation in the same clone, on the same build, ran the top's
sign-off, the project's checks and flat timing at ``d8c2de1`` from 05:29:55
(``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_PARTS="trm:...
checks:... flat:..."``, the partition's part left out). It wrote the partition's
views again, found every layout stage up to date and ran none again.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 (first 16 digits)
   * - partition final DEF, GDS
     - ``f21f94a0610ada4e``, ``2588d10edb718667``
   * - top final DEF, GDS
     - ``ab1a578ac976732c``, ``810e927aa9aadd0a``

The partition's final DEF and GDS equal ``closure-4``'s (``bank-route-11``).
The top's layout is new and is called ``trm-route-33`` in the run tables.

Partition
---------

SIGNOFF PASS, 28 checks passed, in the first invocation
(``runs/closure_6_bank.txt``), with the figures of ``closure-4`` and
``closure-5``.

Top
---

SIGNOFF PASS, 29 checks passed, the levels check among them, in the second
invocation (``runs/closure_6_trm.txt``):

::

    PASS  slack        42 of 42 items passed, 1400 s
    PASS  electrical   13 of 13 items passed, 1397 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS trm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In the first invocation the same two checks had failed only on the pending
rows:

::

    FAIL  electrical   13 of 14 items passed, 716 s
            fail pending/*: nothing fails under the pending row trm:electrical: remove the row
    FAIL  slack        42 of 43 items passed, 718 s
            fail pending/*: nothing fails under the pending row trm:slack: remove the row

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - ``closure-4`` (``trm-route-30``)
     - ``closure-5`` (``trm-route-32``)
     - ``closure-6`` (``trm-route-33``)
   * - setup at SS, hold at FF (func)
     - +10.6 ps, +6.2 ps
     - -54.5 ps, +6.0 ps
     - +13.5 ps, +8.8 ps
   * - shift setup at SS, hold at FF
     - +5.47 ns, +6.2 ps
     - +5.47 ns, +6.0 ps
     - +5.47 ns, +8.8 ps
   * - pins over a slew limit, ports without a buffer
     - 0, 0
     - 8, 2
     - 0, 0
   * - static drop
     - 0.85%
     - 0.88%
     - 0.86%
   * - power
     - 229.2 mW
     - 230.0 mW
     - 228.8 mW
   * - clock-pin slew at TT, port register skew at SS
     - 32.1 ps, 21.8 ps
     - 31.7 ps, 33.9 ps
     - 28.5 ps, 29.5 ps
   * - mean register arrival at SS
     - 881.3 ps
     - 823.0 ps
     - 816.5 ps
   * - mutants, coverage of lines and branches
     - 29 of 30, 99.77% and 99.29%
     - 29 of 30, 99.78% and 99.31%
     - 29 of 30 and 20 of 20, 99.78% and 99.31%
   * - synthesized cells, cell area
     - 35,728, 8,401.2 um2
     - 35,814, 8,876.9 um2
     - 35,802, 8,549.7 um2

The figures went to ``runs/signoff.csv`` (``--record``, the partition's
from the first invocation and the top's from the second). DRC drew 316 of
the die's 1,577 windows and found no judged marker. The bench ran its 15
entries with the new runs, and the mutant draw killed 29 of 30 (the
survivor is the record-table SRAM clock that the unit bench catches).

The flow's stages, from the clone's logs: synthesis gave 35,813 cells with
10,087 registers; global route read -15.5 ps of setup (TNS -62.8 ps, all on
the fan-out of one mid return station register) with a total congestion
figure of 34,101 (``closure-5``: 41,040); the timing ECO started at
-17.2 ps, freed 508 held nets by their slew and 7 on failing paths, kept 42
of its rounds and ended at +9.9 ps of setup and +9.8 ps of hold with no pin
over a limit on its own extraction. The last-violation stage found every
input buffered, split 113 slow nets, put buffers in front of the clock pins
of banks 6 and 7 (boundary registers from +23 to +53 ps of the mean, then
+9 to +40 ps), left all 98 south request station leaves alone, gave the two
leaves of registers on input-port paths a buffer, and read -9.7, +13.1 and
+13.2 ps of setup in its rounds 2 to 4 on OpenRCX's parasitics (no load at
300 ps or more in round 4).

Checks
------

The project's checks, flat timing and the clock arrival check ran after the
top's sign-off in the second invocation (``runs/closure_6_checks.txt``), and
every one passes. Four-state reset, scan shift (2 and 20 chains, 5,033 and
50,349 flops, 0 mismatches), Vt share (SLVT 0.88% and 2.67%) and read
latency of 8 cycles at every pair on the final netlists pass. Flat timing:

::

    func_SS     setup     20.8  hold     27.6  unannotated 0+0  verdict PASS
    func_FF     setup    215.1  hold     10.2  unannotated 0+0  verdict PASS
    shift_SS    setup   6481.5  hold     31.5  unannotated 0+0  verdict PASS
    shift_FF    setup   6683.6  hold     13.1  unannotated 0+0  verdict PASS

The clock arrival check passes for the first time since ``trm-route-31``:
every top register at a partition pin sees the edge between -21.7 and
+38.9 ps of the partition's mean at SS, and between -24.5 and +13.0 ps at
FF, against 50 ps. The second invocation ended at 06:49:13 with
``signoff: both levels SIGNOFF PASS and every check passed``. The two
project rows of ``signoff/pending``, flat timing and the clock arrival
check, were removed after it.

What was not done
-----------------

``make views`` was not run, so the integration notes' figures are still
release 1.1's.

Before this run, the head's RTL without the hold-order flag (an
intermediate version that was never committed) was laid out in a working
clone at 8 threads as far as the timing ECO: global route read -84.3 ps,
on a BUFx3 spine entry repeater that placement had sized down and no repair
could size, since its net was held. Freeing held nets on failing paths in
the ECO (``a781270``) took that run from +15.5 ps at the start of its ECO to
+8.4 ps of setup and +10.9 ps of hold with no pin over a limit at its end.
It was stopped there.
