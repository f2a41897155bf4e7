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

The picture is the routed top level of run T11 in `runs/runs.rst` (RTL of
19f4145, scripts of 8b6cc5c): the four banks as a 2 x 2 cluster with
crossbar strips north of, between and south of its rows, the replication
partition upright east of it, the session SRAM in the west column. The
top's own logic sits in a few clusters, west beside the session SRAM and
east between the banks and the replication partition. The top crosses the
partitions on M7 (upright) and on M6 between their straps. It was drawn by
`flow/scripts/layout_image.tcl` and reduced to 1,200 pixels with
ImageMagick's `convert`. The placed top of run P9 and the routed
partitions (the bank of R10, the replication partition of R11) are in
`doc/images/`.

## Status

The design is not signed off, and release 1.0 is not declared. The RTL is
frozen; its changes since then each name their reason from a report (the
request crossbar in 3e5ccd5, and codings that keep the RTL's registers
through synthesis, 056c08c to 19f4145).

Both partitions pass `signoff run` in both modes (`func`, `shift`) at
the slow, typical and fast corners: `ebr_bank` on R10 (S20) and
`ebr_repl` on R11, its outline now a 2:1 die of 64.80 x 129.60 um (S23).
They route their signals on M2 to M5 and leave M6 to their supply straps,
so the top routes over them on M6 and M7.

The last top judged by `signoff run` is T13 (S24, on R10 and R5): 19
checks pass, levels and goals among them. Setup misses by 37.7 ps at SS
(T11: 115.0 ps), hold by 16.6 ps at FF, 30 pins are over the slew limit at
SS (T11: 185), the port registers spread 90.7 ps from the mean against 50
ps, one clock pin has 109.7 ps of slew at TT against 60 ps, and no run of
the top is recorded. The own clock-tree script measures 307.3 ps of skew
and 644.9 ps of insertion on it. Its routing, DRC, LVS, macros, grid and
drop checks have no verdict on T13, see `runs/top_signoff_fifth.rst`.

Reading T13 found the partitions' and the top's timing views written on
estimated wires (the bank's view gave 94 ps of clock latency inside, its
registers sit 173 ps behind the pin), a tree builder that reaches the
south strip last, and a global router that closed M7 over the banks
(every one of T13's 8,237 overflowing edges). Since then the views read
their SPEF back, the tree balances every leaf to the 99th percentile and
each partition on its routed latency, every scan chain starts on a top
flop beside its first partition, and the global route makes M8 its empty
highest layer. T14, the top rebuilt from its floorplan on R10 and R11,
spreads every level's registers over 69 ps at its tree, and its global
route has no overflowing edge and meets setup (0.0 ps) and hold (+10.0
ps) with no slew, capacitance or fanout miss, all on the flow's estimate
at SS. It has not been routed in detail or judged yet.

The ECO revision moves the egress ports to the east half of the south
edge and holds `ing_*` to 500 ps and `egr_*` to 550 ps in `func`, by a
script on the base's routed database (`make eco`, `eco/`). Run on T13
(E2), it adds 97 cells, resizes 177 and moves 37 (311 of the 1,500
allowed), the frozen check passes, and its egress paths meet the new
budgets with +65.2 ps in and +19.1 ps out at SS (flow's extraction); its
other timing checks fail on T13's own paths only (S26, S27). Both
revisions have hand-off views (`make handoff`), and `doc/integration.rst`
holds the integration notes, with pin tables read from T13 and E2.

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
| `ebr_top` sign-off | SIGNOFF PASS | not met on T13: setup -37.7 ps (func, SS) on 10 endpoints, hold -16.6 ps (func, FF) and -13.5 ps (shift, SS), slew on 30 pins at SS, port skew 90.7 ps on 4 registers and one clock pin at 109.7 ps; 19 checks pass, levels and goals among them; routing, drc, lvs, macros, grid, power and ir not judged on T13 (on T11 they passed, drc on a sample of windows); record not yet recorded | S24, T13 at f7aeacf |
| top global route overflow | none | T14: 0 gcell edges (T13: 8,237, every one on M7 over the banks, where the global router had copied the partitions' M6 strap obstructions) | T14, G3 at efa48ce |
| top setup after the clock tree | no negative slack | T14: WNS -139.0 ps, TNS -6.5 ns after its tree, met (0.0 ps) after its global route; T13: -114.4 ps after its global route (flow estimates at SS) | T13, T14 at 5b56231 |
| top hold after the clock tree | no negative slack | T14: +8.9 ps after its tree, +10.0 ps after its global route; T13: -7.9 ps after its global route (flow estimates) | T13, T14 |
| insertion delay through the hierarchy | 600 ps (700 on `clk_reg`) | not met on T13: up to 644.9 ps on `clk`, `clk_reg` met, on extracted wires at SS; T14: up to 587 ps on its tree's estimate, not yet routed | own script on T13; T14 |
| skew | 100 ps | not met on T13: 307.3 ps on `clk` over 21,191 registers of all levels, `clk_reg` 83.3 ps, on extracted wires at SS; T14: 69 ps over every register on its tree's estimate, not yet routed | own script on T13; T14 |
| port registers against the mean clock arrival | within 50 ps (sign-off clocks check) | not met on T13: 90.7 ps at SS on 4 of 301 port registers | S24 |
| ECO revision sign-off | SIGNOFF PASS | not met on E2 (T13 with the egress moved): slack, clocks and electrical fail on T13's paths only; frozen, sdc and constrained pass; lvs, drc and routing not judged | S26, S27, E2 at 89375de |
| ECO cells added, resized or moved | at most 1,500 | 311 (97 added, 177 resized, 37 moved) | S26, own script |
| ECO port budgets, `func` | `egr_*` 550 ps, `ing_*` 500 ps, no negative slack | egress in +65.2 ps, out +19.1 ps (T13 with east pins at 550 ps: -52.5 and +51.1 ps); ingress in +50.2 ps, out +169.8 ps, at SS on the flow's extraction | E2 |
| bank outline and utilization | square, 52% | 136.08 x 136.08 um, 51.3% placed, 52.3% final | P3, R6 |
| replication outline and utilization | 2:1, 54% | die 64.80 x 129.60 um (2.000), 53.2% placed, 53.9% final | R11 at 41cccc1 |
| top outline | 2:1 | 669.60 x 337.02 um (1.987) | P9 |
| channels between partitions | at most 10 um | 9.94 to 9.99 um | P9 |
| SLVT share | at most 25% of cells | bank 16.1%, replication 8.6% (routed), top 6.1% (placed), block 13.0% | R4, R5, P9 |
| scan chains | 16 of at most 1,400 flops at the top | 16 chains of 1,344 to 1,346 flops shift on T11's final netlist (with R8 and R5); bank 4 and replication 4 chains on the final netlists of R6 and R5 | own script |
| four-state reset | no control output unknown after reset | 4 reset orders, 0 unknown samples | own script, CI |
| idle standard-cell power | at most 15% of full load | 7.16% on the final netlists of T11, R8 and R5 (T7: 7.93%) | own script on T11 |
| flat timing across the hierarchy | no negative slack | not met on T11: setup -501.1 ps (func, SS, through bank 1's scan input), -350.8 ps (TT), -225.3 ps (FF), met in shift; hold -23.3 ps (SS), -22.8 ps (TT), -28.2 ps (FF) | own script on T11 |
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
`CI_CORES`). Each step has its log in `build/ci/`.

| command | does |
|---|---|
| `make` | every level to GDS and the hand-off views in `build/handoff/`: the partitions' views, and for each revision of the top (`base/`, `eco/`) its GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode and pin placement |
| `make handoff-base`, `make handoff-eco` | the hand-off views of one revision |
| `make eco` | the ECO revision from the base's routed database into `build/ebr_top_eco/` |
| `make pin-tables` | copies the generated pin tables that `doc/integration.rst` includes into `doc/` |
| `make signoff` | `make`, then `signoff run` on every level and the project's own checks; fails if any step fails |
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
