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

The picture is the routed top level of run T19 in `runs/runs.rst` (RTL of
19f4145, flow of 01861a5): the four banks as a 2 x 2 cluster with
crossbar strips north of, between and south of its rows, the replication
partition upright in the north-east corner, the session SRAM in the west
column. The top's own logic sits west beside the session SRAM and east
between the banks and the replication partition, and crosses the
partitions on M6 and M7 between their straps. It was drawn by
`flow/scripts/layout_image.tcl` and reduced to 1,200 pixels with
ImageMagick's `convert`. The placed top of run T23 and the routed
partitions (the bank of R15, the replication partition of R11) are in
`doc/images/`.

## Status

Release 1.0 is the hand-off of the routed top T17 and of its ECO revision
E5, built with the flow of 19e827a on the bank of R10 and the replication
partition of R11 (hand-off H3). It is not signed off, and its RTL is older
than the current one. The misses stand in `signoff/pending` with their
figures and causes.

The RTL has two repairs since then. The reorder stage gives the egress
slot first to a unicast or drop made ready by a conflict-free bank result
(d438f7b), so that every unicast that the latency limit covers is shown by
cycle 16, and the pending-write buffer encodes every write of an entry
afresh, so that a refresh or station move after an injected table write
does not keep its flips (b2433f0). Each has a test that fails on the RTL
before it: the bench's `+test=latency` run with its latency check, and
the bank unit bench's injected-write cases at depths 8 and 16. The
register ports and `irq` are now budgeted against `clk_reg_out` at the
`reg_clk` pin, with output hold against the master's edge (0ab2e56).

Every level is therefore laid out again from synthesis on the current
RTL. The replication partition R12 passes `signoff run` (S39) with the
figures of R11. The bank passes on the RTL of 29ede1c, which selects the
injection word from the way choice (R15 at dad4cc1, S43: setup +6.0 ps,
hold +8.4 ps); its slew stage now buffers every load pin over 85% of the
limit, since R14 left 8 pins over it at FF. The top T23 is placed and
routed on R15's views (setup +19.8 ps on the flow's global route
estimate, detailed route with no violation); its repair and fix stages,
sign-off, ECO revision and hand-off views are not yet built. The register ports against `reg_clk` have first figures
from a global route (G8, one corner a session), not yet from sign-off.
The figures of T19 and E6 below are of the earlier RTL and constraints.

The partitions route their signals on M2 to M5 and leave M6 to their
supply straps, so the top routes over them on M6 and M7.

The top's routed stages (`runs/top_fix_second.rst`): after the detailed
route, a repair stage, a post-route fix stage and a second fix stage each
time the route's own extraction and route their changed nets again, and
each is followed by a clean-up of that route's markers. The second fix
resizes and swaps thresholds only for setup, gives register clock pins
over the clock slew limit a buffer of their own, and repairs hold with a
12 ps margin on paths from partition outputs. Every stage that extracted
in its own session had dropped the router's patches of every net that it
did not route again (T17's final database kept 1,357 of 76,321), and
sign-off's routing check found tens of thousands of minimum-area markers;
the stages now extract in a session of their own. T19 rebuilds T16's
detailed route through all of these stages. After them come a rule check
of the whole die with the router's own check and two clean-ups of its
markers, which hold every other net with its patches and leave clock nets
as they are (`runs/top_route_check.rst`). On T20 (T19's build) the check
found 979 markers where the last clean-up had reported one, and the
clean-ups ended with none, but sign-off's routing check still found new
markers beside held nets in the strips that it read (S38, stopped for
memory), and the clean-ups had moved clock nets (setup -3.2 ps, hold
-5.0 ps in the final stage; clock nets are left alone from ccb9df9). T21
repeated them with that change and was lost with the machine before its
final stage.

`signoff run` on T19 (S36, in two parts side by side: the timing checks,
and placement, macros, grid, routing and antenna) passes corners,
parasitics, electrical, placement and grid, and slack in every mode and
corner: setup +10.6 ps at SS in `func` (`u_req_xbar.barrier[1]` to
`u_req_xbar.req_data[155]`), hold +3.2 ps at FF (T17: setup -37.6 ps,
hold -0.14 ps, S34), and clocks: clock pin slew and port skew pass
(the second fix gave `u_regs.completion_seen` and `scan_lockup_1_6` a
clock buffer each; T17: 107.3 ps at TT). Macros pass as well. Its
routing check fails with 371 rule violations and no open or short
(6,624 s): 323 corner spacing on M2 to M5, 46 end-of-line, 2 metal
spacing; those read in its first strip lie mostly between a net that a
repair or fix stage added and a neighbour that the stage's route held as
fixed shapes, which the flow's router does not report (T17: tens of
thousands of minimum-area markers). Not run on T19:
drc, lvs, power, ir, and the bench, coverage and mutant checks (which CI
runs on the RTL); the logic checks (equiv, rtl, structure, gatesim,
crossings, size, design) passed on T17 (S34) and were not run again.

The own checks on T19 with R10 and R11: flat timing passes in both modes at
every corner (setup +8.0 ps at SS in `func`, hold +2.0 ps at FF in
`shift` and +3.2 ps in `func`; T17: -37.6 and -6.4 ps). The clock tree
still fails: `clk` insertion 617.8 ps at `u_table_engine.tcpl_data[24]`
(limit 600), skew 186.4 ps over all levels (limit 100) and `clk_reg` skew
124.7 ps; T19 keeps T16's tree. Scan shift and idle power were not run on
T19 (on T17: 16 chains of 1,344 to 1,346 flops, 7.32% of full load).

The ECO revision E6 is the ECO stage of 01861a5 on T19 (a stage that now
keeps registers at their size during its port repair): 151 cells added,
427 resized, 56 moved (634 of at most 1,500, from the stage's own log; the
own count from sign-off's frozen figures was not run). On the flow's
extraction its port paths meet the ECO budgets (ingress in +35.8 ps setup
and +2.9 ps hold, out +156.1 and +145.2 ps; egress in +30.3 and +28.6 ps,
out +21.2 and +162.1 ps) and setup is +10.6 ps, but hold misses by 4.0 ps at
FF on straight scan paths among the egress registers
(`u_egress.egr_data[23]` to `u_egress.spare_data[9]`'s SI pin): keeping
the register's size did not remove the miss that E5 showed (-1.2 ps):
the path has no delay but the register's clock-to-output, and the ECO
changes that output's net (2.3 fF at QN on E6). The ECO now has a hold
session on its routed database (`eco/ebr_top_eco_hold.tcl`); tried on E6
(E6h), it gave 24 endpoints a delay cell and read hold +5.0 ps and setup
+10.6 ps on the flow's extraction. Neither E6 nor E6h has been judged by
`signoff run`. The
ECO revision of release 1.0 is still E5 (S35: setup -37.6 ps from its
base, hold -1.2 ps on the same kind of path, clock pin slew 107.3 ps).

`signoff run --release` was not tried, since items are open. `make
signoff` has not yet run end to end from a clean checkout: T17 and T19
were built stage by stage with the committed scripts of the commits named
in `runs/runs.rst`, in builds outside the checkout, and the hand-off views
of T17 and E5 by `make handoff-base` and `make handoff-eco` on those
databases.

Every known miss is listed in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| header interval, `+test=workload` | at most 2,000 milli-cycles | 2000 | B3, S39 |
| replica interval, `+test=flood` | at most 1,000 milli-cycles | 1000 | B3, S39 |
| unicast latency without bank conflicts | at most 16 cycles | 15 in the workload; every covered unicast of every run by 16, judged by the bench's latency check | B3 at ede02f0 |
| coverage of lines and branches | 90% | top 99.8% and 99.6%, bank 99.3% and 98.5%, replication 100% | d9648e2 |
| mutants caught, all and control | 85% and 70% | bank 30/30 and 20/20, replication 28/30 and 19/20, top 28/30 and 19/20 (26/30 and 19/20 by the main bench alone) | M12, M14, M13 |
| `ebr_repl` sign-off | SIGNOFF PASS | PASS, setup +175.9 ps, hold +4.8 ps, 29 checks (R11: the same figures) | S39, R12 at b2433f0 |
| `ebr_bank` sign-off | SIGNOFF PASS | PASS, setup +6.0 ps at SS, hold +8.4 ps at FF, 29 checks (R13 on b2433f0 missed setup by 34.9 ps; R14 on 29ede1c missed the slew limit on 8 pins at FF) | S43, R15 at dad4cc1 |
| `ebr_top` sign-off | SIGNOFF PASS | not met: on T19 the timing checks pass (slack, clocks, electrical, parasitics, corners, exceptions, constrained, sdc) and placement, grid and macros pass; routing fails with 371 spacing violations (no open, no short); drc, lvs, power and ir not run on T14 to T19; the logic checks passed on T17 (S34) and were not run on T19; record not yet recorded | S36, T19 at 01861a5; S34, T17 |
| AXI4-Lite and `irq` budgets against `reg_clk` at its pin | 900 ps in and out | not yet judged by sign-off; on G8 (T22's clock tree on R13's views, globally routed, one corner a session) `s_axil_awready` setup +291.1 ps at SS and `s_axil_rdata[19]` hold +225.1 ps at FF; the flow's two-corner sessions read these outputs up to 230 ps too pessimistically (-37.1 ps hold) | G8 at 0ab2e56 |
| top global route overflow | none | T14, T15 and T16: 0 gcell edges (T13: 8,237, every one on M7 over the banks, where the global router had copied the partitions' M6 strap obstructions) | T16, G3 at efa48ce |
| top setup, routed | no negative slack | met on T19: +10.6 ps at SS in `func` (final stage and sign-off); T17: -37.6 ps; T16: -78.3 ps | S36, T19 at 01861a5 |
| top hold, routed | no negative slack | met on T19: +3.2 ps at FF (final stage and sign-off, both modes); T17: -0.14 ps | S36, T19 |
| insertion delay through the hierarchy | 600 ps (700 on `clk_reg`) | not met on T19: 617.8 ps on `clk` at `u_table_engine.tcpl_data[24]`, on extracted wires at SS (T17: 617.1 ps; T15: 587.6 ps, met) | own script on T19 |
| skew | 100 ps | not met on T19: 186.4 ps on `clk` over all levels, `clk_reg` 124.7 ps to a lockup latch, on extracted wires at SS (T15: 158.9 and 68.4 ps) | own script on T19 |
| port registers against the mean clock arrival | within 50 ps (sign-off clocks check) | met on T16, T17 and T19 (T15: 67.3 ps on 4 of 317 port registers) | S33, S34, S36 |
| ECO revision sign-off | SIGNOFF PASS | not met on E5 (T17 with the egress moved): setup -37.6 ps on the base's 4 endpoints, hold -1.2 ps at FF on 3 egress scan paths, clock pin slew 107.3 ps at TT (the base's tree); frozen, electrical, parasitics, corners, exceptions, constrained and sdc pass; routing, drc and lvs not run. E6 (on T19) not judged; on the flow's extraction it misses hold by 4.0 ps at FF on egress scan paths | S35, E5 at 19e827a; E6 at 01861a5 |
| ECO cells added, resized or moved | at most 1,500 | 612 (116 added, 439 resized, 57 moved) on E5, from S35's frozen figures by `make check-eco-cells` (E3 on T15: 405); E6: 634 (151, 427, 56) by the ECO stage's own log | E5, S35; E6 |
| ECO port budgets, `func` | `egr_*` 550 ps, `ing_*` 500 ps, no negative slack | E5: egress in +23.2 ps, out +39.0 ps; ingress in +12.0 ps, out +141.4 ps; hold on both +3.1 ps or more. E6: egress in +30.3, out +21.2 ps; ingress in +35.8, out +156.1 ps; hold +2.9 ps or more; at SS and FF on the flow's extraction | E5, E6 |
| bank outline and utilization | square, 52% | 136.08 x 136.08 um, 51.3% placed, 52.3% final | P3, R6 |
| replication outline and utilization | 2:1, 54% | die 64.80 x 129.60 um (2.000), 53.2% placed, 53.9% final | R11 at 41cccc1 |
| top outline | 2:1 | 669.60 x 337.02 um (1.987) | P9 |
| channels between partitions | at most 10 um | 9.94 to 9.99 um | P9 |
| SLVT share | at most 25% of cells | bank 16.1%, replication 8.6% (routed), top 6.1% (placed), block 13.0% | R4, R5, P9 |
| scan chains | 16 of at most 1,400 flops at the top | 16 chains of 1,344 to 1,346 flops shift on T17's final netlist (with R10 and R11); bank 4 and replication 4 chains shift on R10 and R11 | own script on T17 |
| four-state reset | no control output unknown after reset | 4 reset orders, 0 unknown samples | own script, CI |
| idle standard-cell power | at most 15% of full load | 7.32% on the final netlists of T17, R10 and R11 (T15: 7.32%) | own script on T17 |
| flat timing across the hierarchy | no negative slack | met on T19 in both modes at SS, TT and FF: setup +8.0 ps (func, SS), hold +2.0 ps (shift, FF); T17: setup -37.6 ps, hold -6.4 ps | own script on T19 |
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
four-state reset simulation and its bad-input test, the top-level bench on
the RTL with its gate input, table-hold and unicast latency checks
(`make bench`), the unit benches (`make unit`, the bank at depths 4, 8
and 16) and the table-hold check's bad-input test, the validation of the ECO
configuration, the ECO cell count check's bad-input test, the bank flow
through global placement with the floorplan check, `signoff run --early`
on every level and the floorplan check's own bad-input test, and closes
with a line of passed and failed steps. The benches of `signoff` leave the
gate input and table-hold checks out, because the netlists of the gatesim
and mutant runs lack the RTL names that those checks read. The function
checks and the flow run side by side, and the steps share the cores that
the run may use (`nproc`, or `CI_CORES`). Each step has its log in
`build/ci/`. A clean clone of 10c17db passed all 19 steps in 34 min 17 s at
`CI_CORES=3`, beside the top's detailed route at twelve threads; its `make
bench` step took 124 s and `make unit` 255 s (f2ac1ab: 18 min 42 s at
`CI_CORES=8`).

| command | does |
|---|---|
| `make` | every level to GDS and the hand-off views in `build/handoff/`: the partitions' views, and for each revision of the top (`base/`, `eco/`) its GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of each mode and pin placement |
| `make handoff-base`, `make handoff-eco` | the hand-off views of one revision |
| `make eco` | the ECO revision from the base's routed database into `build/ebr_top_eco/` |
| `make pin-tables` | copies the generated pin tables that `doc/integration.rst` includes into `doc/` |
| `make signoff` | `make`, then `signoff run` on every level (the two partitions side by side), `make bench` and the project's own checks; writes each step's wall time to `build/signoff/times.txt` and fails if any step fails |
| `make bench` | top-level bench on the RTL, every run and every check, with Verilator (`BENCH_JOBS` build jobs, 3 by default) |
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
