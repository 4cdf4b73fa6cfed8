Record protocol models
======================

The record protocol (allocate, write, launch, fence, increment, retire,
release) is checked in two Murphi models before its RTL is written. The
message model (``model/trm_messages.m``) treats every unit as an agent that
takes one message at a time, in any order that the interface allows. The
pipeline model (``model/trm_pipeline.m``) follows the fence and the
reference counts cycle by cycle, with the registers and tables of the
specification. ``make model`` builds both with rumur, compiles them, and
runs each on 4 threads with a limit of five minutes. It fails on any
assertion, invariant or deadlock, on a time-out, and when rumur or the C
compiler is missing.

Both models check the same four properties:

* ownership: a line is written into its SRAM only while its record is
  allocated, and only by the port of the record's owner;
* data: a child reads the payload that its parent wrote, never a line that
  was not written or that belongs to another record;
* order: a decrement never reaches a bank before its increment, an
  increment always finds its count clear, and every ``write_done``,
  ``inc_done`` and done event matches something waiting for it;
* deadlock: once the clusters stop allocating, the ring drains.

Message model
-------------

Each parent workgroup runs ``ALLOC``, one ``WRITE`` per line of its record,
then ``LAUNCH`` with 0 to 2 children. A refused ``ALLOC`` is repeated with the
same size or cancelled. The allocator follows the answer order of the
interface, including the reservation held by port and tag, ``CANCEL`` and
``CONTROL.CLEAR_RESERVATION``. An ``ALLOC`` can also lose arbitration at any
time, which is answered ``RETRY`` and takes no reservation. ``LAUNCH`` is
answered ``OK``, ``RETRY`` or ``ERROR`` at once and never holds the port. A
second rule launches dead records (never allocated, released or launched
already) from any port and requires ``ERROR`` with no change.

The top keeps a pending-write counter per port and bank, from issue to the
arrival of ``write_done``. An accepted launch copies the counters of its
port into its launch queue entry, and every ``write_done`` for that port and
bank then lowers each non-zero copy by one. Because a bank writes each
port's queue in order, the oldest outstanding write is always one that
every non-zero copy counted. When the head entry's copies are all zero, a
zero-child launch is marked done at once, and any other sends its increment
to the record's bank. ``inc_done`` moves the entry to the descriptor queue,
and a descriptor that leaves starts its children. Each child reads one line
of its record and then retires on either port. The oldest record is
released when it is launched and done. Its lines are then marked unwritten,
so a late write or an early read shows up as an error.

Every message waits for any length of time in its queue, so all orders
between ports, banks and the return paths are explored. A message that its
receiver does not expect stops the check with an assertion.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - ports
     - 2, one parent each, both with tag 0
     - 4
   * - banks
     - 2
     - 8
   * - ring
     - 4 lines, records of 1 or 2 lines
     - 8,192 lines, records of 1 to 1,024 lines
   * - record numbers
     - 2
     - 640
   * - children per launch
     - 0 to 2, at most 2 alive
     - 0 to 65,535
   * - write queue per port and bank
     - 2
     - 4
   * - retire queue per port and bank
     - 1
     - 2
   * - launch queue per port
     - 2
     - 2
   * - descriptor queue
     - 2
     - not fixed by the specification

Stray ``RETIRE``\ s are allowed one at a time, from either port, for a
record whose count the top knows is zero (not launched, or done). The bank
must drop them. The drain check adds a rule that stops allocation at any
point. From then on every rule except a refused ``LAUNCH`` does a bounded
amount of work, so a ring that cannot drain ends in a state whose only moves
leave it unchanged, and the checker's stuttering test reports it.

Pipeline model
--------------

The pipeline model has one rule per clock cycle. In each cycle each of the
two ports issues at most one request (the parent's ``WRITE`` or ``LAUNCH``,
a child's ``READ`` or ``RETIRE``) or nothing. Bank 0 stands for pairs 1 and
2 and bank 1 for pairs 3 and 4. The model holds the following registers and
tables.

.. list-table:: Timing for a request issued in cycle I and an increment driven by the control unit in cycle C
   :header-rows: 1

   * - stage
     - near bank
     - far bank
   * - ``ctl_write`` and ``ctl_req`` at the control unit
     - I+1
     - I+1
   * - write or retire at the partition input register
     - I+2
     - I+3 (south station, then mid station)
   * - read at the partition input register, SRAM sampled
     - I+2
     - I+2
   * - increment at the partition input register
     - C+2
     - C+3
   * - bank event (SRAM write, increment, retire) in cycle t, partition output register
     - t+1
     - t+1
   * - same pulse at the station register, seen by the control unit
     - t+2
     - t+2

A write enters the bank's write queue in the cycle that it is at the
partition input register and can be written from the next cycle. The bank
writes only in a cycle without a read, choosing the port with the slot
arbiter, whose reserved port advances on every free SRAM cycle. The retire
arbiter's reserved port advances every cycle. An increment and a retire of
the same bank in one cycle are applied increment first. The control unit
keeps the pending-write counters, the launch queues with their snapshots,
one increment per cycle in round-robin order over the ports, the launched
and done flags, the descriptor queue, and the release pointer, which frees
at most one record every two cycles. Port credits for the write and retire
queues return when the pulse reaches the top, and a ``READ`` is held while
its port has a write to that bank whose ``write_done`` has not arrived.

A snapshot taken in cycle t is the pending count less any ``write_done`` for
the same port and bank that the control unit takes in cycle t, since that
pulse lowers the counter but arrives too late to lower an entry that does
not exist yet. A ghost count of the port's writes that have not reached an
SRAM is kept beside every snapshot, and the model asserts that it is zero
when the entry passes the fence.

Sizes are those of the message model, with these changes: a ring of 3 lines
with records of one line, one write queue entry per port and bank, and the
front end always ready. The descriptor still waits while both child slots
are busy. The drain check makes the clusters issue whatever they can after
the stop, and a stall counter fails the check after 4 cycles in which
nothing but the arbiter pointers changes while records are still allocated.
Both arbiters repeat every two cycles, so a longer stall would last for
ever.

Results
-------

Figures from one run of ``make model`` with rumur 2025.02.02 on 4 threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 8,447,984
     - 153,987,072
     - 99 s
     - no error
   * - pipeline
     - 9,812,384
     - 27,683,456
     - 169 s
     - no error

Each model was also run on copies with one rule broken, outside the
repository, to show that the checks can fail.

.. list-table::
   :header-rows: 1

   * - model
     - broken rule
     - result
   * - message
     - a zero-child launch passes without waiting for its fence
     - a write lands in a released record
   * - message
     - the descriptor leaves when the increment is sent, not on ``inc_done``
     - a decrement reaches its bank ahead of its increment
   * - message
     - the snapshot counts queued writes only, not ``write_done`` pulses in flight
     - a write lands in a released record
   * - message
     - the reservation is matched on tag only
     - the reservation no longer matches its waiting request
   * - message
     - a stray ``RETIRE`` may still be queued when its record is granted or launched
     - the stray retire takes a live child's count
   * - pipeline
     - the snapshot ignores a ``write_done`` taken in the same cycle
     - the launch waits for ever (stall counter)
   * - pipeline
     - the descriptor leaves when the increment is sent, not on ``inc_done``
     - not caught (13,681,664 states, no error), see Findings
   * - pipeline
     - a zero-child launch passes without waiting for its fence
     - the fence check fails, and without it a write lands outside an
       allocated record

Decisions
---------

These choices were made where the specification is silent. The RTL should
follow them or change the models with it.

* A launch snapshot is net of the ``write_done`` pulses taken in the same
  cycle. Without this a ``LAUNCH`` that meets the ``write_done`` of its last
  earlier write never leaves the fence.
* The pending-write counter runs from issue to the arrival of ``write_done``
  at the control unit, so a snapshot also counts writes whose pulse is still
  on its way.
* A zero-child launch takes its place in the launch queue and passes the
  fence like any other. It is marked done in the cycle its fence clears and
  does not use the increment lane.
* The launch queue head is the only entry that can pass the fence, so one
  port's launches leave in order. The fence and the full test of the launch
  queue use the register values at the start of the cycle, with no bypass.
* One increment leaves per cycle, in round-robin order over the ports whose
  head has cleared its fence. An increment is sent only while the
  increments in flight plus the queued descriptors are fewer than the
  descriptor queue's entries, so an ``inc_done`` always finds room.
* The models require an increment to find its count at zero. A non-zero
  count would mean that a retire of an earlier use of the record number
  was lost or late.

Findings
--------

Neither model found a fault in the protocol as specified. The message model
shows one limit of the retire rule. A ``RETIRE`` of a record whose count is
zero is dropped only if its bank applies it before that record's next
increment. A stray ``RETIRE`` that is still queued when its record number is
granted again, or when another port launches the same record, takes the
count of a live child. The record is then released while a child still
has to read it. A well-behaved cluster never sends such a retire, and a
bank's retire queue drains within a few cycles while a record number comes
round again only after 640 grants. The design does not guard against it,
and the interface specification lists it as a cluster error that the block
cannot detect. To check everything else, the model holds back the grant or
launch of a record while a stray retire of it is queued, and the race is
only switched on with ``STRAY_RETIRE_RACE``.

In the pipeline model the ``inc_done`` handshake has margin, so the model
cannot show that it is needed. The increment lane never stalls, a child
cannot issue before the cycle after its descriptor leaves, and it reads
before it retires, so its retire reaches even the far bank after the
increment. The message model, where every path can be slow, does catch a
descriptor sent ahead of ``inc_done``. The RTL must keep the handshake,
because the margin rests on the lane never stalling.

What the models leave out
-------------------------

* The allocator's two-cycle loop, the 8-cycle answers and the response
  slots. Allocation is a single step in the pipeline model.
* Reservations on two tags of one port, ``ALLOC`` size errors,
  ``ALLOC_ENABLE`` and ``RECORD_LIMIT``.
* Fairness. The checks show that the ring can drain, not that one request
  is served within a bound, so the reservation's protection of a large
  ``ALLOC`` and each port's share of the write slots are left to the
  testbench.
* The read return path, the dispatch rule that keeps one cycle in four free
  of reads while a bank has writes queued, and a ``READ`` of a line that the
  same port wrote.
* Reset, configuration packets and the error counters.
* A parent that writes its record after launching it.
* In the message model, a child that retires before its read data returns.
  The pipeline model lets a child retire from the cycle after its ``READ``.
* In the pipeline model, stray ``RETIRE``\ s, a stalled front end, records
  of more than one line and more than one write per port and bank in
  flight.
* The descriptor credit is never reached with two record numbers, so it is
  stated above but not checked.

Cases for the testbench
-----------------------

Each broken rule above gives a case that the RTL testbench must run. The
last column names the testbench run that holds it.

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - case
     - sequence and expected outcome
     - run
   * - zero-child launch behind a late write
     - Port 1 allocates a one-line record in a pair 4 bank, writes it, and
       issues ``LAUNCH`` with count 0 in the next cycle while another port
       keeps that bank busy with reads. The record must not be released
       (``TAIL``) before the write is in the SRAM. Another port then
       allocates the same lines, writes new data and a child of its record
       reads them back, which must return the new data.
     - ``hazards`` (f)
   * - snapshot with a write_done in the same cycle
     - A port writes one line with no other traffic and issues ``LAUNCH``
       k cycles after the ``WRITE`` issued, for k from 1 to 12, to a pair 1
       bank and to a pair 4 bank, with count 0 and with count 1. In the
       model the collision is at k = 4 for pair 1 and k = 5 for pair 4. Every
       launch must give its descriptor or its done state, and the record
       must be released.
     - ``hazards`` (g)
   * - snapshot counts pulses in flight
     - One port allocates a one-line and then a two-line record, writes
       them and launches both with count 0, the second launch issued while
       the first record's ``write_done`` is still on its way. Neither record
       may be released before its writes are in the SRAMs.
     - ``hazards`` (f)
   * - decrement against its increment
     - Launch a record with count 1 into a pair 4 bank and retire its child
       on the first cycle it can, from each port. ``RETIRE_ERRORS`` must stay
       zero and the record must be released once.
     - ``hazards`` (h)
   * - reservation by port
     - Port 0 is refused an ``ALLOC`` and takes the reservation. Port 1 then
       sends ``ALLOC``\ s with the same tag, some larger than the free lines
       less the reserved size. Those must be answered ``RETRY``, and
       ``RESERVATION`` must keep port 0, its tag and its size until port 0's
       repeated request is granted.
     - ``hazards`` (b)
   * - stray retire racing a launch
     - Port 0 sends ``RETIRE`` of an allocated record that is not launched,
       one cycle before port 1 launches it with count 1, sweeping the gap
       from 0 to 8 cycles. Where the retire reaches the bank first,
       ``RETIRE_ERRORS`` must rise by one and the record must wait for its
       child. Where it reaches the bank after the increment, the record is
       done before its child retires. The case reports which gaps give which
       outcome, since the interface does not fix the order.
     - not run: the interface specification lists this race as a cluster
       error that the block cannot detect
