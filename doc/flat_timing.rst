Flat timing
===========

Each level of Rhodonite-TRM is signed off on its own. The top sees the
partitions through their timing views, and every partition is timed against
port budgets that stand in for the top. Neither run times a path whole when
it crosses a partition pin, and neither sees the clock arriving at the
registers of both levels at once. Flat timing closes that gap. It reads the
top and the eight partitions as one netlist, with the extracted wires of both
levels, and times the modes and corners of the sign-off.

What is read
------------

One session runs for each mode and corner, in OpenSTA
(``scripts/flat_timing.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - input
     - source
   * - kit cells
     - the kit's NLDM Liberty of the corner (SS or FF), RVT, LVT and SLVT
   * - SRAMs
     - the kit's only view of ``fakeram_256x128`` and ``fakeram7_256x32``,
       which is typical. Both SRAMs' delays and setup and hold checks are
       derated by 10%, as at sign-off: the mode's SDC derates
       ``fakeram7_256x32``, and the session runs the four
       ``fakeram_256x128`` derate lines of the partition constraints.
   * - partition
     - the netlist and SPEF that the partition's sign-off wrote from its final
       layout (``build/signoff/bank/layout/final.v`` and
       ``parasitics/SS.spef`` or ``FF.spef``). ``trm_bank`` is linked as a
       module, so all eight copies are timed cell by cell.
   * - top
     - a netlist and SPEF written from the top's final DEF by OpenROAD
       (``scripts/flat_top_parasitics.tcl``) with the kit's extraction rules,
       because the top's flow writes no SPEF. Physical cells (fill, taps) are
       left out of the netlist.
   * - constraints
     - ``constraints/trm_func.sdc`` or ``constraints/trm_shift.sdc``, read
       after the parasitics with the clock propagated

The kit has one set of extraction rules, so the SS and FF SPEF files are the
same wires.

Nets across a partition pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer keeps one parasitic network for a net that runs from the top into a
partition. Read as they are, the partition's SPEF (with ``-path u_bankN``)
and the top's SPEF each annotate one side of such a net, and whichever is read
last replaces the other. Run that way on the placed top, 4,179 drivers came
out partially annotated. ``scripts/flat_spef.py`` therefore writes a copy of
the top's SPEF in which every net that reaches a partition pin also holds the
partition's wiring behind that pin, renamed into the instance. A net that feeds the same
pin of two partitions gets both. The partition's SPEF is still read once for
each instance for its inner nets, and the joined SPEF is read after it. With
it, no driver was left unannotated.

What is checked
---------------

``make flat-timing`` runs the four sessions and fails unless every one
passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - passes when
   * - annotation
     - no driver with a load is unannotated or partially annotated. Unused
       input bits and unused adder outputs drive nothing and are not counted.
   * - setup
     - worst slack at SS is zero or more, in func and shift
   * - hold
     - worst slack at SS and at FF is zero or more, in func and shift
   * - wires
     - the top's SPEF is extracted from a routed DEF. A run on placement
       estimates is reported and never passes.

Each session also writes the worst setup and hold path into and out of each
of ``u_bank0`` to ``u_bank7`` (``boundary.txt``), the ten worst paths of each
check, and the unannotated drivers. A missing file, a link that leaves a black
box, or an annotation report that cannot be read ends the session at once,
and the check fails.

Note that the SDC places its port delays at the mean clock arrival of all
registers it finds. In the flat netlist these include the partitions'
registers, so the reference register is a partition register, about 30 ps
ahead of the top's own mean in the runs below, and not the one of the top's
own sign-off. Only the top's port paths move with it. Input hold and output
setup are more pessimistic here, input setup and output hold less.

Clock arrival
-------------

``make clock-check`` reads the functional sessions at SS and FF
(``scripts/clock_tree_check.py``). A register's arrival is taken midway
between its early and late arrival of the rising edge, as the port budgets
take it. Clock gates and SRAMs are left out, since they are not sinks of the
tree. For the top and each partition the check gives the smallest, largest
and mean arrival and their spread.

For every partition it then finds the top's registers that launch into a pin
of the partition or capture from one (the fan-in and fan-out of its pins) and
compares their arrival with the partition's mean. It also gives the skew,
capture less launch, of the worst path to every endpoint across a partition
pin, with the least and the most.

The bound
~~~~~~~~~

The port budget of the partition (section "Port budgets" of the bank
partition floorplan) counts 50 ps of clock skew between a station register
and the partition's mean arrival in its 325 ps estimate of the top's part of
a spine path. The partition's own sign-off times its side of these paths against that
mean, with the real arrival of every register inside, so the spread inside a
partition is already paid for. What the flat check has to hold is the top's
end. Every top register at a partition pin must arrive within 50 ps of that
partition's mean, at SS and at FF. The register-to-register skew of a
crossing path is that offset plus the partition register's own offset from
its mean, and is reported without a bound of its own.

The top floorplan asks the same of the tree in another form. The tree must
reach each partition's clock pin about 250 ps (the mean of its shortest and
longest internal clock path) ahead of the top's own registers.

Like the timing check, the clock check fails on an unannotated driver, a
register without an arrival, a partition without boundary registers, or top
wires that are not extracted.

Results
-------

The figures below come from the partition of run ``bank-route-7`` and the
top of run ``trm-route-7``, after its timing ECO and last-violation stage.
``runs/flat_timing_trm_route_7.txt`` holds the excerpt. Paths through the
SRAMs rest on their typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - session
     - worst setup (ps)
     - worst hold (ps)
     - unannotated drivers
     - verdict
   * - func, SS
     - 22.3
     - 11.7
     - 0
     - PASS
   * - func, FF
     - 234.7
     - 2.0
     - 0
     - PASS
   * - shift, SS
     - 6440.9
     - 30.0
     - 0
     - PASS
   * - shift, FF
     - 6550.6
     - 4.5
     - 0
     - PASS

All four sessions pass. The first routed top, ``trm-route-3`` (no ECO),
missed setup by 61.4 ps at SS and hold by 12.9 ps at FF
(``runs/flat_timing_trm_route_3.txt``), and ``trm-route-5``, one stage before
``trm-route-7``, missed hold at FF by 2.9 ps on the path that the last stage
mends.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - SS min / max / mean (ps)
     - FF min / max / mean (ps)
   * - top
     - 10,039
     - 738.5 / 787.0 / 758.2
     - 459.0 / 493.6 / 471.4
   * - ``u_bank0``
     - 5,033
     - 704.8 / 768.7 / 719.1
     - 438.1 / 473.0 / 445.7
   * - ``u_bank7``
     - 5,033
     - 720.2 / 784.1 / 734.5
     - 470.6 / 505.5 / 478.2

The clock check still fails at SS, narrowly. Every top register at a
partition pin arrives after that partition's mean, by 11 to 54 ps at SS and
0 to 37 ps at FF. The check prints the worst register of each partition:
``gen_lane[0].data_q[119]`` of the south return station stands 53.8 ps
after the mean of ``u_bank0`` and ``u_bank1``, against the bound of 50 ps.
Counted from the same arrival files, 27 registers of the south return
station stand 50.0 to 53.8 ps after that mean. In ``trm-route-3`` the worst was
87.1 ps. The skew of the crossing paths runs from -52.8 to +49.9 ps at SS.

Two runs on estimates came before. The placed top, read with its SPEF not
joined, left 4,179 drivers partially annotated, every one of them a net across
a partition pin. The top's global route ahead of ``trm-route-3``, with
placement estimates and the joined SPEF, left none.

Running it
----------

The partition must have been signed off (``make bank-signoff``), which
leaves its netlist and SPEF under ``build/signoff/bank``. Then:

.. code-block:: sh

   make flat-timing clock-check

``make signoff`` runs both after the levels' own sign-off. The top's DEF is
``build/top/final/rhodonite_trm.def`` by default
(``FLAT_TOP_DEF``). To look at a top that is not routed yet, give its DEF
with ``FLAT_TOP_WIRES=estimated`` and a run name of its own, for example
``FLAT_NAME=placed``. Its wires then come from placement estimates, and both
checks report figures but fail. A session takes four to nine minutes and
about 6 GB with four threads.
