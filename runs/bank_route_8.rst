Run bank-route-8: the partition re-closed under the release 1.1 port budgets
============================================================================

The spine budget of release 1.1 (document "Partition floorplan", port
budgets) gives the top 710 ps before a partition input pin and 650 ps after
an output pin, where release 1.0 gave 500 ps each way. The top's worst run
into the partition is the south station to the farthest write pin of pair 2
(690 ps), and out of it pair 4's return lane to the mid station through the
station's sort (630 ps). Each budget also holds 16 ps of OCV on the
station's clock path beyond the partition's clock pin (review finding S15).
``constraints/bank.sdc`` and the port entries of ``signoff/bank.toml`` take
the new figures, so the partition was built again from synthesis.

The first detailed route left 5 markers (two end-of-line keep-outs, a cut
spacing, an end-of-line spacing and a metal spacing), which the stop on any
marker then in the flow ended. The timing ECO routes the nets of such
markers first, so the stop after the first route now allows up to 200, and
the ECO left none.

.. list-table::
   :header-rows: 1

   * - figure
     - ``bank-route-7`` (500 / 500 ps)
     - ``bank-route-8`` (710 / 650 ps)
   * - synthesized cells
     - 14,914
     - 14,160
   * - placed utilization
     - 53.3%
     - 53%
   * - routed utilization
     - 56.1%
     - 56%
   * - setup at SS (sign-off)
     - +119.7 ps
     - +20.0 ps (``write1_valid`` to a write lane's clock gate)
   * - hold at FF (sign-off)
     - +10.5 ps
     - +11.0 ps
   * - output setup at SS
     -
     - +61.2 ps
   * - static drop, worst rail
     - 0.91%
     - 0.56% (VSS)
   * - power
     - 24.28 mW
     - 24.31 mW
   * - SLVT share, final DEF
     - 0.52%
     - 1.52%
   * - final DEF, GDS (SHA-256 prefix)
     - ``d2c5b414``, ``4cbbdf50``
     - ``1138d87a``, ``03005de3``

The first whole sign-off of the new layout failed only its record check, on
the cell area, setup slack and synthesized cells that changed with the
budgets. A second whole run with ``--record`` wrote the figures to
``runs/signoff.csv`` and ended SIGNOFF PASS with 27 checks passed
(``runs/bank_signoff_route_8.txt``). The abstract's pins are the same as
``bank-route-7``'s, line for line, so the top's floorplan and pin tracks do
not change; only the timing views do.

A third whole run, with the release bars (``--release``), ended SIGNOFF
PASS with 28 checks passed, the record check among them (39 of 39), in
26 min on four cores (``runs/bank_signoff_route_8_release.txt``).

Not run on this layout: flat timing with the top (which waits for the
release 1.1 top), and the lock check, which had no locked limits beside the
copy that built it.
