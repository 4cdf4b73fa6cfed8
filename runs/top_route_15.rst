Runs trm-route-15 and trm-route-16: the release 1.1 top routed to GDS
======================================================================

``trm-route-15`` is the top flow at commit ``427d0a4``, built by
``make top-gds`` from synthesis with the partition of ``bank-route-8``, on 8
threads (39 min 41 s, the partition's back end rerun among them because the
layout hooks had changed; it came out byte for byte as ``bank-route-8``).
Its pin repeaters stand only where a pair has a pin over 4 fF or a segment
would run long (1,471). ``trm-route-16`` is the same flow from a clean
clone of ``427d0a4`` with one change, a pin repeater at every pair of every
request bus (2,668), on the same partition. Both routed with no marker at
any stage. The commit that follows them sets that change and adds only
comments beyond it.

Sign-off of ``trm-route-15`` on ``--only slack,electrical``
(``runs/top_signoff_route_15.txt``) found 948 slew pins over at SS, worst
``spine_repeater6208/A`` at 0.545 ns against 0.320 ns, where the release
layout had 3,635 at 0.876 ns. Setup was met (+28.3 ps at SS), but hold
missed by 3.9 ps at FF and 1.5 ps at TT on one endpoint, the port input
``cluster3_req_valid`` into ``u_port3.gen_entry[0].held[54]``. The flow's
own timing had put that path at +9.7 ps at FF, and the last-violation
stage added no cell. The disagreement was not looked into.

.. list-table::
   :header-rows: 1

   * - figure
     - ``trm-route-15``
     - ``trm-route-16``
   * - spine buffers (pin repeaters, station entries), landings
     - 8,257 (1,471, 337), 470
     - 9,454 (2,668, 337), 470
   * - after the tree: setup / hold (ps)
     - +1.0 / +14.9
     - +2.8 / +15.0
   * - global route: overflow (tracks), setup / TNS, hold (ps)
     - 33,075, -58.7 / -133.4, +9.5
     - 38,581, -74.2 / -103.7, +12.2
   * - routability check of the global routes
     - clean
     - clean
   * - detailed route: markers, wall time
     - 0, 848 s
     - 0, 903 s
   * - timing ECO on extracted wires: setup before / after, hold (ps)
     - -4.4 / +6.0, +9.7
     - +19.0 / +19.0, +9.4
   * - pins at or over a limit after the ECO (flow)
     - 997
     - 562
   * - final: setup / hold (ps), flow
     - +9.7 / +9.7
     - +19.1 / +9.4
   * - final DEF, GDS (SHA-256 prefix)
     - ``f8cc5f24``, ``57caa920``
     - ``187fe86d``, ``319aa911``

The same sign-off subset on ``trm-route-16`` (``runs/top_signoff_route_16.txt``)
passes setup and hold in both modes at every corner: setup +32.4 ps at SS,
hold +9.9 ps at FF, where the worst hold path runs from ``u_bank1/done_slot[2]``
into the near station. Slew is still open, with 524 pins over at SS (worst
``_48029_/A`` at 0.503 ns, a gate of the return merge, and
``spine_pin_repeater2785/A`` at 0.490 ns), 352 at TT and 305 at FF. So the
pin repeater at every pair is kept, and ``trm-route-16`` is the best routed
top of release 1.1.

.. list-table::
   :header-rows: 1

   * - sign-off, ``--only slack,electrical``
     - ``trm-route-11`` (release 1.0)
     - ``trm-route-15``
     - ``trm-route-16``
   * - setup at SS, hold at FF (ps)
     - +8.1, +12.2
     - +28.3, -3.9 (one port input)
     - +32.4, +9.9
   * - slew pins over at SS, worst (ns)
     - 3,635, 0.876
     - 948, 0.545
     - 524, 0.503

The project's checks on ``trm-route-15``'s final netlists and DEFs
(``runs/checks_trm_route_15.txt``) pass: four-state reset, scan shift
through 20 chains (50,301 flops) and the partition's two, SLVT 7.84% at the
top and 1.52% in the partition, and a read latency of 8 cycles at every
pair. Flat timing was started on it and stopped for ``trm-route-16``'s.
On ``trm-route-16`` (``runs/checks_trm_route_16.txt``) scan shift (20
chains, 50,301 flops), the SLVT share (6.08%) and the read latency (8 cycles
at every pair) pass.

Flat timing of ``trm-route-16`` with the partition's netlist and parasitics
of ``bank-route-8`` passes in all four sessions
(``runs/flat_timing_trm_route_16.txt``): func SS setup +31.7 ps and hold
+19.7 ps, func FF hold +11.0 ps, shift +6.29 ns and +11.0 ps. Every
partition's boundary has slack in both directions, in pair 1 (R0 and MY)
and in the flipped pairs (MX and R180), so the one set of partition
constraints of ``bank-route-8`` holds in all eight placements. The least
boundary setup slack at SS is 73.7 ps (out of bank 7) and the least hold
slack 14.4 ps at FF (out of bank 1, into the near station). The
clock-arrival check passes: the station registers arrive -14.7 to +36.2 ps
from their partitions' mean at SS and -13.6 to +12.0 ps at FF, against
50 ps.

Not run on either: the whole sign-off (DRC, LVS, IR, power, equivalence,
gate simulation and the rest), the release bars and ``make views``.
