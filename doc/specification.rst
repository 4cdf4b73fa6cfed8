Rhodonite-TRM specification
===========================

The design
----------

Rhodonite-TRM is the task-payload ring manager of one shader engine.
Amplification workgroups on the engine's four compute clusters allocate a
payload record in a 128 KB ring, write their payload into it and launch child
mesh groups. Each child reads the payload and retires. Once the last child of
a record has retired, the record's lines are freed, in allocation order. The
clusters reach the block through four identical ports, and the engine's front
end takes launch descriptors and sends register accesses over a 64-bit link.
What is seen at those ports is fixed in the interface specification. This
document explains how the block produces it.

The block is a top level (``rhodonite_trm``) that holds eight copies of one
hardened partition (``trm_bank``). A partition is one 16-byte bank of the
ring. It holds four 256x128 SRAMs, a write queue and a retire queue for every
port, and the reference counts of every eighth record. The top holds the port
fronts, read dispatch, the spine stations that carry requests out to the
partitions and returns back, the port output registers, and the control unit
(``trm_control``). The control unit contains the allocator, the record table,
the launch checks, the fence, in-order release and the front-end registers.

Everything runs on one 1.0 GHz clock. The partitions sit in four pairs along
a central spine, and a request or a return crosses the spine in one register
stage, so a read that meets no contention is answered 8 cycles after
acceptance from every bank, the farthest pair included. Every request that
has a response is answered exactly 7 cycles after it issues from its port, so
the answers of one port never collide on a response channel that has no
ready.

The hazard that shapes the design is that a launch's count increment and its
children's retires reach the bank by different paths. The increment leaves
the control unit on its own lane, while retires come in through the cluster
ports. We hold each launch until the launching port's earlier writes have
landed, and send the descriptor that creates the children only after the bank
reports the increment applied. A child therefore cannot exist before its
payload is in the SRAM and its record's count is set.

Data organization
-----------------

Lines and banks
~~~~~~~~~~~~~~~

A line is 16 bytes, one beat of a cluster port. The ring holds 8,192 lines,
named by a 13-bit line address ``A``. Lines are interleaved eight ways, so
consecutive lines fall in consecutive banks and a record's payload spreads
over every bank.

=====  =============  ========================================================
field  bits of ``A``  meaning
=====  =============  ========================================================
bank   2 to 0         partition that holds the line
entry  12 to 3        line within the bank, 1,024 per bank
SRAM   12 to 11       one of the bank's four 256x128 SRAMs
row    10 to 3        row within that SRAM
=====  =============  ========================================================

For example, line 4,660 (0x1234) is held by bank 4 as entry 582, which is
row 70 of SRAM 2.

Records and the ring
~~~~~~~~~~~~~~~~~~~~

A record is a contiguous run of 1 to 1,024 lines. The allocator places every
new record at the ring head, so its base line is the line after the previous
record's last line, modulo 8,192. Record numbers are handed out in ring order
from 0 to ``R-1`` and then wrap, with ``R = 8 * RECORDS_PER_BANK``. The
implemented ``RECORDS_PER_BANK`` is 80, so ``R`` is 640 and a record number is
10 bits wide.

The head and tail line pointers are 14 bits wide, a 13-bit line and a phase
bit above it that toggles each time the pointer wraps. Equal lines with equal
phases mean an empty ring, and equal lines with opposite phases a full one.
The head and tail record pointers carry a phase bit in the same way, above a
10-bit record number. The allocator does not compare pointers to find space.
It keeps a count of free lines (8,192 after reset) and a count of records in
use, and updates both on every grant and release. The record phases are used
by the launch check, which treats record ``r`` as allocated when
``tail <= r < head`` with equal phases, or when ``r >= tail`` or ``r < head``
with opposite phases.

Record table
~~~~~~~~~~~~

The record table keeps one 32-bit entry per record in three 256x32 SRAMs, 768
entries in all, of which 640 are used. Record ``r`` is held in SRAM
``r[9:8]``, row ``r[7:0]``, so records 512 to 639 fill the lower half of the
third SRAM. An entry is written once, when the record is granted, and read
once, when it is released.

========  ====================================================================
bits      field
========  ====================================================================
13 to 0   base line (12 to 0) and its phase (13)
26 to 16  size in lines
others    zero
========  ====================================================================

Release uses only the size.

Reference counts
~~~~~~~~~~~~~~~~

Record ``r`` keeps its reference count in bank ``r mod 8`` (``r[2:0]``), at
slot ``r / 8`` (``r[9:3]``). Each bank has ``RECORDS_PER_BANK`` slots, each a
16-bit counter and a launched flag in flops. Record 37, for example, is
counted in bank 5, slot 4. The top keeps a launched bit and a done bit for
every record, also in flops.

Record life cycle
-----------------

A record goes through the following steps. Cycle counts assume no
contention. The interface specification gives the rules for errors and
retries.

==========  ==========  =======================  =============================
step        request     unit                     effect
==========  ==========  =======================  =============================
allocate    ``ALLOC``   allocator                takes a record number and the
                                                 lines at the head, and writes
                                                 the record table. The grant
                                                 word is returned 7 cycles
                                                 after issue.
write       ``WRITE``   bank ``A[2:0]``          the line waits in the bank's
                                                 queue for its port and is
                                                 written in a cycle without a
                                                 read. ``write_done`` returns
                                                 a credit and counts down the
                                                 fence.
launch      ``LAUNCH``  launch check             checks the record and the
                                                 launch queue, answers 7
                                                 cycles after issue, sets the
                                                 record's launched bit and
                                                 commits the launch to its
                                                 port's launch queue
fence       none        fence                    waits until every write that
                                                 the port issued before the
                                                 ``LAUNCH`` has been written
                                                 into its bank
increment   none        fence, bank ``r mod 8``  adds the child count to the
                                                 record's count and reports
                                                 ``inc_done``
descriptor  none        fence, configuration     moves the launch into the
                                                 descriptor queue, from which
                                                 it leaves on ``frontend_out``
read        ``READ``    bank ``A[2:0]``          returns the line 7 cycles
                                                 after issue
retire      ``RETIRE``  bank ``r mod 8``         subtracts one from the count,
                                                 and reports ``done_valid``
                                                 when it reaches zero
done        none        record flags             sets the record's done bit
release     none        release, allocator       frees the oldest record once
                                                 it is launched and done, one
                                                 record every two cycles at
                                                 most
==========  ==========  =======================  =============================

A launch with a child count of zero passes the same fence. The fence then
marks the record done itself and sends neither an increment nor a
descriptor.

One record's life
~~~~~~~~~~~~~~~~~

The ring is empty after reset and there is no other traffic. A workgroup on
port 0 allocates a record of 3 lines and launches 2 children, which run on
ports 1 and 2. The record becomes record 0 at lines 0 to 2, so its lines are
in banks 0, 1 and 2 and its count is in bank 0, slot 0. Cycle 0 is the
acceptance of the ``ALLOC``.

========  ====================================================================
cycle     event
========  ====================================================================
0         port 0 accepts ``ALLOC`` of 3 lines
1         the ``ALLOC`` issues from the port head register
2         the allocator takes it from ``ctl_req``
4         grant decided, and at the end of the cycle the head moves to line 3
          and record 1, the free-line count drops to 8,189 and the table write
          of record 0 is registered
8         port 0 answer ``OK`` with the grant word (record 0, base line 0,
          size 3)
9 to 11   port 0 accepts ``WRITE``\ s of lines 0, 1 and 2, which issue in
          cycles 10 to 12
12        port 0 accepts ``LAUNCH`` of record 0 with child count 2, which
          issues in cycle 13
12 to 15  bank 0 queues line 0 (12), moves it into its write register (13),
          writes it (14) and pulses ``write_done`` (15)
16 to 18  ``write_done`` of banks 0, 1 and 2 reaches the fence, one per cycle
17        the launch is committed. Its snapshot shows one write still in
          flight, to bank 2, and the launched bit is set at the end of the
          cycle.
19        no write is left, so the fence picks the launch for the increment
          lane
20        the increment (record 0, count 2) leaves the control unit, and port
          0 gets ``OK`` for the ``LAUNCH``
22 to 24  bank 0 registers the increment (22), sets slot 0 to 2 at the end of
          cycle 23 and pulses ``inc_done`` (24)
25        ``inc_done`` reaches the fence
26        the launch moves into the descriptor queue
28        ``frontend_out_valid`` with the descriptor (port 0, record 0, base
          line 0, size 3, count 2)
31 to 33  the children read. Port 1 reads lines 0, 1 and 2 and port 2 reads
          lines 1, 2 and 0, so no bank is asked twice in a cycle. The lines
          arrive in cycles 39 to 41.
34        ports 1 and 2 accept ``RETIRE`` of record 0
37        both retires enter bank 0's retire queues
38, 39    the retire arbiter takes one retire in each cycle. The count drops
          to 1 at the end of cycle 39 and to 0 at the end of cycle 40.
41        bank 0 pulses ``done_valid`` for slot 0
42        the pulse reaches the control unit, and the done bit is set at the
          end of the cycle
44        release issues the table read of record 0
47        the release completes. The tail moves to line 3 and record 1, 8,192
          lines are free, and the launched and done bits of record 0 are
          cleared.
========  ====================================================================

Top units
---------

The top is split into the datapath, which holds the port fronts, dispatch,
credits, stations, the return merge, the port output registers and the reset
tree, and the control unit (``trm_control``), which holds the allocator,
record table, fence and launch queues, in-order release and configuration.

=======================  =====================================================
module                   instances and job
=======================  =====================================================
``trm_port_front``       ``u_port0`` to ``u_port3``. Three-entry in-order
                         request queue, decode, issue and ``req_ready``.
``trm_read_dispatch``    ``u_read_dispatch``. One read per bank per cycle,
                         round robin over the ports.
``trm_credits``          ``u_credits``. Write and retire credits per port and
                         bank.
``trm_request_station``  ``u_south_request_station``,
                         ``u_mid_request_station``. One register stage on the
                         way to the partitions.
``trm_return_station``   ``u_near_return_station``, ``u_mid_return_station``.
                         One register stage on the way back, with returns
                         sorted into four per-port lanes.
``trm_return_merge``     ``u_return_merge``. OR of the two return stations'
                         lanes, without a register.
``trm_response_merge``   ``u_response_merge``. Port output registers, with
                         the OR of the read lanes and the control answers.
``trm_reset_sync``       ``u_reset_sync``. Reset synchronizer.
``trm_reset_tree``       ``u_reset_tree``. Retiming of the reset and port
                         opening.
``trm_control``          ``u_control``. Allocator (``trm_allocator``), record
                         table (``trm_record_table``), record flags
                         (``trm_record_flags``), release (``trm_release``),
                         launch check (``trm_launch_check``), fence
                         (``trm_fence``) and configuration (``trm_config``,
                         ``trm_error_counter``).
=======================  =====================================================

Datapath and control meet at the following signals. Every signal crossing
the boundary is driven from a register, except ``ctl_next_alloc``, which
decodes the opcode in the port's head register.

==================================  ========  ================================
signal                              from      function
==================================  ========  ================================
``ctl_req_valid[p]``,               datapath  an ``ALLOC``, ``LAUNCH``,
``ctl_req_opcode``,                           ``CANCEL`` or reserved code that
``ctl_req_operand``,                          port ``p`` issued in the
``ctl_req_tag``,                              previous cycle (cycle I+1 for
``ctl_req_grant[63:0]``                       issue in cycle I)
``ctl_next_alloc[p]``,              datapath  an ``ALLOC`` in port ``p``'s head,
``ctl_next_tag``                              which issues in the next cycle,
                                              and its tag
``ctl_write_valid[p]``,             datapath  a ``WRITE`` that port ``p``
``ctl_write_bank[p]``                         issued in the previous cycle,
                                              and its bank
``ctl_retire_range_error[p]``       datapath  a ``RETIRE`` of a record ``R``
                                              or more was dropped at the port
``ctl_rsp_valid[p]``,               control   the answer to a request seen on
``ctl_rsp_status``,                           ``ctl_req`` in cycle I+1, driven
``ctl_rsp_tag``,                              in cycle I+6, so that the port
``ctl_rsp_data[63:0]``                        output register shows it in
                                              cycle I+7
``inc_valid``, ``inc_record``,      control   increment lane into the south
``inc_count``                                 station
``bank_write_done[b]``,             datapath  partition outputs after their
``bank_inc_done[b]``,                         station register
``bank_inc_done_slot[b]``,
``bank_done_valid[b]``,
``bank_done_slot[b]``,
``bank_retire_error[b]``
``frontend_*``                      control   the front-end link, straight to
                                              the top's ports
==================================  ========  ================================

Port front
~~~~~~~~~~

Each port takes requests into a three-entry queue that keeps them in order.
The first entry is the port head register, which holds a request in the
cycle it issues. A request is decoded on its way in, into read, write,
retire, retire out of range (a record of ``R`` or more) and control (every
other code). The head issues under these conditions.

=======================  ==================  ================================
head                     issues on           goes to
=======================  ==================  ================================
``READ``                 dispatch grant      read lane of both request
                                             stations
``WRITE``                free write credit   write lane, ``ctl_write_valid``
``RETIRE``               free retire credit  write lane, with ``retire`` set
                                             and the record in the line field
``RETIRE`` out of range  at once             dropped, and
                                             ``ctl_retire_range_error``
control                  at once             ``ctl_req`` registers
=======================  ==================  ================================

``req_ready`` is a register. It is high when the ports are open and the queue
will hold fewer than three requests after the current edge. The lane fields are driven straight from the head
register and are registered in the stations.

Read dispatch and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch decides in the issue cycle which port heads may read. For each bank
it grants the first requesting port at or after its round-robin pointer, and
moves the pointer to the port after the one granted. A port's read to a bank
is masked while its own write credit counter for that bank is not empty, and
every read to bank ``b`` is masked in the cycle that a four-cycle one-hot
phase gives to ``b mod 4``, as long as any port has a write in flight to
``b``. The write path section explains both rules.

The credits unit keeps, for each of the 32 pairs of port and bank, a write
counter of up to 4 and a retire counter of up to 2, in thermometer code. A
counter goes up when its port issues and down on the bank's ``write_done``
or ``retire_credit`` pulse, after the return station. Its top bit is the
full flag, and the bottom bit of the write counter is the pending flag used
by dispatch.

Spine stations
~~~~~~~~~~~~~~

A request station registers the read, write and increment lanes and passes
the reset on to the partitions beyond it. The south station takes reads for
banks 0 to 3, every write and retire lane and the increment lane, and turns
``rst`` into ``rst_south``. The mid station takes reads for banks 4 to 7
straight from the port fronts, so every read reaches its partition in the
same cycle. Writes, retires and increments it takes from the south station,
and only those for banks 4 to 7. It turns ``rst_south`` into ``rst_mid``.
Banks 0 to 3 take ``rst_south`` and banks 4 to 7 take ``rst_mid``.

A return station takes the outputs of four partitions. It sorts their read
returns by ``ret_port`` into four lanes, one per port, and registers them.
Dispatch sends a port at most one read per cycle, so at most one bank drives
a lane and the sort is a plain OR. The station also registers the
partitions' pulses and events. The near return station serves banks 0 to 3
from channel 1, between pairs 1 and 2, which the outputs of both pairs face,
and is reset by ``rst``. The mid return station serves banks 4 to 7 from
channel 2, between pairs 2 and 3, beside the mid request station, and is
reset by ``rst_south``. Pair 3's outputs face channel 2, and pair 4's run
one pair pitch from channel 3. Up to release 1.0 the near station stood in
the south end and was named ``u_south_return_station``.

The return merge in channel 1 ORs the two stations' lanes after their
registers, so one set of four port lanes (valid, tag and data, 540 wires)
runs from there to the south end. Dispatch sends a port at most one read per
cycle, so at most one station drives a lane in any cycle, and a station's
lane is zero while not valid: the clock gate of a lane's tag and data
registers opens in the cycle of a return and in the cycle after it, and also
in reset, so the registers load zeros once the return has passed. The merge has no register, and synthesis keeps
its module boundary so that the layout can place its gates in channel 1.

The pulses and events are not merged. ``write_done``, ``retire_credit``,
``inc_done`` with its slot, ``done_valid`` with its slot and
``retire_error`` reach the south end separately for every bank, because the
credits unit counts them per port and bank, and the control unit tells the
count events apart by bank and slot.

The response merge holds the four port output registers in the south end.
Each loads the OR of the merged read lane and the control unit's ``ALLOC``
and ``LAUNCH`` answer for its port. The merged lanes carry no status, so
this second OR stays at the port output register. A port issues at most one
request per cycle and in order, and every request that has a response gets
it exactly 7 cycles after issue, whether it is a read through either
station or an answer of the control unit. The near station's lane, the mid
station's lane and the control answer are therefore one-hot for each port
in every cycle. The read lane is zero while not valid, so only the control
answer is masked, and every field returns to zero in the cycle after a
response.

Control unit
~~~~~~~~~~~~

The control unit answers every ``ALLOC`` and ``LAUNCH`` in a fixed slot.
Both the allocator and the launch check deliver their result three cycles
after the request appears on ``ctl_req``. A three-stage shift register
carries each request's tag and kind alongside, and the answer is merged per
port and driven two registers later.

=====  =======================================================================
cycle  register
=====  =======================================================================
I      port head register, request issues
I+1    ``ctl_req`` registers, allocator take, launch check first step
I+2    allocator checks, launch check second step
I+3    allocator decision, launch decision
I+4    allocator and launch result registers, merged per port
I+5    answer register
I+6    ``ctl_rsp`` registers
I+7    port output register
=====  =======================================================================

An ``ALLOC`` that the allocator did not take has no result and is answered
``RETRY``. Only an ``OK`` to an ``ALLOC`` carries data, the grant word.

The launch check reads the record's launched bit in two registered steps,
first bits 4 to 0 within every group of 32 records and then the group. It
checks the allocated range against the head and tail record pointers in the
second step, and decides in the third with the port's launch queue space.
The launched bits it reads do not yet hold the launches decided in the three
cycles before its decision, so those are compared with it one by one, and
lower ports of the same cycle go first. The result register sets the
launched bit and commits the launch queue entry at the end of the cycle.

The record flags hold the launched and done bits of all 640 records. A
launched bit is set by a committed launch. A done bit is set by a bank's
``done_valid`` (decoded from bank and slot) or by the fence for a record
launched with no children. Both bits are cleared by the release of the
record.

Partition units
---------------

A partition registers every lane at its spine edge, and its own reset with
them (``bank_rst``). Its units are the following.

======================  ======================================================
module                  instance and job
======================  ======================================================
``trm_bank_intake``     ``u_intake``. Input registers, bank match, write
                        queues (four entries a port), retire queues (two
                        entries a port), write and retire select.
``trm_slot_arbiter``    ``u_write_arbiter`` picks the port whose write goes
                        into the write register. ``u_retire_arbiter`` picks
                        the retire applied in each cycle.
``trm_bank_storage``    ``u_storage``. Write register, SRAM command, four
                        ``trm_sram_256x128`` and the read data register.
``trm_ref_counts``      ``u_ref_counts``. ``RECORDS_PER_BANK`` counters and
                        launched flags, one increment and one retire a cycle.
``trm_bank``            Reset register, and output registers of the return
                        lane, ``write_done`` and ``retire_credit``.
======================  ======================================================

We number the cycles of a partition from the lane's arrival. The lane is on
the pins in cycle 2 and in the input register in cycle 3, which matches the
read pipeline for every pair. Writes, retires and increments reach pairs 3
and 4 one cycle later, and their cycles shift with them.

=====  =================  =================  ==================  ================
cycle  read               write              retire              increment
=====  =================  =================  ==================  ================
3      input register,    input register,    input register,     input register,
       SRAM address and   pushed into the    pushed into the     bank match
       enable driven      port's queue at    port's queue at
                          the end            the end
4      SRAM output        earliest move      earliest pick by    slot decoded,
                          into the write     the retire          shared adder,
                          register, in a     arbiter             count written at
                          cycle free of                          the end
                          reads
5      read data          earliest SRAM      ``retire_credit``,  ``inc_done``
       register           write, in the      count written at
                          next cycle free    the end
                          of reads
6      partition output   earliest           ``done_valid`` or
       register           ``write_done``     ``retire_error``
=====  =================  =================  ==================  ================

A read that names the bank drives the SRAM address and enable during cycle 3,
so the SRAM samples them on the edge that ends the cycle. The read data
register takes the selected SRAM's output at the end of cycle 4, and the
partition output register holds the line in cycle 6, exactly 4 cycles after
the read was on the pins. While ``ret_valid`` is low, ``ret_port``,
``ret_tag`` and ``ret_data`` are zero, so the spine can merge returns with a
plain OR.

The slot arbiter and the port select stand at the spine side, so only the
selected write crosses to the write register beside the SRAMs. A write
reaches ``write_done`` no sooner than 4 cycles after it was on the pins.

Reference counts sit in flops. A retire and an increment are each decoded into
a one-hot slot select and registered. In the next cycle one shared adder
applies the increment (an 80-to-1 read of the selected count, a 16-bit add
and a write back), and every slot has its own decrementer for the retire.
The fence section describes the rules.

Partition ports
~~~~~~~~~~~~~~~

Every input except ``clk``, ``scan_en`` and the ``bank_id`` strap is captured
in a register at the spine edge, and every output is driven from one. ``p`` is
0 to 3. A lane addresses one bank by the low three bits of its line or record
field, and a partition ignores lanes that name another bank.

=================  ===  ====  ================================================
port               dir  bits  function
=================  ===  ====  ================================================
``clk``            in   1     clock
``rst``            in   1     synchronous reset from the top's reset tree,
                              active high
``bank_id``        in   3     bank number, tied at the top
``readp_valid``    in   1     read from port ``p``. Dispatch sends at most one
                              lane's read to a bank in a cycle.
``readp_line``     in   13    line address
``readp_tag``      in   6     request tag
``writep_valid``   in   1     write or retire from port ``p``
``writep_retire``  in   1     1 for a retire, 0 for a write
``writep_line``    in   13    line address of a write, or the record number in
                              bits 9 to 0 of a retire
``writep_data``    in   128   write payload
``inc_valid``      in   1     reference count increment
``inc_record``     in   10    record number
``inc_count``      in   16    amount added, never zero
``ret_valid``      out  1     read line returned, exactly 4 cycles after its
                              read lane was at the partition's pins
``ret_port``       out  2     port of the read
``ret_tag``        out  6     tag of the read
``ret_data``       out  128   line
``write_done``     out  4     bit ``p`` pulses once for each write of port
                              ``p`` written into an SRAM, which frees its
                              queue entry
``retire_credit``  out  4     bit ``p`` pulses once for each retire of port
                              ``p`` taken from its queue
``inc_done``       out  1     an increment has been applied
``inc_done_slot``  out  7     its slot (record divided by 8)
``done_valid``     out  1     a record's count has reached zero by a retire
``done_slot``      out  7     its slot
``retire_error``   out  1     a retire was dropped (count already zero)
``scan_en``        in   1     scan shift enable
``scan_in``        in   2     the partition's two scan chains
``scan_out``       out  2     the partition's two scan chains
=================  ===  ====  ================================================

Each port has a write queue of four entries and a retire queue of two entries
in every bank. The top keeps a credit counter for each and never sends more
than a queue can hold.

Read pipeline
-------------

A ``READ`` accepted in cycle 0 and issued in cycle 1 gives its line on the
port in cycle 8. Each row names the register that holds the read during that
cycle.

=====  ================  =====================================================
cycle  place             register
=====  ================  =====================================================
1      south end         port head register, where dispatch picks one read per
                         bank
2      spine             request station (south station in the south end for
                         pairs 1 and 2, mid station in channel 2 for pairs 3
                         and 4)
3      bank, spine edge  partition input register, with SRAM address and
                         enable sampled at the end of the cycle
4      bank              SRAM output
5      bank, corridor    read data register
6      bank, spine edge  partition output register
7      spine             return station (near station in channel 1 for pairs
                         1 and 2, mid station in channel 2 for pairs 3 and
                         4), sorted into four per-port lanes. The return
                         merge in channel 1 ORs the two stations' lanes after
                         their registers.
8      south end         port output register, after the OR with the
                         control unit's ``ALLOC`` and ``LAUNCH`` answers
=====  ================  =====================================================

Banks 0 and 1 form pair 1, nearest the ports, banks 2 and 3 pair 2, banks 4
and 5 pair 3 and banks 6 and 7 pair 4. Channel 1 lies between pairs 1 and
2, channel 2 between pairs 2 and 3 and channel 3 between pairs 3 and 4.
Even banks are the east partition of their pair, odd banks the west one. Pair
1 is placed R0 (east) and MY (west). Pairs 2, 3 and 4 are flipped north-south
(MX east and R180 west), so the return lanes and events, which leave a
partition at one end of its spine edge, face channel 1 in pairs 1 and 2,
channel 2 in pair 3 and channel 3 in pair 4.

Write lanes, retire lanes and the increment lane are registered in the south
station and then in the mid station, so they reach pairs 1 and 2 in cycle 3
and pairs 3 and 4 in cycle 4. Every partition output passes one station
register on its way to the south end, so pulses from every pair reach the top
logic with the same delay.

A read waits in its port head register when its bank takes another port's
read, when its own port still has a write in flight to that bank, or in the
cycle that the bank keeps free for writes. Every cycle it waits adds one to
its latency, and the requests behind it in the port wait with it.

Write path and slot arbiter
---------------------------

A ``WRITE`` issues once its port's write credit for the bank has room (four
writes in flight per port and bank). It travels on its port's write lane
through the south station, and the mid station for pairs 3 and 4, to the
partition input register, and enters its port's queue in the bank at the end
of that cycle. The credit stays taken until the bank's ``write_done`` pulse
comes back through the return station.

A bank writes only in a cycle in which no read addresses its SRAMs. The slot
arbiter picks which port's write goes next. The reserved port advances by one
on every SRAM cycle that is free of reads, so each port owns one free cycle in
four whatever the read pattern, and a reserved cycle that its port cannot use
goes to the next waiting port in round-robin order. A second arbiter of the
same kind, advancing every cycle, picks the retire that is applied. Both
arbiters reserve port 0 while the partition is in reset. A bank
applies at most one increment and one retire in a cycle. When both name the
same slot in one cycle the increment is applied first.

Bandwidth partitioning by reserved slots follows "Predictable SMT bandwidth
partitioning", section 4.3.2. The next waiting port is the first waiting port
after the reserved one in port order, so no second pointer is kept. With port
2 reserved and ports 0 and 3 waiting, for example, port 3 is picked.

In every free cycle the arbiter moves one queue head into the write register,
and the write register writes its line in the next free cycle. Since the
register is refilled in the same cycle that it writes, one write lands per
free cycle once the pipeline is full. The reserved slot decides which write
is loaded, and that write lands in the next free cycle. ``write_done`` is high
in the cycle after the SRAM write.

A bank that is saturated by reads would never see a free cycle, so dispatch
makes them. While any port has a write in flight to bank ``b``, dispatch
keeps cycle ``b mod 4`` of a four-cycle phase free of reads to ``b``. The
credit counters go up at issue, so this also covers writes still on the
spine. The free cycles are staggered by bank, so in any cycle at most two
banks (``b`` and ``b+4``) are closed to reads. Under full read load a bank
thus gets at least one free cycle in four, and each port with writes waiting
lands at least one of them every 16 cycles.

A read waits while its own port has a write in flight to the same bank,
which gives the read-after-write order within a port that the interface
specification requires. Writes of one port to one bank leave its queue in
order, so a later write of the same line stays. Writes of different ports
are ordered by the slot arbiter only.

A ``RETIRE`` takes the same lane with ``retire`` set and the record number in
the line field, and enters its port's two-entry retire queue. The retire
arbiter steps every cycle and does not wait for free SRAM cycles, so retires
are not slowed by reads. ``retire_credit`` returns the queue entry.

Fence and reference counts
--------------------------

Pending writes and the launch snapshot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fence counts, for every port and bank, the writes issued and not yet
done. A count goes up on ``ctl_write_valid`` and down on ``write_done``. When
a ``LAUNCH`` is committed, three cycles after it was seen on ``ctl_req``, the
fence copies its port's eight counts into the launch queue entry as the
writes that the launch must wait for.

By then the port may have issued two more writes, which do not belong to the
launch. We subtract the port's writes seen in the two cycles before the
commit, and the ``write_done`` pulse of the commit cycle itself, which the
count has not yet taken. A done pulse seen before the commit always belongs
to an earlier write, because a write is done no sooner than five cycles
after it appears on ``ctl_write_valid``. Each port's writes to one bank are
done in order, so the entry's counts then fall by one on each later
``write_done`` of its port and bank, and reach zero when the last earlier
write has landed.

Launch queue and increment lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has a launch queue of two entries. An entry holds the record, the
grant fields (base line and size), the child count and eight
remaining-write counters. Only the head of a queue is served. Once all its
counters are zero the head is ready, and in each cycle one ready head is
picked in round-robin order over the ports.

* With a child count above zero, the increment (record and count) is
  registered onto the increment lane, and the head waits for the bank's
  ``inc_done`` with the record's slot.
* With a child count of zero, the fence raises ``zero_done_valid`` for the
  record, which sets its done bit, and pops the head. Such a launch never
  reaches a bank, so a bank never owes two done events in one cycle.

The increment passes the south station (and the mid station for pairs 3 and
4) to the bank, which applies it two cycles after its input register and
reports ``inc_done`` in the next cycle. ``inc_done`` reaches the fence five
cycles after the increment left the control unit for pairs 1 and 2, and six
for pairs 3 and 4.

A head whose increment has been applied moves its descriptor into the
descriptor queue (four entries) and is popped. An age matrix over the four
heads keeps the order in which their ``inc_done`` arrived, with the lower
port first when two arrive in one cycle, and the oldest head goes first.
Descriptors therefore leave in the order in which their increments were
applied, which for one port is its launch order. When the descriptor queue
is full, heads wait, and ``LAUNCH``\ es are answered ``RETRY`` once their
port's queue is full. The front end can stall the descriptors for any time
without holding a port.

The counts in the bank
~~~~~~~~~~~~~~~~~~~~~~

A slot's launched flag is set by an increment and cleared when a retire
brings the count to zero, so it equals "count is not zero". A retire of a
slot whose flag is clear is dropped with ``retire_error``. This covers a
record that was never launched, was launched with no children, has fully
retired or has been released. A retire of slot ``RECORDS_PER_BANK`` or above
is also dropped with ``retire_error``, and an increment of such a slot is
ignored and gives no ``inc_done``. The port front already drops retires of
records ``R`` or above, so with the same ``RECORDS_PER_BANK`` at both levels
no such slot reaches a bank.

When an increment and a retire meet on one slot in one cycle, the count
becomes ``count + inc - 1`` and is tested for zero, which is the increment
applied first. A well-behaved cluster cannot make them meet, because its
children exist only after the descriptor.

Why the order holds
~~~~~~~~~~~~~~~~~~~

No decrement can overtake its increment. A child exists only after its
descriptor has left, the descriptor leaves only after the bank's
``inc_done``, and the bank sends ``inc_done`` in the cycle after the count
was written. Any retire that a child sends therefore reaches the bank after
the count holds the increment. In the example above, the increment is
applied at the end of cycle 23 and the earliest possible retire, from a
child that sees the descriptor in cycle 28, reaches the bank in cycle 32.

No child can read before its payload lands. The launch waits until every
write that its port issued before the ``LAUNCH`` has its ``write_done``, and
a bank sends ``write_done`` in the cycle after the SRAM has taken the line.
The increment and the descriptor come after that, and a child's read comes
after the descriptor. Note that writes from other ports are not fenced. The
interface specification leaves their order with reads free.

In-order release
----------------

Release (``trm_release``) walks the records in allocation order with a
candidate pointer that carries a phase bit like the record pointers. It
reads the candidate's launched-and-done bit in two registered steps (bits
4 to 0 within every group of 32, then bits 9 to 5), so a bit set at the end
of one cycle is seen two cycles later. The candidate issues a table read
when it is launched and done, when no release issued in the previous cycle,
when the allocator does not claim the table in this cycle, and when the
candidate is not the head record. The candidate pointer then moves on.

=====  =======================================================================
cycle  release
=====  =======================================================================
t-1    candidate's bit sampled within its group
t      group selected, table read issued, candidate moves to the next record
t+1    record-table SRAM read
t+2    SRAM output, registered at the end of the cycle
t+3    ``release_valid`` with the record's size. At the end of the cycle the
       tail moves by the size and by one record, the free-line count grows by
       the size, the record count falls by one, and the record's launched and
       done bits are cleared.
=====  =======================================================================

A done record waits for every older one, and at most one record is released
every two cycles. A record number is not handed out again before
``release_valid``, because the record count falls only then, so its flags
are clear by the time it is granted again.

Allocator
---------

The allocator (``trm_allocator``) takes at most one ``ALLOC`` every two
cycles, round robin over the ports. Its grant, free-space check and wrap form
a two-cycle loop.

=====  =======================================================================
cycle  allocator
=====  =======================================================================
c      take. One eligible ``ALLOC`` on ``ctl_req`` is picked, unless a take
       of the previous cycle keeps the allocator busy.
c+1    checks. Size, ``ALLOC_ENABLE``, whether a reservation is held and whose
       it is, free lines against the size (alone and beside the reservation),
       and one or two free record numbers against the record limit. A
       ``CANCEL`` of this request seen now is noted.
c+2    decision. On a grant, the table write of the record is issued. At the
       end of the cycle the head line and head record move, and the free-line
       count, record count and reservation are updated.
c+3    result register with port, status and grant word
=====  =======================================================================

The next take can happen in cycle c+2 and reads the state in cycle c+3,
just after the update, so no grant ever uses stale space. Releases are
folded into the same update of the free-line and record counts. They only
add space, so a check made in cycle c+1 stays valid in c+2. The record
number wraps from ``R-1`` to 0 and toggles the record phase, while the
14-bit head line wraps by itself at 8,192 lines and toggles its phase bit.

The decision follows the order given in the interface specification: size
error, allocation disabled, the holder's own retry, another request beside a
held reservation, and a request without a reservation. A refused request
without a reservation takes one, for its port, tag and size. The holder's
own refused retry updates the reservation's size, and its grant ends the
reservation.

A busy cycle alone would let one port lock another out. If port 1's
``ALLOC``\ s issue in every even cycle and port 0's repeats always issue in
an odd one, every take falls on port 1 and port 0 always finds the allocator
busy. So an ``ALLOC`` that issues and is not taken marks its port as
waiting, and the port keeps the 6-bit tag of that marking ``ALLOC`` and a
4-bit pass count. Every take of another ``ALLOC`` while the port waits adds
a pass, the port's own other tags included, up to 15. A waiting port whose
marking ``ALLOC`` issues with four passes or more goes ahead of the other
ports, which ends most waits early. A port with 15 passes holds. The wait
ends only when the marking ``ALLOC`` is taken or cancelled, because a wait
that any take of the port ended let a port's other tags starve one of its
``ALLOC``\ s for ever.

A hold must not idle the allocator while the holding ``ALLOC`` is away, or
a cluster that repeats late costs every port its rate. The port fronts
therefore show the allocator the ``ALLOC`` at their head, which issues in
the next cycle (``ctl_next_alloc``, ``ctl_next_tag``). When a holding port's
marking ``ALLOC`` comes next, the allocator takes nothing in this cycle, so
that the next one is free, and then takes only that ``ALLOC``. When no
holding ``ALLOC`` is here or coming, the other ports are served as usual. A
hold thus costs one cycle at most per arrival, however late it comes, and
there is no time-out. Holders that meet within one cycle are served in
round-robin order from a second pointer, which moves only when a holder is
taken at such a meeting (a one-bit flag carries a meeting over to the cycle
of the take). A holder taken alone must not move it, or it could put the
same other port first at every meeting, so each other port comes first once
at most. An ``ALLOC`` that keeps being
repeated is taken at the latest at its fourth repeat after its port began
to hold. The interface, section "Allocation", states the bound.

The threshold of 15 passes keeps holds rare under load. With seven, the
testbench run ``load`` (eight ``ALLOC``\ s outstanding on every port)
counted 939 and 935 grants in 2,000 cycles, because every hold cost a cycle;
with 15 it counts 970 and 976. ``CLEAR_RESERVATION`` clears no wait,
because a front end that writes it often would otherwise wipe a waiting
port's passes between its repeats and bring the lock-out back.

A ``CANCEL`` and ``CONTROL.CLEAR_RESERVATION`` are ordered around a take by
the cycle in which they arrive. One that arrives in cycle c+1 keeps the take
from creating a reservation. One that arrives in cycle c+2 and matches the
request leaves the new reservation unheld, and a later one matches the held
reservation and ends it. A clear wins over a creation in the same cycle.

=================================  ===========  ==============================
register                           bits         reset
=================================  ===========  ==============================
head line and phase                14           0
head record and phase              11           0
tail line and phase                14           0
tail record and phase              11           0
free lines                         14           8,192
records in use                     10           0
reservation held, port, tag, size  1, 2, 6, 11  not held
round-robin pointer                2            port 0
waiting ports                      4            none
waiting tags                       4 x 6        0
pass counts                        4 x 4        0
hold pointer, meeting flag         2, 1         port 0, clear
=================================  ===========  ==============================

The record table's request register is shared by the allocator's write and
release's read. The allocator claims it in every cycle c+2, and release
issues only in the other cycles. With grants every two cycles, both get one
access every two cycles.

Configuration
-------------

The configuration unit (``trm_config``) serves the front-end link. An
accepted word is held in an input register for one cycle. A write is applied
at the end of that cycle, and a read places the register's address and value
in a four-entry reply queue. ``frontend_in_ready`` is a register. It is set
when the ports are open and the reply queue holds fewer than four entries,
counting a read in the input register and a word accepted in the same
cycle.

The output register of ``frontend_out`` loads a new word when it is empty or
its word is taken, and the word then stays stable until the front end takes
it. A reply and a descriptor that wait together take turns. A flag set by
every reply loaded and cleared by every descriptor loaded sends the
descriptor first after a reply and the reply first otherwise. The front end
can accept a read in every cycle, so with a fixed priority the reply queue
is never empty when the register loads, and descriptors would wait as long
as the reads go on.

The control registers and their fields are listed in the interface
specification. ``RECORD_LIMIT`` reads back the value written, while the
allocator uses the smaller of it and ``R``. The three error counters are
16-bit saturating counters (``trm_error_counter``). Their events are summed
and registered for one cycle before they are added, and a clear wins over an
increment in the same cycle.

==================  ==========================================================
counter             events per cycle
==================  ==========================================================
``RETIRE_ERRORS``   ``retire_error`` of eight banks, retires out of range at
                    four ports
``LAUNCH_ERRORS``   launches answered ``ERROR``, one per port
``REQUEST_ERRORS``  reserved codes at four ports, an ``ALLOC`` answered
                    ``ERROR``
==================  ==========================================================

Clocking and modes
------------------

There is one clock, ``clk``, the engine's fabric clock, and there are two
modes.

=========  ======  ===========================================================
mode       period  use
=========  ======  ===========================================================
``func``   1.0 ns  functional operation, ``scan_en`` and ``scan_mode`` low
``shift``  10 ns   scan shift
=========  ======  ===========================================================

The design has full scan. The kit has no scan flop with an asynchronous
reset, so every flop with a reset resets synchronously, and every flop
becomes a scan flop. The only non-scan logic is the reset synchronizer, two
kit flops with asynchronous set and reset that are instantiated by name. It
is bypassed in ``scan_mode``, in which the reset comes straight from
``rst_n``. ``rst_n`` must be low whenever ``scan_mode`` changes. There are 20
chains, two in each partition and four in the top, stitched after
placement.

Every register with an enable is clock-gated through a wrapper
(``trm_clock_gate``) around the kit's integrated clock-gating cell.
``scan_en`` drives its test enable, so every flop shifts. The reset is part
of every enable, so that a gated register still sees the synchronous reset.

The timing constraints use 30 ps of setup and 8 ps of hold uncertainty, and
400 ps of input and output delay on the cluster ports and 500 ps on the more
distant front-end link. Setup is checked at SS (0.63 V, 100 C) and hold at SS
and FF, with 5% OCV. The partition ports get one set of budgets that holds in
all eight placements.

Protocol models
---------------

The record protocol was checked in two Murphi models before the RTL of the
fence, reference counts and release was written. The document "Record
protocol models" gives their sizes, what they leave out and the
counterexamples of their broken copies. Neither model found a fault in the
protocol as specified here. They show three things the design relies on.
A launch's snapshot must count a ``write_done`` that arrives in the same
cycle as the launch, or the fence waits for ever. A zero-child record must
pass the write fence before it is marked done, or a late write lands in a
released record. The descriptor must wait for ``inc_done``, because the
margin that otherwise keeps a child's retire behind its increment rests on
the increment lane never stalling. The models also show the limit of the
retire check: an extra ``RETIRE`` still queued when its record number is
launched again takes a live child's count, which the interface
specification lists as a cluster error.

Reset
-----

``rst_n`` asserts asynchronously and is released through the synchronizer.
Two plain flops retime its output into the top's ``rst``, so both edges of
``rst`` come on a clock edge and every register of a response sees the reset
in the same cycle. The request stations pass ``rst`` on as ``rst_south`` and
``rst_mid``, one register each, and every partition registers its own reset
again. The reset tree then counts the cycles until the farthest partition has
left reset and its pipelines are empty, and opens the ports.

Reset clears the ring (head and tail at line 0 and record 0, both phases 0),
the reservation, every reference count and flag, every queue, credit and
counter, the valid bit of every pipeline stage, and the registers to their
reset values. It does not clear the SRAMs, neither the ring's lines nor the
record table, nor the data fields of gated registers, which are used only
under a valid bit.

Release timeline
~~~~~~~~~~~~~~~~

Rising edges are counted from the release of ``rst_n``. A signal listed at
edge ``n`` takes its new value at that edge.

====  ========================================================================
edge  event
====  ========================================================================
1     synchronizer's first flop takes the release
2     synchronizer output falls
3     first retiming flop falls
4     top's ``rst`` falls
5     ``rst_south`` falls
6     ``rst_mid`` falls, banks 0 to 3 leave reset
7     banks 4 to 7 leave reset
11    ``ports_open`` rises
12    every ``req_ready`` and ``frontend_in_ready`` is high
====  ========================================================================

The ports open 12 cycles after the release, or 13 when ``rst_n`` rises within
the synchronizer's setup window. The reset tree raises ``ports_open`` 7 cycles
after ``rst`` falls. That is 4 cycles after banks 4 to 7 leave reset, which
covers any reset stage inside a partition, and the ready registers add one
more edge.

On assertion the ports close one edge ahead of ``rst``. ``ports_open`` is the
opening register masked by the first retiming flop, so every ``req_ready``
and ``frontend_in_ready`` register loads low at the second rising edge after
``rst_n`` falls, the edge at which ``rst`` rises, and no port accepts a
transfer in a cycle in which ``rst`` is high. ``rsp_valid`` and
``frontend_out_valid`` are low from the third edge, which ``rst`` clears.
Each edge is one later if ``rst_n`` falls within a setup time of an edge. A
transfer accepted at the first or second edge is cleared with the queue or
pipeline stage that holds it.

Minimum length
~~~~~~~~~~~~~~

``rst_n`` must be low for at least 4 cycles. The synchronizer asserts on any
low pulse and releases on the second edge after ``rst_n`` rises, and the
retiming flops delay both edges alike. A reset of ``N`` cycles on ``rst_n``
thus keeps ``rst`` high for ``N+1`` or ``N+2`` cycles, so 4 cycles give 5 to 6.

Every register of the top is cleared by one edge with ``rst`` high, and
every handshake with it. A port's queue is emptied, a word offered on
``frontend_out`` and not taken is dropped, and requests in flight get no
response. The length is set by the pipelined tree. Banks 0 to 3 enter reset
two cycles after the top and banks 4 to 7 three cycles after it, and until
then they may still send ``write_done``, ``retire_credit``, count events and
lines. A return station passes them on only before its own reset arrives or
after the partitions behind it have been cleared, so whatever pairs 3 and 4
send before their reset reaches the credits, the fence and the record flags
while ``rst`` still clears them. This holds when ``rst`` lasts at least 3
cycles. A line returning at the moment of reset is loaded into a return station's lane registers with its valid bit
cleared, and must be flushed while the station is still in reset. This needs
4 cycles. The 5 to 6 cycles that 4 cycles of ``rst_n`` give cover both with
margin, so nothing in flight from pairs 3 and 4, which reset later, reaches
the credits afterwards.

The port output registers clear their fields while ``rst`` is high and
load only in the cycle of a response and the cycle after it, when they take
zeros, so a line that the mid return station
flushes a cycle after the near one never shows on a port, and response
fields stay zero while ``rsp_valid`` is low.

Partitions and floorplan
------------------------

The block is a strip between the engine's two cluster columns, about four
times as long as it is wide. The south end holds the port fronts, dispatch,
credits, the control unit, the three record-table SRAMs, the south request
station and the port output registers, and every port of the top enters on
the south edge. The long edges carry no signal pins. The spine runs north
from the south end between the two partitions of every pair, and it is at
most 10 um wide, like the channels between pairs. The near return station
and the return merge stand in channel 1 and the spine beside it, and the mid
stations in channel 2 and the spine beside it.

The four pairs sit along the spine, pair 1 nearest the south end. The east
partition of pair 1 is placed R0 and the west one mirrored (MY), so both face
the spine with their pins, which lie on one edge only, in the same order.
Pairs 2, 3 and 4 are flipped north-south as well (MX and R180), which keeps
the pins facing the spine and brings each partition's outputs next to the
channel of its return station, as the read pipeline section describes.
Partitions route M1 to M5 and leave M6 and M7 above them to the spine, the
top routes to M7, and M8 and M9 carry power.

A partition starts at 52% utilization. This is the area of every placed
cell, tap and SRAM over the partition's core, which is its whole outline,
measured on the placed partition, so the scan flops, the scan enable tree and
the buffers that placement adds all count. The floorplan check in CI holds it
within 3 points of 52%. Run ``bank-route-7`` measures 53.3% when placed.

The document "Bank partition floorplan" derives the partition's outline from
the first synthesis and the utilization target, and places the spine-side logic
(intake, arbiters, reference counts and output registers) next to the pins,
with the two SRAM columns and the corridor between them beyond it. The
corridor holds the write register and the read data register, so only the
selected write, the read address and the read data cross the gaps beside the
inner column. The same document gives the spine pin order and the partition
port budgets, which hold in all eight placements.

Size
----

The first synthesis of each level ran at the slow corner with the RVT
libraries and a 1.0 GHz clock. Its figures are taken before scan insertion,
clock tree and repair.

============================================  ======  ==========================
design                                        cells   registers
============================================  ======  ==========================
``trm_bank``, ``RECORDS_PER_BANK`` = 80       14,845  5,026
``trm_bank``, ``RECORDS_PER_BANK`` = 64       13,239  not recorded
``trm_bank``, ``RECORDS_PER_BANK`` = 48       11,639  not recorded
``rhodonite_trm``, partitions as black boxes  32,624  9,770
datapath of the top alone                     16,709  not recorded
============================================  ======  ==========================

``RECORDS_PER_BANK`` is 80, the allowed value nearest the planned 19,000
cells per partition. The top's own logic is about twice the planned 15,000
cells, and the datapath alone has 16,709 of them. The register stages that
the pipeline needs take about 6,000 flops there, and because the kit's scan
flops have only an inverted output, synthesis adds about 4,300 inverters.
Eight partitions and the top come to 151,384 cells before scan, clock tree
and repair.

RTL freeze
----------

The RTL of both levels was frozen for release 1.0 at commit ``778e15b``.
The runs of the routed top (``trm-route-4`` and later) and of the signed-off
partition (``bank-route-7``) were built from it. From there on an RTL change
needs a reason from a report, a review finding or a failing test, written in
its commit.

The top's RTL was changed after that freeze for release 1.1. The sign-off of
run ``release-1.0`` (record ``runs/release_1_0.rst``) left 3,635 pins over the
slew limit at SS, every one on a spine bus. The cause was the number of buses
over pair 1, where the return lanes of pairs 1 and 2 and the mid station's
four port lanes all ran to the south end. The near return station moved from
the south end into channel 1 and the return merge was added there, as the
spine stations section describes. The pipeline, the eight-cycle latency of
every bank, the top's ports and the partition's RTL did not change.

The RTL of both levels was frozen again for release 1.1 at commit
``486039f``. The partition of ``bank-route-8`` and the tops of
``trm-route-15`` to ``trm-route-21`` were built from it.

The top's RTL was changed after that freeze for three faults, each shown by
a testbench run that fails on ``486039f``:

* ``fairness``: a port whose ``ALLOC`` always issued in the cycle after
  another port's take was refused for ever. The allocator now marks refused
  ports as waiting and serves them in round-robin order (see "Allocator").
* ``turns``: a front end that read a register in every cycle held every
  launch descriptor back. A reply and a descriptor now take turns (see
  "Configuration").
* ``reset_edge``: the ready registers fell one edge after ``rst`` rose, so
  transfers were accepted in the first cycle of reset and lost. The ports now
  close with the first retiming flop (see "Reset").

The partition's RTL did not change. The RTL of both levels was frozen
again at commit ``724328c``, the commit of these three changes. The partition
of ``bank-route-9`` and the tops of ``trm-route-22`` to ``trm-route-31`` were
built from it.

The top's allocator was changed after that freeze, for faults shown by
testbench runs that fail on ``724328c``:

* ``load``: with eight ``ALLOC``\ s outstanding on every port, 750 grants
  came in 2,000 cycles, because every refused port held the allocator. A
  port then held it only after seven passes (see "Allocator").
* ``clear_lockout``: a front end that wrote ``CLEAR_RESERVATION`` in every
  third cycle ended port 0's wait between its repeats, and port 0 was never
  granted. ``CLEAR_RESERVATION`` now ends no wait.
* ``cancel_lockout``: a port that sent a ``CANCEL`` of another tag between
  its repeats was never taken, because every ``CANCEL`` ended its wait.
  Only a ``CANCEL`` of the tag that marked the port ends it now. This change
  came in a second commit, ``24e096d``, after ``4d5d94d``.

The partition's RTL did not change. The RTL of both levels was frozen
again at commit ``24e096d``, the commit of the second allocator change. The
top of ``closure-5`` holds the allocator of ``4d5d94d``.

The allocator was changed after that freeze, for faults shown by testbench
runs that fail on ``24e096d``:

* ``tag_lockout``: a port's ``ALLOC`` that always issued in a busy cycle was
  refused for ever while the port's other tags were taken, because any take
  of the port ended its wait. Only the take or ``CANCEL`` of the marking
  ``ALLOC`` ends it now.
* ``late_repeat``: a port that repeated 81 cycles after each ``RETRY`` lost
  its hold to the 64-cycle silence count at every repeat and was never
  taken. There is no silence count now.
* ``slow_port``: a port that repeated 16 to 56 cycles after each answer cut
  the others' grants to 693 and 566 in 2,000 cycles, because a hold idled
  the allocator until the holder's repeat. A hold now keeps only the cycle
  before the holding ``ALLOC`` free, which the allocator sees one cycle
  ahead in the port's head.
* ``hold_order``, written for the new hold, checks the order of holders
  that meet.

The partition's RTL did not change. The RTL of both levels is frozen at
commit ``e4bcf2f``, the commit of this change. An RTL change from here on
again needs a reason from a report, a review finding or a failing test,
written in its commit.
