Top: scan entry as in the RTL, and the repair stage's new nets
================================================================

What decided this record: sign-off of T15 (S30) failed the equiv and rtl
checks, and its electrical and shift hold misses came from cells that the
repair stages add after they read the wires. This record covers the probe
that found the rtl check's cause, the changes of 3042466 and ab62051, and
the probes of those changes on T15's and E3's databases.

Cause of the equiv and rtl failures (S30)
-----------------------------------------

S30's checks, as printed::

    equiv fail  macros  16 of 824 macro inputs differ from the synthesised
                netlist: u_bank3/scan_in[0], u_bank3/scan_in[1], ...
    rtl   fail  registers  32 of 6790 registers' next states differ from
                the RTL: u_reorder.state[0][1], u_reorder.state[10][1], ...
    rtl   fail  macros  16 of 824 macro inputs differ from the RTL

The RTL connects ``scan_in[4n+k]`` to bank *n*'s ``scan_in[k]``. The chain
stitching of 1ee57d7 fed each of those 16 inputs from a top flop through a
lockup latch instead, so that no scan port drives a bank across the die.

Probe S32: T15's final database with the 16 bank scan inputs connected
back to their ``scan_in`` ports' nets by a throw-away OpenROAD script (not
committed; the lockup latches and head flops left in place), judged by
``signoff run signoff/ebr_top.toml --only rtl,equiv`` at 3042466:

==========  ======================================================
check       result on the rewired copy of T15
==========  ======================================================
equiv       6 of 7 items pass in 182 s; the one failing item is the
            pending row ``ebr_top:equiv``, under which nothing fails
rtl         6 of 7 items pass in 539 s; the same for ``ebr_top:rtl``
==========  ======================================================

So the 32 reorder registers of the rtl check differed only because the
bank inputs did: with those inputs as in the RTL, every register's next
state is proved. The copy is not a design of the project; the rows stay
in ``signoff/pending`` until a rebuilt top is judged.

Changes
-------

3042466:

- ``flow/scripts/top_stitch.tcl`` is again as before 1ee57d7: each scan
  port feeds its first partition's scan input, as the RTL connects them.
- ``constraints/ebr_top.sdc``: the scan ports' ``func`` budget is 200 ps,
  from 400 ps. The specification gives the test ports a budget in
  ``shift`` alone (4 ns at 10 ns); in ``func`` the scan ports carry no
  data, and the budget only keeps their paths timed. At 400 ps bank 1's
  scan inputs missed it by 114 ps on run T13, whose chains entered the
  banks in the same way. ``signoff/ebr_top.toml`` and
  ``signoff/ebr_top_eco.toml`` carry the same figure.
- ``flow/scripts/top_global_route.tcl``: the two setup repairs and the
  hold repair of the global-route stage keep 30 ps of setup margin. On
  T14 this stage read 0.0 ps and the routed, repaired top -77.5 ps; T15's
  worst path (-66.0 ps) runs through two hold delay cells (259 ps) that
  this stage's hold repair had put on a path without setup slack.
- ``flow/scripts/top_repair.tcl``: for its hold repair alone, the scan
  enable's minimum input delay is -20 ps, so that its paths get 20 ps more
  hold margin. S30 found ``scan_en`` to SE pins at -6.0 ps in ``shift``
  (TT), where T15's final stage read every hold path at +4.8 ps or more,
  and the own flat timing found them at -26.9 ps.

ab62051:

- ``flow/scripts/top_repair.tcl``: after the hold repair, slew and
  capacitance are repaired once more on placement estimates, every cell
  but the new and resized ones locked again. The hold buffers' nets are
  not in the extraction, and the resizer read them without wires
  (EST-0027); S30's 6 slew misses are the output of one hold buffer
  (``hold21195/Y``, 407.6 ps) and the three gate clones it drives.
- ``flow/scripts/route_changed.tcl``: the clean-up of a route's marker
  nets is one procedure, ``route_markers``, which the top's clean-up stage
  and now the ECO stage call. E3's route had left 3 shorts on M2, and the
  ECO stage had no clean-up pass.

Probes of the changes on T15 and E3
-----------------------------------

These ran the committed procedures on copies of T15's and E3's databases,
in builds outside the checkout, and are not runs of the project's
databases.

- Repair stage on T15's detailed route (the repair script of 3042466 with
  ab62051's slew step pasted in, stopped before its route; 3 threads):
  the hold repair found 363 endpoints and inserted 172 buffers (T15's own
  repair: 297 and 205). With the extraction, the resizer then saw no pin
  over the slew limit; on placement estimates it saw 13, 12 of them the SE
  pins on one hold buffer's net (``hold21221/Y``, 337.7 ps), and
  ``repair_design`` with its 10% margin added 24 buffers on 23 nets,
  after which the estimates showed none.
- ECO clean-up on E3 (``top_route_clean.tcl`` of ab62051 run with E3's
  final database and its route report in place of the repair stage's,
  3 threads, 557 s, 16.6 GB): the 3 markers name 6 nets; with 42,062 nets
  held, the router went from 72 violations to 5 and to 0.

T16
---

T16 is the top from its netlist, built by ``make top-final`` on the views
of R10 and R11 in a build outside the checkout, with the partitions'
databases and views taken from T15's build (make's ``-o`` for each). Its
netlist, floorplan and placement stages ran at 3042466, the rest at
ab62051, which changes none of the files that the earlier stages read.

=============  ========  ========  =======  ===============================
stage          setup     TNS       hold     notes
=============  ========  ========  =======  ===============================
placement      -86.3 ps  -0.66 ns  n/a      T14: -56.5 ps; reorder to
                                            egress and counters
clock tree     -182.0    -8.7 ns   +8.8 ps  T14: -139.0 ps; worst the core
                                            reset synchronizer to the
                                            relay flop of bank 0's gate
global route   +20.0     0         +3.1     T14: 0.0, +10.0; no overflow
=============  ========  ========  =======  ===============================

The stitching made 16 chains of 1,344 to 1,346 flops with 52 lockup
latches (T15: 68, 16 of them at the chain heads). The global-route stage
took 1,650 s; its first setup repair ended at +18.3 ps (below its 30 ps
margin, RSZ-0062), its hold repair inserted 229 buffers (T14: 222), and
with the setup margin it left hold at +3.1 ps where T14 had +10.0 ps.

The tree spread the top's registers over 535 to 646 ps on the placement
estimate, against 533 to 584 ps on T14. The late end is four lockup
latches where chains leave bank 1 (``scan_lockup_4_19`` to ``_7_31``,
645 ps), clocked from bank 1's clock branch through a detour of two long
wire buffers and a delay cell; the own clock-tree script counts lockup
latches, so T16 is expected to miss the insertion limit there, which T15
met.

The routed stages of T16 (ab62051, 12 threads):

=============  =======  ========  ========  ========  ==========================
stage          time     memory    setup     hold      notes
=============  =======  ========  ========  ========  ==========================
detailed rte   5,419 s  25.5 GB   n/a       n/a       0 violations; 725,625 um
                                                      of wire, 503,034 vias
repair         2,419 s  32.3 GB   -35.1 ps  -30.5 ps  before its repairs (TNS
                                                      -0.63 ns); 60 slew misses
                                                      got 64 buffers, 20 cells
                                                      changed flavour, 470 hold
                                                      endpoints got 407 buffers,
                                                      then 21 slew misses on
                                                      estimates 22 buffers and
                                                      8 resized cells; 601 cells
                                                      changed, 1,183 nets routed
                                                      again, 20 violations left
clean-up       477 s    10.9 GB   n/a       n/a       31 marker nets; 1 M3
                                                      spacing violation left
                                                      (VSS against net21527)
final          341 s    9.8 GB    -78.3 ps  -8.95 ps  TNS -1.52 ns at SS; hold
                                                      at FF
=============  =======  ========  ========  ========  ==========================

Every one of the final stage's 55 setup misses ends at an egress register
(``u_egress.egr_data`` or ``spare_data``) but two, the relay flops of the
gates of banks 0 and 1 (-51.3 and -24.5 ps, from the core reset
synchronizer). The worst path, ``u_reorder.state[11][1]`` to
``spare_data[44]``, runs through ``hold21316``, an HB4 delay cell of
177.4 ps at SS that the repair stage added. A probe on the final database
(both corners, each path read in full) found HB4 cells of the repair
stage on the worst path of each of the 53 egress misses, and 35 to 77 ps
of hold slack left on each of them at FF. Why the hold repair accepted
cells that cost so much setup was not traced in the resizer; the figures
fit a cost judged at the hold miss's corner (an HB4 gives 73 ps at FF)
and without the cells' wires. The hold misses (27 endpoints in func at FF, worst
``u_bank2`` to ``u_counters.scrub_skip_q[2]``, -8.95 ps) were +8.0 ps at
the end of the repair stage's hold repair, on the extraction of the route
before the repairs.

Sign-off S33 on T16 (``signoff run`` at 1fc12f9, in two parts side by
side: the timing checks with 4 jobs, 3,772 s; the rest with 3):

================  ==========================================================
check             result
================  ==========================================================
equiv, rtl        every item passes; they fail only on the pending rows
                  under which nothing fails, so those rows are removed
slack             setup -78.3 ps at SS in func (55 endpoints, -1.521 ns);
                  hold -8.9 ps at FF in func (27 endpoints) and in shift
                  (46 endpoints; ``scan_en`` to SE pins -7.6 ps at FF,
                  +2.6 ps at TT)
electrical        3 pins over the slew limit at SS (``place14640/A``,
                  378.1 ps), 1 at TT
clocks            port skew passes; clock pin slew 107.3 ps at TT on
                  ``u_regs.completion_seen``'s clock pin (2 of 6,821 pins)
goals             error: the bench's figures come only with the bench
                  check, which this run left out
lock, size,       pass
design,
structure,
gatesim,
crossings,
placement,
levels,
parasitics,
corners,
exceptions,
constrained, sdc
================  ==========================================================

Not run on T16: the routing, drc, lvs, macros, grid, antenna, power and
ir checks, and the bench, coverage and mutant checks (which CI runs on
the RTL).

Own checks on T16: the scan shift passes (16 chains of 1,344 to 1,346
flops, 52 lockup latches), idle power is 7.32% of full load (passes).
The clock-tree script fails: ``clk`` insertion 616.6 ps at
``u_table_engine.tcpl_data[24]`` (limit 600; T15: 587.6), skew 185.3 ps
over all levels (T15: 158.9), and ``clk_reg`` skew 133.2 ps from
``u_regs.u_read_response.data[12]`` to the lockup latch
``scan_lockup_6_27`` (T15: 68.4). T16's tree thus ends later than T15's
on the routed wires too, as its estimate did.
Flat timing of T16 (``make check-flat-timing`` with the sign-off outputs
of S33, R10 and R11) fails: setup -78.3 ps at SS in func, met elsewhere;
hold in func +5.2 ps at SS, -6.9 ps at TT and -30.6 ps at FF, in shift
-5.5, -27.7 and -37.5 ps. The worst hold paths run from ``ing_data`` to
``u_ingress.in_header`` and from ``scan_en`` to SE pins; the flat run
counts the port budgets from a register clocked at 261.2 ps at FF, the
mean over every level's registers, where sign-off's top counts from
``u_rsp_xbar.tfdb_rsp_data[31]`` at 291.1 ps.

The ECO revision E4 (ECO stage of 9949918 on T16): its first try stopped
with DRT-0218 in the clean-up of the route's markers inside the ECO
session (the second global route gave a marker's net a guide that missed
two of its pins), after an ECO route that left one M2 short and routed
719 nets again; 9949918 moved the clean-up into a session of its own.
The second try: 125 cells added, 317 resized, 54 moved (496 of 1,500),
ECO route 2,306 s and 17.1 GB, clean-up 346 s with 0 violations left,
timing session 313 s. On the flow's extraction, at the ECO budgets:
ingress in +62.0 ps setup and -0.6 ps hold (``u_ingress.in_header[4]``,
the base's own miss), out +155.7 and +148.4 ps; egress in -2.0 ps setup
(``spare_data[10]``, on a path through the base's delay cells) and
+34.6 ps hold, out +37.0 and +161.5 ps; the whole revision -76.2 ps
setup and -8.9 ps hold on the base's paths, and the 3 slew pins of the
base. signoff was not run on E4.

Weaknesses found on T16:

- the repair stage's hold repair again put delay cells on setup paths
  (T15: two cells on one path, 259 ps; T16: 53 endpoints);
- the clean-up left one violation, since ``route_markers`` runs once;
- lockup latches at bank 1's exits lengthen the tree (645 ps at CTS);
- the final stage times func only, with ``scan_en`` held, so it never
  showed the ``scan_en`` hold misses that sign-off found in shift.
