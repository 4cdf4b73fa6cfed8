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

M6 (blue) and M7 (pink) of the final top of run `closure-5` (drawn by the
top's picture script from its final DEF), 188.6 x 820.8 um, pair 1 at the
bottom above the south end. That layout is not signed off.

## State (run `closure-5` of `4482b22`; head's RTL `24e096d`)

The last whole sign-off is `closure-5` (`runs/closure_5.rst`), one
uninterrupted `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean
clone of `4482b22` beside the locked limits, 2 h 48 min. It holds the
allocator change of `4d5d94d`, and the top was synthesized and laid out
again from it (`trm-route-32`).

- The partition `trm_bank` is **signed off**: SIGNOFF PASS, 28 checks
  passed (`runs/closure_5_bank.txt`), on the layout of `closure-4`, byte for
  byte. Setup +15.9 ps at SS, hold +8.3 ps at FF, worst static drop 0.79%
  on VSS.
- The top `rhodonite_trm` is **not signed off**: SIGNOFF FAIL, 27 checks
  passed, slack and electrical failed (`runs/closure_5_trm.txt`). Setup
  -54.5 ps at SS in func on 20 endpoints (hold +6.0 ps at FF, shift
  +5.47 ns), 8 pins over the slew limit at SS, and two inputs
  (`cluster0_req_opcode[0]` and `[2]`) that meet logic with no buffer.
- The project's checks pass: scan shift of both levels, four-state reset,
  Vt share (SLVT 0.88% and 5.23%) and read latency of 8 cycles at every
  pair on the final netlists. Flat timing fails in func (setup -22.0 ps at
  SS, hold -3.6 ps at FF) and passes in shift, and the clock arrival check
  fails on the early side (-67.0 ps at bank 3 at SS)
  (`runs/closure_5_checks.txt`). The top's two failed checks, flat timing
  and the clock arrival check stand in `signoff/pending`.

The new top is a worse layout than `closure-4`'s, whose flow was the same
up to the timing ECO. Its timing ECO ended at -26.4 ps, where `closure-4`'s
reached +6.8 ps. The last-violation stage then found the south request
station's registers early and delayed 84 of its 85 clock leaves, split 648
slow nets in its first round, and ended at -71.8 ps. Why the two tops part
at the timing ECO was not found.

The head's RTL, `24e096d`, adds a second allocator change after
`closure-5`: a waiting port keeps the tag of the `ALLOC` that marked it,
and only a `CANCEL` of that tag ends its wait. It has no layout yet.

Since release 1.1 (`release-1.1b`, below) the design changed in these ways:

- The SRAMs' setup and hold checks get the 10% derate that their delays had,
  at both levels, and flat timing runs the partition constraints' SRAM
  derate lines (`a3fe20b`).
- The top's RTL (`724328c`) mends three faults, each shown by a testbench
  run that fails on `486039f`: an allocator lock-out (`fairness`), register
  replies holding launch descriptors back (`turns`), and ports open in the
  first cycle of reset (`reset_edge`).
- The allocator (`4d5d94d`, `24e096d`, the freeze) mends three more, each
  shown by a run that fails on the RTL before it. A refused port now
  counts the takes of other ports that pass it; at four it goes ahead of
  the others and at seven it holds the allocator, which keeps the rate
  under load at 995 grants in 2,000 cycles (`load`; 750 on `724328c`).
  `CLEAR_RESERVATION` ends no wait (`clear_lockout`), and only a `CANCEL`
  of the marking tag does (`cancel_lockout`). A port that keeps asking is
  taken after at most ten `ALLOC`s of other ports. The interface and the
  specification state the arbitration, its bound and its conditions.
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

The last signed-off top is `closure-4`'s (`128110c`, `runs/closure_4.rst`,
SIGNOFF PASS at both levels, the clock arrival check failed at +59.6 ps),
and the last layout that passed every check is `trm-route-31`
(`closure-4`'s timing-ECO database with the stage of `6dcb274`, signed off
with `make top-signoff` alone; no `make signoff` of it). Neither holds the
allocator changes.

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
1.1, at `724328c` for `closure-3` and `closure-4`, and at `24e096d` now
(specification, section "RTL freeze"). Every figure below comes from
`closure-5` (commit `4482b22`, a clean `make signoff`, RTL of `4d5d94d`)
unless the row names another run. Figures of `closure-4` (`128110c`, the
last top signed off) follow in brackets where they differ. The bench rows
on the allocator come from the bench in both simulators at the head
(`24e096d`'s RTL with the bench of `17c0425`), which gives the same figures
as `closure-5`'s sign-off bench where both have the run. The SRAM views are
typical-only, so figures of paths through the SRAMs are estimates.

| target | specification | measured | run |
|---|---|---|---|
| uncontended read latency, pair 1 and pair 4 | 8 cycles, equal | 8 and 8 (pairs 2 and 3 also 8), on the RTL and on the final netlists of both levels | bench `latency` in both sign-offs; `check-latency-top` |
| sustained read rate, interleaved | 3,200 lines per 1,000 cycles | 3,970 | bench `workload` |
| allocation rate, one-line records | one grant every two cycles | 500 grants per 1,000 cycles | bench `r1` |
| allocation under a lock-out pattern | every port that keeps asking is served | port 0 granted at its third attempt, 20 cycles after its first, after exactly 7 grants of port 1; the same with `CLEAR_RESERVATION` written every third cycle, and with a `CANCEL` of another tag before each repeat; at most 7 grants pass a waiting port under load, against a stated bound of 10 (`724328c`'s RTL with the frequent clear: never granted; `4d5d94d`'s with the `CANCEL`s: never granted) | bench `fairness`, `clear_lockout`, `cancel_lockout`, `load` |
| allocation under load, 8 one-line `ALLOC`s outstanding a port | about one grant every two cycles, at least 950 in 2,000 | 995 and 992 (two seeds); 859 and 879 with 4 outstanding (`724328c`'s RTL: 750 and 741) | bench `load` |
| descriptors while the front end reads every cycle | a descriptor leaves in bounded time | 15 cycles from `LAUNCH`, as alone (`release-1.1b`'s RTL: held for 2,000 cycles) | bench `turns` |
| ready after `rst_n` falls | no transfer taken while the logic is in reset | low from the second edge in all 20 trials; ready again at edge 12 | bench `reset_edge` |
| `RECORDS_PER_BANK` | 48 to 80, nearest 19,000 cells a partition | 80 (14,175 cells synthesized) | partition sign-off, size |
| partition setup at SS, hold at SS and FF | 1.0 GHz, 30 ps and 8 ps uncertainty, 5% OCV, SRAM checks derated 10% | setup +15.9 ps, hold +8.3 ps at FF | partition sign-off |
| partition static IR drop | 1.0% share of 3% | 0.79% on VSS, 0.34% on VDD | partition sign-off |
| partition ports | a buffer at every port that switches | met | partition sign-off, electrical |
| top setup and hold, routed | met at SS and FF, both modes | **setup -54.5 ps at SS on 20 endpoints, failed**; hold +6.0 ps at FF (func); shift +5.47 ns and +6.0 ps ([+10.6 ps, +6.2 ps]) | top sign-off |
| top static IR drop | 1.9% share of 3% | 0.88%, with each partition at 24.28 mW (230.0 mW in all) ([0.85%, 229.2 mW]) | top sign-off |
| top slew limits and port buffers | Liberty's; a buffer at every input | **8 pins over the slew limit at SS (worst 0.360 ns against 0.32 ns), and `cluster0_req_opcode[0]` and `[2]` without a buffer, failed** ([met]) | top sign-off, electrical |
| top clock-pin slew at TT | 60 ps | 31.7 ps ([32.1 ps]) | top sign-off, clocks |
| port register skew | 50 ps | 33.9 ps at SS ([21.8 ps]) | top sign-off, clocks |
| DRC, both levels | no class beyond a stock block's | no judged marker (top: 316 of 1,577 windows drawn) | both sign-offs |
| flat timing across both levels | met | **func setup -22.0 ps at SS and hold -3.6 ps at FF, failed**; shift +6.22 ns and +12.4 ps ([met: +23.6 ps, +8.7 ps]) | `make flat-timing` |
| clock arrival of top registers at partition pins | within 50 ps of the partition's mean | **-67.0 ps at bank 3 at SS, failed**; -67.0 to +49.0 ps at SS, -58.2 to +15.8 ps at FF ([+59.6 ps at bank 2, failed]); `trm-route-31`: -34.5 to +42.6 ps at SS | `make clock-check` |
| scan shift | every chain | 20 chains, 50,324 flops, 0 mismatches (partition 2 chains, 5,033 flops) | `check-scan-top`, `check-scan-bank` |
| four-state reset | no control output unknown after reset | every ready output known and high at edge 12 | `check-xprop` |
| SLVT share | at most 35% of cells | partition 0.88%, top 5.23% ([4.20%]) | `check-vt-bank`, `check-vt-top` on the final DEFs |
| channels and spine | at most 10 um | spine 9.99 um, channels 8.616 um | floorplan check in CI |
| mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | both sign-offs |
| coverage | 90% of lines and branches | top 99.78% and 99.31%, partition 100% | both sign-offs |

## What is closed and what is open

Closed:

- The allocator's rate under load and its lock-outs. Under load (eight
  one-line `ALLOC`s outstanding a port) the allocator grants 995 and 992
  records in 2,000 cycles (`load`; 750 and 741 on `724328c`). A port is no
  longer locked out by frequent `CLEAR_RESERVATION` writes
  (`clear_lockout`) or by its own `CANCEL`s of other tags
  (`cancel_lockout`). Each run fails on the RTL before its mend and passes
  at the head in both simulators; the sign-off's bench, coverage (99.78%
  and 99.31%) and mutants (29 of 30, 20 of 20) pass on the head's RTL in
  CI. The interface's Allocation section, its rows under "Requests that
  meet" and the specification's Allocator section state the arbitration,
  its bound of ten `ALLOC`s of other ports and the bound's conditions.
- The three faults of `486039f` (allocator lock-out, descriptors held back
  by register replies, ports open in the first cycle of reset), mended at
  `724328c` (`fairness`, `turns`, `reset_edge`).
- The typical-only SRAMs' setup and hold checks carry the 10% derate at
  both levels, and flat timing gives the partition's SRAMs the partition
  constraints' derate.
- The partition is signed off in `closure-5` (`4482b22`), with the layout
  of `closure-4`: SIGNOFF PASS, 28 checks, drop 0.79% with the top row kept
  free, a buffer at every port.
- `make signoff` of one commit ran uninterrupted from an empty build in a
  clean clone (`closure-5`, 2 h 48 min). It builds both levels, runs every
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

- The top is not signed off at the head. `closure-5`'s top, the first on
  the new allocator, fails sign-off's slack (-54.5 ps at SS) and electrical
  (8 slew pins, two inputs with no buffer) checks, flat timing (-22.0 ps,
  hold -3.6 ps) and the clock arrival check (-67.0 ps), all in
  `signoff/pending` (`runs/closure_5.rst`). The head's RTL (`24e096d`)
  has no layout at all. The last top signed off, `closure-4`'s, and the
  last that passed every check, `trm-route-31`, hold the allocator of
  `724328c`.
- `closure-5`'s timing ECO ended at -26.4 ps where `closure-4`'s reached
  +6.8 ps from a similar start: the router could not fit its first rounds'
  repairs into the spine, and the later rounds were undone for too small a
  gain. Its worst paths were the south station's reset register into the
  mid station's clock-gate enables and the mid return station into the
  fence. The last-violation stage then delayed 84 of the south request
  station's 85 clock leaves and split 648 slow nets, and ended 45 ps worse.
  With every gaining round kept (`0e8034b`), the same ECO stage on a copy
  of `closure-5`'s routed database ended at -5.0 ps; no whole flow has run
  with it (`runs/closure_5.rst`).
- The top's flow buffers its inputs after placement, and nothing checks
  afterwards that each input keeps its buffer; in `closure-5` two did not.
- The tree builder leaves the station registers at the partition pins
  apart from the partitions' mean: it balances each partition clock pin
  against the longest clock path of the timing view (328.5 ps at SS), while
  the partition's registers see the edge on average 289 ps after the pin,
  and the station registers sit behind clock gates. The last-violation
  stage corrects it afterwards, partition by partition and leaf by leaf,
  and its room is bounded by the setup of the paths that it delays. In
  `closure-5` port 0's south request registers stayed up to 67 ps early.
- The clock tree's depth moves with small netlist changes: the top's
  registers saw the edge at 886 ps on average at SS in `trm-route-22`,
  738 ps in `release-1.1b`, 765 ps in `trm-route-25`, 881 ps in
  `closure-4` and 823 ps in `closure-5`, and the clock arrival check passes
  or fails with it. Why the tree builder gives such different trees was not
  looked into.
- The allocator's bound is a port's, not an `ALLOC`'s: a take of any of a
  port's `ALLOC`s ends its wait, so one `ALLOC` of a port whose other tags
  keep landing in free cycles can be refused for ever (design review A2).
  A hold idles the allocator until the holding port repeats, up to 64
  cycles, so the rate under load holds only for clusters that repeat
  promptly (A3). The interface states both. No run covers either.
- The allocator's new arbitration was read once afresh (design review A1 to
  A6) before the `CANCEL` tag change; that change was not read again, and
  sign-off's mutant draw put no mutant on the tag logic. The protocol
  models abstract arbitration as a loss at any time and were not changed or
  run again. The take path is longer (the hold and the ahead rule in front
  of the round-robin pick) and was timed only inside the layouts.
- The partition's setup margin at SS is +15.9 ps, under the derated SRAM
  checks.
- The last-violation stage's estimates differ from flat timing: the
  boundary registers by 6 to 17 ps (late side, on the timing-ECO database),
  the port budgets' reference by under 1 ps on a final layout and 15 ps on
  a timing-ECO database. Its hold repair asks a pin for 25 ps of setup
  where the delay cell takes 31.9 ps at SS, which left flat timing +1.1 ps
  on one input path in `trm-route-27`.
- The integration notes' timing-model figures, clock entry and drop shares
  are still release 1.1's; `make views` was not run on `closure-3`,
  `closure-4`, `closure-5` or the head.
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
