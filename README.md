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

![placed top level](doc/images/ebr_top_place.png)

The picture is the placed top level (run P7 in `runs/runs.rst`): the four
banks as a 2 x 2 cluster with crossbar strips north and south of it, the
replication partition upright east of it, the session SRAM in the west
column. It was drawn by `flow/scripts/top_image.tcl` (`make top-place`) and
reduced to 1,200 pixels with ImageMagick's `convert`.

## Status

The design is at its trial netlist: every level is synthesized and placed
at 1.0 GHz, the top-level bench passes all twelve runs and the mutant bars
are met at every level. Placed timing at the slow corner is within 5% of
the period at every level, as an estimate with ideal clocks. Clock trees, routing, GDS and a full sign-off run have not been
made, so nothing is signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| header interval, `+test=workload` | at most 2,000 milli-cycles | 2000 | bench B2 |
| replica interval, `+test=flood` | at most 1,000 milli-cycles | 1000 | bench B2 |
| unicast latency without bank conflicts | at most 16 cycles | 15 (14 on an idle block) | bench B2 |
| bank cells (`PENDING_DEPTH` 4) | 20,000 estimated | 22,369 synthesized, 21,490 placed | P3 |
| replication cells | 19,000 estimated | 5,779 synthesized, 5,770 placed | P4 |
| top cells of its own | 13,000 estimated | 37,134 placed, 5,473 of them buffers | P7 |
| placed WNS at SS, `ebr_bank` | no worse than -50 ps | +55 ps | P3 |
| placed WNS at SS, `ebr_repl` | no worse than -50 ps | +196 ps | P4 |
| placed WNS at SS, `ebr_top` | no worse than -50 ps | -29.6 ps, TNS -57 ps (estimate) | P7 |
| bank utilization, square | 52% | 51.3%, 131.76 um core | P3 |
| replication utilization, 2:1 | 54% | 53.2%, 61.56 x 123.12 um core | P4 |
| mutants caught, all and control | 85% and 70% | bank 30/30 and 19/20, replication 28/30 and 19/20, top 26/30 and 20/20 | M3 to M5 |
| top outline | 2:1 | 669.6 x 337.0 um die, 41.6% utilization | P7 |
| clock tree, routing, IR drop, DRC, LVS | per the specification | not run | |

Runs are listed in `runs/runs.rst` with their commits. The locked planned
sizes (`cells` in `signoff/*.limits.toml`: 40,000, 38,000 and 26,000) are
twice the requirements' estimates of 20,000, 19,000 and 13,000; the size
check is judged against the locked figures.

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
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | table of runs and their records |

## Use

The test command is `make ci` (what `.ci/run` calls). It runs, for every
level, `signoff run --only lock,design,bench,mutants`, then the bank flow
through global placement with the floorplan check, `signoff run --early` on
every level and the floorplan check's own bad-input test, and closes with a
line of passed and failed steps.

| command | does |
|---|---|
| `make bench` | top-level bench, every run, with Verilator |
| `make unit` | unit benches of the partitions and the control units |
| `make model` | Murphi models and their seeded faults (about 7 minutes, not in CI) |
| `make bank-place`, `make repl-place` | a partition through placement into `build/LEVEL/` |
| `make top-place` | the top level through placement, on views of the placed partitions |
| `make check-floorplan` | floorplan and scan targets of the placed partitions |

## Tools

OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog,
KLayout, Debian's `rumur` for the Murphi models, and the machine's
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.
