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

The picture is the routed top level of run T17 in `runs/runs.rst` (RTL of
19f4145, flow of 19e827a): the four banks as a 2 x 2 cluster with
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

Release 1.0 is the hand-off of the routed top T17 and of its ECO revision
E5, built with the flow of 19e827a on the bank of R10 and the replication
partition of R11; it replaces the hand-off of T15 and E3 that this page
named before: T17 betters T15 in setup, hold, slew, port skew, equiv and
rtl, and is worse in clock pin slew (107.3 against 81.0 ps) and in its
tree's insertion and skew.
It is not signed off: the partitions pass `signoff run`, the top does
not, and the misses below stand in `signoff/pending` with their figures
and causes. The RTL is frozen; its changes since then each name their
reason from a report (the request crossbar in 3e5ccd5, and codings that
keep the RTL's registers through synthesis, 056c08c to 19f4145).

Both partitions pass `signoff run` in both modes (`func`, `shift`) at
the slow, typical and fast corners: `ebr_bank` on R10 (S20) and
`ebr_repl` on R11, a 2:1 die of 64.80 x 129.60 um (S23). They route their
signals on M2 to M5 and leave M6 to their supply straps, so the top routes
over them on M6 and M7.

The top T16 was built from its netlist on those partitions' routed views,
with the scan chains entering the partitions from the scan ports as the
RTL connects them (`runs/top_scan_entry.rst`). Its global route has no
overflowing edge and its detailed route no violation. T17 is T16's route
given the flow's post-route fix stage (`runs/top_fix_first.rst`), which
times the cleaned route's own extraction, swaps the delay cells that the
repair stage had put on setup paths for the smallest cells that keep
their hold, and gives each remaining hold miss a delay cell sized on both
corners; its route was cleaned to no violation. `signoff run` on T17
(S34, in parts: every check but the bench, coverage and mutants, which
CI runs, and the DRC, LVS, power and drop checks, which were not run;
the routing check was stopped with no verdict) passes
lock, size, design, structure, equiv, gatesim, crossings, placement, rtl,
levels, corners, parasitics, exceptions, constrained, sdc, electrical,
grid and macros, and leaves open:

- setup in `func` at SS: -37.6 ps on 4 of 14,400 endpoints (-0.054 ns in
  all): the relay flops of the gates of banks 1 and 0 (-37.6 and -8.9 ps),
  from the core reset synchronizer across the die, and two egress
  registers (-5.3 and -2.6 ps); T16 missed by 78.3 ps (S33), T15 by
  66.0 ps (S30);
- hold: -0.14 ps at FF on one endpoint in both modes (`u_bank0` to
  `u_rsp_xbar.tfdb_rsp_data[69]`); T16: -8.9 ps;
- clock pin slew at TT: 107.3 ps against 60 ps on 2 of 6,821 pins, where
  `u_regs.completion_seen` is clocked straight from a tree trunk net with
  26.7 fF of wire (port skew passes since T16).

The own checks on T17 with R10 and R11: the clock tree reaches 617.1 ps
of insertion on `clk` (limit 600; T15: 587.6 ps) and spreads `clk` over
185.7 ps (limit 100; T15: 158.9 ps), `clk_reg` over 133.2 ps; its latest
leaves are lockup latches where chains leave bank 1, reached through a
detour from bank 1's clock branch. 16 scan chains of 1,344 to 1,346 flops
shift; idle power is 7.32% of full load. Flat timing on T17 misses setup by
37.6 ps at SS and hold by 6.4 ps at FF in both modes, on partition
outputs into the top's response registers, and meets hold at SS and TT
(T16: hold down to -37.5 ps at FF, on port paths counted from the mean
over every level's registers).

The ECO revision E5 moves the egress pins to the south edge by the ECO
stage on T17: 612 cells added, resized or moved (116, 439 and 57, of at
most 1,500); on the flow's extraction its port paths meet the ECO
budgets (egress +23.2 ps in and +39.0 ps out, ingress +12.0 and
+141.4 ps at SS, hold +3.1 ps or more) and the whole revision reads setup
-37.6 ps and hold -1.2 ps on the base's own paths; its route was cleaned
to no violation. `signoff run` on E5 (S35, the timing checks and
frozen) passes frozen, electrical, parasitics, corners, exceptions,
constrained and sdc, and leaves open the base's setup misses and clock
pin slew, and hold -1.2 ps at FF on 3 scan paths among the egress
registers, which T17 meets (the ECO stage repairs setup only); the
own count of its cells passes (612 of 1,500).

`signoff run --release` was not tried, since items are open. `make
signoff` has not yet run end to end from a clean checkout: T16 and T17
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
| `ebr_top` sign-off | SIGNOFF PASS | not met on T17: setup -37.6 ps (func, SS) on 4 endpoints, hold -0.14 ps at FF on one, clock pin slew 107.3 ps at TT on 2 pins; lock, size, design, structure, equiv, gatesim, crossings, placement, rtl, levels, parasitics, corners, exceptions, constrained, sdc and electrical, grid and macros pass; routing no verdict; drc, lvs, power and ir not run on T14 to T17; record not yet recorded | S34, T17 at 19e827a |
| top global route overflow | none | T14, T15 and T16: 0 gcell edges (T13: 8,237, every one on M7 over the banks, where the global router had copied the partitions' M6 strap obstructions) | T16, G3 at efa48ce |
| top setup, routed | no negative slack | T17: WNS -37.6 ps, TNS -0.054 ns (final stage at SS, equal to sign-off's); T16: -78.3 ps, -1.52 ns; T15: -66.0 ps | T17 at 19e827a, T16, T15 |
| top hold, routed | no negative slack | T17: -0.14 ps at FF on one endpoint (final stage and sign-off, both modes); T16: -8.9 ps | T17, S34 |
| insertion delay through the hierarchy | 600 ps (700 on `clk_reg`) | not met on T17: 617.1 ps on `clk` at `u_table_engine.tcpl_data[24]`, on extracted wires at SS (T15: 587.6 ps, met) | own script on T17 |
| skew | 100 ps | not met on T17: 185.7 ps on `clk` over all levels, `clk_reg` 133.2 ps to a lockup latch, on extracted wires at SS (T15: 158.9 and 68.4 ps) | own script on T17 |
| port registers against the mean clock arrival | within 50 ps (sign-off clocks check) | met on T16 and T17 (T15: 67.3 ps on 4 of 317 port registers) | S33, S34 |
| ECO revision sign-off | SIGNOFF PASS | not met on E5 (T17 with the egress moved): setup -37.6 ps on the base's 4 endpoints, hold -1.2 ps at FF on 3 egress scan paths, clock pin slew 107.3 ps at TT (the base's tree); frozen, electrical, parasitics, corners, exceptions, constrained and sdc pass; routing, drc and lvs not run | S35, E5 at 19e827a | E5 at 19e827a |
| ECO cells added, resized or moved | at most 1,500 | 612 (116 added, 439 resized, 57 moved) on E5, from S35's frozen figures by `make check-eco-cells` (E3 on T15: 405) | E5, S35 |
| ECO port budgets, `func` | `egr_*` 550 ps, `ing_*` 500 ps, no negative slack | E5: egress in +23.2 ps, out +39.0 ps; ingress in +12.0 ps, out +141.4 ps; hold on both +3.1 ps or more, at SS and FF on the flow's extraction | E5 |
| bank outline and utilization | square, 52% | 136.08 x 136.08 um, 51.3% placed, 52.3% final | P3, R6 |
| replication outline and utilization | 2:1, 54% | die 64.80 x 129.60 um (2.000), 53.2% placed, 53.9% final | R11 at 41cccc1 |
| top outline | 2:1 | 669.60 x 337.02 um (1.987) | P9 |
| channels between partitions | at most 10 um | 9.94 to 9.99 um | P9 |
| SLVT share | at most 25% of cells | bank 16.1%, replication 8.6% (routed), top 6.1% (placed), block 13.0% | R4, R5, P9 |
| scan chains | 16 of at most 1,400 flops at the top | 16 chains of 1,344 to 1,346 flops shift on T17's final netlist (with R10 and R11); bank 4 and replication 4 chains shift on R10 and R11 | own script on T17 |
| four-state reset | no control output unknown after reset | 4 reset orders, 0 unknown samples | own script, CI |
| idle standard-cell power | at most 15% of full load | 7.32% on the final netlists of T17, R10 and R11 (T15: 7.32%) | own script on T17 |
| flat timing across the hierarchy | no negative slack | not met on T17: setup -37.6 ps (func, SS), met at TT and FF and in shift; hold +4.7 ps (SS) and +4.6 ps (TT) in both modes, -6.4 ps at FF in both (partition outputs into `u_rsp_xbar.tfdb_rsp_data`); T16: hold down to -37.5 ps | own script on T17 |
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
