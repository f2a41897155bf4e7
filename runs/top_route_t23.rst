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
