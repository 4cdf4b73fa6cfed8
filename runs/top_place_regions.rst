Top placement: fences against keep-outs
=======================================

Runs ``trm-stub-1`` to ``trm-stub-5`` placed the real top RTL (34,083 cells
after synthesis, 9,959 registers) on a stand-in partition of 92.0 x 182.3 um
with its 851 pins spread along the spine edge and a Liberty view written by
hand (110 ps clock to output, 60 ps setup). They ran floorplan, scan swap,
stitching, global placement, repair and detailed placement at the slow corner
with ideal clocks. None was routed, and hold was not looked at.

Cause
-----

In ``trm-stub-1`` only the port fronts and the stations were fenced. The
control unit floated, and the placer pulled it up the spine towards the
partition pins. The worst path ran from a port register in the south end
to the fence, both in the south end, through a detour up the spine::

    u_port3.ctl_req_operand[2]$_DFF_P_/QN   (100.5, 64.0)
    rebuffer8596                             (98.5, 128.0)
    ...
    -982.4   slack (VIOLATED)

Sizing the south end from the netlist (``trm-stub-2``) did not help, since
nothing kept the cells in it. Fencing every south-end unit (``trm-stub-3``)
failed in legalization, 7,817 sites short of room for the cells outside the
fence.

The layout tool treats a region as closed to every cell outside its group,
and only registers carry their module's name after flat synthesis. The
fence took the registers, while their gates and all repair buffers were
pushed out into the spine and the channels.

Fix
---

``trm-stub-4`` drops the south fence and puts soft placement blockages over
the spine and the channels, except where the mid station stands. Placement
then has only the south end and the mid station region, and repair can still
put repeaters into the spine. The mid station keeps its fence, with its
registers by name and the gates whose loads all lie in it. Every failing
end was then a register of the mid return station feeding the south end.

Two of those paths went through a buffer standing in the mid region with
all its loads in the south end::

    _38108_/Y                 INVx11     (182.9, 66.2)
    rebuffer794/Y             BUFx12f    (99.6, 352.6)   group mid_station
    _52477_/A                 FAx1       (182.1, 61.3)

Repair buffers inherit the group of the station register that drives them.
``trm-stub-5`` takes every such cell back out of the group after each
repair step and moves it to the centre of its pins. Growing the group again
after repair (tried in between) pulled the repeater chains of the spine
buses into the station and made the worst path -1,210.6 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - change
   * - trm-stub-1
     - -859.9
     - -292,137.6
     - fences on port fronts and stations
   * - trm-stub-2
     - -982.4
     - -354,275.3
     - south end 45.4 to 67.0 um
   * - trm-stub-3
     - failed
     -
     - every south unit fenced
   * - trm-stub-4
     - -593.9
     - -50,542.8
     - keep-outs over spine and channels
   * - trm-stub-5
     - -937.4
     - -27,838.9
     - mid group re-sorted after repair

``trm-stub-5`` has a worse worst path than ``trm-stub-4`` but half its
negative slack. Its worst paths still cross from the mid station to the
south end, which is the subject of the next record.

What was not checked
--------------------

The stand-in partition's view is not the real one, so these figures only
compare placement methods. No run here was globally routed.
