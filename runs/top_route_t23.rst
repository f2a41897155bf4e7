Run T23: the routed top on the bank of R15
==========================================

T23 is the top of dad4cc1 (RTL of 29ede1c with the register port budgets
of 0ab2e56) on the partitions' final views of R15 (bank) and R12
(replication), built by ``make top-final`` at twelve threads
(``TOP_ROUTE_CORES``) through every routed stage of
``runs/top_fix_second.rst`` and ``runs/top_route_check.rst``. The detailed
route (6,286 s, 0 violations) was made before; the later stages resumed
from its database by their content stamps.

Stages
------

Times and peak memory from each stage's ``logs/*.time``; slack is the
stage's own reading on the flow's extraction, before its edits, in a
session with the slow and fast corners both loaded.

=========================  =======  =======  ======================================
stage                      time s   peak GB  what it read and did
=========================  =======  =======  ======================================
5_3_repair                 2,936    34.8     setup -6.65 ps, hold -40.55 ps; 58 + 24
                                             slew buffers, 2 hold buffers, 451 cells
                                             new or resized, 885 nets routed again,
                                             32 markers left
5_4_clean                  689      13.4     3 markers left
5_5_fix                    2,001    23.0     setup -127.68 ps (TNS -3.85 ns), hold
                                             -15.97 ps, two pins at 624.6 ps slew
                                             (``_37621_/B``, ``place14592/A``); 29
                                             slew buffers, 70 hold delay cells, 149
                                             cells new or resized; setup +11.70 ps
                                             before its route; 17 markers left
5_6_fix_clean              291      8.0      0 markers
5_7_fix_second             1,033    16.7     setup -10.57 ps (TNS -0.044 ns), hold
                                             -14.80 ps; 93 hold endpoints under their
                                             margin (43 from partitions), 2 clock pins
                                             given a buffer; setup +11.53 ps before
                                             its route; 24 markers left
5_8_fix_second_clean       291      7.9      0 markers
5_9_check                  495      26.2     751 markers on the die
5_10_check_clean           2,650    28.9     551 nets on the markers routed again, 21
                                             markers of clock nets alone left as they
                                             are; 23 markers left
5_11_check_clean_second    468      10.5     0 markers
6_final                    376      9.8      see below
=========================  =======  =======  ======================================

Final stage
-----------

The final stage's report (``6_final.log``, both corners in one session):
setup -32.98 ps at SS in ``clk_reg`` (``u_table_engine.tcpl_tag[1]`` to
``u_regs.tbl_data[63]``, a ``clk`` to ``clk_reg`` path whose capture
clock arrives at 443.4 ps against 603.8 ps at the launch, and which
carries a hold cell of 154.5 ps), ``clk`` +7.97 ps, ``clk_reg_out``
+43.84 ps; hold at FF -16.55 ps in ``clk`` (``u_repl/tbl_rsp_data[6]`` to
``trepl_rsp_data[6]``), -15.09 ps in ``clk_reg_out``, and -1.6 ps on
egress registers (``u_reorder.handle[29][29]`` to
``u_egress.spare_data[29]``) and into ``bank_idle_q[1]``, whose clock pin
the second fix gave a buffer. Sessions with several corners mix the
latency of the divided clock and of the forwarded clock; sign-off times
one corner a session, and its figures decide (see the sign-off runs).

Sign-off of the timing checks (S44)
-----------------------------------

``signoff run signoff/ebr_top.toml --only timing -j 4`` on T23 with the
limits whose register entry reads ``against = "pin"`` (3,987 s)::

    PASS  electrical   13 of 13 items passed, 2761 s
    PASS  parasitics   3 of 3 items passed, 2764 s
    FAIL  slack        34 of 36 items passed, 2765 s
            fail hold/func/FF: -0.016547 ns (at least 0), u_repl/tbl_rsp_data[6] to trepl_rsp_data[6]$_DFFE_PP_/D; 12 of 14570 endpoints miss, by 0.02839 ns in all
            fail hold/shift/FF: -0.016547 ns (at least 0), u_repl/tbl_rsp_data[6] to trepl_rsp_data[6]$_DFFE_PP_/D; 12 of 21425 endpoints miss, by 0.02839 ns in all
    PASS  corners      11 of 11 items passed, 2765 s
    PASS  exceptions   3 of 3 items passed, 3986 s
    PASS  constrained  19 of 19 items passed, 3986 s
    FAIL  clocks       14 of 16 items passed, 3986 s
            fail port_skew/func/SS/clk: 0.055399 ns (at most 0.05), u_table_engine.write_word[17]$_DFFE_PP_/CLK at 0.56, mean 0.5046; 2 of 301 port registers over
            fail port_skew/func/FF/clk: 0.053565 ns (at most 0.05), u_req_xbar.req_data[304]$_DFF_P_/CLK at 0.3757, mean 0.3221; 1 of 301 port registers over
    PASS  sdc          20 of 20 items passed, 3987 s
    figures: period_ns=1 setup_slack_ns=0.004026 hold_slack_ns=-0.016547 timed_endpoints=36231 exceptions=5 excepted_endpoints=8 max_delays_ns=1

Setup at SS is met: +4.0 ps in ``clk_reg`` (``u_table_engine.tcpl_tag[1]``
to ``u_regs.tbl_data[63]``, the path on which the final stage read
-33.0 ps), +8.0 ps in ``clk``. The final stage's setup miss came from its
two-corner session, which gave the capture clock ``clk_reg`` 443.4 ps of
latency where sign-off, one corner a session, gives it 473.3 ps.

The register ports, timed against ``clk_reg_out`` at the ``reg_clk`` pin
with 900 ps outside: ``s_axil_arready`` setup +14.2 ps at SS, the worst
path of the ``clk_reg_out`` group (its register launches at 532.2 ps, and
the path carries five hold cells that the flow's two-corner sessions
added, about 570 ps); register inputs lie in the ``clk_reg`` group, whose
worst setup is +4.0 ps on an internal path; output hold +228.1 ps at FF
(``s_axil_rdata[28]``), and no hold miss in ``clk_reg``.

The hold misses at FF are real on sign-off's extraction as well:
``u_repl/tbl_rsp_data[6]`` arrives 139.4 ps after the partition's clock
pin at 186.2 ps, and the top register's clock arrives at 395.2 ps. The
second fix repaired hold from partition outputs with a 12 ps margin
before the whole-die check, whose clean-ups routed 551 nets again.

Own checks on S44's netlist and parasitics with R15 (S43) and R12 (S39):
``make check-clock-tree``: ``clk`` insertion 660.4 ps at
``u_counters.ecc_corr_q[1]`` (limit 600), skew 259.5 ps over all levels
(limit 100), ``clk_reg`` skew 47.3 ps; ``make check-flat-timing``: SS
passes in both modes (func setup +4.0 ps, hold +9.1 ps), TT misses hold by
1.7 ps and FF by 22.0 ps in both modes, on the paths of the slack check.
Placement, macros and grid pass (S45). Not run on T23: routing, antenna, drc, lvs,
power, ir, the logic checks, levels, goals and record; scan shift and idle
power (run later, below); hand-off views.

ECO revision E7 and S45, S46
----------------------------

``make eco`` at dad4cc1 on T23, eight threads: ECO stage 1,642 s (157
cells added, 291 resized, 75 moved; 4 markers), clean-up 516 s (0),
hold session 1,228 s (85 delay cells), its clean-up 513 s (0 markers),
timing session 265 s (two corners in one session: setup -33.0 ps, hold
-15.1 ps, the same mixed-latency readings as T23's final stage; worst
``clk`` hold +3.6 ps). ``signoff run signoff/ebr_top_eco.toml --only
slack,frozen -j 4`` (S46): frozen passes (706 s), slack passes in every
mode and corner (setup +2.4 ps, hold +3.6 ps) and failed only on the
pending row ``ebr_top_eco:slack``, now removed; ``make check-eco-cells``
on its report: 242 added, 291 resized, 75 moved, 608 of 1,500. S45 on
T23: placement, grid and macros pass. Scan shift: 16 chains of 1,350 to
1,351 flops shift (``scripts/scan_shift.sh``); idle power 7.25% of full
load (``scripts/idle_power.sh``).
