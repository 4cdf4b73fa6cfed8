Runs bank-route-9 and trm-route-22 to -24: the SRAM check derate and the RTL of 724328c
=======================================================================================

These runs rebuilt both levels for two changes. The constraints of
``a3fe20b`` derate the setup and hold checks of the typical-only SRAMs by
10%, as their delays already were (``-cell_check`` beside ``-cell_delay``),
and flat timing now runs the partition constraints' four SRAM derate lines.
The top's RTL of ``724328c`` adds the allocator's waiting ports, the turns of
register replies and descriptors on ``frontend_out``, and the port closing
in the first cycle of ``rst``. Every run was made in the working tree on a
new machine at ``THREADS=8``, with sign-off on 4 cores.

The flat session's new guard was seen to fail once: with a copy of
``bank.sdc`` lacking the late check line, the session on ``trm-route-25``'s
inputs ended with ``verdict FAIL cannot run: constraints/bank.sdc has 3 SRAM
derate lines, expected 4`` and exit 1.

Partition
---------

``bank-route-9`` is the partition's flow under the derated checks. The
partition's RTL did not change. The 50 ps checks of ``fakeram_256x128`` are
now taken as 55 ps at every corner, which the repair steps met without a new
marker. ``signoff run signoff/bank.toml --only slack,electrical``:

::

    PASS  slack        36 of 36 items passed, 101 s
    figures: period_ns=1 setup_slack_ns=0.003238 hold_slack_ns=0.011344

.. list-table::
   :header-rows: 1

   * - partition, sign-off
     - ``bank-route-8``
     - ``bank-route-9``
   * - setup at SS
     - +20.0 ps
     - +3.2 ps
   * - hold at FF
     - +11.0 ps
     - +11.3 ps

The flow's own final timing gave +6.4 ps of setup at SS and +12.1 ps of
hold at FF. The setup margin is small but met. The timing views keep the
clock pin's longest clock path at 363 ps at SS.

Top
---

``trm-route-22`` is the top's flow of ``cfbbbb2`` on the new RTL and the
partition views of ``bank-route-9``. Global route read -58.6 ps of setup
(TNS -270.0 ps) on the spine paths from the mid return station to the
south end (retire errors into the configuration unit's adders, the fence's
increment slots), where ``trm-place-49`` had read +15.6 ps. The detailed
route had no marker, the timing ECO brought setup to +6.7 ps on the layout
tool's extraction, and the last-violation stage ran its four rounds. Its
sign-off subset (``--only slack,electrical,parasitics``) passed: setup
+10.6 ps at SS, hold +7.8 ps at FF, no pin over a limit.

The clock tree is deeper than release 1.1's. The top's registers see the
edge at 886 ps on average at SS in flat timing, against 738 ps in
``release-1.1b``, and the partitions of pairs 1 and 2 see it about 35 ps
after those of pairs 3 and 4. Flat timing passed (func setup +1.6 ps at SS,
hold +9.4 ps at FF), and the clock arrival check failed:

::

    u_bank0   into            680   -53.8   -29.4  u_south_request_station.gen_port[0].data_q[13]$_DFF_P_
    u_bank0   out             565    12.7    41.2  u_near_return_station.done_slot[3]$_DFF_P_
    clock-check: func_SS: u_south_request_station.gen_port[0].data_q[13]$_DFF_P_ is -53.8 ps from the mean of u_bank0

The south request station's registers lead pairs 1 and 2 while the near
return station's registers follow them by up to 50 ps, so moving the
partitions can't fix both sides. The registers of the south station have to
come later. A probe on the sign-off parasitics put the station's registers
at 958 to 986 ps and bank 0's clock pin at 650 ps at SS, which against the
view's 363 ps of insertion matches the flat offsets within 3 ps. Their
launching paths had at least 22 ps of setup.

``trm-route-23`` adds a step to the last-violation stage. It reads the
partition view's insertion and gives each leaf of the south station with a
register more than 45 ps ahead of the partitions' mean a BUFx12f in front of
its pins (about 20 ps at SS), where the registers' paths have 35 ps of
setup. 53 of the station's 100 leaves took one, and 2 were left for setup,
0.4 and 1.6 ps early. The clock arrival check then passed (-47.3 to
+48.3 ps at SS), but flat timing missed by 4.3 ps:

::

    frontend_in_data[5] port -4.3
    frontend_out_ready port -1.0

The data paths were the same as in ``trm-route-22``. The port delay's
reference register had moved from 957.0 to 962.5 ps. The port budgets count
from the mean register arrival, and flat timing takes that mean over the
partitions' registers too. The registers that take the front end's words and
``frontend_out_ready`` sit on a leaf at the root about 150 ps ahead of the
mean.

``trm-route-24`` gives the same buffer to every leaf of registers whose path
from an input port has under 25 ps of setup on the stage's parasitics. That
took 4 leaves. Its sign-off subset passed: setup +10.6 ps at SS, hold
+6.3 ps at FF, no pin over a limit, parasitics complete. Flat timing passed
in both modes (func setup +6.9 ps at SS, hold +7.0 ps at FF; shift
+6.39 ns and +13.9 ps), and so did the clock arrival check, with little
room on both sides:

::

    u_bank0   into            680   -48.0   -24.2  u_south_request_station.gen_port[1].data_q[19]$_DFF_P_
    u_bank2   out             565    19.1    48.6  u_near_return_station.retire_error[2]$_DFF_P_
    clock-check: PASS

These were the last-violation stage and layout of ``ba239f3``, which
``make signoff`` then built from a clean clone (``runs/closure_3.rst``).

.. list-table::
   :header-rows: 1

   * - top
     - ``trm-route-22``
     - ``trm-route-23``
     - ``trm-route-24``
   * - sign-off setup at SS, hold at FF
     - +10.6 ps, +7.8 ps
     - +10.5 ps, +6.5 ps
     - +10.6 ps, +6.3 ps
   * - flat func setup at SS
     - +1.6 ps
     - -4.3 ps
     - +6.9 ps
   * - clock arrival at SS
     - -53.8 to +49.9 ps, fails
     - -47.3 to +48.3 ps
     - -48.0 to +48.6 ps

Not looked into: why the tree came out 150 ps deeper than release 1.1's on
a netlist that differs only in the allocator, the configuration unit and the
reset tree. Only the last-violation stage changed between ``trm-route-22``
and ``-24``, so the earlier stages are the same layout. The last round of
each run's last-violation stage split 2 to 9 nets whose loads read 300 to
320 ps, and only sign-off checks those.
