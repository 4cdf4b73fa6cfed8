Runs trm-fix-2 to -7, trm-route-20 and -21: the last slew pins, judged on OpenRCX's parasitics
==============================================================================================

``trm-route-19`` (the timing ECO of ``f477ed7`` on ``trm-route-17``'s
detailed route) left 23 pins over the slew limit at SS in sign-off's
``--only slack,electrical`` run, where the flow's own report showed none.
These runs find why and change only the last-violation stage
(``flow/top/fix.tcl``, with ``flow/top/rcx.tcl``). ``trm-fix-2`` to ``-7``
ran that stage, the final stage and the GDS on ``trm-route-19``'s ECO
database, outside make with make's commands on 8 threads (files in
``/var/cache/rhodonite/exp20``); ``trm-fix-4`` to ``-7`` were judged by
``signoff run signoff/trm.toml --only slack,electrical``, and ``trm-fix-2``
and ``-3`` were dropped on the flow's own setup figure. ``trm-route-20`` is
the stage as committed, run by make in the clean build ``release-1.1b``. The ECO database of the clean
build ``release-1.1b`` hashes the same as ``trm-route-19``'s (DEF
``64b7b05d13e89c30``), so these runs start where that build's
last-violation stage starts.

Where the 23 pins come from
---------------------------

Probes on ``trm-route-19``'s final database, in the layout tool, compared
its own extraction with sign-off's SPEF (``parasitics/SS.spef`` of the
sign-off run), read into the same timer:

.. list-table::
   :header-rows: 1

   * - pin
     - flow's extraction (ps)
     - sign-off's SPEF in the flow's timer (ps)
     - sign-off (ps)
   * - ``spine_repeater9786/A``
     - 279.8
     - 372.5
     - 372.5
   * - ``spine_repeater9772/A``
     - 261.2
     - 345.7
     - 345.7
   * - ``load_slew16352/A``
     - 226.3
     - 226.1
     - 401.3
   * - ``u_bank3/bank_id[1]``
     - 183.9
     - 183.1
     - 372.1

Three causes follow.

- **Long straight runs.** On ``spine_bus9788`` (``spine_launch9787``, a
  BUFx12f, to ``spine_repeater9786``, 264 um) both extractions give about
  the same totals, 56.1 fF and 3,821 ohm against 58.0 fF and 3,851 ohm,
  but the flow's splits the net into 86 pieces, and OpenRCX, which sign-off
  runs, into 42, with the M7 run down the spine as one 2,144 ohm piece
  whose capacitance sits at its end. That reads up to 1.33 times slower on
  the 14 spine nets of the list. On the table's other pins the two
  extractions agree within 1 ps; they were not compared net by net over
  the whole top.
- **Tied partition pins.** Each partition's ``bank_id`` comes from one
  ``TIEHIx1`` or ``TIELOx1`` for the whole top, at the south edge, through
  a tree of 13 buffers that repair put in up to the partitions at 262 um.
  The flow's timer gives a constant net no slew (0 at the tree's
  drivers), so no repair saw it; sign-off times it (9 of the 23 pins:
  the ``bank_id`` pins and the tree's buffers).
- **scan_en's tree.** ``load_slew10347`` (BUFx3) drives three buffers at
  329.9 ps; both modes set ``scan_en`` by case analysis, so the flow's
  timer gives that tree no slew either.

Tries
-----

.. list-table::
   :header-rows: 1

   * - run
     - change in the last-violation stage
     - flow after routing (setup)
     - sign-off, ``--only slack,electrical``
   * - ``trm-fix-2``
     - OpenRCX's SPEF read; held nets with a load at 290 ps or more freed;
       ``repair_design -slew_margin 5`` with the scan ports' case analysis
       lifted
     - -81.9 ps: repair made ``spine_launch9185`` a BUFx2 and added a BUFx2
     - not run
   * - ``trm-fix-3``
     - two-pin nets with a load at 290 ps or more get a repeater of the
       driver's size halfway; ``repair_design`` on the rest
     - -38.8 ps: ``repair_design`` made ``spine_pin_repeater3080`` a BUFx2
       (from BUFx6f)
     - not run
   * - ``trm-fix-4``
     - every load at 300 ps or more gets a repeater halfway (one per net,
       to the loads' centre); no ``repair_design``; the tie tree's buffers
       removed and each partition pin tied on its own
     - -16.4 ps
     - 130 pins over at SS, worst 1.893 ns at
       ``u_control.ctl_rsp_data[254]$_DFF_P_/D``: the two tie cells, their
       buffers gone, drove the other tied pins across the die; setup
       +3.9 ps
   * - ``trm-fix-5``
     - every tied pin, partition pin or cell input, gets its own tie cell
     - -19.7 ps
     - 4 pins over at SS (``load_slew18340/A`` 0.420 ns on a net the stage
       had not touched; ``spine_launch9048/Y``, a delay cell that the timing
       ECO left as a spine launch, 25.5 fF over its 23.0 fF limit); setup
       -0.4 ps
   * - ``trm-fix-6``
     - repeaters BUFx12f or the driver's size where larger; a second round
       on OpenRCX's extraction of the first round's routes
     - -4.9 ps
     - 1 pin over at SS (``slew_split19023/A``, 0.467 ns, a second-round
       repeater beside the first round's); setup +0.1 ps, hold +11.7 ps
   * - ``trm-fix-7``
     - rounds until one finds no load at 300 ps or more and setup at
       +3 ps or more on OpenRCX's parasitics, three after the first at most
       (OpenRCX: round 2 20 loads and -3.4 ps, round 3 2 and 0.0 ps, round
       4 1 and -87.9 ps, with ``slew_split19025/A`` at 577.1 ps)
     - -4.9 ps
     - 1 pin over at SS: ``slew_split19026/A``, 0.568 ns, on
       ``spine_bus9880``, which each round had split again; its driver's
       side, held to M6 and M7 as the spine's nets are, found no room in the
       spine at 190 to 250 um and was routed as 5.77 kohm and 75 fF between
       pins 40 um apart. Setup +13.3 ps, hold +11.7 ps
   * - ``trm-route-20``
     - the nets on both sides of a new repeater drop the layer range; the
       stage of commit ``6d5aa0d``, run by make in the clean build
       ``release-1.1b`` (``runs/release_1_1b.rst``)
     - -3.3 ps, hold +12.2 ps
     - no pin over a slew, capacitance or fanout limit in any mode or
       corner; setup +15.4 ps, hold +11.7 ps (the electrical check failed
       only on the pending row, which nothing failed under any more, and
       the row was removed). The whole sign-off that followed failed the
       parasitics check: 143 of the 148 tie cells' nets had no or partial
       parasitics in OpenRCX's extraction, the route reaching the tie but
       not the load (``tie_split_100``: the tie's pin and two nodes, no
       resistor to the register's D). The router reported no marker, and
       LVS, placement, grid, routing and the other checks run by then
       passed; the run was stopped there
   * - ``trm-route-21``
     - the tie trees are kept and their buffers made BUFx16f, in place of a
       tie cell at each tied pin; the stage of commit ``377ca83`` in the
       same build
     - -6.4 ps, hold +12.2 ps
     - slack, electrical and parasitics pass: no pin over a slew,
       capacitance or fanout limit, setup +11.7 ps, hold +11.7 ps; the
       whole sign-off is ``release-1.1b``'s (``runs/release_1_1b.rst``)

In ``trm-route-20`` the first round removed the 13 buffers of the tie tree
and the two tie cells, gave 148 tied pins (24 partition pins, the rest the
data inputs of constant registers) a tie cell each, and put 104 repeaters
in. OpenRCX then read 19 loads at 300 ps or more and setup -2.3 ps (18
repeaters), 4 loads and +15.9 ps (4 repeaters), and 1 load and +16.5 ps (1
repeater), and the stage ended after its fourth round. Every round routed
clean. The stage's own timing, on the layout tool's extraction, ends at
-3.3 ps of setup; sign-off's, on OpenRCX's, at +15.4 ps.

Layouts of ``trm-route-20``: last-violation DEF ``f91471b9de40c581``, final
DEF ``430e89068ac3e0d5``, GDS ``cf6e88b13f1d3f4e``.

In ``trm-route-21`` the first round made the tie trees' 13 buffers BUFx16f
and put 104 repeaters in; OpenRCX then read 21 loads at 300 ps or more and
setup -2.4 ps (20 repeaters), 3 loads and +15.7 ps (3 repeaters), and no
load at 300 ps or more with setup +11.2 ps, where the stage stopped: 127
repeaters in all, every round routed with no router marker. The stage's own
timing, on the layout tool's extraction, ends at -6.4 ps of setup and
+12.2 ps of hold; sign-off reads +11.7 ps and +11.7 ps. Layouts:
last-violation DEF ``e46a8b204939ab74``, final DEF ``36bad099023bf7e0``,
GDS ``fe2473c66c30d18d``.

The comments of ``flow/top/fix.tcl`` at ``377ca83`` were written while
these runs went on and name them otherwise: "trm-route-20's third try" is
``trm-fix-5`` and "its sixth try" is ``trm-fix-7``; they were left so that
the release build's stage stays that commit's.

What this leaves
----------------

- The stage needs OpenROAD beside the layout tool, for OpenRCX. Its
  repeaters go in by a fixed rule (halfway, down the spine first, BUFx12f or
  larger), not by a repair that weighs timing; setup after them rests on
  the sizing pass of each round.
- Where the rounds run out (three after the first), the last round's
  repeaters are routed without another OpenRCX check, and sign-off is the
  only check of them; ``trm-route-21`` stopped a round earlier, clean.
- The flow's own timing after the stage (-6.4 ps of setup in
  ``trm-route-21``) disagrees with sign-off's (+11.7 ps), since it reads the
  layout tool's extraction; the stage's last round decides on OpenRCX's.
- The flow's earlier stages still judge slew on the layout tool's
  extraction, which reads long straight runs faster than sign-off; the
  spine's global-route and ECO stages leave those nets to this stage.
- The timer of the flow gives constant nets no slew, so the slew at tied
  pins is not measured anywhere in the flow; this stage sizes the tie trees'
  buffers by rule, and sign-off is its only check.
- Why OpenRCX left the tie cells' short nets of ``trm-route-20`` open at
  the load, where the router reported none and LVS passed, was not found.
