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

M6 (blue) and M7 (pink) of the final top of release 1.1 (run
`trm-route-21`, the layout of `release-1.1b`, drawn by `make
top-routed-picture` from its final DEF), 188.6 x 820.8 um, pair 1 at the
bottom above the south end.

## Release 1.1 (run `release-1.1b`, commit `377ca83`)

Release 1.1 rearranges the spine so that the top can close slew. The
release run `release-1.1b` (`runs/release_1_1b.rst`) is `make signoff
SIGNOFF_FLAGS=--record` in a clone beside the locked limits, from an empty
build. It was paused and brought forward while the top's last-violation
stage was changed, so its partition part ran at `094a4d9` and its top part
at `377ca83`; only top files differ between the two, and a single
uninterrupted `make signoff` of `377ca83` has not been run.

- The partition `trm_bank` (`bank-route-8`, the same layout as in
  `release-1.1`) is signed off: SIGNOFF PASS with 28 checks passed, the
  lock check among them (`runs/release_1_1b_bank.txt`), and SIGNOFF PASS
  with the release bars (`runs/release_1_1b_bank_release.txt`).
- The top `rhodonite_trm` (`trm-route-21`) is signed off: SIGNOFF PASS
  with 29 checks passed, the lock check among them, and nothing pending
  (`runs/release_1_1b_trm.txt`). No pin is over a slew, capacitance or
  fanout limit in either mode at any corner; setup is +11.7 ps at SS and
  hold +11.7 ps at FF. With the release bars it is SIGNOFF PASS too, with
  30 checks passed, the record of figures 42 of 42 among them
  (`runs/release_1_1b_trm_release.txt`).
- Flat timing (func setup +32.5 ps at SS, hold +11.0 ps at FF), the
  clock-arrival check (-16.0 to +46.8 ps at SS against 50 ps),
  scan shift, four-state reset, Vt share and the final-netlist latency
  check pass (`runs/release_1_1b_checks.txt`).
- `make views` wrote the hand-off views in the same clone (37 s); the
  document "Integration notes" gives their figures.

The top's last open item was slew. `release-1.1` (commit `feed32a`) left
380 pins over the limit at SS, and the timing ECO of `f477ed7` left 23
(`trm-route-19`). The flow had not seen those 23. The layout tool's extraction
splits long straight wires into short pieces, while OpenRCX, which sign-off
runs, keeps each straight piece whole, so long spine runs read up to 1.33
times faster in the flow. The flow's timer also gives constant nets no slew.
That hid the tie tree feeding the partitions' `bank_id` pins and the
`scan_en` tree, which case analysis holds in both modes. The last-violation
stage now extracts the ECO's layout with OpenRCX, judges slew on it, and
works in rounds:

- it puts a BUFx12f repeater halfway to each load at 300 ps or more;
- it makes the tie trees' buffers BUFx16f;
- it sizes for setup;
- it extracts with OpenRCX again after each round.

Its attempts are `trm-fix-2` to `-7`, `trm-route-20` and `-21`
(`runs/top_route_20.rst`).

The first release run, `release-1.1` (commit `feed32a`,
`runs/release_1_1.rst`), signed the same partition off and left the top
SIGNOFF OPEN on those 380 slew pins, with every other check passing.

A rebuild of `trm-route-16`'s commit on a new machine (run `closure-2`,
`runs/closure_2.rst`) came out byte for byte equal to the earlier runs at
both levels, so the top now rebuilds on another machine.

- RTL (commit `486039f`, a change after the freeze at `778e15b` for the
  release run's slew report; frozen again for release 1.1 at `486039f`):
  the return station of pairs 1 and 2 stands in channel 1
  (`u_near_return_station`), and a kept `trm_return_merge` ORs both
  stations' port lanes there after their registers. The top's and the
  partition's function checks pass with release 1.0's figures (mutants 29
  of 30 at the top, the merge's mutants killed; coverage 99.8% and 99.3%;
  latency 8 cycles at every pair).
- Spine budget (`make spine-budget`, document "Top floorplan", Spine
  budget), checked first against the release layout (93% of its slew
  misses predicted), with the review's S23 corrections, and partition port
  budgets derived from it (710 ps before a partition input pin, 650 ps
  after an output pin).
- Design review of the change (document "Design review", S6 to S24): four
  serious findings of a fresh review, S12 to S15.
- Top floorplan: pairs 2 to 4 flipped north-south and moved 24 nm so that
  their pins stay on the top's tracks (the floorplan check in CI holds
  every partition pin on a track), the near station fenced in channel 1.
- Top layout attempts on the new arrangement: `runs/top_place_25.rst` to
  `top_place_40.rst`, `runs/top_route_12.rst`, `runs/top_route_15.rst`
  (`trm-route-14` to `-16`), `runs/top_route_17.rst` (`trm-place-46` to
  `-50`, `trm-route-17` to `-19`) and `runs/top_route_20.rst` (the
  last-violation stage, `trm-fix-2` to `-7`, `trm-route-20` and `-21`).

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

The RTL was frozen at commit `778e15b` for release 1.0, changed at
`486039f` for release 1.1 and frozen again there (specification, section
"RTL freeze"). Every figure below comes from `release-1.1b` (partition
`bank-route-8` at `094a4d9`, top `trm-route-21` at `377ca83`) unless the
row names another run; release 1.0's figures (`closure-1`, commit
`b09e134`, layouts equal to `release-1.0`'s) follow in brackets where they
differ. The SRAM views are typical-only, so figures of paths through the
SRAMs are estimates.

| target | specification | measured | run |
|---|---|---|---|
| uncontended read latency, pair 1 and pair 4 | 8 cycles, equal | 8 and 8 (pairs 2 and 3 also 8), on the RTL and on the final netlists of both levels | bench `latency` in both sign-offs; `check-latency-top` |
| sustained read rate, interleaved | 3,200 lines per 1,000 cycles | 3,970 | bench `workload` |
| allocation rate, one-line records | one grant every two cycles | 500 grants per 1,000 cycles | bench `r1` |
| `RECORDS_PER_BANK` | 48 to 80, nearest 19,000 cells a partition | 80 (14,160 cells synthesized; [14,914]) | partition sign-off, size |
| partition setup at SS, hold at SS and FF | 1.0 GHz, 30 ps and 8 ps uncertainty, 5% OCV | setup +20.0 ps, hold +11.0 ps at FF, extracted, under 710 and 650 ps port budgets ([+119.7 ps, +10.5 ps under 500 ps budgets]) | partition sign-off |
| partition utilization at start | 52% | 53% placed, 55.5% routed ([53.3%, 56.1%]) | `bank-route-8` ([`bank-route-7`]) |
| partition static IR drop | 1.0% share of 3% | 0.56% ([0.91%]) | partition sign-off |
| top setup and hold, routed | met at SS and FF, both modes | setup +11.7 ps at SS, hold +11.7 ps at FF (func); shift +5.47 ns and +11.7 ps ([+8.1 ps, +12.2 ps]) | top sign-off |
| top static IR drop | 1.9% share of 3% | 0.83% on VDD, 0.82% on VSS, with each partition at 24.31 mW (228.7 mW in all) ([0.72%]) | top sign-off |
| top slew limits | Liberty's | met: no pin over a slew, capacitance or fanout limit in either mode at any corner ([3,635 pins over at SS, worst 0.876 ns]; `release-1.1`: 380, 0.462 ns) | top sign-off |
| top clock-pin slew at TT | 60 ps | 27.6 ps ([30.1 ps]) | top sign-off, clocks |
| DRC, both levels | no class beyond a stock block's | no judged marker (top: 316 of 1,577 windows drawn) | both sign-offs |
| flat timing across both levels | met | met in every mode: setup +32.5 ps at SS, hold +11.0 ps at FF (func); shift +6.33 ns and +11.0 ps ([+12.2 ps, +10.5 ps]) | `make flat-timing` |
| clock arrival of top registers at partition pins | within 50 ps of the partition's mean | -16.0 to +46.8 ps at SS, -14.4 to +20.5 ps at FF ([-28.9 to +39.7 ps at SS]) | `make clock-check` |
| scan shift | every chain | 20 chains, 50,301 flops, 0 mismatches (partition 2 chains, 5,033 flops) | `check-scan-top`, `check-scan-bank` |
| four-state reset | no control output unknown after reset | every ready output known and high at edge 12 | `check-xprop` |
| SLVT share | at most 35% of cells | partition 1.52%, top 2.06% ([0.52%, 9.01%]) | `check-vt-bank`, `check-vt-top` on the final DEFs |
| channels and spine | at most 10 um | spine 9.99 um, channels 8.616 um under the flipped pairs (8.64 um in release 1.0) | floorplan check in CI |
| mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | both sign-offs |
| coverage | 90% of lines and branches | top 99.8% and 99.3%, partition 100% | both sign-offs |

## What is closed and what is open

Closed:

- Both levels are signed off in `release-1.1b`, in `make signoff` and
  with the release bars (`runs/release_1_1b_bank.txt`,
  `runs/release_1_1b_bank_release.txt`, `runs/release_1_1b_trm.txt`,
  `runs/release_1_1b_trm_release.txt`). The partition's budgets come from the
  top's spine budget (710 ps before an input pin, 650 ps after an output
  pin); release 1.0's 500 ps each way had let the top's return lane take
  661 to 691 ps.
- At the top: setup and hold in both modes at every corner, slew,
  capacitance and fanout, static drop (0.83% against 1.9%), DRC, LVS,
  clocks (clock-pin slew 27.6 ps at TT against 60 ps, port registers within
  18.6 ps of their mean at SS against 50 ps), equivalence, gate simulation,
  mutants, coverage, parasitics and the lock check.
- The project's own checks on the release layouts: scan shift, four-state
  reset, Vt share, final-netlist latency, flat timing and clock arrival
  (`runs/release_1_1b_checks.txt`).
- `make signoff` builds both levels, runs every part even when a level's
  sign-off fails, and fails at its end if any part failed or a level is not
  SIGNOFF PASS.
- The top rebuilds byte for byte on another machine (`closure-2`,
  `runs/closure_2.rst`), since its routing stages set no wall-clock limit
  (`runs/top_repeat_1.rst`); `release-1.1b` rebuilt `release-1.1`'s
  partition and detailed route, and `trm-route-19`'s ECO, byte for byte.
- The routing stages of both levels stop on router markers, and the
  partition's constraints switch the driving cell off only under their own
  variable.
- The hand-off views build from the release clone (`make views` in
  `release-1.1b`), and the document "Integration notes" gives their use
  and release 1.1's clock entry, drop shares and port budgets.

Open:

- `release-1.1b` is not one uninterrupted `make signoff` of one commit:
  its partition part ran at `094a4d9` and its top part, in a second
  invocation on the same build, at `377ca83` (`runs/release_1_1b.rst`).
  Only top files differ between the two. A clean, single `make signoff` of
  the head has not been run.
- The top's last-violation stage judges slew on OpenRCX's parasitics, run
  by OpenROAD beside the layout tool, since the layout tool's extraction
  reads long straight spine runs up to 1.33 times faster than sign-off's.
  Its repeaters go in by rule (halfway to each load at 300 ps or more,
  BUFx12f or larger), in at most four rounds; the last round, where the
  rounds run out, is checked by sign-off alone. The flow's timer gives
  constant nets no slew, so the tie trees' buffers are sized by rule and
  only sign-off measures the tied pins. With a tie cell at each tied pin
  (`trm-route-20`), OpenRCX left 143 short nets open at the load although
  the router reported no marker and LVS passed; why was not found
  (`runs/top_route_20.rst`).
- The flow's own timing after the last-violation stage reads setup -6.4 ps
  on the layout tool's extraction where sign-off reads +11.7 ps.
- The flow's slew and setup estimates on the global routes do not predict
  the extracted ones on the spine's held nets (46 against 332 pins in
  `trm-route-17`), so the spine's global-route stage can't be judged there.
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
- `trm-route-15` missed hold by 3.9 ps at FF on one port input, which the
  flow's own timing put at +9.7 ps; the disagreement was not looked into.
- The spine budget's delay model is checked against the release 1.0 layout
  only through that layout's slacks. With the partition views of
  `bank-route-8` its return-lane runs read -136 and -193 ps, because it
  reads 869 ps of clock-to-output where `bank-route-7`'s views give 611 ps;
  this was not explained, and the budget in the document "Top floorplan"
  was made with `bank-route-7`'s views.
- The final stage's per-corner lines ("corner SS worst slack max 975.2")
  print the first path that the timer returns, not the worst; sign-off's
  figures are the ones to read.
- The top's own logic is 54,482 placed cells (35,644 synthesized): about
  10,000 registers of the stations, port fronts and output registers,
  inverters behind the scan flops' inverted output, and the spine and
  repair buffers.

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

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | testbench, reference model, project checks' benches, SRAM simulation models |
| `model/` | Murphi models of the record protocol (`make model`) |
| `constraints/` | SDC of each level by mode |
| `flow/bank/`, `flow/top/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | floorplan, scan and Vt checks |
| `signoff/` | sign-off configuration and locked limits; a list of open items (`pending`) stands there only while an item is open |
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
