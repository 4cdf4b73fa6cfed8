Bank routing: first layout and sign-off
=======================================

Run ``bank-route-1`` took the placed partition of ``bank-place-4`` through
the clock tree, repair at SS and FF, global and detailed routing on M2 to
M5, fill and GDS, and then through the whole sign-off run. Runs
``bank-route-2`` and ``bank-route-3`` carry the fixes below. Both reached
detailed routing, and neither was signed off.

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built
and hung on the register tree afterwards, each behind a BUFx4 of its own at
the leaf buffer nearest its pin. We first built the tree with RVT buffers
and a 45 ps slew aim, which gave 382 to 394 ps of insertion at SS and 3,615
hold buffers. Most hold misses were the spine inputs. Their 20 ps minimum
input delay counts from the mean clock arrival, so the 5% derate on about
350 ps of latency is paid on every input. With LVT buffers and a 55 ps aim
the tree came to the following.

::

    [INFO CTS-0901]  Latency 313.7 - 329.8 ps, skew 16.0 ps, largest slew at a register 43.2 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 62.9 ps apart, over all ways and edges, derates included.
    probe before hold repair: SS port 666, SS sram 130, FF port 634, FF sram 259, scan 6

Repair then added 2,666 hold buffers at the tree and 870 at global route.
Utilization rose from 53.4% to 55.9%.

Routing
-------

Global routing ended with 747 tracks over the adjusted capacity on 563
gcell edges, all of them within the free tracks, and every one in the gap
below the inner SRAM column (x 30 to 50 um, y 0 to 6.5 um)::

    [INFO GRT-9011] Tightest area (30.8, 5.7) (33.1, 8.0) um: 121% of what detailed routing can fill

The gap above the column carried no overflow. Detailed routing left three
markers, which sign-off found again::

    fail rules/Metal_Spacing/M4: 2 ... _05162_ and inst:u_storage.g_sram[0].u_sram.u_macro at 47.380 90.504 um,
         _05418_ and inst:u_storage.g_sram[2].u_sram.u_macro at 72.608 90.504 um
    fail rules/Short/M2: 1 ... _00489_ and _07909_ at 32.787 2.817 um

The two spacing markers are the lowest read data pin of each upper SRAM,
which lies 48 nm above the lower SRAM's M4 obstruction when the two abut.
The short is in the congested gap.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - pass, 36 of 36
     - setup and hold met in both modes at SS, TT and FF on extracted wires
   * - placement, grid, macros, corners, lock, design, size
     - pass
     -
   * - routing, lvs
     - fail
     - the three router markers above
   * - electrical
     - fail
     - 2,199 scan enable pins at 404 ps against 320 ps at SS; 12 ports meet
       logic without a buffer
   * - parasitics
     - fail
     - 120 scan enable nets without parasitics
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - error
     - the netlist reader refuses a cell named like a net
       (``scan_en_tree_1_0``)
   * - bench, coverage, mutants
     - error
     - the top's testbench needs the model of the 256x32 SRAM, which the
       configuration did not name

The scan enable tree is built by the scan stitching with BUFx4 buffers of
8 um tiles, about 50 loads each, and set dont_touch, so no repair could
reach it. Its buffers and their nets also had the same names.

Fixes
-----

``bank-route-2`` moves the upper SRAM of each column 0.48 um up (ten M4
tracks), which keeps both gaps beside the inner column at 6.48 um, and
blocks the lower part of the new gap on M2 to M4 so that global routes do
not use it. Placement and global-route estimates now follow the kit's
extraction rules. The first try showed why: at global route, the estimate
gave a write data net into an SRAM 42 fF where extraction gave 15 fF, and
a clock arrival at FF 76 ps later. The flow's own extracted report then
disagreed with its repair by 60 ps of hold. With the stock 25% held back
on every layer, global routing then failed (GRT-0116, 162 edges short in
the same gap), and it passed with 15% on the horizontal layers M2 and M4.
The scan stitching names its nets apart from its buffers, and the sign-off
configuration names the 256x32 SRAM model.

``bank-route-3`` adds BUFx12f scan enable buffers and a buffer at every port
that meets logic (171).

.. list-table::
   :header-rows: 1

   * - run
     - insertion at SS (ps)
     - hold buffers
     - global-route overflow (adjusted)
     - router markers
     - WNS at global route (ps)
   * - bank-route-1
     - 314 to 330
     - 3,536
     - 747
     - 3
     - +109
   * - bank-route-2
     - 309 to 327
     - not counted
     - 233
     - 11 to 22, not closed
     - +50
   * - bank-route-3
     - 313 to 329
     - 3,290
     - 270
     - 13, not closed
     - -16.1

What was not checked
--------------------

``bank-route-2`` and ``bank-route-3`` were not signed off. The lower gap
stays the limit of this floorplan. About 280 wires cross it and the
detailed router does not close there, so the next step is to share the
crossings between both gaps (the write and read data selects placed by
halves towards each) rather than to hold back less capacity. The WNS of
``bank-route-3`` is a global-route estimate and was not repaired further.
The SRAM paths rest on the kit's typical-only view and are estimates.
