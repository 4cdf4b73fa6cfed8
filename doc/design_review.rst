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

Spine change for release 1.1
----------------------------

The rearranged spine was reviewed twice. The plan's own review found S6 to
S11. A fresh review, given only the requirements, the specification and the
two floorplan documents of the change, found S12 to S24. It read the
documents while the first placement of the new floorplan ran and had none of
its results. It recomputed the bus and pin counts, the track table, the
outline, the 24 nm shift, the segment lengths, the run arithmetic, the
latency and the one-hot merge without finding a fault, and did not examine
the delay tables, the stations' area, the clock tree, hold figures, scan or
power.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S6
     - With the return station of pairs 3 and 4 in channel 3, a read of
       pair 4 runs about 640 um from the station through the OR in channel
       1 to the port output register in one cycle, 880 to 1,020 ps at SS,
       and pairs 3 and 4's events reach the south end too late.
     - serious
     - The mid station stays in channel 2 and pairs 2 to 4 are flipped, so
       pair 3's outputs face channel 2 and pair 4's lie one pitch above it.
       The budget gives every register-to-register run on the spine.
     - the spine budget (``make spine-budget``); setup at SS at placement,
       global route and sign-off
   * - S7
     - A partition placed MX with its origin on the 2.16 um grid puts its
       M4 pins half a track off the top's tracks, 3,404 pins of pairs 2
       and 4 unroutable or shorted.
     - serious
     - Flipped pairs move 24 nm south, found from the abstract and the
       track grid; each channel loses a row.
     - floorplan check in CI (every partition pin on a top track; seen to
       fail on bank 2 left on the grid); router markers
   * - S8
     - Read pins lie at one end of a partition, so a read bus runs 168 to
       185 um of track from its pins to the next channel repeater plus a
       stub of up to 30 um, 198 to 215 um against the 220 um where misses
       begin.
     - serious
     - The read lanes take the tracks over the spine with a spine repeater
       at the read pins of pairs 2 to 4; the budget decided against feeding
       pair 2 from the mid station's read copy.
     - the spine budget; the slew estimate on the global routes; sign-off
       slew
   * - S9
     - The merged lanes carry valid, tag and data only, so the control
       unit's ``ALLOC`` and ``LAUNCH`` answers still need an OR at the port
       output register.
     - minor
     - Both OR stages are stated, with the one-hot argument extended to the
       control answers (specification, spine stations).
     - bench ``latency``, ``r1`` and ``hazards``, which allocate, launch and
       read on all four ports at once with the response-order assertion;
       mutants in both ORs killed
   * - S10
     - Return pins stand 10 to 38 um from the partition edge, and with
       almost no wire into the station, hold at FF rests on clock-to-output
       (45 to 60 ps) against up to 50 ps of skew and 8 ps of uncertainty.
     - minor
     - Figure corrected; hold buffers for up to about 1,300 bits counted in
       the channels.
     - hold at FF at sign-off and in flat timing; the clock-arrival check
   * - S11
     - Moving the mid request station to channel 3 adds 600 to 640 um runs
       in cycles 1 to 2 and 2 to 3 and about 1,750 crossings at pair 3.
     - minor
     - Option dropped.
     - none needed
   * - S12
     - The read lanes are planned on the M7 tracks over the spine, but the
       route stage holds back 90% of M7 and 60% of M3 and M5 there, which
       leaves about 15 tracks for 80 buses, and the near station's 274
       north-south runs per pair need the same spine.
     - serious
     - The read lanes take a band over the partitions next to the write
       band, and the route stage keeps 90% of the spine's M7 reserved.
       Without that, the detailed route of ``trm-place-32`` gave up with
       235,760 markers, half of them in the spine (``trm-route-12``).
     - router markers: none after the detailed route of ``trm-place-45``
       (``trm-route-14``, ``runs/top_place_40.rst``)
   * - S13
     - The mid return station's registers are taken at the north end of
       its region for pair 4's returns (+58 ps) and in channel 2 for its
       lanes to the OR (+16 ps); 95 um between the two places costs about
       65 ps, so one of the runs fails.
     - serious
     - One place for the mid station's lane registers, with all four runs
       timed from it; the 422 ps sort to be measured on the new layout.
     - setup at SS on the global routes and at sign-off; flat timing
   * - S14
     - The merged lanes turn on M6 in channel 1 from the ORs at the spine
       to their tracks 31.8 to 57.1 um out, 270 runs a side, where the
       channel has 115 M6 tracks.
     - serious
     - Tried and not kept: ORs in channel 1's band crowded the channel
       (``trm-place-26`` and ``-27``, overflow 28,004 to 47,806 tracks).
       The ORs stand in the spine within 25 um of channel 1's centre, and
       the merged lanes turn there.
     - router markers (``trm-route-14``: none); slew at SS on the mid
       station and merged lanes at sign-off
   * - S15
     - The port budgets leave 10 ps on the top's side, but a station's
       clock path beyond the partition's clock pin (about 324 ps) carries
       16 ps of OCV that the 50 ps clock window does not hold.
     - serious
     - The budgets take the 16 ps: 710 ps before an input pin and 650 ps
       after an output pin (partition floorplan, port budgets).
     - the partition's sign-off under the new budgets; flat timing at SS
       with 5% OCV
   * - S16
     - "Zero while not valid" had no stated mechanism, and the port output
       register was said both to load only on a response and to clear its
       fields after one. With stale lane data a port reading bank 0 then
       bank 4 would see the OR of two lines.
     - minor
     - The specification states that a lane's gate opens in the cycle of a
       return and the cycle after it, and so do the port output registers.
     - bench ``workload`` (each port reads consecutive lines, so banks 3
       and 4 in consecutive cycles, through both stations)
   * - S17
     - Statements of the old orientation remained: R0 and MY for every pair
       in the floorplan check, clock pins at one place in every copy, pin
       order the same from south to north, pairs on the 2.16 um grid.
     - minor
     - The check and the floorplan document now hold the flips; the spine
       pin order says how a flipped copy reads.
     - floorplan check in CI (seen to fail on a pair left at R0)
   * - S18
     - The 24 nm shift costs each channel one row, and channel 1 is
       8.616 um high, not 8.640.
     - minor
     - Stated in the outline table; channel area counted with 31 rows.
     - floorplan check (channel widths)
   * - S19
     - The runs are timed with ``BUFx16f`` repeaters and the slews computed
       with ``BUFx8``, the cell that the flow places.
     - minor
     - One cell for both in the budget; repair sizes the critical ones.
     - setup and slew at SS on the global routes
   * - S20
     - Three runs taken from the release sign-off no longer hold: the
       south to mid station run passes the new spine repeaters, the mid
       station's events move with S13, and the near station's events to
       the credits logic are a new run.
     - minor
     - Timed on the layout instead of carried over.
     - setup at SS on the global routes and at sign-off
   * - S21
     - The OR drives the merged lanes from channel 1 to the south band,
       but the segment's only row assumes a ``BUFx8`` driver.
     - minor
     - The merged lanes take a launch buffer after the OR.
     - the slew estimate on the global routes; sign-off slew
   * - S22
     - Hold into the stations is not budgeted, and hold buffers near the
       return pins add to the setup of the same run.
     - minor
     - Left to repair, which places hold cells in the channels.
     - hold at FF at sign-off and in flat timing in all eight placements
   * - S23
     - Several figures did not add up: segment column 7,479 not 7,520,
       70 M7 tracks lost to stacks not 68, read pin ends, and "one pair
       pitch" where pair 4's lanes run about 95 um.
     - minor
     - Corrected in the budget. The check table had left out the 41
       segments of class "other" that its total counts, and now lists
       them. The stacks were undercounted because a partition's short VSS
       pin at its north end takes one too, so a pair loses 70 tracks on
       the partitions and keeps 2,869 (2,008 usable). The script now
       counts every M5 supply column and compares its 78 stacks a pair
       with the 78 of ``trm-route-11``. The read pins of pairs 2 and 3 end
       at 439.6 and 629.7 um, not 439.7 and 629.8, and the script prints
       the pin heights. The read segment from pair 3's repeater to pair
       4's was taken from the near end of one pair's read pins to the far
       end of the other's (206 um). A lane's two repeaters stand one pair
       pitch (190 um) apart, so that segment has +65 ps, not +37 ps, and
       the run to pair 4's read pins +245 ps, not +220 ps. The pin table
       said pair 4's outputs face a channel one pitch above the mid
       station, but they land 95 um below channel 3, at the north end of
       its region, as the budget has them. The specification (spine
       stations) and S6 still say one pitch.
     - ``make spine-budget`` on the views of ``bank-route-7`` against
       ``trm-route-11`` and its ``closure-1`` sign-off: PASS
   * - S24
     - The mid lanes' turns in channel 1 are counted both as M6 runs of
       the lanes and as the near station's horizontal runs.
     - minor
     - Resolved with S14.
     - as S14

Allocator arbitration
---------------------

The allocator's pass counts and hold (commit ``4d5d94d``) were read afresh
against the requirements, the interface and the specification, with the
RTL, the port front and the allocator runs of the testbench, by a reading
that had no part in the change. It drove the allocator alone in a probe bench
under Verilator with random and hand-made schedules, and ran ten hand-made
mutants of the allocator against six bench runs. It found the marks, passes,
the start of a hold, the silence count, ``CLEAR_RESERVATION``, the pointer
and the reset values as the interface states them, cycle by cycle, and the
bound of ten held over 600 random schedules with one ``ALLOC`` a port (nine
at most). It did not run Poppy, the full bench against its mutants, or a
port whose ``ALLOC`` stalls behind a ``READ`` or ``RETIRE``, and did not time
the take path. A1 is mended in the RTL, and A2 and A3 are mended by the
allocator change that followed (a wait kept to its marking tag, a hold at
15 passes that keeps only the cycle before each holding ``ALLOC`` free). That
change was not read afresh in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Port 1 issues an ``ALLOC`` in every even cycle, and port 0 repeats a
       refused ``ALLOC`` in odd cycles, each repeat after a ``CANCEL`` of a
       tag that matches nothing. Every ``CANCEL`` ends port 0's wait before
       it reaches seven passes, and port 0 is never taken (333 refusals in
       4,000 cycles of the probe bench).
     - serious
     - A waiting port keeps the tag of the ``ALLOC`` that marked it, and only
       a ``CANCEL`` of that tag ends its wait.
     - ``cancel_lockout``; ``fairness`` (b) and (d)
   * - A2
     - The wait is a port's, so a take of any of its ``ALLOC``\ s ends it.
       A port whose other tags keep landing in free cycles is served, while
       one of its ``ALLOC``\ s, always landing in busy ones, is refused for
       ever (360 refusals in 4,000 cycles of the probe bench, with 798
       takes of the port).
     - serious
     - The wait ends only on the take or ``CANCEL`` of its marking
       ``ALLOC``, and the takes of the port's other tags count as passes.
     - ``tag_lockout``
   * - A3
     - A hold idles the allocator until the holding port repeats, for up to
       64 cycles. With one port repeating 60 cycles after each answer and
       three ports with eight ``ALLOC``\ s outstanding, the allocator took
       0.35 ``ALLOC`` a cycle instead of 0.5 in the probe bench.
     - serious
     - The allocator sees the holding ``ALLOC`` one cycle ahead in its port's
       head and keeps only that cycle free. There is no time-out, so a port
       that repeats late keeps its hold.
     - ``slow_port``, ``late_repeat``
   * - A4
     - The bound's condition, an ``ALLOC`` within every 64 cycles of a
       hold, is not visible to a cluster.
     - minor
     - Gone with A3: the bound has no condition on when repeats come.
     - ``late_repeat``
   * - A5
     - The bound counts takes. A taken ``ALLOC`` answered ``RETRY`` for
       space ends the wait, and a grant is bounded only through the
       reservation.
     - minor
     - Stated in the interface.
     - ``r5`` (a large ``ALLOC`` among small ones)
   * - A6
     - The rows of two ``ALLOC``\ s in one cycle and in consecutive cycles
       did not hold during a hold or with a port ahead, and a refused
       ``ALLOC`` of a bad size was not said to be answered ``RETRY``.
     - minor
     - Corrected in the interface.
     - ``fairness`` and ``load`` for the two rows; the bad size is not
       covered by a run of its own
