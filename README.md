# Ethernet PDU session bridge

The bridge forwards Ethernet frames between the PDU sessions of one network
instance in the user plane of a private-5G chip. Each 192-bit header is
classified by its ingress session, its destination MAC is looked up in a
4,096-entry forwarding database (four bank partitions of four SEC-DED
ways), its source MAC is learned, and the header leaves as one unicast or
drop descriptor, or as one copy for every member of its network instance,
in per-session order on a 64-bit egress. It is built in ASAP7 at 1.0 GHz as
three levels: `ebr_top` with the classifier and the 2048x39 session SRAM,
four copies of `ebr_bank` and one `ebr_repl`, 22 SRAMs in all.

![routed top level](doc/images/ebr_top_route.png)

The picture is the routed top level of run T15 in `runs/runs.rst` (RTL of
19f4145, flow of cb3239a): the four banks as a 2 x 2 cluster with
crossbar strips north of, between and south of its rows, the replication
partition upright in the north-east corner, the session SRAM in the west
column. The top's own logic sits west beside the session SRAM and east
between the banks and the replication partition, and crosses the
partitions on M6 and M7 between their straps. It was drawn by
`flow/scripts/layout_image.tcl` and reduced to 1,200 pixels with
ImageMagick's `convert`. The placed top of run P9 and the routed
partitions (the bank of R10, the replication partition of R11) are in
`doc/images/`.

## Status

Release 1.0 is the hand-off of the routed top T15 and of its ECO revision
E3, built with the flow of cb3239a on the bank of R10 and the replication
partition of R11. It is not signed off: the partitions pass `signoff run`,
the top does not, and the misses below stand in `signoff/pending` with
their figures and causes. The RTL is frozen; its changes since then each
name their reason from a report (the request crossbar in 3e5ccd5, and
codings that keep the RTL's registers through synthesis, 056c08c to
19f4145).

Both partitions pass `signoff run` in both modes (`func`, `shift`) at
the slow, typical and fast corners: `ebr_bank` on R10 (S20) and
`ebr_repl` on R11, a 2:1 die of 64.80 x 129.60 um (S23). They route their
signals on M2 to M5 and leave M6 to their supply straps, so the top routes
over them on M6 and M7.

The top T15 was built from its floorplan on those partitions' routed
views (T14's placement, tree, global and detailed route), then given the
flow's new repair stage on extracted wires, which swaps threshold
flavours on setup paths and so keeps their wires, and a clean-up route
(`runs/top_repair_first.rst`). Its global route has no overflowing edge
and its detailed route no violation. `signoff run` on T15 (S30, every
check but the bench, coverage and mutants, which CI runs, and the
routing, DRC, LVS, grid, macros, power and drop checks, which were not
run) leaves these open:

- setup in `func` at SS: -66.0 ps on 17 of 14,416 endpoints (-0.52 ns in
  all), through two delay cells that the global route's hold repair put on
  a path whose other branch needs them;
- hold in `shift`: -1.5 ps at SS, -6.0 ps at TT and -5.7 ps at FF, from
  `scan_en` to SE pins (met in `func`);
- slew: 6 pins over 320 ps at SS, worst 409.7 ps;
- port registers against the mean clock arrival: 67.3 ps at SS against
  50 ps on 4 of 317 registers, and clock pin slew at TT: 81.0 ps against
  60 ps on 7 lockup-latch and register clock pins;
- equiv and rtl: the 16 bank scan inputs differ from the RTL's with
  `scan_en` at 0, because the chain stitching of 1ee57d7 feeds each bank's
  scan input from a top flop through a lockup latch where the RTL connects
  the scan port; the rtl check also finds the next states of the 32
  `u_reorder.state[*][1]` registers differing, whose cause has not been
  found (the equivalence of the final and synthesized netlists proves
  every register).

The own checks on T15 with R10 and R11: the clock tree spreads `clk` over
158.9 ps (limit 100; T13: 307.3 ps) with insertion up to 587.6 ps (limit
600), `clk_reg` over 68.4 ps up to 554.5 ps; flat timing misses setup by
66.0 ps at SS and hold by 12.5, 8.6 and 9.3 ps at SS, TT and FF (a scan
port into a top chain head) and in shift by up to 26.9 ps (`scan_en`);
16 scan chains shift; idle power is 7.32% of full load.

The ECO revision E3 moves the egress pins to the south edge by the ECO
stage on T15: 405 cells added, resized or moved, egress +34.2 ps in and
+25.4 ps out and ingress +39.4 and +180.4 ps at its budgets, on the
flow's extraction. It keeps T15's misses (setup -63.2 ps on the flow's
extraction), its route left 3 shorts on M2, and `signoff` has judged
only its frozen items, which pass (S31).

`signoff run --release` was not tried, since items are open. `make
signoff` has not yet run end to end from a clean checkout: T14 and T15
were built stage by stage with the committed scripts of the commits named
in `runs/runs.rst`, in builds outside the checkout, and their hand-off
views by `make handoff-base` and `make handoff-eco` on those databases.

Every known miss is listed in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| header interval, `+test=workload` | at most 2,000 milli-cycles | 2000 | S6, S8 |
| replica interval, `+test=flood` | at most 1,000 milli-cycles | 1000 | S6, S8 |
| unicast latency without bank conflicts | at most 16 cycles | 15 (14 on an idle block) | S6, S8 |
| coverage of lines and branches | 90% | top 99.8% and 99.6%, bank 99.3% and 98.5%, replication 100% | d9648e2 |
| mutants caught, all and control | 85% and 70% | bank 30/30 and 19/20, replication 28/30 and 19/20, top 28/30 and 20/20 (26/30 by the main bench alone) | M3, M4, M6 |
| `ebr_repl` sign-off | SIGNOFF PASS | PASS, setup +175.8 ps, hold +4.8 ps, 28 checks (`signoff` 1.6d) | S23, R11 at 41cccc1 |
| `ebr_bank` sign-off | SIGNOFF PASS | PASS, setup +8.0 ps, hold +8.2 ps, 28 checks | S20, R10 at 3ad267b |
| `ebr_top` sign-off | SIGNOFF PASS | not met on T15: setup -66.0 ps (func, SS) on 17 endpoints, hold in shift -6.0 ps (TT), slew on 6 pins at SS, port skew 67.3 ps and clock slew 81.0 ps at TT; equiv and rtl fail on the bank scan inputs (chain stitching) and the rtl check on 32 reorder state registers; lock, size, design, structure, gatesim, crossings, placement, levels, parasitics, corners and more pass; routing, drc, lvs, macros, grid, power and ir not run on T15; record not yet recorded | S30, T15 at cb3239a |
| top global route overflow | none | T14 and T15: 0 gcell edges (T13: 8,237, every one on M7 over the banks, where the global router had copied the partitions' M6 strap obstructions) | T14, G3 at efa48ce |
| top setup, routed | no negative slack | T15: WNS -66.0 ps, TNS -0.52 ns (final stage at SS, equal to sign-off's); T14: -77.5 ps, -4.29 ns; T13: -37.7 ps | T15 at cb3239a, T14 |
| top hold, routed | no negative slack | T15: +4.8 ps over three corners in func (final stage); sign-off: func met, shift -6.0 ps at TT (`scan_en` to SE) | T15, S30 |
| insertion delay through the hierarchy | 600 ps (700 on `clk_reg`) | met on T15: up to 587.6 ps on `clk`, 554.5 ps on `clk_reg`, on extracted wires at SS (T13: 644.9 ps) | own script on T15 |
| skew | 100 ps | not met on T15: 158.9 ps on `clk` over 21,207 registers of all levels (bank 2 about 40 ps earlier than the other partitions, the top's latest leaves about 35 ps later than its tree's estimate), `clk_reg` 68.4 ps, on extracted wires at SS (T13: 307.3 ps) | own script on T15 |
| port registers against the mean clock arrival | within 50 ps (sign-off clocks check) | not met on T15: 67.3 ps at SS on 4 of 317 port registers (T13: 90.7 ps) | S30 |
| ECO revision sign-off | SIGNOFF PASS | not met on E3 (T15 with the egress moved): the flow reads setup -63.2 ps and hold -0.7 ps on the base's paths, and the ECO route left 3 M2 shorts; frozen passes (S31: ports, logic, clock tree, outline); its timing, routing, drc and lvs checks not run | E3 at cb3239a |
| ECO cells added, resized or moved | at most 1,500 | 405 (110 added, 264 resized, 31 moved) on E3 (E2 on T13: 311) | E3 |
| ECO port budgets, `func` | `egr_*` 550 ps, `ing_*` 500 ps, no negative slack | E3: egress in +34.2 ps, out +25.4 ps (T15 with east pins at 550 ps: -140.2 and -14.4 ps); ingress in +39.4 ps, out +180.4 ps, at SS on the flow's extraction | E3 |
| bank outline and utilization | square, 52% | 136.08 x 136.08 um, 51.3% placed, 52.3% final | P3, R6 |
| replication outline and utilization | 2:1, 54% | die 64.80 x 129.60 um (2.000), 53.2% placed, 53.9% final | R11 at 41cccc1 |
| top outline | 2:1 | 669.60 x 337.02 um (1.987) | P9 |
| channels between partitions | at most 10 um | 9.94 to 9.99 um | P9 |
| SLVT share | at most 25% of cells | bank 16.1%, replication 8.6% (routed), top 6.1% (placed), block 13.0% | R4, R5, P9 |
| scan chains | 16 of at most 1,400 flops at the top | 16 chains of 1,343 to 1,347 flops shift on T15's final netlist (with R10 and R11); bank 4 and replication 4 chains shift on R10 and R11 | own script on T15 |
| four-state reset | no control output unknown after reset | 4 reset orders, 0 unknown samples | own script, CI |
| idle standard-cell power | at most 15% of full load | 7.32% on the final netlists of T15, R10 and R11 (T11: 7.16%) | own script on T15 |
| flat timing across the hierarchy | no negative slack | not met on T15: setup -66.0 ps (func, SS), met at TT and FF and in shift; hold in func -12.5 ps (SS), -8.6 ps (TT), -9.3 ps (FF) on a scan port into a top chain head, in shift -22.3 to -26.9 ps on `scan_en` | own script on T15 |
| static IR drop | 1% in a partition, 2% at the top | partitions pass their 1%; the top's sources are the chip's via points on its M7 straps (`make power-sources`) | S6, S8 |

Runs are listed in `runs/runs.rst` with their commits; figures marked as
flow estimates come from the flow's own timing, not from sign-off. The
locked planned sizes (`cells` in `signoff/*.limits.toml`: 40,000, 38,000
and 26,000) are twice the requirements' estimates of 20,000, 19,000 and
13,000; the size check is judged against the locked figures.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog of every module, one per file |
| `tb/` | top-level bench `ebr_tb`, unit benches in `tb/unit/`, simulation models of the SRAM macros and the clock gate |
| `model/` | reference model and case generator (Python), Murphi models in `model/murphi/` |
| `tests/cases/` | stimulus and expected descriptors written by `model/ebr_cases.py` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, design review and integration notes |
| `runs/` | table of runs and their records |

## Use

The test command is `make ci` (what `.ci/run` calls). It runs, for every
level, `signoff run --only lock,design,bench,mutants,coverage`, the
four-state reset simulation and its bad-input test, the bank flow through
global placement with the floorplan check, `signoff run --early` on every
level and the floorplan check's own bad-input test, and closes with a line
of passed and failed steps. The function checks and the flow run side by
side, and the steps share the cores that the run may use (`nproc`, or
`CI_CORES`). Each step has its log in `build/ci/`. A clean clone of
6c3c2b7 passed all 17 steps in 8 min 54 s on this 15-core machine with
nothing else running.

| command | does |
|---|---|
| `make` | every level to GDS and the hand-off views in `build/handoff/`: the partitions' views, and for each revision of the top (`base/`, `eco/`) its GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode and pin placement |
| `make handoff-base`, `make handoff-eco` | the hand-off views of one revision |
| `make eco` | the ECO revision from the base's routed database into `build/ebr_top_eco/` |
| `make pin-tables` | copies the generated pin tables that `doc/integration.rst` includes into `doc/` |
| `make signoff` | `make`, then `signoff run` on every level (the two partitions side by side) and the project's own checks; writes each step's wall time to `build/signoff/times.txt` and fails if any step fails |
| `make bench` | top-level bench, every run, with Verilator |
| `make unit` | unit benches of the partitions and the control units |
| `make model` | Murphi models and their seeded faults (about 7 minutes, not in CI) |
| `make bank-final`, `make repl-final`, `make top-final` | one level through routing and GDS into `build/LEVEL/` |
| `make check-scan`, `check-reset-x`, `check-flat-timing`, `check-clock-tree`, `check-floorplan-targets`, `check-idle-power`, `check-eco-cells` | the project's own checks of what `signoff` does not measure |
| `make own-check-tests` | each own check on a bad input, where it must fail |
| `make power-sources` | writes the chip's via points on the top's M7 straps into `signoff/ebr_top_sources.toml` |

Items that are not yet met stand in `signoff/pending`, each with its
figure; a key without a colon names one of the project's own checks.

## Tools

OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog,
KLayout, Debian's `rumur` for the Murphi models, and the machine's
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.
