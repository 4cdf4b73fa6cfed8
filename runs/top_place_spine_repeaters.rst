Top placement: spine repeaters and layers
=========================================

Runs ``trm-place-7`` to ``trm-place-16`` placed the same top netlist (5,964
um2 of cells with scan flops, synthesized again once for the new scan
constraints) with the partition views of run ``bank-route-1``, copied into
the build folder before the first of them. Each placement was routed
globally in a session of its own, on 8 threads. Figures are estimates: the
views come from a partition layout with open DRC markers, and the top has
no clock tree.

Cause
-----

We first checked the partition's clock insertion. The timer already applies
the shortest and longest clock path of the partition's timing model at its
clock pin, so its outputs are not late::

    -309.9 -309.9   clock network delay (ideal)
     359.7   49.8 v u_bank7/ret_tag[1] (trm_bank)

A ``set_clock_latency -310`` on ``u_bank7/clk`` moved that launch to
-619.9 ps, which counts the insertion twice, so the constraints set no
latency.

The real cause of the buffer counts was in the flow. In ``trm-place-6`` the
electrical repair ended with::

    [WARNING RSZ-9988] The repair is taken back: the rows have no places for its cells.

The mid station fence and the soft keep-outs were still in place, and the
layout tool keeps every cell outside a group out of its region. Setup repair
then buffered the spine with 39,731 cells. With both removed after global
placement (``trm-place-7``), repair kept its work and placement met the clock
with +75.2 ps. It put a repeater every 64 um, whatever ``-max_wire_length``
it was given (200 and 400 um tried) and with the small buffers barred::

    load_slew7688 BUFx5_ASAP7_75t_R (90.504, 90.99)
      load_slew7689 BUFx4_ASAP7_75t_R (90.126, 154.71)
        load_slew7690 BUFx5_ASAP7_75t_R (90.342, 218.16)
          load_slew7691 BUFx4f_ASAP7_75t_R (96.606, 281.34)

Of its 14,510 buffers 13,026 stood in the spine, each with two pins to
reach from M6 and M7. The global route found 34% of the die over what
detailed routing can fill, up to 251% at the spine edge of bank 1
(86.6, 112.9), with the spine asking for 147% of its M3 tracks, 138% of M5
and 134% of M6.

The stand-in partition had hidden this. Its outputs switched in 30 ps into
any load, up to 80 fF, and its pins had no slew limit. The real view's
outputs are weak, with 653 ps of transition at their limit of 46 fF, and
every pin has a limit of 320 ps, of which repair aims at 192 ps at a
partition input. Each partition output thus needs a buffer right at its pin.

Fix
---

The flow now repeats the spine buses itself (``flow/top/spine_repeaters.tcl``):
a launch buffer beside each driver, in the spine beside the pin for a
partition output, one ``BUFx8`` in each channel that a bus crosses, and a
landing buffer among loads that spread across the strip. The buses and
their buffers are dont_touch through repair, and every long net is held to
M6 and M7 for the router. The steps that decided it:

* ``trm-place-8``: channel repeaters, kept within 40 um of the spine. Repair
  added 1,007 buffers. The global route overflowed on M6 by 2.
* ``trm-place-9``: landing buffers. The buses converged on M7 beside the
  spine and the router detoured them, for example 238 um of M6 and 274 um
  of M7 between two repeaters 187 um apart.
* ``trm-place-10``: repeaters spread over the whole channel width. The
  detours went, and the global route read -66.2 ps.
* ``trm-place-11`` and ``-12``: landing buffers for more than four loads,
  placed in the column of their repeater. The slew violations on repeated
  buses fell to 65. Routed without the M6 and M7 setting, the placement of
  ``trm-place-12`` read -123.0 ps in place of -93.0 ps.
* ``trm-place-13`` failed: released to setup repair with a 100 ps margin,
  the repeaters were cut into 64 um pieces again (18,457 buffers), and the
  router's total overflow came to 133,289.
* ``trm-place-14``: repeaters kept, repair aiming 100 ps past the clock.
* ``trm-place-15``: channel columns sorted by the buses' ends, and loads in
  the south end left on the driver's net. Global route +70.5 ps, 14 slew
  violations left, most on the mid station's read lanes.
* ``trm-place-16``: a repeater in a channel once 60 um of bus lie beyond it,
  in place of 100 um. No slew or load violation is left.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - global route WNS (ps)
     - global route TNS (ps)
     - overflow
     - repair buffers
     - south end full
   * - trm-place-6
     - -916.2
     - -3,880.3
     - -6,618,473.9
     - 61% of the die
     - 32,420
     - 76.4%
   * - trm-place-7
     - +75.2
     - -692.3
     - -532,569.3
     - 63,732 (router's total)
     - about 14,500
     - not checked
   * - trm-place-10
     - +84.0
     - -66.2
     - -1,223.7
     - 0
     - not counted
     - not checked
   * - trm-place-16
     - +164.1
     - +40.2
     - 0.0
     - 0
     - 11,468
     - 50.9%

In ``trm-place-16`` the flow placed 6,829 launch buffers and repeaters and
736 landing buffers,
electrical repair added 1,041 buffers and setup repair 3,082, and removed
207. The worst path on global routes runs from the mid return station to the
fence::

     2    1.9   18.9   39.5   39.5 v u_mid_return_station.inc_done_slot[2]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     1   28.1   55.2   53.4   92.9 v spine_launch1514/Y (BUFx8_ASAP7_75t_R)
     1   54.7   85.1  112.1  205.0 v spine_repeater1513/Y (BUFx8_ASAP7_75t_R)
     1   65.7  104.6  203.6  408.6 v spine_repeater1512/Y (BUFx8_ASAP7_75t_R)
     8    6.4   38.1  240.6  649.2 v spine_landing1511/Y (BUFx8_ASAP7_75t_R)
     ...
                 8.1    0.0  902.1 v u_control.u_fence.older[0][1]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                             40.2   slack (MET)

The global route used 10.7% of M2, 28.7% of M3, 20.6% of M4, 23.6% of M5,
16.2% of M6 and 41.2% of M7, with no edge over capacity, although the router
still counts 15.6% of the die above what detailed routing can fill. The
floorplan check passed (south end 50.9% full, top cells 33.8% of the area
beside the macros), and the early sign-off judged lock, placement,
exceptions, constrained and sdc and passed them all (SIGNOFF PARTIAL). SLVT
cells are 2.8% of the top's cells. From a clean build folder ``make top-ci``
took 129 to 160 s on 8 threads, synthesis included, and gave the same
figures each time.

What failed or was not checked
------------------------------

* The repeated buses ask for more M7 above the spine than it has (160 of
  156 tracks over pair 1, from the route guides), so they rely on the tracks
  over the partitions, and the channel between pairs 1 and 2 uses 2,487 of
  its 2,947 M7 tracks. Detailed routing has not been tried.
* Hold, the clock tree and the shift mode's timing were not run. The top has
  no equivalence job, and setup repair rebuilt cones of logic.
* The routed slack rests on global routes. The worst paths, from the mid
  return station to the fence and the record flags, pass three repeaters and
  a landing buffer.
