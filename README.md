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

M6 (blue) and M7 (pink) of the final top of run `closure-3` (the layout of
`trm-route-24`, drawn by `make top-routed-picture` from its final DEF),
188.6 x 820.8 um, pair 1 at the bottom above the south end.

## State (run `closure-3` of `852ade2`, and the partition floorplan of `9bb1b43`)

Neither level is signed off at the head. The last whole sign-off is
`closure-3` (`runs/closure_3.rst`), one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of `852ade2` beside the locked
limits. The commits since it change the partition's floorplan and the
documents, and `make signoff` of the head has not been run.

Since release 1.1 (`release-1.1b`, below) the design changed in three ways:

- The SRAMs' setup and hold checks get the 10% derate that their delays had,
  at both levels, and flat timing runs the partition constraints' SRAM
  derate lines (`a3fe20b`).
- The top's RTL (`724328c`, the new freeze) mends three faults, each shown
  by a testbench run that fails on `486039f`. A port whose `ALLOC` is
  refused now holds the allocator until it is served (`fairness`), register
  replies and launch descriptors take turns on `frontend_out` (`turns`),
  and `req_ready` and `frontend_in_ready` fall at the edge at which the
  top's reset rises (`reset_edge`). The interface, the specification and
  the integration notes state the new behaviour.
- The top's last-violation stage gives a leaf of early registers one buffer
  where their paths have room: leaves of the south request station more
  than 45 ps ahead of the partitions' mean, and leaves of registers on input
  port paths under 25 ps of setup (`ba239f3`).

In `closure-3`:

- The partition `trm_bank` (`bank-route-9`) is **not signed off**: SIGNOFF
  FAIL with 27 checks passed and the static drop failed, 5.44% on VSS at
  the root clock buffer beside the clock pin, against 1%
  (`runs/closure_3_bank.txt`). The top row's ground rail lies on the die
  edge, where no strap via fits, and is fed only in the upper gap, 44 um
  away. Setup (+3.2 ps at SS) and hold (+11.3 ps at FF) are met with the
  derated SRAM checks.
- The top `rhodonite_trm` (`trm-route-24`) passes every check of its own,
  28 of them, and its verdict is SIGNOFF FAIL only on the levels check,
  which reads the partition's FAIL (`runs/closure_3_trm.txt`). Setup is
  +10.6 ps at SS and hold +6.3 ps at FF, no pin is over a slew,
  capacitance or fanout limit, and the drop is 0.84%.
- The project's checks pass: scan shift of both levels, four-state reset,
  Vt share (SLVT 3.16% and 7.30%), read latency of 8 cycles at every pair on
  the final netlists, flat timing in both modes (func setup +6.9 ps at SS,
  hold +7.0 ps at FF) and the clock arrival check (-48.0 to +48.6 ps at SS
  against 50 ps) (`runs/closure_3_checks.txt`).
- `make signoff` ended with `signoff: failed: bank bank-verdict trm
  trm-verdict` after 2 h 33 min.

The partition's top row is kept free of cells since `9bb1b43`, which mends
the drop. On it the partition's flow (`bank-route-10`) and the top's
(`trm-route-25`) were run in the working tree, with sign-off subsets only:

- `bank-route-10`: `--only ir,slack,placement,routing` passes, with a
  worst drop of 0.79% on VSS, setup +15.9 ps at SS and hold +8.3 ps at FF.
- `trm-route-25`: `--only slack,electrical,parasitics` passes (setup
  +13.1 ps at SS, hold +7.2 ps at FF, no pin over a limit), and flat
  timing passes in both modes (func +4.9 ps at SS, hold +5.7 ps at FF).
  The clock arrival check fails: the mid return station's lane 2
  registers see the edge up to 60.5 ps after the mean of pairs 3 and 4's
  registers at SS, against 50 ps.

No ECO or metal-change script of an earlier layout is left outside the
flow: the timing ECO and the last-violation stage are stages of
`flow/top/`, and `make signoff` runs them.

## Release 1.1 (run `release-1.1b`, commit `377ca83`)

Release 1.1 signed both levels off (SIGNOFF PASS at each, with and without
the release bars) on the RTL of `486039f` and constraints without the SRAM
check derate (`runs/release_1_1b.rst`). Its partition part ran at `094a4d9`
and its top part, in a second invocation on the same build, at `377ca83`.
Its layouts are `bank-route-8` and `trm-route-21`, and `make views` wrote
the hand-off views that the document "Integration notes" describes.
Release 1.0 (`1b3489c`, `runs/release_1_0.rst`) and its rebuild
`closure-1` (`b09e134`, `runs/closure_1.rst`) left the top SIGNOFF OPEN on
3,635 slew pins.

## Targets and results

The RTL was frozen at `778e15b` for release 1.0, at `486039f` for release
1.1 and at `724328c` now (specification, section "RTL freeze"). Every figure
below comes from `closure-3` (commit `852ade2`, partition `bank-route-9`,
top `trm-route-24`) unless the row names another run. Figures of
`release-1.1b` (partition `bank-route-8`, top `trm-route-21`) follow in
brackets where they differ. The SRAM views are typical-only, so figures of
paths through the SRAMs are estimates.

| target | specification | measured | run |
|---|---|---|---|
| uncontended read latency, pair 1 and pair 4 | 8 cycles, equal | 8 and 8 (pairs 2 and 3 also 8), on the RTL and on the final netlists of both levels | bench `latency` in both sign-offs; `check-latency-top` |
| sustained read rate, interleaved | 3,200 lines per 1,000 cycles | 3,970 | bench `workload` |
| allocation rate, one-line records | one grant every two cycles | 500 grants per 1,000 cycles | bench `r1` |
| allocation under a lock-out pattern | every port that keeps asking is served | port 0 granted at its second attempt, 10 cycles after its first; at most 3 grants pass a waiting port ([never granted]) | bench `fairness` |
| descriptors while the front end reads every cycle | a descriptor leaves in bounded time | 15 cycles from `LAUNCH`, as alone ([held for 2,000 cycles]) | bench `turns` |
| ready after `rst_n` falls | no transfer taken while the logic is in reset | low from the second edge in all 20 trials; ready again at edge 12 | bench `reset_edge` |
| `RECORDS_PER_BANK` | 48 to 80, nearest 19,000 cells a partition | 80 (14,175 cells synthesized) | partition sign-off, size |
| partition setup at SS, hold at SS and FF | 1.0 GHz, 30 ps and 8 ps uncertainty, 5% OCV, SRAM checks derated 10% | setup +3.2 ps, hold +11.3 ps at FF ([+20.0 ps, +11.0 ps, SRAM checks not derated]); `bank-route-10`: +15.9 ps, +8.3 ps | partition sign-off |
| partition static IR drop | 1.0% share of 3% | **5.44% on VSS, failed**, at the root clock buffer on the top row's edge rail ([0.56%]); `bank-route-10`: 0.79% | partition sign-off |
| top setup and hold, routed | met at SS and FF, both modes | setup +10.6 ps at SS, hold +6.3 ps at FF (func); shift +5.54 ns and +6.3 ps ([+11.7 ps, +11.7 ps]); `trm-route-25`: +13.1 ps, +7.2 ps | top sign-off |
| top static IR drop | 1.9% share of 3% | 0.84% on VDD, 0.84% on VSS, with each partition at 24.39 mW (230.2 mW in all) ([0.83%]) | top sign-off |
| top slew limits | Liberty's | met: no pin over a slew, capacitance or fanout limit in either mode at any corner | top sign-off |
| top clock-pin slew at TT | 60 ps | 32.9 ps ([27.6 ps]) | top sign-off, clocks |
| port register skew | 50 ps | 20.1 ps at SS ([18.6 ps]) | top sign-off, clocks |
| DRC, both levels | no class beyond a stock block's | no judged marker (top: 316 of 1,577 windows drawn) | both sign-offs |
| flat timing across both levels | met | met in every mode: setup +6.9 ps at SS, hold +7.0 ps at FF (func); shift +6.39 ns and +13.9 ps ([+32.5 ps, +11.0 ps]); `trm-route-25`: +4.9 ps, +5.7 ps | `make flat-timing` |
| clock arrival of top registers at partition pins | within 50 ps of the partition's mean | -48.0 to +48.6 ps at SS, -42.3 to +15.5 ps at FF ([-16.0 to +46.8 ps at SS]); **`trm-route-25`: +60.5 ps at SS, failed** | `make clock-check` |
| scan shift | every chain | 20 chains, 50,306 flops, 0 mismatches (partition 2 chains, 5,033 flops) | `check-scan-top`, `check-scan-bank` |
| four-state reset | no control output unknown after reset | every ready output known and high at edge 12 | `check-xprop` |
| SLVT share | at most 35% of cells | partition 3.16%, top 7.30% ([1.52%, 2.06%]) | `check-vt-bank`, `check-vt-top` on the final DEFs |
| channels and spine | at most 10 um | spine 9.99 um, channels 8.616 um | floorplan check in CI |
| mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | both sign-offs |
| coverage | 90% of lines and branches | top 99.77% and 99.29%, partition 100% | both sign-offs |

## What is closed and what is open

Closed:

- The three faults of the top's RTL (allocator lock-out, descriptors held
  back by register replies, ports open in the first cycle of reset) are
  mended at `724328c`, each with a testbench run that fails on `486039f`
  and passes now (`fairness`, `turns`, `reset_edge`), in both simulators
  and in both sign-offs' benches. The interface, the specification and the
  integration notes give the new allocator arbitration, the turns on
  `frontend_out` and the reset edges. Mutants stay at 29 of 30 at the top.
- The typical-only SRAMs' setup and hold checks carry the 10% derate at
  both levels, and flat timing gives the partition's SRAMs the partition
  constraints' derate. Setup and hold are met with it at both levels in
  `closure-3` and in `trm-route-25` with `bank-route-10`.
- At the top in `closure-3`: setup and hold in both modes at every corner,
  slew, capacitance and fanout, static drop (0.84% against 1.9%), DRC, LVS,
  clocks (clock-pin slew 32.9 ps at TT against 60 ps, port registers within
  20.1 ps of their mean at SS against 50 ps), equivalence, gate simulation,
  mutants, coverage, parasitics and the lock check; and the project's own
  checks: scan shift, four-state reset, Vt share, final-netlist latency,
  flat timing and clock arrival (`runs/closure_3_checks.txt`).
- `make signoff` of one commit ran uninterrupted from an empty build in a
  clean clone (`closure-3`, `852ade2`). It builds both levels, runs every
  part even when a level's sign-off fails, and fails at its end if any part
  failed or a level is not SIGNOFF PASS.
- From earlier runs, and not changed since: the top rebuilds byte for byte
  on another machine (`closure-2`), the routing stages of both levels stop
  on router markers, and `make views` builds the hand-off views
  (`release-1.1b`).
- The interface and the specification: the two wrong statements and three
  gaps of `abe5e02` (reset acceptance, `RESERVATION` after a cancel in the
  next cycle, `LAUNCH` against a pending `ALLOC`, `CANCEL` against another
  port's `ALLOC`, the slot arbiters in reset).

Open:

- Neither level is signed off at the head. In `closure-3` the partition
  failed the static drop (5.44% on VSS at the root clock buffer, on the top
  row's edge rail, against 1%). `9bb1b43` mends it (`bank-route-10`: 0.79%),
  but the top built on that partition (`trm-route-25`) fails the clock
  arrival check at pairs 3 and 4: the mid return station's lane 2 registers
  see the edge up to 60.5 ps after the partitions' mean at SS, against
  50 ps (`signoff/pending`). The last-violation stage only moves early registers later. A step
  that clocks pairs 3 and 4 about 20 ps later was tried on `trm-route-25`
  and found no partition it could move: its own estimate of the boundary
  registers ran from -64.7 to +57.2 ps, wider than the flat check's, and it
  was not kept. Then a clean `make signoff` of the head is due.
- The clock tree's depth moves with small netlist changes: the top's
  registers saw the edge at 886 ps on average at SS in `trm-route-22`,
  738 ps in `release-1.1b` and 765 ps in `trm-route-25`, and the clock
  arrival check passes or fails by a few picoseconds with it. Why the tree
  builder gives such different trees was not looked into.
- The partition's setup margin at SS is +3.2 ps in `bank-route-9` and
  +15.9 ps in `bank-route-10`, under the derated SRAM checks.
- The integration notes' timing-model figures, clock entry and drop shares
  are still release 1.1's; `make views` was not run on `closure-3` or the
  head.
- The bench in Verilator opens the ports at the tenth edge after `rst_n`
  rises, where Poppy and sign-off see the twelfth, because of the kit's
  flop model in the reset synchronizer; `reset_edge` therefore checks no
  "no ready before edge 12", and it tests only falls outside the setup
  window.
- The allocator's waiting ports cost throughput under collisions only: while
  a port waits the allocator idles until that port's repeat arrives. The
  bench measures the rate without collisions (500 grants per 1,000 cycles)
  and the bound with them (a waiting port passes at most 3 grants), not the
  rate under sustained collisions.
- The top's last-violation stage judges slew on OpenRCX's parasitics, run
  by OpenROAD beside the layout tool, and its last round, where the rounds
  run out, is checked by sign-off alone (`trm-route-24`'s fourth round
  split 5 nets). The flow's timer gives constant nets no slew, so the tie
  trees' buffers are sized by rule.
- Timing paths through the SRAMs rest on the kit's typical-only SRAM views
  and are estimates.
- A surviving mutant at the top inverts the clock of the first
  record-table SRAM, and no test at the ports can tell it, since release
  reads the table at most every second cycle. A unit bench of the record
  table (`make unit-record-table`, `make unit-record-table-mutant`, in CI)
  catches it; sign-off's figure (29 of 30) does not count that bench.
- The final stage's per-corner lines ("corner SS worst slack max 973.8")
  print the first path that the timer returns, not the worst; sign-off's
  figures are the ones to read.
- No fresh design review covered the allocator's new arbitration; the
  protocol models abstract arbitration as a loss at any time and were not
  changed or run again.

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
- `closure-2`: `make signoff` of `trm-route-16`'s flow from a clean clone
  on a new machine, byte for byte the same layouts (`runs/closure_2.rst`).
- `trm-place-46` to `-50`, `trm-route-17` to `-19`: the spine repeaters
  sized and the slow held nets buffered at global route, then freed in the
  timing ECO (`runs/top_route_17.rst`).
- `release-1.1`: `make signoff` from a clean clone of `feed32a`, the
  partition's release bars and `make views` (`runs/release_1_1.rst`).
- `trm-fix-2` to `-7`, `trm-route-20` and `-21`: the last-violation stage
  on OpenRCX's parasitics (`runs/top_route_20.rst`).
- `release-1.1b`: `make signoff` in a clone beside the locked limits,
  partition at `094a4d9` and top at `377ca83`, both levels SIGNOFF PASS,
  with the release bars and `make views` (`runs/release_1_1b.rst`).
- `trm-route-22` to `-24` and `bank-route-9`: the SRAM check derate and the
  RTL of `724328c`, then the last-violation stage's leaf buffers
  (`runs/top_route_22.rst`).
- `closure-3`: `make signoff` from a clean clone of `852ade2`, the layouts
  of `bank-route-9` and `trm-route-24`; `bank-route-10` and `trm-route-25`:
  the partition's top row kept free, and the top on it
  (`runs/closure_3.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, project checks' benches, SRAM simulation models |
| `model/` | Murphi models of the record protocol (`make model`) |
| `constraints/` | SDC of each level by mode |
| `flow/bank/`, `flow/top/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | floorplan, scan and Vt checks |
| `signoff/` | sign-off configuration and locked limits; the list of open items (`pending`), while an item is open |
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
