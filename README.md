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

<img src="doc/images/top_routed.png" width="120" alt="Routed top, M6 and M7">

M6 (blue) and M7 (pink) of the routed top of release 1.1 (run
`trm-route-16`), 188.6 x 820.8 um, pair 1 at the bottom above the south
end.

## Release 1.1 in progress

Release 1.1 rearranges the spine so that the top can close slew. Its RTL,
floorplan, spine budget, design review and partition are in place, and its
top is routed to GDS with no router marker (run `trm-route-16`, commit
`a7bb20d`, `runs/top_route_15.rst`). The top is **not signed off**: slew on
the spine is still open, with 524 pins over at SS (worst 0.503 ns against
0.320 ns), where release 1.0 had 3,635. Only the sign-off's slack and
electrical checks and the project's scan, Vt, latency, flat-timing and
clock-arrival checks have run on it; the whole `make signoff` of release
1.1 has not.

- RTL (commit `486039f`, a change after the freeze at `778e15b` for the
  release run's slew report): the return station of pairs 1 and 2 stands in
  channel 1 (`u_near_return_station`), and a kept `trm_return_merge` ORs
  both stations' port lanes there after their registers. The top's and the
  partition's function checks pass with release 1.0's figures (mutants 29 of
  30 at the top, the merge's mutants killed; coverage 99.8% and 99.3%;
  latency 8 cycles at every pair).
- Spine budget (`make spine-budget`, document "Top floorplan", Spine
  budget), checked first against the release layout (93% of its slew
  misses predicted), and partition port budgets derived from it (710 ps
  before a partition input pin, 650 ps after an output pin).
- Design review of the change (document "Design review", S6 to S24): four
  serious findings of a fresh review, S12 to S15.
- The partition, re-closed under the new budgets (`bank-route-8`,
  `runs/bank_route_8.rst`), is signed off: SIGNOFF PASS, setup +20.0 ps at
  SS, hold +11.0 ps at FF.
- Top floorplan: pairs 2 to 4 flipped north-south and moved 24 nm so that
  their pins stay on the top's tracks (the floorplan check in CI holds
  every partition pin on a track), the near station fenced in channel 1.
- Top layout attempts (`runs/top_place_25.rst` to `top_place_40.rst`,
  `runs/top_route_12.rst`): the spine budget's repeaters cut the slew
  misses at global route from 2,642 to 139, but the first detailed route
  gave up with 235,760 markers in the spine and channel 1. With the spine's
  M7 reserved again, the read lanes over the partitions and repair for
  limits only, the top routes with no marker.
- `trm-route-16`: setup +32.4 ps at SS and hold +9.9 ps at FF in both
  modes at every corner, 524 slew pins over at SS
  (`runs/top_signoff_route_16.txt`); scan shift, Vt share (SLVT 6.08%) and
  a read latency of 8 cycles at every pair on its final netlist
  (`runs/checks_trm_route_16.txt`). Flat timing across both levels passes
  (func setup +31.7 ps at SS, hold +11.0 ps at FF), with every partition's
  boundary met in all eight placements and both orientations under one set
  of partition constraints, and the clock-arrival check passes (-14.7 to
  +36.2 ps at SS against 50 ps) (`runs/flat_timing_trm_route_16.txt`).
- The top's routing stages no longer stop at a wall-clock limit, which
  had given another machine another layout (`runs/top_repeat_1.rst`); a
  rebuild on a second machine with this fix has not been tried.
- `make signoff` runs every part even when a level's sign-off fails, and
  fails at its end if any part failed or a level is not SIGNOFF PASS.

## State of release 1.0's layout (run `closure-1`, commit `b09e134`)

One `make signoff` from a clean clone of commit `b09e134` (run `closure-1`,
`runs/closure_1.rst`, 2 h 54 min) built both levels from RTL to GDS, signed
each off and ran the project's own checks, and exited 0. Its layouts are
byte for byte those of release 1.0.

- The partition `trm_bank` of release 1.0 (`bank-route-7`) is signed off:
  SIGNOFF PASS (`runs/closure_1_bank.txt`).
- The top `rhodonite_trm` is **not signed off**: SIGNOFF OPEN, with 28
  checks passed and one open, the slew on the spine buses (3,635 pins over
  at SS), which stands in `signoff/pending` after three attempts. The
  record check, which failed in the release run, passes
  (`runs/closure_1_trm.txt`).
- Flat timing, the clock-arrival check, scan shift, four-state reset, Vt
  share and the final-netlist latency check pass
  (`runs/closure_1_checks.txt`).

## Release 1.0

Release 1.0 is commit `1b3489c`. The release run `release-1.0`
(`runs/release_1_0.rst`) built it with `make signoff` from a clean clone:
both levels from RTL to GDS, the whole sign-off of each, and the hand-off
views (`make views`).

- The partition `trm_bank` is signed off: SIGNOFF PASS in `make signoff`,
  and again with the release bars (`signoff run signoff/bank.toml
  --release`).
- The top `rhodonite_trm` is **not signed off**. Its sign-off passes 27
  checks, among them setup and hold in both modes at every corner, DRC,
  LVS, IR drop, clocks, equivalence, gate simulation and mutants. One check
  is open and one failed. Slew on the spine buses is open (3,635 pins over at SS, in
  `signoff/pending` after three attempts). The record check failed because
  the top's figures in `runs/signoff.csv` lacked `synth_cells`, so
  `make signoff` stopped before its last step. That step (scan shift,
  four-state reset, Vt share, final-netlist latency, flat timing and clock
  arrival) was run on its own in the same clone and passes. A second whole
  sign-off of the same layout with `--record` then wrote the top's figures
  to `runs/signoff.csv` and ended SIGNOFF OPEN, with the slew row as its
  only open item (`runs/release_1_0_trm_record.txt`).

## Targets and results

The RTL was frozen at commit `778e15b` for release 1.0 and changed at
`486039f` for release 1.1 (specification, section "RTL freeze"). Every
figure below comes from `closure-1` (commit `b09e134`), whose layouts equal
those of `release-1.0` (commit `1b3489c`) byte for byte, unless the row
names another run. The partition at the head of main is `bank-route-8`
(commit `41d77a7`), built under release 1.1's port budgets; its rows give
both. Release 1.1's best routed top is `trm-route-16` (commit `a7bb20d`),
signed off on slack and electrical only; rows that name it give its
figures beside release 1.0's. The SRAM views are typical-only, so figures of paths through
the SRAMs are estimates.

| target | specification | measured | run |
|---|---|---|---|
| uncontended read latency, pair 1 and pair 4 | 8 cycles, equal | 8 and 8 (pairs 2 and 3 also 8), on the RTL and on the final netlists of both levels | bench `latency` in both sign-offs; `check-latency-top` |
| sustained read rate, interleaved | 3,200 lines per 1,000 cycles | 3,970 | bench `workload` |
| allocation rate, one-line records | one grant every two cycles | 500 grants per 1,000 cycles | bench `r1` |
| `RECORDS_PER_BANK` | 48 to 80, nearest 19,000 cells a partition | 80 (14,914 cells synthesized) | partition sign-off, size |
| partition setup at SS, hold at SS and FF | 1.0 GHz, 30 ps and 8 ps uncertainty, 5% OCV | setup +119.7 ps, hold +10.5 ps, extracted (500 ps port budgets); `bank-route-8`: setup +20.0 ps, hold +11.0 ps (710 and 650 ps budgets) | partition sign-off |
| partition utilization at start | 52% | 53.3% placed (`bank-route-7`), 56.1% routed; `bank-route-8` 53% and 56% | `bank-route-7`, `bank-route-8` |
| partition static IR drop | 1.0% share of 3% | 0.91%; `bank-route-8` 0.56% | partition sign-off |
| top setup and hold, routed | met at SS and FF, both modes | setup +8.1 ps at SS, hold +12.2 ps at FF (func); shift +4.83 ns and +12.2 ps; `trm-route-16`: +32.4 ps and +9.9 ps, shift +5.42 ns and +9.9 ps | top sign-off; `trm-route-16` slack |
| top static IR drop | 1.9% share of 3% | 0.72% worst rail, with each partition at 24.28 mW (233.5 mW in all) | top sign-off |
| top slew limits | Liberty's | **open**: 3,635 pins over at SS, all on spine buses, worst 0.876 ns against 0.320 ns; `trm-route-16`: 524 pins, worst 0.503 ns | top sign-off; `trm-route-16` electrical |
| top clock-pin slew at TT | 60 ps | 30.1 ps | top sign-off, clocks |
| DRC, both levels | no class beyond a stock block's | no judged marker (top: 316 of 1,577 windows drawn; partition: 36 of 171) | both sign-offs |
| flat timing across both levels | met | met in every mode: setup +12.2 ps at SS, hold +10.5 ps at FF (func); shift +6.37 ns and +13.6 ps; `trm-route-16` with `bank-route-8`: +31.7 ps and +11.0 ps, shift +6.29 ns and +11.0 ps | `make flat-timing` |
| clock arrival of top registers at partition pins | within 50 ps of the partition's mean | -28.9 to +39.7 ps at SS, -18.3 to +28.1 ps at FF; `trm-route-16`: -14.7 to +36.2 ps and -13.6 to +12.0 ps | `make clock-check` |
| scan shift | every chain | 20 chains, 50,301 flops, 0 mismatches (partition 2 chains, 5,033 flops) | `check-scan-top`, `check-scan-bank` |
| four-state reset | no control output unknown after reset | every ready output known and high at edge 12 | `check-xprop` |
| SLVT share | at most 35% of cells | partition 0.52% (2.88% placed), top 9.01%; `bank-route-8` 1.52%, `trm-route-16` 6.08% | `check-vt-bank`, `check-vt-top` on the final DEFs |
| channels and spine | at most 10 um | spine 9.99 um, channels 8.64 um (8.616 um under the flipped pairs of release 1.1) | floorplan check in CI |
| mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | both sign-offs |
| coverage | 90% of lines and branches | top 99.8% and 99.3%, partition 100% | both sign-offs |

## What is closed and what is open

Closed:

- The partition is signed off, with the release bars
  (`runs/release_1_0_bank.txt`).
- Setup and hold at the top, in both modes at every corner, on the release
  layout. The south band of spine repeaters (document "Top floorplan",
  South band) took the buses between the south end and pair 1 down to a
  pair pitch, which closed the last setup miss of `trm-route-10` (-5.6 ps)
  and cut the slew misses from 5,271 to 3,635.
- Static drop at the top (0.72% against 1.9%) on the grid of M8 rows
  through every partition's middle and ends and M9 at every strap pitch.
- DRC of the top on the final layout, with the supply stacks' M6.W.2 and
  V7.M7.EN.1 markers of the old grid gone.
- Clock-pin slew (30.1 ps at TT against 60 ps) and the clock arrival at the
  partitions with the new clock tree.
- The project's own checks on the release layouts: scan shift, four-state
  reset, Vt share, final-netlist latency, flat timing and clock arrival
  (`runs/release_1_0_checks.txt`, and again in `closure-1`).
- One `make signoff` from a clean checkout runs to its end: `closure-1`
  passed the top's record check, which the release run had failed, and
  ran the project's checks as its last step.
- The routing stages of both levels stop on router markers (the first
  detailed route on more than 200, which the timing ECO routes first; the
  ECO and later stages on any), and the partition's constraints switch the
  driving cell off only under their own variable, so a `BANK_VIEWS` on the
  make command line no longer changes the partition.
- The partition's port budgets come from the top's spine budget (710 ps
  before an input pin, 650 ps after an output pin), and the partition is
  signed off under them (`bank-route-8`). Release 1.0's budgets of 500 ps
  each way had let the top's return lane take 661 to 691 ps.
- The top's routing stages set no wall-clock limit, which had made the top
  differ on a slower machine (`runs/top_repeat_1.rst`); `make signoff` runs
  every part and fails at its end if one failed.
- The hand-off views build from a clean checkout (`make views` in the
  release run), and the document "Integration notes" gives their use.

Open:

- Slew on the spine buses: 3,635 pins over at SS (worst 0.876 ns against
  0.320 ns), every one on a spine bus segment of more than about 220 um of
  routed wire, a third of it M6 hops between the buses' M7 tracks and the
  partition pins at the spine, whose own tracks are full. Three attempts
  are recorded. A wire plan with repeaters in the spine reached 1,533 on
  global routes, but did not route (`runs/top_spine_plan.rst`). The south
  band routed clean and is kept. Columns ordered by partition pins, and
  partition launches raised into the channel above, were worse at global
  route (`runs/top_spine_band.rst`). What remains needs fewer or narrower
  spine buses, which the RTL decides, or repeater sites over the
  partitions. The item stands in `signoff/pending`, so the top is not
  signed off.
- Timing paths through the SRAMs rest on the kit's typical-only SRAM views
  and are estimates.
- A surviving mutant at the top inverts the clock of the first
  record-table SRAM (records 0 to 255), and no test at the ports can tell
  it. Release reads the table at most every second cycle, and the
  allocator's writes in between leave the SRAM's read data as it is, so the
  table's output register takes the same entry whether the SRAM clocks on
  the rising or the falling edge. Only two reads of that SRAM in
  consecutive cycles would show it, and the design never issues them. The
  sign-off's mutant check passes with it (29 of 30), since its benches may
  drive only the top's ports. A unit bench of the record table
  (`tb/unit/trm_record_table_tb.sv`, `make unit-record-table`, in CI) reads
  different records in consecutive cycles, 1,565 of its 2,284 reads, and
  catches the mutant: `make unit-record-table-mutant` runs it on a copy of
  the record table with SRAM 0 clocked on the falling edge and passes only
  when the bench reports wrong entries (264 in that run). Sign-off's figure
  does not count this bench.
- Slew on release 1.1's best routed top (`trm-route-16`): 524 pins over
  at SS, on segments of about 200 um through the crossing of the spine and
  channel 1 (the mid station's lanes into the merge, the merged lanes, pin
  repeater inputs) and light pins on channel-to-channel segments. It stands
  in `signoff/pending`.
- `trm-route-15`, the flow one commit earlier, missed hold by 3.9 ps at FF
  on one port input, which the flow's own timing put at +9.7 ps; the
  disagreement was not looked into.
- The spine budget's figures that the review found wrong (S23) are not yet
  corrected, and its delay model is checked against the release layout
  only through that layout's slacks.
- Release 1.1's `make signoff`, the top's release bars, `make views` and
  the integration notes' clock entry and drop shares have not been done.
  The spine pin order is regenerated from `bank-route-8`'s abstract, whose
  pins equal `bank-route-7`'s.
- The top's own logic is 64,581 placed cells (33,967 synthesized): about
  10,000 registers of the stations, port fronts and output registers,
  about 4,300 inverters behind the scan flops' inverted output, and the
  spine and repair buffers.

Runs of the top, in order (the run table is `runs/runs_top.csv`):

- `trm-route-5` and `trm-route-7`: the first full flow and its last-violation
  ECO on the old grid and tree; `trm-route-7` met setup and hold with 5,614
  slew misses, 3.65% of drop and supply-stack DRC markers
  (`runs/top_signoff_route_7_full.txt`).
- `trm-place-17` to `-20`, `trm-route-8` and `-9`: the spine wire plan,
  judged at global route and not routed clean (`runs/top_spine_plan.rst`).
- `trm-route-10`: the new grid and tree with the channel repeaters; setup
  -5.6 ps at SS (`runs/top_route_10.rst`).
- `trm-place-21` to `-23`, `trm-fix-1` and `trm-route-11`: the south band
  and its variants, and the release layout (`runs/top_spine_band.rst`).
- `release-1.0`: `make signoff` from a clean clone of `1b3489c`, which
  rebuilt the layout of `trm-route-11` byte for byte
  (`runs/release_1_0.rst`).
- `closure-1`: `make signoff` from a clean clone of `b09e134`, the same
  layouts again, with the record check passing (`runs/closure_1.rst`).
- `trm-repeat-1`: stages of `closure-1` run again on fewer cores, which
  found the detailed route's wall-clock limit behind another machine's
  different layout (`runs/top_repeat_1.rst`).
- `trm-place-24` to `-45` and `trm-route-12` to `-14`: release 1.1's
  floorplan with release 1.0's repeaters, then with the spine budget's,
  judged at global route, a detailed route to see where it failed, and the
  changes that made it route (`runs/top_place_25.rst` to
  `top_place_40.rst`, `runs/top_route_12.rst`).
- `trm-route-15` and `-16`: release 1.1's top routed to GDS
  (`runs/top_route_15.rst`).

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
record table's unit bench and its run on the surviving mutant, the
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
