Top routing after the first sign-off
===================================

Run ``trm-route-5`` rebuilt the top from synthesis to GDS with the fixes
that the sign-off of ``trm-route-4`` called for, with the partition views of
``bank-route-7``, on 8 threads. ``trm-route-6`` repeated its ECO stage with
wider margins, and ``trm-route-7`` added a last-violation ECO stage to the
ECO result of ``trm-route-5``. This record gives the causes, the fixes and
the figures.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - finding in ``trm-route-4``
     - fix
   * - -231 ps of setup on spine buses whose buffers drive up to 114 fF
     - the launch and channel buffers may be sized at global route, their
       nets stay as placed; a timing ECO on extracted wires
   * - global route crowded at (133.4, 9.1) um, worst input paths from
       ``cluster3_req_valid``, a clock leaf with 97 um of wire for 9 flops
     - the record-table SRAMs moved from the south edge, above cluster 3's
       pins, up against pair 1
   * - 22.5 mV of static drop in the lowest row of the south end
     - the four rows under the port pins removed, since the M5 straps stop at
       0.79 um and those rails had no via
   * - 144 spacing markers between channel wires and the partitions' edges
     - keep-out bands of 0.1 um on M4 and M5 along the partitions' north and
       south edges
   * - 6 ports straight into logic
     - a ``BUFx4`` at every input whose loads are not all buffers or delay
       cells, kept through repair
   * - -112 ps of shift-mode hold at the first flop of chain 18
     - ``scan_in`` timed in the functional mode as an input of ``clk`` with
       ten periods for setup, so that hold repair sees it
   * - 56 unread inputs, 16 scan-input crossings, 11 shorts
     - the interface's ignored bits listed under ``[[allow]]``; the scan
       inputs are now synchronous; the shorts went with the router markers

The first clock tree of ``trm-route-5`` hung the SRAMs on gated leaves, since
the nearest registers to their new place sit behind port-front clock gates.
The flow now takes only leaves whose clock reaches the port through buffers
alone, and the run was repeated from the tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - ``trm-route-4``
     - ``trm-route-5``
   * - placement, setup at SS
     - +164.1 ps
     - +134.0 ps
   * - global route after repair, setup / TNS / hold
     - -152.7 / -23,121.9 / +10.6 ps
     - -80.1 / -2,298.9 / +9.0 ps
   * - router markers after detailed routing
     - 43 (1,690 s, stopped)
     - 0 (1,528 s)
   * - extracted, before the ECO, setup / TNS / hold
     - -218.5 / -45,541.0 / -6.3 ps
     - -48.9 / -310.6 / +1.0 ps
   * - after the ECO (the flow's own extraction)
     - not run
     - +5.8 / 0 / +3.9 ps
   * - sign-off, setup at SS
     - -231.1 ps, 898 endpoints
     - -2.6 ps, 2 endpoints
   * - sign-off, hold at FF (func and shift)
     - -5.4 ps (func), -112.1 ps (shift)
     - -1.7 ps, 1 endpoint
   * - sign-off, slew at SS
     - 6,614 pins over
     - 5,615 pins over, worst 0.87 ns
   * - sign-off, routing, LVS, port buffers, crossings
     - all failed
     - all passed
   * - sign-off, static drop
     - 3.22%
     - 1.215%, without the partitions' power (see below)

The sign-off figures of ``trm-route-5`` come from
``signoff run signoff/trm.toml --only structure,placement,crossings,grid,lvs,parasitics,electrical,slack,corners,power,ir,clocks,exceptions,constrained,sdc,routing``
on its final layout.

Last violations
---------------

The timing ECO repairs on the flow's own extraction, which read
``trm-route-5`` at +5.8 ps of setup and +3.9 ps of hold where sign-off read
-2.6 ps and -1.7 ps. The gap is not the same on every path. Tried first:

* wider ECO margins (12 ps for setup, 10 ps for hold, ``trm-route-6``). The
  ECO's rounds stopped at -1.4 ps by its own extraction. Sign-off then
  passed setup but missed hold by 5.1 ps on the same path;
* the kit's via resistance for extraction. The cut layers already carried
  it in the database, so nothing moved, and the setting was taken out;
* a clock-tree repair on the routed layout for the clock-pin slew. Its only
  round worsened slew (79.4 to 84.5 ps at SS) and setup (to -29.5 ps) and
  was taken back.

The last-violation stage (``flow/top/fix.tcl``) sizes cells on the setup
endpoints under 10 ps, then puts a delay cell on each hold path under 6 ps.
The hold miss was ``frontend_out_ready`` into the fence's
``descriptor_count[2]``, whose endpoint had only 7.5 ps of setup slack, so
the stage walks the hold path back from the endpoint and takes the first
input pin whose own setup slack is at least 25 ps. Here that was an adder
input (``_53352_/A``, 110 ps)::

    fix: delay cell at _53352_/A for u_control.u_fence.descriptor_count[2]$_DFF_P_/D, hold slack 5.8 ps
    fix: 1 delay cells, 1 cells added, 66 nets to route again

Sizing touched 21 cells, the router closed with no marker in 820 s, and
sign-off of ``trm-route-7`` met setup and hold in both modes at every
corner.

Slew on the spine buses
-----------------------

The slew misses are all on spine buses. The kit's M6 and M7 are 32 nm wide,
and the extracted buses carry about 15 ohm/um (``spine_bus4210``: 5.06 kohm
and 70 fF over 340 um). Reading the extracted slew at the loads of every
spine net against its routed length gives:

.. list-table::
   :header-rows: 1

   * - routed length (um)
     - nets
     - median slew (ps)
     - over the limit
   * - 100 to 150
     - 468
     - 85
     - 0
   * - 150 to 200
     - 813
     - 127
     - 2
   * - 200 to 250
     - 1,507
     - 215
     - 228
   * - 250 to 300
     - 1,656
     - 311
     - 1,307
   * - 300 to 350
     - 1,179
     - 420
     - 1,169
   * - 350 and more
     - 606
     - 511 and up
     - 606

The driver's size hardly matters: at 250 to 300 um a ``BUFx16f`` gives a
median of 302 ps and a ``BUFx8`` 315 ps, because the wire's own RC sets the
edge. A segment has to stay under about 200 um of routed wire. The buffers
stand once a pair pitch (190 um) in the channels, and every load or driver at
the spine adds an M6 hop between the spine and the bus's M7 track, about
30 um on average and up to 90 um. A net from the south end to the pins of
pairs 1 and 2 thus runs 194 um on M7 and 144 um on M6.

The ECO cannot mend this. Released to repair (an ECO that lifted the
spine nets' dont_touch, run from the ECO result), the slew repair put buffers
where the buses cross the partitions, legalization moved them into the spine
and the channels, and the router stood at 850,921 markers after its second
pass. That run was stopped and is not part of the flow.

A segment of 200 um at most needs a buffer site about every 100 um along the
buses, or M7 tracks next to the spine for every bus, and the floorplan has
neither: the partitions cover M1 to M5 over 181 um of each 190 um pitch, and
the 10 um spine holds 156 M7 tracks for about 2,000 buses. The slew stays
open with this cause (``signoff/pending``).

Static drop
-----------

The four rows under the pins took the south end's worst drop from 22.5 mV to
8.5 mV (1.215%) in ``trm-route-5``. That run found no passing partition run
on the partition's GDS, so the partitions counted as drawing nothing. The
whole run of ``trm-route-7``, with each partition at the 24.28 mW of its own
run, reads 3.65% on VDD (25.5 mV at ``u_bank7``) and 3.25% on VSS against
1.9%. The partitions take their supply only through the via stacks from the
M8 mesh (1.6 um straps every 21.6 um) onto their M5 straps; more straps or
stacks over the partitions need a new run from the floorplan.

Not run
-------

The ``drc``, ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``levels``
and ``equiv`` checks were left out of the sign-off run above. Their state is
in the README.
