Second pass: M6 over the partitions, balanced top tree, routed top
===================================================================

Runs R4 and R5 routed the partitions again with their signals kept below
M6, R6 repaired the routed bank, P9 and T3 placed and routed the top on
the partitions' views, and S6 to S8 are the sign-off runs of the
partitions. Timing in this record is the
flow's own at the slow corner unless a sign-off run is named.

M6 over the partitions
----------------------

The first top global route overflowed on 147,708 gcell edges, because the
partitions' abstracts blocked M1 to M6 whole and left only the vertical M7
over them (``runs/top_route_first.rst``). The partitions now route signals
and clock on M2 to M5 (``signal_top_layer`` in their settings), so their M6
holds only the supply straps. The abstract blocks M1 to M5 whole and M6
only where a strap lies, which ``flow/scripts/abstract.tcl`` writes by
merging the obstructions of an exact abstract into the bloated one:

.. code-block:: text

   ebr_bank: 25 exact obstructions on M6
   ebr_repl: 23 exact obstructions on M6

The bank's M6 demand (27,651 of 300,813 at R2) went to M2 to M5, whose
usage rose to 27%, 33%, 25% and 18%. Neither partition overflowed, and both
routed with no violation.

=====================  ========  ========  ======  =====  =====  ======  ========
top global route       M2        M3        M4      M5     M6     M7      total
=====================  ========  ========  ======  =====  =====  ======  ========
T1, M1 to M6 blocked   21,793    114,518   7,377   3,544  475    1       147,708
T3, M6 open            0         0         0       0      0      1,727   1,727
=====================  ========  ========  ======  =====  =====  ======  ========

T3's figures are after its 15 extra passes; T1's are after its first.

Slew and setup in the partitions
--------------------------------

Run S3 found 78 scan-enable pins of the bank's request queue at 0.477 ns
against the 0.32 ns limit. The flow's global route had already shown them
at 0.371 ns after setup repair, which had cloned their drivers
(``clone3972/A``). The global route stage now repairs slew again after
setup repair, with a 30% margin, and its second setup repair clones no
gates. Its setup margin of 10 ps allows for sign-off reading setup 6 ps
worse than the global route in R2.

==========================  ===========  ========  ========  ====================
bank                        setup (ps)   hold      slew      where
==========================  ===========  ========  ========  ====================
R2, global route            +6.6         +9.5      2 pins    flow
S3, sign-off of R2          +0.5         +6.8      78 pins   signoff run
R4, global route            +7.8         +10.0     none      flow
S7, sign-off of R4          -29.1        +7.2      3 pins    signoff run
S8, sign-off of R6          +11.4        +7.6      8 pins    signoff run
==========================  ===========  ========  ========  ====================

The slew misses fell to three pins at 0.3222 ns, 2.2 ps over, but setup at
sign-off was 37 ps worse than the flow's global route, on ten endpoints of
the bank's merge (``r_set[1]`` to ``e_merged[402]``). The flow's own
extraction gives the vias no resistance, so its routed timing misses this
too; with the platform's resistance per cut set on the cut layers before
extraction, the flow reads the same -29.09 ps and 0.3222 ns.

A repair stage on the routed bank (``flow/scripts/eco.tcl``, stage
``5_3_eco``) extracts with that resistance, writes and reads the SPEF for
both corners, repairs slew (10% margin), setup (15 ps margin) and hold with
every placed cell locked, and routes again. Its repairs added 2 buffers and
3 hold buffers and resized 12 cells. Started on the old wires with only the
changed nets cleared, the detailed router rose to 441,585 violations in the
first half of its first pass, against 2,075 for the bank's whole first
route, and was stopped. The stage therefore clears every signal wire and
routes the bank again on its guides (R6). That route ended with no
violation after 68 minutes at six threads (4,095 s for the whole stage).

Sign-off of R6 (S8) passed setup and hold, but eight other pins are now
over the slew limit, at 0.3293 ns at SS and 0.3346 ns at FF (worst
``_33655_/A2``). The stage repaired slew on the old wires and then routed
every net again, so the new routes were never checked. The stage's slew
margin was then raised from 10% to 25% (commit after S8); that version has
not been run.

Clock tree of the top
---------------------

The first top tree clocked the gated core at 543 to 763 ps and the ungated
registers at 381 to 587 ps, and the worst paths ran from the core into the
ungated counters and egress with about 290 ps of skew. Sign-off holds the
registers on port paths close to the mean arrival, and the port budgets
count from that mean, so the port flops must be balanced with the core and
not kept early. ``flow/scripts/top_cts.tcl`` now holds back every early
leaf of the ungated and ``clk_reg`` trees with delay cells in front of its
leaf buffer, one cell a pass (HB4, HB2 or HB1, by what is missing), until
the leaf's mean arrival is within 30 ps of the core gate's mean. Leaves
that clock a relay flop or the divider flop are left out, because those
drive the gates' enables against the gates' early clock, and leaves that
clock a partition pin are left to the partition balance.

The first trial delayed those leaves too and moved the divider flop to
649 ps, which left its path to the divider gate's enable at -216 ps. A
trial with several cells a pass overshot to 919 ps at an egress flop.

=========================  =========================  =========================
registers (SS, flow)       T1                         T3
=========================  =========================  =========================
gated core                 543 to 763 ps, mean 660    624 to 748 ps, mean 661
ungated, port paths        426 to 483 ps              622 to 643 ps
ungated, other             381 to 587 ps              415 to 647 ps
``clk_reg``                440 to 608 ps              621 to 743 ps
mean of all registers      612 ps                     649 ps
=========================  =========================  =========================

Setup after the tree is WNS -273 ps and TNS -57 ns at SS (T1: -318.5 ps and
-110 ns). The worst paths are now the wake paths into the relay flops and
the gates' idle counters, which stay on early leaves:

.. code-block:: text

   u_reorder.valid[3]            -> u_gate_repl.relay          -273.2
   u_req_xbar.credit[1][1]       -> u_gate_bank1.relay         -217.4
   u_req_xbar.credit_in[1]       -> u_gate_core.relay          -200.1
   u_clock_reset.u_register_sync -> u_gate_bank3.idle_count    -196.3
   u_ram_ctx.table_done          -> u_table_engine.response    -192.6

With 5% early and late derates the gated core and the ungated leaves share
only the clock port, so a path between them carries about 10% of the
650 ps latency as pessimism. ``u_counters.drop_q`` is clocked at 640 ps
late and 546 ps early. A shorter tree, or relay flops placed between the
requesters and the gates, are the next steps.

Global and detailed routing of the top
--------------------------------------

T3's global route kept 1,727 gcell edges over capacity on M7 after its 15
extra passes. Its repairs were stopped twice, after 15 and 20 minutes,
because ``repair_design`` had not yet written a progress line, and the
detailed route was started from the global route with no repair after it
(commit dcc08af). The flow's estimate on that route shows how far the
routes around and over the partitions are from placement's:

.. code-block:: text

   max slew: 796 pins over the limit, worst _42753_/A 1345.2 ps (limit 320)
   worst slack max -517.48
   worst slack min -53.62
   tns max -379333.94

A separate run of the global route with its repairs, on the same tree and
the bank's views after R6, took about 20 minutes for ``repair_design``
(458 slew violations, 797 buffers on 455 nets), then repaired 293 hold
violations (worst -48.8 ps) with 231 buffers, to +10.0 ps. Setup after it
was WNS -633.9 ps and TNS -612 ns, worse than without the repairs, because
the new buffers sit on the long routes around the partitions. The repairs
are back in ``flow/scripts/top_global_route.tcl``, and the top's long
routes need buffers placed along them, or a floorplan that shortens them,
before its setup can close.

The detailed route ran at eight threads. Its first two passes took about
50 minutes each, and it ended with no violation after seven passes, in
2 hours 10 minutes (7,796 s, 26 GB):

==========  ============
pass        violations
==========  ============
0           16,986
1           2,105
2           1,512
3           30
4 and 5     7
6           0
==========  ============

The routed top has 821,175 um of wire and 522,122 vias. Its final
database and GDS were written from it with ``flow/scripts/final.tcl`` and
the flow's GDS merge, run by hand because the bank's views had changed
under the make targets. The final stage's own timing report (setup
+98 ps, hold -122 ps at SS) disagrees with every estimate before it and
was not compared with sign-off. No whole ``signoff run`` of ``ebr_top``
was made. A partial one (``--only placement,macros,grid,routing``) passed
placement, 4 of 4 items, after 885 s; its other checks had not ended when
it was stopped. A clean build routes the top again on the repaired bank's views
with the global route repairs in place.

Not run
-------

``signoff run`` on ``ebr_top``, the top's hand-off views, flat timing, the
clock figures through the hierarchy and idle power on final netlists, the
top's scan shift on a final netlist, and the bank's repair stage with the
25% slew margin. The scan shift simulation passed on the final netlists of R6
(bank, 4 chains) and R5 (replication, 4 chains).
