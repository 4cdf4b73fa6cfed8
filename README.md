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

The RTL is not frozen yet. "CI at 0a02a7d" is `make ci` run from a clean
clone of commit 0a02a7d; other runs are named as in `runs/`, where the run
table gives each one's settings.

| target | specification | measured | run |
|---|---|---|---|
| uncontended read latency, pair 1 and pair 4 | 8 cycles, equal | 8 and 8 (pairs 2 and 3 also 8) | bench `latency`, CI at 0a02a7d |
| sustained read rate, interleaved | 3,200 lines per 1,000 cycles | 3,970 | bench `workload`, CI at 0a02a7d |
| allocation rate, one-line records | one grant every two cycles | 500 grants per 1,000 cycles | bench `r1`, CI at 0a02a7d |
| `RECORDS_PER_BANK` | 48 to 80, nearest 19,000 cells a partition | 80 (14,911 cells synthesized) | `bank-synth-1`, `bank-route-7` |
| partition setup at SS, hold at SS and FF | 1.0 GHz, 30 ps and 8 ps uncertainty, 5% OCV | setup +119.7 ps, hold +10.5 ps, extracted | `bank-route-7` sign-off |
| partition utilization at start | 52% | 53.3% placed, 56.1% routed | `bank-route-7` |
| partition static IR drop | 1.0% share of 3% | 0.91% | `bank-route-7` sign-off |
| top setup at SS, placed | within 5% of the period | +166.5 ps placed, +40.2 ps on global routes (`trm-place-16`) | `trm-place-17` (CI at 0a02a7d) |
| top setup and hold, routed | met at SS and FF | setup -231.1 ps at SS, hold -5.4 ps at FF, extracted | `trm-route-4` sign-off |
| top static IR drop | 1.9% share of 3% | 3.22% | `trm-route-4` sign-off |
| flat timing across both levels | met | setup -61.4 ps at SS, hold -12.9 ps at FF (func); shift met | `trm-route-3` with `bank-route-7` |
| SLVT share | at most 35% of cells | partition 2.9%, top 4.7% (placed) | CI at 0a02a7d |
| channels and spine | at most 10 um | spine 9.99 um, channels 8.64 um | `trm-place-16` |
| mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | CI at 0a02a7d |
| coverage | 90% of lines and branches | top 99.8% and 99.3%, partition 100% | CI at 0a02a7d |

## What is closed and what is open

Closed:

- The partition `trm_bank` is routed and signed off: the sign-off command
  gives SIGNOFF PASS on run `bank-route-7` (`runs/bank_signoff_route_7.txt`).
- The top is placed on the designed floorplan with setup met at the slow
  corner and a global route without overflow (`trm-place-16`,
  `runs/top_place_spine_repeaters.rst`), and has a clock tree, detailed
  routes and a GDS (`trm-route-4`), still with the open items below.
- Both levels are synthesized at full size with `RECORDS_PER_BANK` = 80.
- The testbench's twelve runs pass on the RTL in both simulators, with the
  figures above, and mutants and coverage pass at both levels.
- The protocol models pass (`make model`, outside CI).
- The project's own checks pass on the placed levels: scan shift through
  all 20 chains, the four-state reset, and the Vt share.

Open:

- The top is routed and streamed (`trm-route-4`), but not signed off.
  Its sign-off run fails setup (-231 ps at SS on spine buses that detour
  around the spine's held-back tracks), hold at FF and in the shift mode,
  slew, static drop (3.22% against 1.9%), routing (43 router markers and
  144 spacing markers at the channel edges) and LVS, and lists unread
  operand bits and the scan inputs as items still without their entries.
  Every item stands in `signoff/pending` with its figure and cause
  (`runs/top_signoff_route_4.txt`). The timing ECO stage is written but
  was not run.
- Flat timing across the hierarchy and the clock-arrival check fail on
  `trm-route-3` (`runs/flat_timing_trm_route_3.txt`), as listed in
  `signoff/pending`.
- The 8-cycle latency on the final netlists of both levels together has
  not been simulated; the partition's final netlist passes the testbench
  in its own sign-off (gate simulation of `bank-route-7`).
- The RTL is not frozen, and the die outline is not in the limits.
- The top's own logic synthesizes to 34,551 cells against the plan's
  15,000 (the sign-off size check allows 45,000): about 10,000 of them are
  the registers of the stations, port fronts and output registers, and
  about 4,300 the inverters that the kit's scan flops, which have only an
  inverted output, add behind pass-through registers.
- Timing paths through the SRAMs rest on the kit's typical-only SRAM views
  and are estimates.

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
`tools/README.rst`, with OpenROAD, Verilator, KLayout and the ASAP7 platform
under `$FLOW_HOME`. `build/` holds every result and may be a link to a
cache folder.

The test command, run by CI on every landing:

    make ci

It runs the testbench through the sign-off command at both levels, the
partition's flow through placement with its equivalence proof, early
sign-off and floorplan check, and the top's flow. `make model` runs the
protocol models, `make checks` the project's own scan, four-state and Vt
checks, and `make signoff` rebuilds every level to GDS and signs it off.
