Second sign-off run of the top, on the committed flow's route
=============================================================

The top of run T7, built by ``make`` from the committed scripts, was
routed and finished, then went through a sign-off run (S13, not signed off), and the project's own checks ran on
its final netlists. The bank's repair stage ran again with the delay cells
kept for hold repair (R8, S12). The failing endpoints of T7's global route
were grouped by unit; the largest group called for an RTL change in the
request crossbar, which was tried on a new top (T8) up to global routing.

Bank repair stage with the delay cells kept for hold (R8, S12)
--------------------------------------------------------------

``flow/scripts/eco.tcl`` freed the HB delay cells at its start, so that
``repair_design`` could take them as repeaters: on R7 an HB1 repeater set
the worst setup path (S9). R8 frees them just before ``repair_timing
-hold``. It reran ``5_3_eco`` on R7's routed database (4,182 s at
6 threads, 12.9 GB): 36 nets over the slew limit took 23 buffers, 12 cells
were resized for setup, 3 hold buffers were added, and detailed routing
ended with no violation. The stage's own extraction read setup -29.1 ps
before the repairs.

========================  ======================  ======================
sign-off                  S9 (R7)                 S12 (R8)
========================  ======================  ======================
setup                     -15.2 ps, 17 endpoints  +6.3 ps
hold                      +7.7 ps                 +7.6 ps
slew at SS                within 0.32 ns          0.3276 ns on 1 pin
verdict                   FAIL (slack)            FAIL (electrical, and a
                                                  stale pending row)
========================  ======================  ======================

S12 ran ``signoff run signoff/ebr_bank.toml -j 3 --record`` on R8 in a
build of its own; 25 checks passed. Its slack check failed only because
the pending row ``ebr_bank:slack`` no longer matched a miss, and that row
is gone. The one pin over the slew limit is the input of repeater
``wire4113``, on a net from a BUFx5 repeater to an SRAM input and to that
repeater about 85 um away; the repair saw the net before every net was
routed again. It is the pending row ``ebr_bank:electrical``. The top of T7
was built on R7's views, not R8's.

The top's route and final stage (T7)
-------------------------------------

``make top-route top-final`` continued T7 from its committed global route
(overflow 1,670; flow estimate setup -356.8 ps, TNS -246 ns). Detailed
routing took 8,437 s at 8 threads and 26.2 GB. Its violations per pass
were 17,513, 2,254, 1,487, 25, 9, 9 and 0. The final stage took 292 s.
With one extraction at the slow corner, its report reads setup +46.2 ps and
hold -123.1 ps. These are the flow's figures; sign-off's follow below. The
final stage's cell count still includes 4,215,886 fillers.

The picture ``doc/images/ebr_top_route.png`` was T7's routed top (T11's
since the third sign-off record). The
top's own logic sits in a few clusters: west beside the session SRAM,
east between the banks and the replication partition, and in the
channels north of, between and south of the bank rows. Wide areas in the
north-west and south-east hold no logic, so units that talk to each other
are hundreds of microns apart. Most long paths below are wire delay
between those clusters.

Sign-off of T7 (S13)
--------------------

S13 ran ``signoff run signoff/ebr_top.toml -j 12 --record`` on T7's final
database and GDS, in T7's build at 075198e, with the bank of R7 and the
replication partition of R5. It started at 21:33 and its DRC began after
40 minutes, with about three windows at a time while the timing checks
ran and twelve after them.

=============  ==========================================================
check          result on T7
=============  ==========================================================
lock, size,    pass
structure,
bench,
design,
coverage,
equiv,
gatesim,
mutants,
crossings,
power, grid,
parasitics,
corners
rtl            open (pending row): 242 of 6,572 registers' next states
               and 47 of 824 macro inputs differ from the RTL, the same
               points as on T3
slack          open (pending row): setup in func -314.1 ps at SS (1,931
               of 14,167 endpoints, -214.7 ns in all), -112.2 ps at TT,
               -8.1 ps at FF (``scan_in[4]`` into bank 1); hold in func
               -29.0 ps at SS, -33.4 ps at TT, -35.3 ps at FF (the
               response crossbar's table data into the table engine); in
               shift, hold down to -61.8 ps at SS (``scan_en`` to the
               request crossbar's port flops); setup in shift passes
electrical     fail: slew over 0.32 ns on 139 pins at SS (worst
               ``place16290/A``, 0.5465 ns), 42 at TT, 26 at FF, in both
               modes; T3 had 885 at SS. Now the pending row
               ``ebr_top:electrical``
lvs            open (pending row): 4 shorts among top nets, such as
               ``_04197_`` to ``net14385`` to ``net14735`` to
               ``net15494``; T3 had 3 (see below)
placement      pass
drc            open (pending row): on 456 of the die's 2,278 windows,
               148 markers of M4.S.1 (M4 spacing) near y = 161.9 um and
               45 of M4.AUX.3 (M4 may not bend) near y = 174.8 um, both
               along the bank rows' inner edges (see below); 155,796
               markers of 15 rules that stock blocks break too are not
               judged
routing        not printed when this record was written: the check runs
               the router's checker tile by tile; its first tile took
               65 minutes and found 3 markers, and its third part of
               that tile started at 00:00, two and a half hours in
exceptions,    pass
constrained,
sdc
clocks         fail: clock slew 111.27 ps against 60 ps at TT on
               ``scan_lockup_0_1/CLK``, 1 of 6,704 clock pins, in both
               modes; now the pending row ``ebr_top:clocks``
ir             pass: static drop with the 496 points of
               ``power.sources`` on each rail
macros         open (pending row): the bank's LEF differs in 11 ways
               from the master that T7's database holds, in its
               obstructions (LVTN, LVTP, RVTN, RVTP, SLVTN and 6 more),
               as on T3 (see below)
levels         not printed when this record was written. S14 ran the
               unprinted checks with ``--only`` in a folder of its own,
               and was stopped in its timing setup when the two runs and
               the top's hand-off views left 3 GB of memory free
=============  ==========================================================

The worst setup path at SS is the one that the request crossbar's change
removes: ``u_table_engine.request_index[10]`` to
``u_req_xbar.req_tag[2]``.

Shorts and DRC markers along the bank rows' inner edges
-------------------------------------------------------

Both the LVS shorts and the DRC markers lie in strips about 1.7 um wide
just inside the bank rows' facing edges (y = 161.2 to 162.9 um in banks 2
and 3, 173.8 to 175.5 um in banks 0 and 1). The top's database, read with
OpenROAD, still holds the bank master of the placed bank's abstract
(``build/views/place``): its obstruction on M1 to M5 ends at y =
133.943 um of the bank's 136.08. The routed bank's abstract
(``build/views``), which the clock tree and routing stages read and the
GDS merge uses, obstructs up to 135.599 um. A LEF read after the database
does not replace a master that the database already holds, so the top's
router saw the strip as free: ``net14672``, one of the shorted nets, runs
on M4 at y = 161.9 um across bank 2, 1.4 um inside its edge. The same
difference made the macros check fail on T3 and on T7. Whether every short meets
the bank's own metal in that strip was not checked. A fix needs the top to
be built on abstracts that obstruct what the routed bank may use, or its
bank master replaced from the clock tree on; neither was made here.

Own checks on T7's final netlists
---------------------------------

These ran on T7 with the bank of R7 and the replication partition of R5,
in T7's build, with the sign-off parasitics of S13 (top), S9 (bank) and S6
(replication partition).

=====================  ====================================================
check                  result
=====================  ====================================================
scan shift             PASS: 16 chains of 1,337 to 1,339 flops shift
                       their pattern (``scripts/scan_shift.sh``)
idle power             PASS: 7.93% of full load (``scripts/idle_power.sh``)
flat timing            FAIL: func setup -449.1 ps at SS (TNS -237.1 ns),
                       -111.6 ps at TT, +23.9 ps at FF; shift setup
                       -33.0 ps at SS; hold -29.0 ps (SS), -33.4 ps (TT),
                       -35.3 ps (FF)
clock tree             see the README's table
=====================  ====================================================

Against T3 (func SS setup -605.7 ps, hold down to -87.9 ps), T7 is better
on both, and still fails.

Hand-off views of T7
--------------------

``make handoff`` ran in T7's build after S13's timing checks. It wrote the
GDS, netlist, SPEF and SDC of each level (the bank of R7, the replication
partition of R5, the top of T7), the partitions' abstracts and Liberty
models, and the top's abstract with a Liberty model and SDC for each
corner, each corner in a session of its own. The bank in these views is
R7, not R8. No check was run on the top's own views.

Failing endpoints at T7's global route, by unit
-----------------------------------------------

``scripts/timing_groups.tcl`` loads a top stage, propagates the clocks,
estimates wires from placement and groups the failing setup endpoints by
the units of their start and end points. On T7's global route it read
1,544 failing endpoints and TNS -217.0 ns. The largest groups:

=========  ==========  ========  ==========================================
endpoints  TNS (ns)    worst ps  start unit -> end unit
=========  ==========  ========  ==========================================
1,185      -186.1      -317.9    u_table_engine -> u_req_xbar
106        -11.0       -168.9    u_bank1 -> u_rsp_xbar
89         -7.7        -166.6    u_reorder -> u_egress
22         -4.3        -258.3    u_bank3 -> u_rsp_xbar
13         -1.5        -136.0    u_classifier -> u_ram_ctx
25         -2.8        -237.6    u_clock_reset -> the root gates
3          -0.3        -273.6    u_reorder -> u_gate_repl
=========  ==========  ========  ==========================================

The first group runs from the table engine's request flops (``request_index``,
clocked at 637.8 ps) through the crossbar's slot choice to its bank port
and queue registers (clocked at 560.9 ps). The path crosses two long
wires (248.6 ps on one OA211 input) and the send enable's fanout of 153
flops a bank, and ends 317.9 ps late. The crossbar now copies the table
request in the cycle it first sees it and loads its bank port fields every
cycle, since the bank takes them only with ``req_valid`` (commit 3e5ccd5).
The bench asserts that the table engine keeps its request until the
crossbar takes it, and ``tests/bench/table_hold_bad.sh`` shows that check
fail on an engine that drops its request after one cycle.

Top trial on the changed RTL (T8)
---------------------------------

T8 ran ``make`` from synthesis to global route on the RTL of 3e5ccd5 with
the committed scripts of 075198e, on R7's and R5's views, in a build of
its own. It was not routed further.

==========================  ==================  ==================
figure                      T7                  T8
==========================  ==================  ==================
synthesized cells           35,017              34,496
flops at the top            6,711               6,868
placement, ideal clocks     -42.6 ps,           -140.4 ps,
                            TNS -3.3 ns         TNS -0.9 ns
after the tree (flow)       -273.2 ps,          -298.6 ps,
                            TNS -34.0 ns        TNS -6.8 ns
hold buffers of the tree    2,816               2,247
first global route          overflow 1,670      overflow 342
global route (flow)         -356.8 ps,          -405.5 ps,
                            TNS -246 ns         TNS -93.2 ns
global route (groups)       1,544 endpoints,    355 endpoints,
                            TNS -217.0 ns       TNS -27.6 ns
global route stage time     4,438 s             8,369 s
==========================  ==================  ==================

The crossbar group is gone, and TNS falls to about a seventh by the same
script. The worst paths are now elsewhere and worse:

- Inside the table engine (134 endpoints, down to -297.1 ps by the groups
  script, -405.5 ps in the flow's report): from ``request_table`` to
  ``tcpl_data``, through five long-wire repeaters of 35 to 110 ps each, launched at
  553.1 ps and captured at 450.6 ps. The engine's cells are spread between
  the clusters.
- From the core reset synchronizer to the root gates' relay and idle
  counters (-298.5 ps to the core gate). At placement, with ideal clocks,
  this was already T8's worst path (-140.4 ps, 1,000 ps of data path):
  the synchronous reset reaches every core flop in one cycle.
- From bank 3 to the response crossbar's table data (41 endpoints,
  -140.4 ps): the bank's ``rsp_table`` steers a 120-bit select across the
  die.

The global route stage took twice as long, in hold repair (600 endpoints,
10 buffers, not all repaired: RSZ-0064).

What the runs call for
----------------------

- The top's floorplan and placement: keep the table engine, the request
  and response crossbars and the root gates together, or fence them,
  so that their paths are not wire-bound.
- The clock tree: launch and capture arrivals of one clock differ by up to
  270 ps between branches (the relays sit near the root, at 390 to 480 ps,
  against 550 to 680 ps for the logic), and the insertion delay is above
  the 600 ps target.
- The RTL: the core reset reaches every core flop in one cycle, and the
  response crossbar's table select crosses the die in one cycle.
- T7's detailed route converged with its overflow of 1,670, so the
  overflow alone did not stop routing; T8's first global route overflows
  on 342 edges.
