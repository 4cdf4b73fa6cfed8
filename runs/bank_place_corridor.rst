Bank placement: the corridor
============================

Runs ``bank-place-1`` to ``bank-place-3`` took the bank partition of the
real RTL (``RECORDS_PER_BANK`` = 80, 14,815 cells after synthesis) through
floorplan, scan swap, scan stitching and global placement at the slow
corner, with ideal clocks and wires estimated from placement. None of them
was routed, so overflow and DRC counts were not measured.

Cause
-----

In ``bank-place-1`` the placer left the corridor between the SRAM columns
empty. The SRAM-side registers and the read data select went to the
spine-side band, right behind the inner column. The placement estimate sees
the inner SRAM's pins 17 um away across the macro and reports slack of
+41.6 ps, but the SRAMs block M1 to M4, so every one of the 512 read data
wires and the SRAM inputs would have to route round the column through the
two gaps of about 7 um.

In ``bank-place-2`` a placement region over the corridor held the
``u_storage`` registers and, found by connectivity, the logic between them
and the SRAM pins (738 cells). The region stayed through repair, and the
layout tool kept every other cell out of it, so repair buffers on corridor
nets were legalized far away::

    u_storage.read_data[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   35.7 fF  270.9 ps
    rebuffer260/Y (INVx3_ASAP7_75t_R)                          34.0 fF  330.7 ps
    ...
    -466.6   slack (VIOLATED)

Fix
---

``bank-place-3`` keeps the region for both global placements and removes it
before repair and legalization. The same run also carries two constraint
changes that the early sign-off run asked for: the SRAM has only a typical
view, so its cells are derated by 10%, and the ``bank_id`` strap gets a
token input delay of 10 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - corridor
   * - bank-place-1
     - +41.6
     - 0
     - +13.1
     - empty
   * - bank-place-2
     - -466.6
     - -4,646.3
     - +13.1
     - members only
   * - bank-place-3
     - -13.6
     - -13.6
     - +13.1
     - read select and SRAM-side registers

The one failing endpoint of ``bank-place-3`` is an RTL path::

    u_intake.g_write_queue[0].count[0] (SDFHx1, SLVT)   61.3
    ... 10 cells of write grant and select               365.5
    rebuffer923, rebuffer924 (fanout 23)                 435.7
    ... 4 cells of the 4:1 data select                   651.0
    3 repeaters across the gap                           878.6
    u_storage.held_data[22]/D                            916.1
    -13.6   slack (VIOLATED)

The write grant is worked out from the queue counts in the same cycle as the
128-bit select, and the selected line then crosses the gap to the write
register in the corridor. Registering the grant, or keeping each port's
head entry in a register, would take about 300 ps off this path.

What was not checked
--------------------

Placement-stage wire estimates do not see the SRAM obstructions, so paths
that cross the gaps (write data, read address, read data) will be longer
after routing than these figures show. Global routing, the clock tree and
hold repair were not run. The SRAM's timing comes from its typical view at
every corner, so SRAM paths are estimates.
