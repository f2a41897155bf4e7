Run T24: port skew and hold stages on T23's routed database
===========================================================

T24 is T23 (``runs/top_route_t23.rst``) continued by ``make top-final``
at acd2f40, twelve threads (``TOP_ROUTE_CORES``): the stages up to
``5_11_check_clean_second`` resumed from T23's databases by their content
stamps, and four new stages follow it before the final stage. Same RTL,
same partitions (R15, R12).

Why
---

Sign-off of T23's timing (S44) failed two checks:

- slack: hold -16.5 ps at FF in ``func`` and ``shift`` on 12 endpoints
  (``u_repl/tbl_rsp_data[6]`` to ``trepl_rsp_data[6]``, -1.6 ps into
  ``bank_idle_q[1]``, -1.5 ps on egress registers). The base repaired hold
  last in its second fix stage, before the whole-die check and its two
  clean-ups routed 551 nets again.
- clocks: port skew 55.4 ps at SS (``u_table_engine.write_word[17]`` at
  560.0 ps against a mean of 504.6 ps; 2 of 301 port registers over) and
  53.6 ps at FF (``u_req_xbar.req_data[304]``), against 50 ps.

The ECO revision's hold session had already repaired the same -16.5 ps
path on T23 to +13.1 ps (E7), so the base got the same repair as a stage
on its routed database.

Stages
------

Times and peak memory from each stage's ``logs/*.time``.

=========================  =======  =======  ======================================
stage                      time s   peak GB  what it read and did
=========================  =======  =======  ======================================
5_12_skew                  310      7.8      clk mean arrival 504.6 ps at SS and
                                             322.1 ps at FF (``mean_clock_arrival``);
                                             448 port registers (301 on ``clk``,
                                             147 on ``clk_reg``); three over 40 ps
                                             moved their clock pin: ``req_data[304]``
                                             (53.6 ps) to
                                             ``clkbuf_leaf_166_gclk_core_clock_delay_1_net``
                                             (20.0 um away, its loads within 8.0 ps of
                                             the mean, slew 45.3 ps), ``write_word[17]``
                                             (55.4 ps) and ``write_word[29]`` (55.3 ps)
                                             to ``clkbuf_leaf_59_clk_clock_delay_3_net``
                                             (3.8 um, 12.2 ps, 12.5 ps); 4 nets routed
                                             again, 0 markers
5_13_skew_clean            13       0.6      nothing to route
5_14_hold                  1,584    16.6     136 endpoints under 8 ps with the scan
                                             enable free (worst -32.6 ps,
                                             ``req_data[337]`` to ``req_data[334]``,
                                             behind the moved clock pin; -16.7 ps on
                                             ``trepl_rsp_data[6]``; -13.1 ps); 117
                                             delay cells (115 BUFx2, one HB2xp67, one
                                             HB3xp67), each endpoint then at +8.8 ps or
                                             more on the stage's estimate; 234 nets
                                             routed again, 14 markers (10 of them
                                             shorts at the new cells' pins)
5_15_hold_clean            326      7.0      32 nets routed again with the held nets'
                                             patches: 0 markers
6_final                    416      9.8      three corners in one session (mixed
                                             generated-clock latencies): ``clk``
                                             setup +6.5 ps at SS, hold +7.0 ps at FF;
                                             ``clk_reg`` setup -34.5 ps at SS (S44
                                             read +4.0 ps on T23's equal reading);
                                             ``clk_reg_out`` hold -15.1 ps at FF
=========================  =======  =======  ======================================

The first version of the port skew stage counted registers on paths to
and from the partitions and SRAMs as port registers too: 1,609 of them,
the replication partition's response registers up to 75 ps after the
mean. S44 counted 301 on ``clk``, with none of those, so the stage counts
the top's ports alone, without the asynchronous resets. Its second
version looked only at leaf nets within 30 um and within 20 ps of the
mean, and found none for the three registers; the nets above a leaf
buffer (and its delay cells), reached a buffer's delay earlier, served.
Both versions were stopped and not kept.

Sign-off and own checks
-----------------------

- S47, ``signoff run signoff/ebr_repl.toml -j 3``: PASS, 29 checks, R12
  unchanged (setup +175.9 ps, hold +4.8 ps). A ``--only size,levels`` run
  of the top had failed levels because S39's report was older than
  ``rtl/ebr_bank_pending.v`` and ``rtl/ebr_reorder.v``; size passed there
  (35,014 synthesized cells).
- S48, ``signoff run signoff/ebr_top.toml --only timing -j 4`` (3,904 s):
  slack passes in every mode and corner (setup +2.5 ps at SS on
  ``u_table_engine.tcpl_tag[1]`` to ``u_regs.tbl_data[63]``, hold +6.9 ps
  at FF on ``u_repl/tbl_rsp_data[16]`` to ``trepl_rsp_data[16]``) and
  failed only on its pending row, now removed. sdc, electrical,
  parasitics, corners, exceptions and constrained pass. clocks fails:
  port skew 69.9 ps at SS and 54.1 ps at TT (``req_data[329]``, 3 of 301
  over; FF 44.7 ps passes) and clock pin slew 82.7 ps at TT at
  ``req_data[304]``.
- The cause, read with the stage's own measure on S48's SS parasitics:
  ``write_word[17]`` and ``[29]`` now arrive 4.8 ps after the mean (they
  were 55 ps after it); ``req_data[304]``, moved 20 um onto the output of
  the delay cell ``clkbuf_leaf_166_gclk_core_clock_delay_1`` ahead of
  leaf buffer ``clkbuf_leaf_166_gclk_core``, gets a slow edge, and that
  leaf's registers ``req_data[307]``, ``[319]`` and ``[329]`` arrive 66 to
  70 ps after the mean. The stage judged the candidate net by its loads'
  arrival before the move and not by the load and wire that the move adds
  to a weak delay cell. Not tried: bounding the distance and the driver's
  strength, or timing the candidate after the move and undoing it.
- S49, ``--only routing,antenna -j 4`` (4,572 s): 296 violations, all
  corner spacing (M2 100, M3 195, M4 1), no open and no short; antenna
  is not applicable to the kit. On T19 S36 had read 371, among them end-
  of-line and metal spacing, which no longer appear. The flow's router
  reads none of them. Not run on T24: drc, lvs, power, ir, the logic
  checks, goals and record.
- Own checks on S48's netlist and parasitics with R15 (S43) and R12
  (S47): ``make check-flat-timing`` passes in all six mode and corner
  sessions (func SS setup +2.5 ps, hold +15.4 ps; FF hold +1.6 ps);
  ``make check-clock-tree`` fails: ``clk`` insertion 661.9 ps (limit 600),
  skew 260.9 ps over all levels (limit 100), ``clk_reg`` 47.3 ps.
  ``scripts/scan_shift.sh`` on T24's final netlist: 16 chains of 1,350 to
  1,351 flops shift; ``scripts/idle_power.sh``: 7.25% of full load.

ECO revision E8
---------------

``make -o build/ebr_top/6_final.odb eco ECO_CORES=8`` on T24, after
``flow/scripts/hold_cells.tcl`` was mended (below): ECO stage 1,604 s,
clean-up 405 s (2 markers before it), hold session 598 s (38 endpoints
under 5 ps, 22 delay cells tried, 13 kept, 9 nets joined again and routed
with the rest, 0 markers), its clean-up 40 s, timing session 320 s (two
corners in one session: setup -34.5 ps, hold -15.1 ps, the mixed-latency
readings of the base). The first try of E8 stopped in the hold session
with FLW-153 (nets left unrouted): where a delay cell was tried and
removed, ``remove_buffers`` joined the two nets under the new net's name,
which had no wires. The joined nets are now routed again with the
changed ones.

T24's hold stage kept every cell it tried, so the mended procedure does
not change what it builds; the base stages were not run again after the
change, and ``make`` will run ``5_14_hold`` and the stages after it once
more on this build, since their input changed.

S50, ``signoff run signoff/ebr_top_eco.toml --only slack,frozen -j 4``
(2,675 s): frozen passes; slack fails on two endpoints: setup -1.0 ps at
SS in ``func`` (``egr_ready`` to ``u_egress.spare_data[28]``) and hold
-0.03 ps at FF in both modes (``u_reorder.vlan[25][2]`` to
``u_egress.spare_data[45]``), listed in ``signoff/pending``.
