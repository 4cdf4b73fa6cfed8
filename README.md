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

M6 (blue) and M7 (pink) of the final top of run `closure-6` (drawn by the
top's picture script from its final DEF), 188.6 x 820.8 um, pair 1 at the
bottom above the south end.

## State (run `closure-6`, commits `5c4b683` and `d8c2de1`)

The last whole sign-off is `closure-6` (`runs/closure_6.rst`): `make
signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean clone of `5c4b683`
beside the locked limits, from an empty build, which built both levels and
signed the partition off. It was stopped during the top's sign-off, whose
slack and electrical checks failed only on two pending rows of `closure-5`
under which nothing failed any more. With the rows removed (`d8c2de1`), a
second invocation on the same build ran the top's sign-off, the project's
checks and flat timing. The RTL is the freeze, `e4bcf2f`, and the top was
synthesized and laid out again from it (`trm-route-33`).

- The partition `trm_bank` is **signed off**: SIGNOFF PASS, 28 checks
  passed (`runs/closure_6_bank.txt`), on the layout of `closure-4`, byte for
  byte. Setup +15.9 ps at SS, hold +8.3 ps at FF, worst static drop 0.79%
  on VSS.
- The top `rhodonite_trm` is **signed off**: SIGNOFF PASS, 29 checks
  passed, the levels check among them (`runs/closure_6_trm.txt`). Setup
  +13.5 ps at SS and hold +8.8 ps at FF in func, shift +5.47 ns and
  +8.8 ps, no pin over a limit, a buffer at every input, static drop 0.86%,
  228.8 mW.
- The project's checks pass: scan shift of both levels, four-state reset,
  Vt share (SLVT 0.88% and 2.67%), read latency of 8 cycles at every pair
  on the final netlists, flat timing across both levels (func setup
  +20.8 ps at SS, hold +10.2 ps at FF; shift passes) and the clock arrival
  check (-21.7 to +38.9 ps at SS, against 50 ps)
  (`runs/closure_6_checks.txt`). `signoff/pending` is empty.

Since release 1.1 (`release-1.1b`, below) the design changed in these ways:

- The SRAMs' setup and hold checks get the 10% derate that their delays had,
  at both levels, and flat timing runs the partition constraints' SRAM
  derate lines (`a3fe20b`).
- The top's RTL (`724328c`) mends three faults, each shown by a testbench
  run that fails on `486039f`: an allocator lock-out (`fairness`), register
  replies holding launch descriptors back (`turns`), and ports open in the
  first cycle of reset (`reset_edge`).
- The allocator (`4d5d94d`, `24e096d`) mends three more, each shown by a
  run that fails on the RTL before it: the rate under load (`load`),
  `CLEAR_RESERVATION` ending waits (`clear_lockout`) and `CANCEL`s of other
  tags ending them (`cancel_lockout`).
- The allocator of `e4bcf2f`, the freeze, mends three more, each shown by a
  run that fails on `24e096d`. A wait ends only when its marking `ALLOC` is
  taken or cancelled, so a port's other tags no longer starve one of its
  `ALLOC`s (`tag_lockout`). A hold keeps only the cycle before the holding
  `ALLOC` free, which the allocator sees a cycle ahead in the port's head,
  so a port that repeats late is still taken (`late_repeat`) and a slow
  cluster no longer costs the others their rate (`slow_port`: 972 and 967
  grants in 2,000 cycles, 693 and 566 on `24e096d`). A port holds at 15
  passes, and holders that meet are served in a round-robin order of their
  own (`hold_order`). An `ALLOC` that keeps being repeated is taken at the
  latest at the fourth repeat after its port began to hold, however late
  the repeats come. The interface and the specification state the
  arbitration, its bound and its rates.
- The partition's top row is kept free between its taps (`9bb1b43`), which
  mends closure-3's static drop on the edge rail, and its timing ECO puts a
  buffer at every port that still meets or is driven by a cell other than a
  buffer (`128110c`), which sign-off's electrical check asks for.
- The top's last-violation stage moves clocks where the tree left them
  apart (`ba239f3`, `38c431a`, `6dcb274`): a leaf of south request station
  registers more than 45 ps ahead of the partitions' insertion, and a leaf
  of registers on input-port paths under 25 ps of setup in flat timing,
  get a buffer; a partition whose boundary registers see the edge more
  than 50 ps after its registers' mean gets a buffer in front of its clock
  pin, as far as the paths that it launches read no worse than -10 ps of
  setup by the stage's estimate. Flat timing's reference for the port
  budgets is estimated across both levels for the input steps and the hold
  repair (`doc/top_floorplan.rst`, "Clock tree").

- The top's flow gives a buffer to any input that meets logic in the
  last-violation stage, and its timing ECO frees the held spine nets on
  failing paths as well as the slow ones (`a781270`).

No ECO or metal-change script of an earlier layout is left outside the
flow: the timing ECO and the last-violation stage are stages of
`flow/bank/` and `flow/top/`, and `make signoff` runs them.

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
1.1, at `724328c` for `closure-3` and `closure-4`, at `24e096d` after
`closure-5`, and at `e4bcf2f` now
(specification, section "RTL freeze"). Every figure below comes from
`closure-6` (`make signoff` of `5c4b683`, the top's sign-off and the checks
in its second invocation at `d8c2de1`, RTL of `e4bcf2f`) unless the row
names another run. Figures of `closure-4` (`128110c`, the last top signed
off before it) follow in brackets where they differ. The bench rows come
from `closure-6`'s sign-off bench, and both simulators give them at
`e4bcf2f`. The SRAM views are typical-only, so figures of paths through the
SRAMs are estimates.

| target | specification | measured | run |
|---|---|---|---|
| uncontended read latency, pair 1 and pair 4 | 8 cycles, equal | 8 and 8 (pairs 2 and 3 also 8), on the RTL and on the final netlists of both levels | bench `latency` in both sign-offs; `check-latency-top` |
| sustained read rate, interleaved | 3,200 lines per 1,000 cycles | 3,970 | bench `workload` |
| allocation rate, one-line records | one grant every two cycles | 500 grants per 1,000 cycles | bench `r1` |
| allocation under a lock-out pattern | every `ALLOC` that its cluster keeps repeating is served | port 0 granted at its fifth attempt, 40 cycles after its first, after 15 passes; the same with `CLEAR_RESERVATION` written every third cycle, with a `CANCEL` of another tag before each repeat, and with port 0's other tags taken meanwhile; at its second attempt when it repeats 81 or 82 cycles after each `RETRY`; at most one refusal of a holding `ALLOC` under load and when holders meet, against a stated bound of three (`24e096d`'s RTL: tag 40 among other tags and the late repeats never granted) | bench `fairness`, `clear_lockout`, `cancel_lockout`, `tag_lockout`, `late_repeat`, `load`, `hold_order` |
| allocation under load, 8 one-line `ALLOC`s outstanding a port | about one grant every two cycles, at least 950 in 2,000 | 970 and 976 (two seeds); 864 and 868 with 4 outstanding (`724328c`'s RTL: 750 and 741) | bench `load` |
| allocation with one slow cluster (2 outstanding, repeats 16 to 56 cycles after an answer) | at least 900 in 2,000 | 972 and 967 (two seeds; `24e096d`'s RTL: 693 and 566) | bench `slow_port` |
| descriptors while the front end reads every cycle | a descriptor leaves in bounded time | 15 cycles from `LAUNCH`, as alone (`release-1.1b`'s RTL: held for 2,000 cycles) | bench `turns` |
| ready after `rst_n` falls | no transfer taken while the logic is in reset | low from the second edge in all 20 trials; ready again at edge 12 | bench `reset_edge` |
| `RECORDS_PER_BANK` | 48 to 80, nearest 19,000 cells a partition | 80 (14,175 cells synthesized) | partition sign-off, size |
| partition setup at SS, hold at SS and FF | 1.0 GHz, 30 ps and 8 ps uncertainty, 5% OCV, SRAM checks derated 10% | setup +15.9 ps, hold +8.3 ps at FF | partition sign-off |
| partition static IR drop | 1.0% share of 3% | 0.79% on VSS, 0.34% on VDD | partition sign-off |
| partition ports | a buffer at every port that switches | met | partition sign-off, electrical |
| top setup and hold, routed | met at SS and FF, both modes | setup +13.5 ps at SS, hold +8.8 ps at FF (func); shift +5.47 ns and +8.8 ps ([+10.6 ps, +6.2 ps]) | top sign-off |
| top static IR drop | 1.9% share of 3% | 0.86%, with each partition at 24.28 mW (228.8 mW in all) ([0.85%, 229.2 mW]) | top sign-off |
| top slew limits and port buffers | Liberty's; a buffer at every input | met | top sign-off, electrical |
| top clock-pin slew at TT | 60 ps | 28.5 ps ([32.1 ps]) | top sign-off, clocks |
| port register skew | 50 ps | 29.5 ps at SS ([21.8 ps]) | top sign-off, clocks |
| DRC, both levels | no class beyond a stock block's | no judged marker (top: 316 of 1,577 windows drawn) | both sign-offs |
| flat timing across both levels | met | func setup +20.8 ps at SS and hold +10.2 ps at FF; shift +6.48 ns and +13.1 ps ([+23.6 ps, +8.7 ps]) | `make flat-timing` |
| clock arrival of top registers at partition pins | within 50 ps of the partition's mean | -21.7 to +38.9 ps at SS, -24.5 to +13.0 ps at FF ([+59.6 ps at bank 2, failed]) | `make clock-check` |
| scan shift | every chain | 20 chains, 50,349 flops, 0 mismatches (partition 2 chains, 5,033 flops) | `check-scan-top`, `check-scan-bank` |
| four-state reset | no control output unknown after reset | every ready output known and high at edge 12 | `check-xprop` |
| SLVT share | at most 35% of cells | partition 0.88%, top 2.67% ([4.20%]) | `check-vt-bank`, `check-vt-top` on the final DEFs |
| channels and spine | at most 10 um | spine 9.99 um, channels 8.616 um | floorplan check in CI |
| mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | both sign-offs |
| coverage | 90% of lines and branches | top 99.78% and 99.31%, partition 100% | both sign-offs |

## What is closed and what is open

Closed:

- The allocator's rate under load and its lock-outs. Under load (eight
  one-line `ALLOC`s outstanding a port) the allocator grants 970 and 976
  records in 2,000 cycles (`load`), and 972 and 967 with one slow cluster
  (`slow_port`; 693 and 566 on `24e096d`). A port is not locked out by
  frequent `CLEAR_RESERVATION` writes (`clear_lockout`), by its own
  `CANCEL`s of other tags (`cancel_lockout`), by its own other tags
  (`tag_lockout`) or by repeating late (`late_repeat`), and holders that
  meet are served in turn (`hold_order`). Each run fails on the RTL before
  its mend and passes at `e4bcf2f` in both simulators. The interface's
  Allocation section, its rows under "Requests that meet" and the
  specification's Allocator section state the arbitration, its bound and
  its rates.
- The three faults of `486039f` (allocator lock-out, descriptors held back
  by register replies, ports open in the first cycle of reset), mended at
  `724328c` (`fairness`, `turns`, `reset_edge`).
- The typical-only SRAMs' setup and hold checks carry the 10% derate at
  both levels, and flat timing gives the partition's SRAMs the partition
  constraints' derate.
- Both levels are signed off on the RTL of `e4bcf2f` in `closure-6`:
  SIGNOFF PASS at the partition (28 checks, the layout of `closure-4`, drop
  0.79%) and at the top (29 checks, setup +13.5 ps, hold +8.8 ps, no pin
  over a limit, a buffer at every input).
  Flat timing and the clock arrival check pass on that layout.
- `make signoff` of one commit ran uninterrupted from an empty build in a
  clean clone (`closure-5`, 2 h 48 min). It builds both levels, runs every
  part even when a level's sign-off fails, and fails at its end if any part
  failed or a level is not SIGNOFF PASS. `closure-6`'s first invocation
  built both levels in the same way and was stopped during the top's
  sign-off for two stale pending rows; its top's sign-off and the checks
  ran in a second invocation on the same build.
- From earlier runs, and not changed since: the top rebuilds byte for byte
  on another machine (`closure-2`), the routing stages of both levels stop
  on router markers, and `make views` builds the hand-off views
  (`release-1.1b`).
- The interface and the specification: the two wrong statements and three
  gaps of `abe5e02` (reset acceptance, `RESERVATION` after a cancel in the
  next cycle, `LAUNCH` against a pending `ALLOC`, `CANCEL` against another
  port's `ALLOC`, the slot arbiters in reset).

Open:

- The clock tree's depth still moves with small netlist changes: the top's
  registers saw the edge at 886 ps on average at SS in `trm-route-22`,
  738 ps in `release-1.1b`, 765 ps in `trm-route-25`, 881 ps in
  `closure-4`, 823 ps in `closure-5` and 816.5 ps in `closure-6`. In
  `closure-5` the routed branch to the channel stations and the partitions
  came out about 115 ps behind the south registers, where the tree stage
  had them within 15 ps, and the last-violation stage could not mend it.
  `closure-6`'s tree came out balanced enough (boundary registers from
  -16 to +53 ps of their partitions' mean before that stage), so whether the
  next netlist passes the clock arrival check rests on the tree builder
  again. A balance of the tree on its global routes, tried on the tree
  stage of a `24e096d` top, made global-route setup worse (-50.4 ps
  against +13.3 ps) and was not kept.
- The tree builder balances each partition clock pin against the longest
  clock path of the timing view (328.5 ps at SS), while the partition's
  registers see the edge on average 289 ps after the pin, and the station
  registers sit behind clock gates. The last-violation stage corrects it
  afterwards, partition by partition and leaf by leaf, and its room is
  bounded by the setup of the paths that it delays.
- The allocator of `e4bcf2f` was not read afresh, as `4d5d94d`'s was
  (design review, "Allocator arbitration"), and sign-off's mutant draw may
  put no mutant on its hold logic. The testbench's arbitration check reads
  takes from the answers, so it serves only runs in which every take is
  answered `OK` or `ERROR`, and it checks the hold order exactly only in
  `handover` and `hold_order`. The model and the bench judge
  `ctl_next_alloc` only through the answers. The protocol models abstract
  arbitration as a loss at any time and were not changed or run again. The
  take path now reads the port heads' opcode and tag, and was timed only
  inside the layouts. With a threshold of 15 passes, a port whose `ALLOC`
  always arrives in a busy cycle gets about one grant for every 15 takes of
  the others. A holding port that cancels its marking `ALLOC` while an
  `ALLOC` of the same tag stands in its head leaves the allocator idle for
  a cycle; no run drives that case.
- The partition's setup margin at SS is +15.9 ps, under the derated SRAM
  checks.
- The last-violation stage's estimates differ from flat timing: the
  boundary registers by 6 to 17 ps (late side, on the timing-ECO database),
  the port budgets' reference by under 1 ps on a final layout and 15 ps on
  a timing-ECO database. Its hold repair asks a pin for 25 ps of setup
  where the delay cell takes 31.9 ps at SS, which left flat timing +1.1 ps
  on one input path in `trm-route-27`.
- The integration notes' timing-model figures, clock entry and drop shares
  are still release 1.1's; `make views` was not run on `closure-3` to
  `closure-6`.
- No single uninterrupted `make signoff` holds both levels of `e4bcf2f`:
  `closure-6`'s first invocation built both levels and signed the
  partition off, and was stopped during the top's sign-off for two pending
  rows under which nothing failed; the top's sign-off and the checks ran in
  a second invocation on the same build.
- The bench in Verilator opens the ports at the tenth edge after `rst_n`
  rises, where Poppy and sign-off see the twelfth, because of the kit's
  flop model in the reset synchronizer; `reset_edge` therefore checks no
  "no ready before edge 12", and it tests only falls outside the setup
  window.
- The top's last-violation stage judges slew on OpenRCX's parasitics, run
  by OpenROAD beside the layout tool, and its last round, where the rounds
  run out, is checked by sign-off alone. The flow's timer gives constant
  nets no slew, so the tie trees' buffers are sized by rule.
- Timing paths through the SRAMs rest on the kit's typical-only SRAM views
  and are estimates.
- A surviving mutant at the top inverts the clock of the first
  record-table SRAM, and no test at the ports can tell it, since release
  reads the table at most every second cycle. A unit bench of the record
  table (`make unit-record-table`, `make unit-record-table-mutant`, in CI)
  catches it; sign-off's figure (29 of 30) does not count that bench.
- The final stage's per-corner lines ("corner SS worst slack max 974.3")
  print the first path that the timer returns, not the worst; sign-off's
  figures are the ones to read.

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
- `trm-route-26` to `-29`: the last-violation stage's partition clock
  buffers and input-port steps on `trm-route-25`'s timing-ECO database;
  `bank-route-11`: the partition's port buffers (`runs/top_route_25.rst`).
- `closure-4`: `make signoff` from a clean clone of `128110c`, both levels
  SIGNOFF PASS with the top built again (`trm-route-30`), the clock arrival
  check failed; `trm-route-31`: the head's last-violation stage on its
  timing-ECO database (`runs/closure_4.rst`).
- `closure-5`: `make signoff` from a clean clone of `4482b22`, the
  allocator of `4d5d94d`; the partition SIGNOFF PASS, the top
  (`trm-route-32`) SIGNOFF FAIL on slack and electrical, flat timing and
  the clock arrival check failed (`runs/closure_5.rst`).
- `closure-6`: `make signoff` from a clean clone of `5c4b683`, the
  allocator of `e4bcf2f`, then the top's sign-off and the checks again at
  `d8c2de1` on the same build; both levels SIGNOFF PASS, the top
  (`trm-route-33`) built again (`runs/closure_6.rst`).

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
