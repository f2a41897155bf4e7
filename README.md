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

The picture is the routed top level of run T24 in `runs/runs.rst` (RTL of
29ede1c, flow of acd2f40) on the bank of R15 and the replication partition
of R12: the four banks as a 2 x 2 cluster with crossbar strips north of,
between and south of its rows, the replication partition upright in the
north-east corner, the session SRAM in the west column. The top's own
logic sits west beside the session SRAM and east between the banks and
the replication partition, and crosses the partitions on M6 and M7
between their straps. It was drawn by `flow/scripts/layout_image.tcl` and
reduced to 1,200 pixels with ImageMagick's `convert`. The placed top of
run T23 and the routed bank R15 are in `doc/images/`.

## Status

Release 1.0 is the hand-off of the routed top T17 and of its ECO revision
E5, built with the flow of 19e827a on the bank of R10 and the replication
partition of R11 (hand-off H3). It is not signed off, and its RTL is older
than the current one: it lacks the repair of the egress slot (since
29ede1c a unicast or drop made ready eight or nine cycles after its entry
was written takes the next egress slot), so in release 1.0 a unicast with
no bank conflict can first show on `egr_valid` in cycle 17 or 18, against
the specification's 16.

The last finished layout is T24 (RTL of 29ede1c, flow of acd2f40),
described below. The flow has changed since: held wires are lent to the
router as stripes (314c5c4), the port skew stage times each round of
moves on its extracted route and undoes the bad ones, a second whole-die
check and clean-up close the routed stages (7b66a13), and the top's clock
tree moves registers off branch nets and balances to the 97th percentile
(06b0cd7) and moves each partition's clock pin above the tree builder's
levels (7b1a897). T25 is that flow from an empty build up to its global
route, and T26 continues it from T25's placement with the tree of
7b1a897; neither has a routed database yet (`runs/top_tree_t25.rst`).
T26's clock tree stage estimates skew 96 ps over every register and the
latest register at 576 ps, before routing.

The current RTL is laid out at every level. The replication partition R12
passes `signoff run` (S47, on the current RTL: setup +175.9 ps, hold +4.8
ps) and the bank R15 passes (S43: setup +6.0 ps, hold +8.4 ps). The top
T24 is T23 (flow of dad4cc1 on their final views, routed through the
repair, fix, second fix and whole-die check stages) continued by a port
skew stage and a hold stage on the routed database, each with a clean-up
of its markers (flow of acd2f40, `runs/top_route_t24.rst`). Its timing
checks (S48) pass slack in every mode and corner (setup +2.5 ps at SS,
hold +6.9 ps at FF), sdc, electrical, parasitics, corners, exceptions and
constrained, and fail clocks: port skew 69.9 ps at SS (3 of 301 port
registers, against 50 ps) and one clock pin at 82.7 ps of slew at TT
(against 60 ps), both from the port skew stage's move of
`u_req_xbar.req_data[304]` onto a delay cell's net (on T23 port skew was
55.4 ps and no pin missed the slew limit). The register ports and `irq`,
timed against `clk_reg_out` at the `reg_clk` pin with the limits'
`against = "pin"`, met 900 ps on T23 (S44: setup +14.2 ps at SS, hold
+228.1 ps at FF). Routing (S49) finds 296 corner spacing violations on M2
to M4, no open and no short. Placement, macros and grid passed on T23
(S45). Not run on T24: drc, lvs, power, ir, the logic checks, goals and
record, and the hand-off views. Flat timing passes on T24 in every mode
and corner; the clock tree misses its insertion and skew targets; scan
shift (16 chains of 1,350 to 1,351 flops) and idle power (7.25% of full
load) pass (own scripts).

The ECO revision E8 is `make eco` on T24 with the routed hold repair of
18db480 (ECO stage, clean-up, hold session and its clean-up). Its
sign-off with `--only slack,frozen` (S50) passes frozen and misses slack
by 1.0 ps of setup at SS (`egr_ready` to `u_egress.spare_data[28]`) and
0.03 ps of hold at FF (one egress register). E7, the same ECO on T23, passed slack (setup
+2.4 ps, hold +3.6 ps) and frozen (S46: 608 of 1,500 cells).

T24's routed stages, flow of acd2f40 (`runs/top_fix_second.rst`,
`runs/top_route_check.rst`, `runs/top_route_t24.rst`): after the detailed route, a repair stage, a
post-route fix stage and a second fix stage each extract in a session of
their own, route their changed nets again and clean that route's markers;
the second fix resizes and swaps thresholds only for setup, gives register
clock pins over the clock slew limit a buffer of their own, and repairs
hold with a 12 ps margin on paths from partition outputs. A rule check of
the whole die with the router's own check and two clean-ups of its markers
follow, holding every other net with its patches and leaving clock nets as
they are. Port registers far from the mean clock arrival then move their
clock pin to a nearby net of the same branch, and hold is repaired on the
routed wires last. The current flow (`doc/implementation.rst`) adds a
second whole-die check and a clean-up of its markers after the hold
stage's clean-up, lends held wires to the router as stripes, and times
each round of the port skew stage's moves on its extracted route; its
clock tree moves registers off branch nets onto leaf buffers of their own
and balances the top's leaves to the 97th percentile of their arrivals; no
finished layout has been built with it yet. The partitions route their
signals on M2 to M5 and leave M6 to their supply straps, so the top routes
over them on M6 and M7.

`signoff run --release` was not tried, since items are open. `make
signoff` has not yet run end to end from a clean checkout: T24 was built
stage by stage by `make top-final` and `make eco` at the commits named in
`runs/runs.rst`, in a build outside the checkout, and the hand-off views
of release 1.0 by `make handoff-base` and `make handoff-eco` on T17 and E5.

Every known miss is listed in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| header interval, `+test=workload` | at most 2,000 milli-cycles | 2000 | B3, S39 |
| replica interval, `+test=flood` | at most 1,000 milli-cycles | 1000 | B3, S39 |
| unicast latency without bank conflicts | at most 16 cycles | 15 in the workload; every covered unicast of every run by 16, judged by the bench's latency check | B3 at ede02f0 |
| coverage of lines and branches | 90% | top 99.8% and 99.6%, bank 99.3% and 98.5%, replication 100% | d9648e2 |
| mutants caught, all and control | 85% and 70% | bank 30/30 and 20/20, replication 28/30 and 19/20, top 28/30 and 19/20 (26/30 and 19/20 by the main bench alone) | M12, M14, M13 |
| `ebr_repl` sign-off | SIGNOFF PASS | PASS, setup +175.9 ps, hold +4.8 ps, 29 checks, on the current RTL (S39 on R12 and R11 on earlier RTL: the same figures) | S47, R12 at b2433f0 |
| `ebr_bank` sign-off | SIGNOFF PASS | PASS, setup +6.0 ps at SS, hold +8.4 ps at FF, 29 checks (R13 on b2433f0 missed setup by 34.9 ps; R14 on 29ede1c missed the slew limit on 8 pins at FF) | S43, R15 at dad4cc1 |
| `ebr_top` sign-off | SIGNOFF PASS | not met on T24: clocks fails (port skew 69.9 ps, one clock pin at 82.7 ps of slew) and routing (296 corner spacing violations); slack, sdc, electrical, parasitics, corners, exceptions and constrained pass; placement, macros and grid passed on T23 (S45); the drc, lvs, power, ir, logic, goals and record checks not run on T24 | S48, S49, T24 at acd2f40 |
| AXI4-Lite and `irq` budgets against `reg_clk` at its pin | 900 ps in and out | met on T23 at sign-off: setup +14.2 ps at SS (`s_axil_arready`), register inputs within the `clk_reg` group's +4.0 ps, output hold +228.1 ps at FF (`s_axil_rdata[28]`) | S44, T23 at dad4cc1 |
| top global route overflow | none | T14, T15 and T16: 0 gcell edges (T13: 8,237, every one on M7 over the banks, where the global router had copied the partitions' M6 strap obstructions) | T16, G3 at efa48ce |
| top setup, routed | no negative slack | met on T24: +2.5 ps at SS in `func` (`u_table_engine.tcpl_tag[1]` to `u_regs.tbl_data[63]`) at sign-off; the final stage's three-corner session read -34.5 ps on `clk_reg` | S48, T24 at acd2f40 |
| top hold, routed | no negative slack | met on T24: +6.9 ps at FF in both modes (`u_repl/tbl_rsp_data[16]` to `trepl_rsp_data[16]`); T23 missed by 16.5 ps | S48, T24 at acd2f40 |
| insertion delay through the hierarchy | 600 ps (700 on `clk_reg`) | not met on T24: 661.9 ps on `clk` at `u_counters.ecc_corr_q[1]`; `clk_reg` 575.9 ps; on extracted wires at SS. T26's tree, not yet routed: 576 ps on the clock tree stage's estimate (T23's tree, which T24 carries: 629 ps on that estimate) | own script on T24 (S48's netlist); T26's stage log at 7b1a897 |
| skew | 100 ps | not met on T24: 260.9 ps on `clk` over all levels (from `u_bank2` to the top's `u_counters.ecc_corr_q[1]`); `clk_reg` 47.3 ps, met; on extracted wires at SS. T26's tree, not yet routed: 96 ps over every register on the clock tree stage's estimate | own script on T24; T26's stage log at 7b1a897 |
| port registers against the mean clock arrival | within 50 ps (sign-off clocks check) | not met on T24: 69.9 ps at SS and 54.1 ps at TT (`u_req_xbar.req_data[329]`, 3 of 301 port registers over), FF 44.7 ps; T23: 55.4 ps at SS | S48, T24 |
| ECO revision sign-off | SIGNOFF PASS | not judged in full: E7 (on T23) passed slack (setup +2.4 ps, hold +3.6 ps) and frozen; E8 (on T24) fails slack by 1.0 ps of setup and 0.03 ps of hold, frozen passes | S46, S50 |
| ECO cells added, resized or moved | at most 1,500 | 608 (242 added, 291 resized, 75 moved) on E7, from S46's frozen figures by `make check-eco-cells`; not read on E8 | S46, E7 at dad4cc1 |
| ECO port budgets, `func` | `egr_*` 550 ps, `ing_*` 500 ps, no negative slack | E7: egress in +6.4 ps setup and +31.1 ps hold, out +24.8 and +149.6 ps; ingress in +32.7 and +7.6 ps, out +143.0 and +141.5 ps; on the flow's extraction (ECO timing session) | E7 at dad4cc1 |
| bank outline and utilization | square, 52% | 136.08 x 136.08 um, 51.3% placed, 52.3% final | P3, R6 |
| replication outline and utilization | 2:1, 54% | die 64.80 x 129.60 um (2.000), 53.2% placed, 53.9% final | R11 at 41cccc1 |
| top outline | 2:1 | 669.60 x 337.02 um (1.987) | P9 |
| channels between partitions | at most 10 um | 9.94 to 9.99 um | P9 |
| SLVT share | at most 25% of cells | bank 16.1%, replication 8.6% (routed), top 6.1% (placed), block 13.0% | R4, R5, P9 |
| scan chains | 16 of at most 1,400 flops at the top | 16 chains of 1,350 to 1,351 flops shift on T24's final netlist (with R15 and R12), `scripts/scan_shift.sh`; bank 4 and replication 4 chains shift on R10 and R11 | own script on T24 |
| four-state reset | no control output unknown after reset | 4 reset orders, 0 unknown samples | own script, CI |
| idle standard-cell power | at most 15% of full load | 7.25% on the final netlists of T24, R15 and R12 | own script on T24 |
| flat timing across the hierarchy | no negative slack | met on T24 in both modes at SS, TT and FF (func setup +2.5 ps at SS, hold +1.6 ps at FF) | own script on T24, R15, R12 |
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
