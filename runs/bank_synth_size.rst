Bank synthesis size
===================

Run ``bank-synth-1`` synthesized the bank partition at the slow corner with
scan-free flops, clock gates kept as instantiated, and registers kept under
their RTL names, for three values of ``RECORDS_PER_BANK``.

.. list-table::
   :header-rows: 1

   * - RECORDS_PER_BANK
     - cells
     - registers
     - area with SRAMs (um2)
     - estimated worst slack (ps)
   * - 48
     - 11,638
     - 4,421
     - 7,510.9
     - -11.7
   * - 64
     - 12,884
     - 4,725
     - 7,718.9
     - -27.8
   * - 80
     - 14,815
     - 5,029
     - 7,948.2
     - -13.1

The partition stays below the planned 19,000 cells even at 80, the largest
accepted value, so 80 is the value nearest the plan. Placement adds the
scan enable tree and repair buffers, and ``bank-place-3`` has 16,211 cells
besides 2,990 taps. The worst estimated paths at 80 run through the
reference counts (``u_ref_counts.inc_select`` to ``slot_count``). The
outline in the bank partition floorplan was derived from the 80 build.
