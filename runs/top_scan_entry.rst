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
