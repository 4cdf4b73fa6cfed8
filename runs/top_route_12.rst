Run trm-route-12: a detailed route of trm-place-32, to see where it fails
=========================================================================

``trm-place-32`` did not meet the bar for detailed routing (12,843 tracks
of overflow at global route, 139 slew pins over the limit). We ran the
detailed-route stage on a copy of its global-route database anyway, on 8
threads, to learn where the router fails before the next attempt, not as a
step of the flow. The router gave up after 119 s:

::

    [INFO DRT-0199]   Number of violations = 235760.
    Violations left: 63728 Short on M7, 62552 Short on M6, 37258 Cut Spacing on V6, ...
      988 at ( 127.41 253.37 ) - ( 133.29 254.89 ): more nets than tracks
      842 at ( 55.73 254.90 ) - ( 60.46 256.36 ): more nets than tracks
    [INFO DRT-9984] Why: 68748 nets met in far more places than rounds can part.

Where the markers lie (all 235,760, by the corner of each box):

.. list-table::
   :header-rows: 1

   * - place
     - markers
   * - the spine (x 90 to 100 um), all heights
     - 112,525
   * - channel 1 (y 240 to 260 um)
     - 69,525
   * - channel 2 (y 440 to 460 um)
     - 30,162
   * - the spine beside the mid station's region in pair 2 (y 340 to 440 um)
     - about 54,000 with channel 2's band below
   * - the rest of the die
     - under 4,000 for each 20 um of height

The channel-1 hot spots lie on the columns of channel repeaters next to
the spine (x 55 to 63 and 124 to 133 um), where the M6 hops of 853
channel repeaters meet within 8.6 um of height. The spine's own markers
come from the read lanes, which ``trm-place-25`` onwards put on the spine's
M7 tracks, from the 2,655 pin repeaters' M6 hops into the spine, and from
the stations' cells there. This is the design review's finding S12 seen in
the router: the spine cannot carry the read lanes and the stations' runs,
and global route, with its 30% reserve on M6 and M7, reported only 12,843
tracks of overflow for it.

Not run: the timing ECO and the later stages; this database is not used
further.
