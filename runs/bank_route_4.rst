Bank routing: sharing the gaps, SRAM clocks and a clean route
============================================================

Runs ``bank-route-4`` to ``bank-route-7`` took the partition of
``bank-route-3`` from a detailed route that did not close to a layout with
no router marker, and through three whole sign-off runs (``bank-route-5``
to ``bank-route-7``). The outline, pin order and SRAM places did not
change.

Gaps
----

``bank-route-3`` overflowed below the inner SRAM column only. We counted
the global routes that pass each gap (guides on any layer within x 33 to
45 um, below 7 um or above 174 um) and traced each net to its registers::

    low  255 nets: 125 into the write register, 50 from the read lane
                   registers, 10 into the write entry, scan links
    high 157 nets: 100 from the read data register, 25 into ret_data

So the read data already took the upper gap. The lower gap was overloaded
by the write data together with the read lane select. The corridor group
was traced back from the SRAM address pins to the next registers, which put
the four read lanes' bank match and select in the corridor, so all four
lanes (about 56 wires) crossed rather than the selected address (13).
About 20 more crossings were scan links, one per 10 um stripe. The
congestion report also showed the tightest gcell column at x 37.6 to 38.2
um, under an M5 strap, where the via stacks down to the rails take M2 and
M4 tracks (capacity 16 to 17 against 19 to 22 beside it).

``bank-route-4`` changed the following, each aimed at one of these causes.

* The corridor is split into a write half (below y = 90.72 um) and a read
  half, each a placement region for global placement, found from the SRAM
  pins. Logic fed only by spine-side registers stays out of them.
* No cell is placed in the gaps, and the strap via stacks in them are taken
  out, except on the two rails next to the die edge, which keep the grid
  connected (cutting the gap rows instead left the corridor and the inner
  column's straps cut off from the rest of the grid).
* The scan chains run through the corridor first and then the spine side.

Its first global route had 2 tracks of overflow, in the 0.12 um slot left
open between the two SRAMs of the inner column, which the router used as a
channel. With no capacity there the overflow was 0, and detailed routing
went from 1,801 markers in its first pass to none in the fifth::

    Total          1402468        423608           30.20%    0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The guides then led 178 nets through the lower gap and 135 through the
upper one.

SRAM clocks
-----------

The first extracted report of ``bank-route-4`` showed SRAM input hold
misses of up to 48 ps at FF, and the path showed why::

    u_ret_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)           68.6
    clkbuf_leaf_11__05546_/Y (BUFx6f_ASAP7_75t_L)       118.1
    sram_clock_1/Y (BUFx4_ASAP7_75t_R)                  155.3
    u_storage.g_sram[1].u_sram.u_macro/clk

The clock tree step hung each SRAM on the leaf buffer nearest its pin, and
in the corridor every leaf lies behind a clock gate: the write gate, the
read data gate or, here, the return register's gate. Such an SRAM is only
clocked while that gate is open, which is a functional fault, and one that
``bank-route-2`` and ``bank-route-3`` also had (their tree logs name
``__05557_`` and ``__05547_`` leaves). Equivalence never ran on those
netlists. A free-running register leaf instead clocked the SRAM after the
gated registers that drive it, and missed hold by 36 ps.

``bank-route-5`` takes each SRAM clock from the net that feeds the nearest
SRAM-side clock gate, through a buffer of its own. The tree builder had
moved both gates towards its trunk (the read data gate to x = 28 um, on the
spine side), so they are held in place while the tree is built.

That report, and the final report of every earlier run, had one more flaw:
the layout tool's extraction feeds timing only on request, so these reports
timed the routed layout with no wire parasitics at all. The final stage and
the hand-off views now ask for it. On the extracted ``bank-route-5`` layout
the flow read +101.7 ps of setup at SS and +10.5 ps of hold at FF, and
sign-off read +105.6 ps and +10.8 ps.

``bank-route-5`` also adds a timing ECO stage on the routed database. It
repairs on extracted wires and routes again only the nets that changed. On
this layout it found no miss; the repair's own padding of narrow hold
endpoints added 740 buffers.

Sign-off of ``bank-route-5``
----------------------------

Every check that had an error in ``bank-route-1`` ran: rtl, equiv,
structure, crossings, bench, gatesim, coverage, power, ir, parasitics,
slack, routing and lvs passed. What failed::

    fail slew/func/SS: 50 pins over; worst u_storage.held_entry[3]$_DFF_P_/SE 0.8069 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: bank_id[0], bank_id[1]
    fail rule/V1.S.3: 66 of 'Min. corner-to-corner spacing between two V1 instances ... 30nm'
    fail all: 36.667 % (at least 85), 11 of 30 caught
    error run: runs/signoff.csv has no row for bank

* The scan enable tree was built after the first placement, and the
  timing-driven placement then spread 108 corridor flops of one tile over
  96 um. The tree is now built after that placement, with scan enable kept
  from the placer's buffering until then.
* Repair after the tree took two port buffers out again and hung XOR gates
  on ``bank_id``. The net between each port and its buffer is now kept from
  repair.
* The V1 markers all lie beside the rail vias under the M5 straps. Those
  vias have no 5 nm M2 end-cap, so the deck wants 30 nm to the next V1,
  while the router keeps the LEF's 18 nm. Each rail via now gets a frame of
  V1 obstructions 18 nm outside it.
* The mutants rest on the top's testbench, which is still being completed.

``bank-route-6``
----------------

With these changes the detailed route twice left 5 markers at (47.47,
90.90) um, where wires through the open slot between the inner SRAMs met
the SRAM address wiring on the first M5 track beside the column. Routing
those nets first in the ECO cleared it once, not the second time. The slot
is now blocked on M2 to M4 but for 0.5 um at the pin edge, which the upper
SRAM's lowest pins need, and the router's region adjustment there is gone.

Its sign-off passed every check but two. The top's testbench had been
completed in the meantime, and the mutants passed with it. The V1 markers
fell to 34 in the same 36 windows, and every one of them now lay between a
rail via and a V1 inside a scan flop (the ``SE`` pin of ``SDFHx1``, 27 nm
above the rail)::

    fail rule/V1.S.3: 34 of 'Min. corner-to-corner spacing between two V1 instances ... 30nm'
         at (11.34, 165.80) in trm_bank, (11.34, 171.70) in trm_bank, (5.94, 66.94) ...
    SIGNOFF FAIL bank (not signed off): 25 passed; failed: mutants, drc

The router cannot move a cell's own cut, so ``bank-route-7`` takes the via
stack out at each such crossing in the final stage, where the rail keeps at
least two other stacks: 213 of about 7,500, with both supply nets still
whole by the grid check.

.. list-table::
   :header-rows: 1

   * - run
     - overflow of the first global route (tracks)
     - nets through lower / upper gap
     - router markers
     - setup SS (ps)
     - hold SS / FF (ps)
     - area (um2)
   * - bank-route-3
     - 305
     - 255 / 157
     - 13, not closed
     - -16.1 (estimate)
     - not extracted
     - 9,049
   * - bank-route-4
     - 0
     - 178 / 135
     - 0
     - +22.4 (estimate)
     - not extracted
     - 9,098
   * - bank-route-5
     - 2, within free tracks
     - 178 / 142
     - 0
     - +101.7
     - +15.7 / +10.5
     - 9,071
   * - bank-route-6 and 7
     - 1, within free tracks
     - 177 / 132
     - 0
     - +103.2
     - +29.2 / +11.1
     - 9,099

Setup and hold are the flow's own extracted figures, area is the layout
tool's design area with the SRAMs, and the routed utilization is 56% in all
four runs (53% after placement).

Sign-off
--------

``bank-route-7`` gave ``SIGNOFF PASS`` (27 checks passed, six had nothing
to judge), with no pending row. An excerpt of its report is kept with the
run records.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - DRC markers (sample)
     - IR drop (%)
     - verdict
   * - bank-route-5
     - +105.6
     - +10.8
     - 66
     - 0.44
     - FAIL (electrical, drc, mutants, record)
   * - bank-route-6
     - +119.7
     - +10.5
     - 34
     - 0.48
     - FAIL (drc)
   * - bank-route-7
     - +119.7
     - +10.5
     - 0
     - 0.91
     - PASS

The via stacks taken out in ``bank-route-7`` nearly doubled the static
drop, to 0.91% against the partition's share of 1.0%. Where several scan
flops stand side by side, one rail loses several stacks in a row and feeds
them over the thin M1 rail. Little margin is left, so a later placement
with more such crossings can fail the drop. Offsetting the straps from the
flops' cut positions, or giving the rail vias an M2 end-cap, would serve
better and was not tried.

What was not checked
--------------------

The DRC deck runs on 36 of the partition's 171 windows, so the V1 counts
are samples, and the passing run does not show the other 135 windows clean.
The SRAM paths rest on the kit's typical-only view and are estimates. The
ECO stage has been seen to route 2,725 new cells clean (a trial with a
20 ps hold margin, not kept), but has not yet had to mend a real timing
miss. The hand-off views were written again from ``bank-route-7``.
