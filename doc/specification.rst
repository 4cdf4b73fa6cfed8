Rhodonite-TRM specification
===========================

.. The sections below fix the boundaries between units. The rest of the
   specification is written around them.

Read pipeline
-------------

A ``READ`` accepted in cycle 0 and issued in cycle 1 gives its line on the
port in cycle 8. Each row names the register that holds the read during that
cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - place
   * - 1
     - port head register; dispatch picks one read per bank
     - south end
   * - 2
     - request station (south station for pairs 1 and 2, mid station for pairs 3 and 4)
     - spine
   * - 3
     - partition input register; SRAM address and enable sampled at the end of the cycle
     - bank, spine edge
   * - 4
     - SRAM output
     - bank
   * - 5
     - read data register
     - bank, corridor
   * - 6
     - partition output register
     - bank, spine edge
   * - 7
     - return station (south station for pairs 1 and 2, mid station for pairs 3 and 4), merged into four per-port lanes
     - spine
   * - 8
     - port output register, after the merge with the other station and with allocator and launch answers
     - south end

Banks 0 and 1 form pair 1, nearest the ports, banks 2 and 3 pair 2, banks 4
and 5 pair 3 and banks 6 and 7 pair 4. Even banks are the east partition of
their pair (placed R0), odd banks the west one (mirrored, MY).

Write lanes, retire lanes and the increment lane are registered in the south
station and then in the mid station, so they reach pairs 1 and 2 in cycle 3
and pairs 3 and 4 in cycle 4. Every partition output passes one station
register on its way to the south end, so pulses from every pair reach the top
logic with the same delay.

Partition ports
---------------

Every input except ``clk``, ``scan_en`` and the ``bank_id`` strap is captured
in a register at the spine edge, and every output is driven from one. ``p`` is
0 to 3. A lane addresses one bank by the low three bits of its line or record
field; a partition ignores lanes that name another bank.

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 58

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst``
     - in
     - 1
     - synchronous reset from the top's reset tree, active high
   * - ``bank_id``
     - in
     - 3
     - bank number, tied at the top
   * - ``readp_valid``
     - in
     - 1
     - read from port ``p``; dispatch sends at most one lane's read to a bank in a cycle
   * - ``readp_line``
     - in
     - 13
     - line address
   * - ``readp_tag``
     - in
     - 6
     - request tag
   * - ``writep_valid``
     - in
     - 1
     - write or retire from port ``p``
   * - ``writep_retire``
     - in
     - 1
     - 1 for a retire, 0 for a write
   * - ``writep_line``
     - in
     - 13
     - line address of a write; record number in bits 9 to 0 of a retire
   * - ``writep_data``
     - in
     - 128
     - write payload
   * - ``inc_valid``
     - in
     - 1
     - reference count increment
   * - ``inc_record``
     - in
     - 10
     - record number
   * - ``inc_count``
     - in
     - 16
     - amount added, never zero
   * - ``ret_valid``
     - out
     - 1
     - read line returned, exactly 4 cycles after its read lane was at the partition's pins
   * - ``ret_port``
     - out
     - 2
     - port of the read
   * - ``ret_tag``
     - out
     - 6
     - tag of the read
   * - ``ret_data``
     - out
     - 128
     - line
   * - ``write_done``
     - out
     - 4
     - bit ``p`` pulses once for each write of port ``p`` written into an SRAM, which frees its queue entry
   * - ``retire_credit``
     - out
     - 4
     - bit ``p`` pulses once for each retire of port ``p`` taken from its queue
   * - ``inc_done``
     - out
     - 1
     - an increment has been applied
   * - ``inc_done_slot``
     - out
     - 7
     - its slot (record divided by 8)
   * - ``done_valid``
     - out
     - 1
     - a record's count has reached zero by a retire
   * - ``done_slot``
     - out
     - 7
     - its slot
   * - ``retire_error``
     - out
     - 1
     - a retire was dropped (count already zero)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 2
     - the partition's two scan chains
   * - ``scan_out``
     - out
     - 2
     - the partition's two scan chains

Each port has a write queue of four entries and a retire queue of two entries
in every bank. The top keeps a credit counter for each and never sends more
than a queue can hold.

A bank writes only in a cycle in which no read addresses its SRAMs. The slot
arbiter picks which port's write goes next: the reserved port advances by one
on every SRAM cycle that is free of reads, so each port owns one free cycle in
four whatever the read pattern, and a reserved cycle that its port cannot use
goes to the next waiting port in round-robin order. A second arbiter of the
same kind, advancing every cycle, picks the retire that is applied. A bank
applies at most one increment and one retire in a cycle. When both name the
same slot in one cycle the increment is applied first.

Top units
---------

The top is split into the datapath, which holds the port fronts, dispatch,
credits, stations, the read-return merge and the reset tree, and the control
unit (``trm_control``), which holds the allocator, record table, fence and
launch queues, in-order release and configuration. They meet at the
following signals. Every signal crossing the boundary is driven from a
register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - signal
     - from
     - function
   * - ``ctl_req_valid[p]``, ``ctl_req_opcode``, ``ctl_req_operand``, ``ctl_req_tag``, ``ctl_req_grant[63:0]``
     - datapath
     - an ``ALLOC``, ``LAUNCH``, ``CANCEL`` or reserved code that port ``p`` issued in the previous cycle (cycle I+1 for issue in cycle I)
   * - ``ctl_write_valid[p]``, ``ctl_write_bank[p]``
     - datapath
     - a ``WRITE`` that port ``p`` issued in the previous cycle, and its bank
   * - ``ctl_retire_range_error[p]``
     - datapath
     - a ``RETIRE`` of a record ``R`` or more was dropped at the port
   * - ``ctl_rsp_valid[p]``, ``ctl_rsp_status``, ``ctl_rsp_tag``, ``ctl_rsp_data[63:0]``
     - control
     - the answer to a request seen on ``ctl_req`` in cycle I+1, driven in cycle I+6, so that the port output register shows it in cycle I+7
   * - ``inc_valid``, ``inc_record``, ``inc_count``
     - control
     - increment lane into the south station
   * - ``bank_write_done[b]``, ``bank_inc_done[b]``, ``bank_inc_done_slot[b]``, ``bank_done_valid[b]``, ``bank_done_slot[b]``, ``bank_retire_error[b]``
     - datapath
     - partition outputs after their station register
   * - ``frontend_*``
     - control
     - the front-end link, straight to the top's ports
