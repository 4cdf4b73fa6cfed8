# Rhodonite-TRM

Rhodonite-TRM is the task-payload ring manager of a mesh-shading GPU's shader
engine. Amplification workgroups on the engine's four compute clusters
allocate a payload record in a 128 KB ring, write their payload, and launch
child mesh groups, which read the payload and retire. Space is freed in
allocation order once a record's last child has retired. The block is built
in ASAP7 at 1.0 GHz as a top level (`rhodonite_trm`) with the allocator,
fence, in-order release, read-return merge and record table, and eight copies
of one hardened bank partition (`trm_bank`), placed as four mirrored pairs
along a central spine.

![Routed bank partition](doc/images/bank_routed.png)

The picture shows the routed partition (run `bank-route-7`): spine-side
logic on the left, the two SRAM columns facing the corridor between them.

## Targets and results

The RTL is frozen at commit `778e15b` (specification, section "RTL freeze").
"CI at 0a02a7d" is `make ci` run from a clean clone of commit 0a02a7d; other
runs are named as in `runs/`, where the run table gives each one's settings.
The top's layout figures come from run `trm-route-10`, built with the flow
of commit `fe8f76d` (the flow at the head of main: a new power grid and
clock tree), and from `trm-route-7`, built with the flow of commit `8cf4cd2`,
where a row names it (see "Runs of the top" below). A spine wire plan was
tried in between and taken out again.

| target | specification | measured | run |
|---|---|---|---|
| uncontended read latency, pair 1 and pair 4 | 8 cycles, equal | 8 and 8 (pairs 2 and 3 also 8), on the RTL and on the final netlists of both levels | bench `latency`, CI at 0a02a7d; `check-latency-top` on `trm-route-7` and `trm-route-10` with `bank-route-7` |
| sustained read rate, interleaved | 3,200 lines per 1,000 cycles | 3,970 | bench `workload`, CI at 0a02a7d |
| allocation rate, one-line records | one grant every two cycles | 500 grants per 1,000 cycles | bench `r1`, CI at 0a02a7d |
| `RECORDS_PER_BANK` | 48 to 80, nearest 19,000 cells a partition | 80 (14,911 cells synthesized) | `bank-synth-1`, `bank-route-7` |
| partition setup at SS, hold at SS and FF | 1.0 GHz, 30 ps and 8 ps uncertainty, 5% OCV | setup +119.7 ps, hold +10.5 ps, extracted | `bank-route-7` sign-off, run again on its restreamed GDS |
| partition utilization at start | 52% | 53.3% placed, 56.1% routed | `bank-route-7` |
| partition static IR drop | 1.0% share of 3% | 0.91% | `bank-route-7` sign-off |
| top setup and hold, routed | met at SS and FF, both modes | met in every mode and corner (`trm-route-7`); with the new grid and tree, setup -5.6 ps at SS on 2 endpoints, hold met (`trm-route-10`) | `trm-route-7` sign-off; `trm-route-10` sign-off subset |
| top static IR drop | 1.9% share of 3% | 0.68% on VDD, 0.62% on VSS on the new grid, with the partitions' power (3.65% and 3.25% on the old grid) | sign-off's power and IR checks on `trm-route-10` after detailed routing, before its ECO; `trm-route-7` |
| top slew limits | Liberty's | 5,271 pins over at SS, all on spine buses (a wire plan reached 1,533 on global routes but did not route) | sign-off on `trm-route-10` after detailed routing; `trm-place-20`, `trm-route-9` |
| top clock-pin slew at TT | 60 ps | 39.1 ps worst of 10,039 pins with the new tree (72.45 ps with the old one) | sign-off's clock check on `trm-route-10` after detailed routing; `trm-route-7` |
| flat timing across both levels | met | met in both modes: setup +24.7 ps at SS, hold +2.9 ps at FF (func); `trm-route-7`: +22.3 and +2.0 ps | `trm-route-10` with `bank-route-7` |
| clock arrival of top registers at partition pins | within 50 ps of the partition's mean | -18.0 to +32.9 ps at SS with the new tree (`trm-route-7`: up to 53.8 ps, 27 registers over) | `trm-route-10` with `bank-route-7` |
| SLVT share | at most 35% of cells | partition 2.9%, top 8.5% | `bank-route-7`, `trm-route-7` |
| channels and spine | at most 10 um | spine 9.99 um, channels 8.64 um | `trm-route-7` |
| mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | CI at 0a02a7d; `trm-route-5` sign-off |
| coverage | 90% of lines and branches | top 99.8% and 99.3%, partition 100% | CI at 0a02a7d |

![Routed top, M6 and M7](doc/images/top_routed.png)

M6 (blue) and M7 (pink) of the routed top of run `trm-route-10`, before its
ECO stages and fill.

## What is closed and what is open

Closed:

- The partition `trm_bank` is routed and signed off: the sign-off command
  gives SIGNOFF PASS on run `bank-route-7` (`runs/bank_signoff_route_7.txt`).
- The top is routed, repaired and streamed (`trm-route-7`). Its whole
  sign-off run (`runs/top_signoff_route_7_full.txt`) passes setup and hold
  in both modes at every corner, routing with no marker, LVS, structure,
  crossings, placement, the supply grid, parasitics, power, macros, the
  bench, coverage, mutants, the goals, the levels check against the
  partition's passing run, constraints and exceptions, and recorded the
  top's figures in `runs/signoff.csv`. Size, equivalence and gate
  simulation ran on their own (`runs/top_signoff_route_7_synth.txt`).
- The RTL is frozen at `778e15b`.
- The testbench's twelve runs pass on the RTL in both simulators, with the
  figures above, and mutants and coverage pass at both levels.
- The protocol models pass (`make model`, outside CI).
- The project's own checks pass on the final layouts of `trm-route-7` and
  `bank-route-7`: scan shift through all 20 chains, the four-state reset,
  the Vt share and the read latency on the final netlists of both levels.
  On `trm-route-10` scan shift (20 chains, 0 mismatches), the Vt share
  (SLVT 8.23%) and the read latency (8 cycles at all four pairs) pass
  (`runs/checks_trm_route_10.txt`); the four-state reset check did not run
  on it.
- Static drop at the top, closed on the new grid: sign-off's power and IR
  checks read 0.68% on VDD and 0.62% on VSS on `trm-route-10` after
  detailed routing (power 232.75 mW with each partition at its own run's
  24.28 mW), against 3.65% and 3.25% on the old grid of `trm-route-7`. The
  grid puts narrow M8 rows through every partition's middle and ends,
  where sign-off's solver puts each partition's current. The figure comes
  from the layout before the ECO stages, which add a few cells; the whole
  sign-off of the final layout has not run.
- DRC of the top, closed on the new grid: sign-off's deck finds no judged
  marker on `trm-route-10` after detailed routing, on the 316 of 1,577
  windows that it draws (`runs/top_signoff_route_10_drc.txt`), where
  `trm-route-7` had 1,084 M6.W.2 and 190 V7.M7.EN.1 in the supply stacks.
  Its pending row goes. The final layout after the ECO stages has not been
  run through the deck.
- Clock-pin slew, closed with the new tree (smaller leaves, split
  clock-gate nets, 45 ps aim at SS): sign-off's clock check reads 39.1 ps
  worst at TT against 60 ps on `trm-route-10` after detailed routing
  (`runs/top_signoff_route_10_timing.txt`), against 72.45 ps in
  `trm-route-7`; its pending row goes. The final layout after the ECO
  stages has not had its whole sign-off.
- Clock arrival, closed with the new tree: on `trm-route-10` every top
  register at a partition pin arrives within -18.0 to +32.9 ps of its
  partition's mean at SS (bound 50 ps), and flat timing passes in both
  modes (`runs/flat_timing_trm_route_10.txt`). In `trm-route-7` 27 south
  return station registers were up to 53.8 ps late. Its pending row goes.

Open (the sign-off items also stand in `signoff/pending` with figure and cause):

- Slew on the spine buses: 5,271 pins over the limit at SS in
  `trm-route-10` (5,614 in `trm-route-7`), on segments of 250 to 450 um of
  routed wire, with repeaters once a channel. A wire plan (document "Top
  floorplan", Wire plan: a track column for each bus, inner columns for
  buses with spine loads, repeaters in the spine where a segment with its
  M6 hops would exceed 170 um) left 1,533 pins over on the global routes of
  `trm-place-20`, but its detailed routes did not close (`trm-route-8`,
  416,616 markers with every launch and landing in the south end's top
  rows; `trm-route-9`, 113,192 with them spread, mostly M6 shorts and V6 cut
  spacing around the spine repeaters' hops), so the flow keeps the channel
  repeaters (`runs/top_spine_plan.rst`). The plan is the first of the three
  attempts.
- Timing on the new flow: `trm-route-10` (the flow at the head of main)
  routed with no marker and passes hold in both modes at every corner, but
  misses setup at SS by 5.6 ps on two write-data bits of port 3 into pair 2
  (TNS -11.0 ps), through a spine bus stage of 265 ps, the same wire that
  misses the slew limit (`runs/top_route_10.rst`). Its sign-off ran on a
  subset of checks (structure, placement, routing, LVS, grid, parasitics,
  slack, corners, electrical, clocks, power, IR, constraints, exceptions,
  macros); the whole run and the DRC deck on its final layout did not.
- The partition's stage stamps now hold the thread count, as the top's do.
  Before, a check's make call at 4 threads rebuilt its back end from the
  tree on (a new router marker appeared); rebuilt at 8 threads, the final
  DEF matched `bank-route-7` byte for byte, and with the GDS now streamed
  without a write time the partition passed its sign-off again on that file
  (`runs/bank_signoff_route_7_restream.txt`). The default thread count is
  now 8, and a clean build of commit `b49a435` at 8 threads gave the final
  DEF of `bank-route-7` byte for byte. A make call that names `BANK_VIEWS`
  on its command line passes it on to the partition's flow, whose
  constraints then drop `set_driving_cell` as they do for its timing views,
  and the partition comes out different (seen in `trm-route-8`).
- The top is therefore not signed off.
- The top's own logic is 62,784 placed cells after repair (34,551
  synthesized, the size check allows 45,000 in the synthesized netlist):
  about 10,000 registers of the stations, port fronts and output registers,
  about 4,300 inverters behind the scan flops' inverted output, and the
  spine and repair buffers.
- Timing paths through the SRAMs rest on the kit's typical-only SRAM views
  and are estimates.
- A surviving mutant at the top inverts the clock of the first
  record-table SRAM (records 0 to 255), and no test at the ports can tell
  it. Release reads the table at most every second cycle, and the
  allocator's writes in between leave the SRAM's read data as it is, so the
  table's output register takes the same entry whether the SRAM clocks on
  the rising or the falling edge. Only two reads of that SRAM in
  consecutive cycles would show it, and the design never issues them. The
  mutant check passes with it (29 of 30).

Runs of the top:

- `trm-route-5`: the full flow from synthesis with the fixes of the first
  sign-off; detailed routing closed with no marker; its timing ECO left
  -2.6 ps of setup and -1.7 ps of hold at sign-off. Its whole sign-off run
  is `runs/top_signoff_route_5.txt`.
- `trm-route-6`: its ECO again with wider margins, which ended worse and was
  not used.
- `trm-route-7`: the last-violation ECO stage (`flow/top/fix.tcl`) on the
  ECO result of `trm-route-5`, then fill and GDS; its whole sign-off run is
  `runs/top_signoff_route_7_full.txt`, and an earlier run of the checks that
  the stage can change `runs/top_signoff_route_7.txt`. Its earlier
  stages are those of `trm-route-5`; the hook file and the global route's
  comments were edited between them, with no command changed, and the
  scan inputs' functional input delay in the SDC moved from 0 to 100 ps for
  the sign-off's budget check, which the ten-period multicycle makes
  irrelevant to the layout.
- `trm-place-17` to `trm-place-20`, `trm-grid-1` and `trm-cts-8` to
  `trm-cts-10`: the spine wire plan, the new power grid and the new clock
  tree, each judged at global route or on the floorplan
  (`runs/top_spine_plan.rst`).
- `trm-route-8` and `trm-route-9`: the wire plan with the new grid and tree,
  from synthesis; their detailed routes did not close (416,616 and 113,192
  markers), and the flow went back to the channel repeaters.
- `trm-route-10`: the flow at the head of main (channel repeaters, new grid,
  new tree): -31.2 ps setup and -0.3 ps hold at global route, and no router
  marker after detailed routing (1,394 s). `make signoff`
  at the head of main builds this layout; it has not been signed off. The
  flow of commit `8cf4cd2` rebuilds `trm-route-7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, project checks' benches, SRAM simulation models |
| `model/` | Murphi models of the record protocol (`make model`) |
| `constraints/` | SDC of each level by mode |
| `flow/bank/`, `flow/top/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | floorplan, scan and Vt checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`pending`) |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, floorplans, protocol models |
| `runs/` | run table and records of the runs that decided something |
| `tools/` | tool commands, synthesis script, hooks and tool versions (`tools/README.rst`) |

## Building and testing

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst`, with OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7 platform
under `$FLOW_HOME`. `build/` holds every result and may be a link to a
cache folder.

The test command, run by CI on every landing:

    make ci

It runs the testbench through the sign-off command at both levels, the
partition's flow through placement with its equivalence proof, early
sign-off and floorplan check, and the top's flow. `make model` runs the
protocol models, `make checks` the project's own scan, four-state, Vt and
final-netlist latency checks, and `make signoff` rebuilds every level to GDS,
signs it off and runs those checks with flat timing.

`make pin-order` writes the partition's spine pin order
(`doc/partition_pins.rst`, generated) from its abstract.

`make views` writes the hand-off views into `build/views` from the layouts
that `make signoff` built (`build/bank` and `build/top`, or `VIEWS_BANK` and
`VIEWS_TOP`), and fails when one is missing. The document "Integration
notes" explains them.

| folder | files |
|---|---|
| `bank/` | `trm_bank.gds`, `trm_bank.v` (final netlist), `trm_bank.lef`, Liberty `trm_bank_ss.lib`, `_tt.lib`, `_ff.lib`, SPEF `trm_bank_ss.spef`, `_tt.spef`, `_ff.spef`, SDC `trm_bank_func.sdc`, `trm_bank_shift.sdc` |
| `trm/` | `rhodonite_trm.gds` (partitions merged), `rhodonite_trm.v`, `rhodonite_trm.lef`, timing model `rhodonite_trm_ss.lib`, `_tt.lib`, `_ff.lib`, SPEF `rhodonite_trm_ss.spef`, `_tt.spef`, `_ff.spef` (partitions as black boxes), SDC `rhodonite_trm_func.sdc`, `rhodonite_trm_shift.sdc` |
