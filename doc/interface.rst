Rhodonite-TRM interface
=======================

This is what the clusters, the front end and the scan controller see of the
ring manager. Every port is synchronous to ``clk``. A transfer on a valid/ready
channel happens in a cycle in which both valid and ready are high at the rising
edge that ends it. That cycle is the transfer's *acceptance cycle*; cycle
numbers below count from it (cycle 0).

The ring holds 8,192 lines of 16 bytes. Line ``A`` lives in bank ``A[2:0]``.
Records are numbered 0 to ``R-1`` with ``R = 8 * RECORDS_PER_BANK``. The
implemented value of ``RECORDS_PER_BANK`` is 80, so ``R`` is 640 and record
numbers are 10 bits wide.

Top-level ports
---------------

``N`` is 0 to 3. Directions are seen from the block.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - fabric clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asserted asynchronously, released through a synchronizer
   * - ``clusterN_req_valid``
     - in
     - 1
     - request valid
   * - ``clusterN_req_ready``
     - out
     - 1
     - request accepted at this edge if valid is high; driven from a register
   * - ``clusterN_req_opcode``
     - in
     - 3
     - request code, see `Requests`_
   * - ``clusterN_req_operand``
     - in
     - 32
     - line, size or record and count, by opcode
   * - ``clusterN_req_tag``
     - in
     - 6
     - returned with the response; names a reservation for ``ALLOC``
   * - ``clusterN_req_data``
     - in
     - 128
     - write payload, or the grant word of a ``LAUNCH`` in bits 63 to 0
   * - ``clusterN_rsp_valid``
     - out
     - 1
     - response valid for exactly one cycle; there is no ready
   * - ``clusterN_rsp_status``
     - out
     - 2
     - 0 ``OK``, 1 ``RETRY``, 2 ``ERROR``; 3 is never sent
   * - ``clusterN_rsp_tag``
     - out
     - 6
     - tag of the request answered
   * - ``clusterN_rsp_data``
     - out
     - 128
     - read line, or the grant word of an ``ALLOC``; zero otherwise
   * - ``frontend_out_valid``
     - out
     - 1
     - descriptor or register reply valid
   * - ``frontend_out_ready``
     - in
     - 1
     - front end takes the word at this edge
   * - ``frontend_out_data``
     - out
     - 64
     - launch descriptor or register reply, see `Front-end words`_
   * - ``frontend_in_valid``
     - in
     - 1
     - configuration packet valid
   * - ``frontend_in_ready``
     - out
     - 1
     - packet accepted at this edge if valid is high; driven from a register
   * - ``frontend_in_data``
     - in
     - 64
     - configuration packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizer; 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - scan chain inputs; chains 0 to 15 are two per bank (bank ``b`` has chains ``2b`` and ``2b+1``), 16 to 19 belong to the top
   * - ``scan_out``
     - out
     - 20
     - scan chain outputs; their value is undefined in functional operation

Once valid is high on a request channel or on ``frontend_out``, the payload
must stay stable and valid must stay high until the transfer happens.
``frontend_out`` keeps to this rule on the block's side.

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 44

   * - code
     - name
     - operand and data
     - response
   * - 0
     - ``READ``
     - ``operand[12:0]`` line
     - ``OK`` with the line in ``rsp_data``
   * - 1
     - ``WRITE``
     - ``operand[12:0]`` line, ``data`` the payload
     - none
   * - 2
     - ``ALLOC``
     - ``operand[10:0]`` size in lines, 1 to 1,024
     - ``OK`` with the grant word, ``RETRY`` or ``ERROR``
   * - 3
     - ``LAUNCH``
     - ``operand[9:0]`` record, ``operand[31:16]`` child count, ``data[63:0]`` the record's grant word
     - ``OK``, ``RETRY`` or ``ERROR``
   * - 4
     - ``RETIRE``
     - ``operand[9:0]`` record
     - none
   * - 5
     - ``CANCEL``
     - none; ``tag`` names the reservation
     - none
   * - 6, 7
     - reserved
     - none
     - none; counted in ``REQUEST_ERRORS``

Operand bits outside the fields shown are ignored. ``rsp_data`` is zero in
every response except an ``OK`` to ``READ`` or ``ALLOC``. While
``rsp_valid`` is low, ``rsp_status``, ``rsp_tag`` and ``rsp_data`` are zero.

The grant word is laid out as follows, with every other bit zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9 to 0
     - record
   * - 28 to 16
     - base line
   * - 42 to 32
     - size in lines, 1 to 1,024

Issue order and response timing
-------------------------------

Each port keeps its requests in order. An accepted request waits in the port
until it *issues*, and a port issues at most one request per cycle, in
acceptance order. A request that has a response (``READ``, ``ALLOC`` and
``LAUNCH``) is answered exactly 7 cycles after the cycle in which it issues.
Because a port issues at most one request per cycle, its responses never
collide, and they come back in request order.

Without contention a request issues in cycle 1, so its response is valid in
cycle 8. The following hold a request back, and count as contention:

* a ``READ`` whose bank takes a read from another port in that cycle (each bank
  takes one read per cycle, in round-robin order over the ports);
* a ``READ`` to a bank to which the same port has a ``WRITE`` in flight, from
  the ``WRITE``'s issue until the bank has written it and reported so back
  through the spine (the ``READ`` waits whatever line the ``WRITE`` names);
* a ``READ`` to a bank in the cycle that the bank keeps free of reads, which
  is one cycle in four while any port has a ``WRITE`` in flight to that bank;
* a ``WRITE`` whose bank has no room for another write from this port (four
  per port and bank), or a ``RETIRE`` whose bank has no room for another
  retire from this port (two per port and bank);
* any request behind one of these in the same port.

``ALLOC``, ``LAUNCH``, ``CANCEL``, reserved codes and a ``RETIRE`` of a
record ``R`` or more never wait. The
cluster must hold room in its own response buffer for every ``READ``,
``ALLOC`` and ``LAUNCH`` before it sends it, since the response channel
has no ready.

``req_ready`` is low while the port holds three requests that have not issued,
so a port that stalls takes at most two more requests after its head.

Allocation
----------

The allocator takes at most one ``ALLOC`` every two cycles. It is busy in
the cycle after a take and takes no ``ALLOC`` then. The pointer starts at
port 0 after reset and moves to the port after the one taken.

An ``ALLOC`` that issues and is not taken is answered ``RETRY``, takes no
reservation, and marks its port as waiting if it was not. The port keeps
the tag of that ``ALLOC``, its marking ``ALLOC``, while it waits. A waiting
port counts its passes: every take of another ``ALLOC`` in the cycle in
which the port is marked or while it waits adds one, up to 15. Takes of the
port's own ``ALLOC``\ s with other tags count too. A waiting port with 15
passes holds. A port stops waiting, and its passes return to zero, at the
end of the cycle:

* in which its marking ``ALLOC`` is taken;
* in which it issues a ``CANCEL`` with the tag of its marking ``ALLOC``.

Nothing else ends a wait. A take of the port's other ``ALLOC``\ s, a
``CANCEL`` of another tag, ``CONTROL.CLEAR_RESERVATION`` and any length of
silence leave the wait and its passes as they are.

A control request stands in its port's head one cycle before it issues, so
the allocator knows one cycle ahead when a holding port's marking ``ALLOC``
comes. In a cycle in which it is not busy, the allocator takes:

#. if the marking ``ALLOC`` of a holding port issues in this cycle or the
   next, only the first such port in hold order, and only in the cycle in
   which its ``ALLOC`` issues. In the cycle before, it takes nothing, so
   that the holding ``ALLOC`` finds it free. The hold order is round robin
   from a second pointer. It moves to the port after the one taken when a
   holding port is taken while another holding port's marking ``ALLOC``
   issues in the same cycle or the next, or issued in the cycle before;
#. otherwise, of the marking ``ALLOC``\ s that issue from waiting ports with
   four passes or more, the first in round-robin order from the pointer;
#. otherwise, of all the ``ALLOC``\ s that issue, the first in round-robin
   order from the pointer.

An ``ALLOC`` that its cluster keeps repeating is therefore passed by at
most 15 takes of other ``ALLOC``\ s before its port holds. After that it is
taken at its first repeat, unless another holding port comes first in hold
order within one cycle of it, and each other port can come first only once
before it.
So it is taken at the latest at its fourth repeat after its port began to
hold, however late the repeats come and whatever its port's other
``ALLOC``\ s do. A taken marking ``ALLOC`` that is answered ``RETRY`` for
space, record numbers or ``ALLOC_ENABLE`` ends the wait, and its repeat
starts a new one.

An ``ALLOC`` that is not taken is answered ``RETRY`` whatever its size, and
is answered ``ERROR`` once a repeat of it is taken.

A hold costs the other ports one cycle at most for each arrival of the
holding ``ALLOC``. While that ``ALLOC`` is away the others are served as
usual. Where ``ALLOC``\ s don't collide, one is taken every two cycles. Under
load the testbench counts these grants in 2,000 cycles (one-line ``ALLOC``\ s,
each granted record launched at once with no children):

.. list-table::
   :header-rows: 1

   * - testbench run
     - ports
     - grants
   * - ``load``
     - four, eight ``ALLOC``\ s outstanding each, repeats 1 to 8 cycles after
       each answer
     - 970 and 976 (two seeds)
   * - ``slow_port``
     - ports 1 to 3 as in ``load``, port 0 with two outstanding and repeats
       16 to 56 cycles after each answer
     - 972 and 967 (two seeds)

For example, port 1 issues an ``ALLOC`` in every even cycle, and port 0
issues one in an odd cycle and repeats it in an odd cycle 3 or 4 cycles
after each ``RETRY``. Port 0's first ``ALLOC`` finds the allocator busy and
marks port 0. Port 1's next 15 ``ALLOC``\ s are taken and pass port 0,
which then holds. In the cycle before port 0's next repeat issues, port 1's
``ALLOC`` is refused, and the repeat is taken. The same happens if port 0
repeats only 80 cycles after each ``RETRY``, or sends ``ALLOC``\ s of other
tags in the even cycles meanwhile.

An ``ALLOC`` that the allocator takes is answered as follows, in this order:

#. ``ERROR`` if its size is 0 or over 1,024.
#. ``RETRY`` if ``CONTROL.ALLOC_ENABLE`` is 0, and no reservation is taken
   or changed.
#. If a reservation is held by the same port and tag, ``OK`` if the free lines
   cover the size and a record number is free, and the reservation ends;
   otherwise ``RETRY``, and the reservation stays with its size updated.
#. If a reservation is held by another port or tag, ``OK`` only if the free
   lines less the reserved size still cover the size and two record numbers
   are free; otherwise ``RETRY``.
#. If no reservation is held, ``OK`` if the free lines cover the size and a
   record number is free. Otherwise ``RETRY``, and the request takes the
   reservation: its port, tag and size.

A record number is free while fewer than ``min(RECORD_LIMIT, R)`` records are
allocated and not yet released. Records are granted in ring order: record
numbers count up from 0 and wrap at ``R``, and each record's base line is the
line after the previous record's last line, modulo 8,192.

A cluster whose ``ALLOC`` was answered ``RETRY`` must repeat it with the same
tag and size, and must not use that tag for another ``ALLOC`` on that port
until it is granted or cancelled. ``CANCEL`` with the reservation's port and
tag ends the reservation, and a ``CANCEL`` with the tag of the ``ALLOC``
that marked its port ends the port's wait. A ``CANCEL`` that matches neither
does nothing. ``CONTROL.CLEAR_RESERVATION`` ends the reservation from the front
end, and ends no port's wait.

Launch
------

A ``LAUNCH`` is answered ``ERROR`` if its record is ``R`` or more, is not
allocated (it was never granted or has been released), has been launched
already, or differs from the record field of the grant word in ``data``. If
two ports launch the same record in one cycle, the lower-numbered port is
taken first. A ``LAUNCH`` that is not an error is answered ``RETRY`` when its
port's launch queue (two entries) is full, and leaves no trace. Otherwise it
is answered ``OK`` and the record is launched.

Only the record field of the grant word is checked. The base line and size
that the descriptor carries are copied from bits 28 to 16 and 42 to 32 of
the ``LAUNCH``'s ``data`` as the cluster sent them, and the block does not
compare them with the record's grant.

A launched record waits until every ``WRITE`` that its port issued before the
``LAUNCH`` has been written into its bank. Then:

* with a child count above zero, the count is added to the record's reference
  count in bank ``record mod 8``, and once the bank has applied it one launch
  descriptor leaves on ``frontend_out``;
* with a child count of zero, the record is marked done, and no descriptor is
  sent.

Descriptors leave in the order in which their increments are applied, which
for one port is its launch order. Of two increments applied in the same
cycle, the lower-numbered port's descriptor leaves first.

Retire and release
------------------

A ``RETIRE`` subtracts one from its record's reference count. It is dropped and
counted in ``RETIRE_ERRORS`` if the record is ``R`` or more, or if its count in
the bank is zero, which covers a record never launched, launched with no
children, already fully retired, or released. When a count reaches zero the
record is done.

The oldest allocated record is released once it is launched and done: its
lines and its number become free. Release follows allocation order, one record
every two cycles, so a done record waits for every older one.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one line,
record, reservation or register, or says that their order is free. Requests
of one port meet in their issue order.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - ``WRITE`` and ``READ`` of one line from two ports, in one cycle or
       close together
     - order is free, and the read returns the old or the new line. A
       ``LAUNCH`` orders the launching port's earlier writes before every
       child's read.
   * - ``READ`` after the same port's ``WRITE`` to the same line
     - the read returns the new line
   * - ``WRITE`` after the same port's ``READ`` of the same line
     - the read returns the old line
   * - two ``WRITE``\ s of one line from the same port
     - the later one stays
   * - two ``WRITE``\ s of one line from two ports, in one cycle or close
       together
     - order is free, and one of the two lines stays
   * - ``WRITE`` that the launching port issues after its ``LAUNCH``
     - not waited for. A child may read the line before or after it lands.
   * - ``READ``\ s of one bank from two ports in one cycle
     - one issues, in round-robin order over the ports, and the other waits
       at least one cycle, which delays its response by as much
   * - ``RETIRE`` at zero or before the increment of its launch
     - dropped, counted in ``RETIRE_ERRORS``
   * - ``RETIRE``\ s of one record from two ports in one cycle
     - order is free. The bank applies one a cycle, the count falls by both,
       and the record is done when it reaches zero.
   * - more ``RETIRE``\ s of a record than its child count
     - a cluster error. The extra ones are dropped and counted while the
       count is zero. One that is still on its way when the record number
       has been granted and launched again subtracts from the new record,
       which the block cannot tell apart.
   * - ``RETIRE`` and the increment of one record in one cycle
     - cannot happen for a well-behaved cluster, since children exist only
       after the descriptor. The bank applies the increment first, so the
       count becomes the old count plus the child count less one.
   * - two ``ALLOC``\ s in one cycle
     - at most one is taken, picked as Allocation states: a holding port's
       marking ``ALLOC`` first, otherwise a marking ``ALLOC`` of a waiting
       port with four passes or more ahead of the others, and among equals
       the first in round-robin order. The other is answered ``RETRY``, takes
       no reservation, marks its port as waiting if it was not, and adds one
       pass if the first was taken.
   * - ``ALLOC``\ s that issue in consecutive cycles
     - if the earlier one was taken, the later one finds the allocator
       busy. It is answered ``RETRY``, takes no reservation and marks its
       port as waiting if it was not, and a busy cycle adds no pass. Otherwise
       the later one is picked as Allocation states. The earlier one is not
       taken if the later one is a holding port's marking ``ALLOC``.
   * - ``CANCEL`` and ``ALLOC`` of the reservation's port and tag
     - ordered by their issue in that port. A ``CANCEL`` that issues first
       ends the reservation held before, and the ``ALLOC`` is then decided
       as one without a reservation. A ``CANCEL`` that issues after the
       ``ALLOC`` acts after it, even while the ``ALLOC`` is still being
       answered, and ends any reservation that the ``ALLOC`` kept or took.
   * - ``CANCEL`` of the reservation and another port's ``ALLOC``
     - a ``CANCEL`` that issues no later than the ``ALLOC`` ends the
       reservation before the ``ALLOC`` is decided, and a later one acts
       after it
   * - ``ALLOC`` and the release of an older record
     - order is free. An ``ALLOC`` is checked against the free lines and
       records as they stand two cycles after it issues, so space that a
       release frees later goes to a later request. A release and a grant in
       the same cycle are both applied.
   * - ``LAUNCH`` of a record whose ``ALLOC`` has issued and is not yet
       answered
     - order is free. The ``LAUNCH`` is answered ``ERROR`` or is decided as
       for an allocated record.
   * - ``LAUNCH`` of a record not allocated, released or launched twice
     - ``ERROR``, counted in ``LAUNCH_ERRORS``; nothing else changes
   * - two ``LAUNCH``\ es of one record in one cycle
     - taken as if the lower-numbered port's came first. If it is answered
       ``OK``, the other is ``ERROR``. If it is answered ``RETRY``, the other
       is decided on its own.
   * - ``CONTROL`` or ``RECORD_LIMIT`` write and an ``ALLOC``
     - an ``ALLOC`` answered 7 or more cycles after the front-end word was
       accepted is decided with the new ``ALLOC_ENABLE`` and
       ``RECORD_LIMIT`` and after ``CLEAR_RESERVATION``. One answered
       earlier is decided before the write.
   * - ``CONTROL.CLEAR_ERRORS`` and errors in flight
     - order is free. Each error is counted either before the clear, and
       cleared with the rest, or after it.
   * - register read and requests in flight
     - order is free. The read returns the values that the registers hold
       in the cycle after the word is accepted.
   * - register reply and descriptor waiting together
     - they take turns. The descriptor leaves first if the last word sent
       was a reply, and the reply leaves first otherwise.
   * - request while ``rst_n`` is low, or before ``req_ready`` has risen
       after reset
     - accepted only until ``req_ready`` falls (see Reset), and then
       discarded with no response. Before ``req_ready`` has risen after
       reset: not accepted.
   * - request in flight when reset asserts
     - discarded with no response; an ``ALLOC`` granted then is lost with the
       whole ring state

Front-end words
---------------

``frontend_in_data`` carries one register access a word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63 to 62
     - kind: 0 write, 1 read, 2 and 3 ignored
   * - 55 to 48
     - register address
   * - 31 to 0
     - write value

A read is answered on ``frontend_out`` by a reply word. Replies leave in
request order. When a reply and a descriptor wait together, they take
turns. The descriptor goes first if the last word sent was a reply, and the
reply goes first otherwise, also for the first word after reset. A front end
that reads a register in every cycle therefore still receives every
descriptor, one in every two words.

.. list-table::
   :header-rows: 1

   * - bits
     - descriptor
     - register reply
   * - 63 to 62
     - 1
     - 2
   * - 61 to 60
     - launching port
     - 0
   * - 57 to 48
     - record
     - register address in 55 to 48
   * - 44 to 32
     - base line
     - 0
   * - 26 to 16
     - size in lines
     - value in 31 to 0
   * - 15 to 0
     - child count
     -

Every bit that the table does not name is zero.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``ALLOC_ENABLE``; bit 1 ``CLEAR_RESERVATION`` and bit 2
       ``CLEAR_ERRORS`` act when written as 1 and read as 0
   * - 0x01
     - ``RECORD_LIMIT``
     - RW
     - ``R``
     - bits 9 to 0: most records allocated at once; reads back as written,
       and a value above ``R`` acts as ``R``
   * - 0x02
     - ``RING_STATUS``
     - RO
     - 0
     - bits 13 to 0 lines in use, 25 to 16 records allocated, 31 a reservation is held
   * - 0x03
     - ``HEAD``
     - RO
     - 0
     - bits 12 to 0 next base line, 13 its phase, 25 to 16 next record, 26 its phase
   * - 0x04
     - ``TAIL``
     - RO
     - 0
     - bits 12 to 0 oldest record's base line, 13 its phase, 25 to 16 oldest record, 26 its phase
   * - 0x05
     - ``RESERVATION``
     - RO
     - 0
     - bits 10 to 0 size, 21 to 16 tag, 25 to 24 port, 31 held
   * - 0x06
     - ``RETIRE_ERRORS``
     - RO
     - 0
     - bits 15 to 0, dropped ``RETIRE``\ s, saturating
   * - 0x07
     - ``LAUNCH_ERRORS``
     - RO
     - 0
     - bits 15 to 0, ``LAUNCH``\ es answered ``ERROR``, saturating
   * - 0x08
     - ``REQUEST_ERRORS``
     - RO
     - 0
     - bits 15 to 0, reserved codes and ``ALLOC``\ s answered ``ERROR``, saturating
   * - 0x09
     - ``ID``
     - RO
     - ``R``
     - bits 9 to 0: ``R``

Other addresses read as 0 and ignore writes. Write-value bits outside a
register's fields are ignored, as are bits 61 to 56 and 47 to 32 of every
front-end word. A write to ``CONTROL`` always sets ``ALLOC_ENABLE`` from bit
0, so a write that clears the reservation or the errors must carry the
enable it wants to keep.

A register write is applied at the end of the cycle after the word is
accepted, so the registers hold the new value from the second cycle on. A
read takes the register's value in the cycle after the word is accepted,
which includes every write accepted before it. ``frontend_in_ready`` is low
while the replies queued and the reads still on their way to the queue could
fill it, so a register read is never lost.

``RECORD_LIMIT`` limits grants only. Set below the number of records
allocated, it lets no record be granted until releases bring that number
below it. ``RESERVATION`` keeps the port, tag and size of the last
reservation after it ends, with bit 31 low. A reservation ended by a
``CANCEL`` that issues, or a ``CLEAR_RESERVATION`` that is accepted, in the
cycle after its ``ALLOC`` issues is not shown. The error counters add every
error of a cycle, several at once if several occur.

Reset
-----

``rst_n`` must be low for at least 4 cycles with ``clk`` running, and must be
low whenever ``scan_mode`` changes. From the second rising edge after
``rst_n`` falls (the third when it falls within a setup time before an
edge), every ``req_ready`` and ``frontend_in_ready`` is low, and from the
third (the fourth) every ``rsp_valid`` and ``frontend_out_valid`` too. They
stay low while ``rst_n`` is low. A request or front-end word accepted after
``rst_n`` falls and before its ready is low is discarded with no response,
and a register write then is lost. Responses can still appear before the third edge. A word offered on
``frontend_out`` and not yet taken is dropped.
After ``rst_n`` rises, ``req_ready`` and ``frontend_in_ready`` stay low until
every bank has left reset and every pipeline behind the ports is empty. They
rise at the twelfth rising edge after ``rst_n`` rises (the thirteenth when
it rises within the synchronizer's setup window), and never later than the
sixteenth. Reset clears the ring
(no record allocated, head and tail at line 0 and record 0, both phases 0),
the reservation, every reference count, queue and pipeline, and the registers
to the values above. It does not clear the ring's lines, whose contents are
undefined until written.
