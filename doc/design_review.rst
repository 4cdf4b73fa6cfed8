Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second reading of the plan against the
requirements added the cases S1 to S5. Each row names the test or run that
covers the case. Runs of the testbench are named by their ``+test`` argument.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The allocation write, a launch read and the release read of records
       in one 256-entry record-table SRAM need three accesses in the
       allocator's two-cycle frame, so grants drop to one every three cycles.
     - serious
     - ``LAUNCH`` carries base and size in its grant word, so the table sees
       one write at allocation and one read at release, in alternate cycles.
     - bench ``r1`` (one-line records, no children, four ports, one
       grant every two cycles); pipeline model
   * - R2
     - With ``frontend_out_ready`` low, the launch queue fills, a ``LAUNCH``
       holds its port, the reads and retires behind it stall and release
       stops for good.
     - serious
     - ``LAUNCH`` never holds a port. It is answered 7 cycles after issue
       with ``OK``, ``RETRY`` or ``ERROR``.
     - bench ``r2``
   * - R3
     - A slot arbiter indexed by the cycle number hands every free SRAM cycle
       to the same port when reads leave the bank one free cycle in four.
     - serious
     - The reserved port advances on each free SRAM cycle, not on each clock.
     - bench ``r3``
   * - R4
     - ASAP7 has no scan flop with an asynchronous reset. Such flops would
       leave the chains, and a scan flop driving a partition's reset would
       clear it in mid-shift.
     - serious
     - Synchronous reset everywhere but the non-scan reset synchronizer,
       which is bypassed in ``scan_mode``. The reset is part of every
       clock-gate enable, and ``rst_n`` is low whenever ``scan_mode`` changes.
     - scan shift simulation (after stitching); bench ``reset`` from a
       random two-state start
   * - R5
     - A large ``ALLOC`` among a stream of small ones is refused forever,
       because each release is taken at once by a small request. Record
       numbers behave the same way.
     - serious
     - The first refused request holds a reservation of lines and a record
       number. Other requests that would take them are refused.
     - bench ``r5``; message model
   * - R6
     - An ``ALLOC`` answer and a read line meet on a response channel
       without ready.
     - serious
     - Every request with a response is answered a fixed time after it
       issues, and a port issues at most one request per cycle (see S1).
     - response-order assertion in every bench run; bench ``hazards``
       and ``records``
   * - R7
     - A 24 um spine is a channel between partitions, over the 10 um limit.
     - serious
     - Spine at most 10 um, partitions about 92 x 182 um, a strip about
       194 x 800 um, and the mid station in the channel between pairs 2
       and 3.
     - floorplan check of the placed top in CI
   * - R8
     - About 2,500 north-south wires at the south end against 3,125 M7
       tracks across the block, since M6 runs east-west.
     - serious
     - Writes, retires and increments take one chain through both stations.
       Only the read lanes are duplicated, and returns are merged into four
       lanes a station.
     - global-route overflow and congestion map of the first routed top

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - id
     - failing case
     - fix
   * - M1
     - The kit's SRAM model ORs a write into the old row and starts unknown,
       so a zero written reads back unknown.
     - Simulation uses the project's own SRAM models, which overwrite the
       row. Read data is judged only in the cycle after an enabled read.
   * - M2
     - A bank could apply a zero-count launch and the last retire of
       another record in one cycle and owe two done events.
     - Zero-child launches never reach a bank. The top marks them done
       after the write fence.
   * - M3
     - A ``LAUNCH`` of a released or launched record, or a ``RETIRE`` at
       zero, corrupts state and can stop release.
     - Launches are checked against the allocated records and a launched
       bit; bad retires are dropped and counted. Covered by bench
       ``errors``, ``records`` (a second launch of every record number, a
       retire after each release) and ``reset`` (a retire of every record
       number).
   * - M4
     - A read one cycle after the same port's write to the same bank waits
       for the write-done round trip.
     - Stated in the interface as contention.
   * - M5
     - Retires wait behind writes for free SRAM cycles in a bank saturated
       by reads.
     - Separate retire queue and decrement port outside the SRAM slot.
   * - M6
     - The read rate on random banks has only about 2% margin over 3.2 lines
       a cycle.
     - The measured workload reads consecutive lines. A new read stall must
       be weighed against this margin.
   * - M7
     - With write selection in the corridor, about 700 wires cross the gaps
       beside the inner SRAM column.
     - The port is selected on the spine side, so about 280 wires cross.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Ports 0 and 1 both read bank 0 in one cycle and port 0 loses
       dispatch, so its line is due in cycle 9. An ``ALLOC`` that port 0
       sent in cycle 1 is also due in cycle 9 if answers are timed from
       acceptance. One response is lost, and a lost grant stops release.
     - serious
     - Each port issues its requests in order, at most one a cycle, and
       every answer is timed from issue. Uncontended answers still come in
       cycle 8.
     - bench ``hazards`` (case a)
   * - S2
     - A refused ``ALLOC``'s reservation matched by port alone is used up by
       another workgroup on that port. Matched by tag alone, a retry with a
       new tag is refused in favour of its own reservation, and an
       abandoned reservation blocks lines and a record number forever.
     - serious
     - The reservation belongs to a port and tag. The cluster repeats a
       refused ``ALLOC`` with the same tag and size and does not reuse the
       tag meanwhile. ``CANCEL`` and ``CONTROL.CLEAR_RESERVATION`` end it.
     - bench ``hazards`` (case b, with another port's ``ALLOC``\ s of the
       reserved tag) and ``r5``
   * - S3
     - The reset synchronizer's output falls at any point in a cycle and
       feeds synchronously reset flops directly, so some bits of a response
       register see the reset and others do not.
     - serious
     - Two plain flops follow the synchronizer, so both reset edges reach
       the logic on a clock edge. The minimum reset length counts them.
     - bench ``reset``
   * - S4
     - A zero-child record marked done at its ``LAUNCH`` can be released
       while its port's writes still wait in a busy bank. The lines go to
       another record whose payload is then overwritten by the old write.
     - serious
     - Zero-child launches pass the same write fence, and the record is
       marked done only once its port's earlier writes have landed. No
       descriptor is sent for them.
     - bench ``hazards`` (cases c, f and g); message and pipeline models
   * - S5
     - The rule that the cluster reserves response space covers reads and
       allocations but not ``LAUNCH`` answers, so a lost ``RETRY`` leaves a
       record unlaunched and release stops.
     - serious
     - The interface requires room for the answer to every ``READ``,
       ``ALLOC`` and ``LAUNCH`` before it is sent.
     - a rule of the interface; bench response-order assertion
