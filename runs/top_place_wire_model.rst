Top placement: wire model and the first global route
====================================================

Runs ``trm-stub-6`` and ``trm-stub-7`` placed the top on the stand-in
partition of the previous record and then routed it globally, to see the
slack on routed lengths and layers and the congestion.

Cause
-----

The paths that failed in ``trm-stub-4`` and ``trm-stub-5`` were bus wires of
about 400 um between the mid station and the south end. The placement
estimate priced them with the kit's single wire value, averaged over M2 to
M7, about 2.6 times the resistance of M7. On the top these wires run north on
M7 over the partitions.

Fix
---

Estimates now take M6 for east-west runs and M7 for north-south runs
(``set_wire_rc -signal -layers {M6 M7}``), and repair runs setup repair a
second time after legalization. At placement ``trm-stub-6`` then met the
clock with +134.7 ps. The global route did not confirm it. The router found
15% of the die asking for more tracks than detailed routing can fill, 147%
at worst near (100.3, 350.0) um, and timing on its routes read::

    worst slack max -624.9
    tns max -209693.2

The worst routed path is the write data from the south to the mid request
station, whose repeaters see 180 to 470 ps a stage where the router had to
put the wire on lower layers::

    u_south_request_station.gen_port[3].data_q[104]/QN   124.4   124.4
    rebuffer7784/Y (INVx1)                               183.8   401.6
    rebuffer19784/Y (INVx2)                              271.0   672.6
    _36081_/Y (INVx4)                                    255.0   927.6
    rebuffer19785/Y (INVx1)                              471.4  1399.0
    -624.9   slack (VIOLATED)

The crowded place is the spine beside the mid station, where the station's
cells take the lower layers under every bus that passes.

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS (ps)
     - routed WNS (ps)
     - routed TNS (ps)
     - overflow
   * - trm-stub-5
     - -937.4
     - not routed
     -
     -
   * - trm-stub-6
     - +134.7
     - -624.9
     - -209,693.2
     - 15% of the die, 147% at worst
   * - trm-stub-7
     - +87.2
     - -632.3
     - -254,632.1
     - 16% of the die, 162% at worst

``trm-stub-7`` differs from ``trm-stub-6`` only by the 100 ps budgets that
the scan ports now have in functional mode, which the early sign-off run
asked for. On its placed DEF the floorplan check passed and the early
sign-off run judged lock, placement, exceptions, constrained and sdc and
passed them all (SIGNOFF PARTIAL, 2 min 11 s).

What was not checked
--------------------

The placement slack with the M6 and M7 wire model is optimistic wherever the
router cannot give a net those layers, as the routed figures show. Hold was
not checked. The stand-in partition's pins and obstructions differ from the
real abstract (its M4 obstruction starts 0.5 um inside the edge and it has
none on M5).
