Runs bank-route-10 and trm-route-25 to -29: the partition's top row, and the partitions' clock against their boundary registers
===========================================================================================================================

These runs were made in the working tree on one machine at ``THREADS=8``,
with sign-off subsets on 4 cores and flat timing on 4 threads, with the
partition's sign-off subset outputs of ``bank-route-10`` as the flat
session's partition netlist and parasitics. None of them is a whole
sign-off.

Partition
---------

``bank-route-10`` is the partition's flow of ``9bb1b43``, whose floorplan
keeps the top row free between its taps. ``signoff run signoff/bank.toml
--only ir,slack,placement,routing`` passed: worst static drop 0.79% on VSS,
setup +15.9 ps at SS, hold +8.3 ps at FF. Its view session wrote a mean
register insertion of 289.41 ps at SS from the clock pin (5,033 registers,
281.20 to 321.98 ps, half gap between early and late 22.50 ps), and the
timing views and abstract came out byte for byte as before that file was
added.

Top
---

``trm-route-25`` is the top's flow of ``9bb1b43`` on ``bank-route-10``'s
views. Its sign-off subset (``--only slack,electrical,parasitics``) passed
with setup +13.1 ps at SS and hold +7.2 ps at FF, and flat timing passed
(func +4.9 ps at SS, hold +5.7 ps at FF). The clock arrival check failed:
``u_mid_return_station.gen_lane[2].data_q[88]`` saw the edge 60.5 ps after
the mean of bank 6's registers at SS (50.0 ps at banks 4 and 5), against
50 ps.

The tree's path to that register runs through eight ``BUFx4`` of padding
and the lane gate; the clock pins of pairs 3 and 4 came about 45 ps after
those of pairs 1 and 2. Read on the timing-ECO database with OpenRCX's
parasitics, the check's selection of top registers gave +16.5 to +71.2 ps
at banks 4 to 7 (flat timing: +5.5 to +60.5 ps) and -2.3 to +45.6 ps at
banks 0 to 3 (flat timing: -14.8 to +34.7 ps). The same estimate on the
final layout with flat timing's top parasitics gave the flat session's
register arrivals to 0.1 ps; the rest of the difference is 5 ps on the
top's wires between the timing ECO and the final stage, and 6 ps in the
partition's mean insertion (289.4 ps by the partition's own extraction
against about 295 ps in flat timing).

The runs below restart from ``trm-route-25``'s timing-ECO database; only the
last-violation stage and the final stage ran again.

.. list-table::
   :header-rows: 1

   * - run
     - change to the last-violation stage
     - sign-off subset, setup SS / hold FF
     - flat func, setup SS / hold FF
     - flat shift, setup SS / hold FF
     - clock arrival at SS
   * - ``trm-route-26``
     - partitions 4 and 5 behind a ``BUFx12f``, 6 and 7 behind a ``BUFx4``
     - +12.6 / +6.5 ps
     - **-4.1** / +5.8 ps
     - +6.32 ns / +13.2 ps
     - -14.8 to +36.1 ps
   * - ``trm-route-27``
     - as 26, and the input-port leaves judged on the reference of flat timing (8 leaves)
     - +12.7 / +6.4 ps
     - +1.1 / +5.8 ps
     - +6.34 ns / +13.2 ps
     - -14.6 to +36.2 ps
   * - ``trm-route-28``
     - as 27, with a weaker buffer where the input paths stayed short
     - +12.2 / +6.4 ps
     - +1.3 ps at SS; not run further
     - not run
     - not run
   * - ``trm-route-29``
     - as 27, and hold delay cells on input-port paths judged on the reference of flat timing
     - +12.7 / +6.4 ps
     - +1.1 / +5.8 ps
     - +6.34 ns / +13.2 ps
     - -14.6 to +36.2 ps

``trm-route-26``: the clock arrival check passed, but flat timing missed by
4.1 ps at SS from ``frontend_in_data[7]`` into the configuration unit. Four
partitions clocked about 25 ps later moved the mean register arrival over
both levels, and flat timing's reference for the port budgets became
``u_bank0/u_storage.sram_select[1]``, late at 835.1 ps, where the layout
tool's session had ``u_control.answer_valid[0][2]``, late at 799.1 ps. The
path's data and capture were the same in both to 0.1 ps. The stage's input
step, which asks for 25 ps of setup in its own session, had found no path.
On the same layout, the new estimate of the reference across both levels
gave 834.6 ps.

``trm-route-27``: with the input step judged on that estimate (25 ps in
flat timing, 57.1 ps in the stage's session), eight leaves got a
``BUFx12f``. Sign-off's clocks check passed 10 of 10 items on it
(``signoff run signoff/trm.toml --only clocks``, 1,623 s). Flat timing
passed with +1.1 ps at SS, on ``frontend_out_ready`` into
``u_control.u_fence.descriptor_count[2]``: its leaf buffer gave 19.5 ps, and
the hold repair then put a 31.9 ps delay cell at the register's D pin,
where the stage's session read 30 ps of setup left in flat terms.

``trm-route-28`` replaced the leaf buffer by a weaker cell where the input
paths stayed under the room (``BUFx4``, ``BUFx2``). The hold repair then put
twelve delay cells, and the flat margin stayed at +1.3 ps on the same path.
It was not kept.

``trm-route-29`` keeps 27's steps, and the hold repair skips a pin whose
paths from the input ports would keep under 25 ps of setup in flat timing.
The stage's session read 30 ps at the D pin of ``descriptor_count[2]``, so
the delay cell went there again and every figure came out as in 27: flat
timing +1.1 ps at SS on that path, the clock arrival check -14.6 to
+36.2 ps at SS and -17.5 to +16.7 ps at FF. The hold repair's room of 25 ps
is less than the delay cell's 31.9 ps at SS; that was left as it is. These
steps are commit ``38c431a``.

Partition port buffer
---------------------

A clean ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` of ``38c431a``
(clone beside the locked limits, started 15:31 UTC) found the partition's
electrical check failing: "1 ports meet logic with no buffer or pad
between: scan_in[1]". In ``bank-route-10`` that port met
the scan input of ``u_intake.g_write_queue[1].g_entry[3].data_held[84]``
directly; the clock tree stage buffers only ports that meet logic, and the
hold repair had put a buffer in front of every other port that meets a
register. The run was stopped during the partition's sign-off, after that
check had failed, since the partition could no longer be signed off in it.

``bank-route-11`` is the partition's flow with the timing ECO's new port
buffer step (``128110c``), which buffered ``scan_in[1]`` and ``scan_en``.
``signoff run signoff/bank.toml --only electrical,slack,ir,placement,routing``
passed: electrical 13 of 13, setup +15.9 ps at SS, hold +8.3 ps at FF. Its
views differ from ``bank-route-10``'s in those two ports, so the top is
built again from synthesis in the next whole sign-off.
