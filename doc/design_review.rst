Design review
=============

The plan was reviewed before design work began by working concrete cases
through it, and again once the design decisions that complete it had been
made. Every finding below was shown by a failing case, and the plan was
changed to remove it. No target was relaxed. A test or run marked planned
has not run yet.

First review
------------

===  ============================================  ========  ============================================  ==========================================
id   failing case                                  severity  fix                                           covered by
===  ============================================  ========  ============================================  ==========================================
R1   A learn drains to the SRAM while a lookup of  high      A written entry stays in the pending-write    ``+test=fdb``, learn then lookup at
     its key has already read the old set, so                buffer, marked written, until every read      distances 1 to 8 on an idle and a queued
     the lookup misses, and a learn of another               issued before its write has been decided      bank, a second key and an aging step in
     key to that set overwrites the new way.                 (three cycles).                               the window (planned). Murphi model of the
                                                                                                           bank pipeline (planned).
R2   An aging step adds four writes while two      high      Space is reserved at issue (one entry for a   ``+test=fdb``, burst of new stations into
     learns are pending, and the buffer of eight             learn, four for an aging step or table        one bank while aging runs, drop count
     overflows to nine.                                      write). A learn without space is dropped      checked (planned). Murphi model of the
                                                             and counted, a scrub skipped and counted.     bank pipeline (planned).
R3   A flood waits for an older unicast of its     high      A flood goes to the walker only when every    ``+test=order``, blocked bank against
     session in a backlogged bank, fills the                 older entry of its session has left or is a   per-session order (planned). Murphi model
     replica and flood queues, and blocks the                flood already sent. Bank results never wait   of the messages (planned).
     queue that the unicast needs to leave.                  on the flood queue.
R4   A broadcast in a network instance whose       high      The walker holds the last replica until it    ``+test=flood``, list shapes (planned).
     only member is the source releases nothing,             knows no other follows. A walk without a
     and its session stalls for good.                        replica sends one drop descriptor marked
                                                             last.
R5   With a registered ready at the pin, a         high      Two-entry output buffer whose enables and     ``+test=workload`` and ``+test=regs``
     descriptor is lost or sent twice unless a               select are the only load of the ready. The    with random ready patterns (planned).
     bubble follows every transfer.                          egress is sized for the ECO budget now.       Placed run of ``ebr_top`` at the ECO
                                                                                                           budget (planned).
R6   A bank's gate is closed when the core reset   high      Every root gate is held open while a          ``+test=core_reset`` (planned).
     arrives, so its flops never see the                     synchronized reset is asserted and until the
     synchronous reset.                                      FDB sweep has ended.
R7   A core reset stops or speeds up ``clk_reg``,  high      The divider keeps toggling through reset.     ``+test=core_reset``,
     strands a table write in a bank queue, and              Table requests are tagged and answered        ``+test=reg_reset`` and
     the divided clock is not given at the                   SLVERR, stale completions are discarded.      ``+test=both_reset`` (planned).
     boundary.                                               ``clk_reg`` is forwarded on ``reg_clk``.
                                                             Minimum reset lengths are derived.
R8   Top straps on M8 take a layer that the chip   high      The block's grid ends at M7, and the IR       Placed and routed run of ``ebr_top``,
     grid uses.                                              analysis feeds the M7 straps at the chip's    routing and IR checks (planned).
                                                             via points.
R9   The decision stage as one loop takes about    medium    The pending match moves to the SEC-DED        Placed run of ``ebr_bank`` at the slow
     1,090 ps at the slow corner.                            stage, and an operation directly behind one   corner (planned). ``+test=fdb``, back to
                                                             on the same set is held one cycle.            back on one set (planned).
R10  The root gate enable crosses from the west    medium    A relay flop beside each root gate, fed one   Placed run of ``ebr_top``, gate enable
     column to a gate with an early clock and                cycle earlier.                                paths (planned).
     has no margin.
R11  Sixteen registers in series put the unicast   medium    One registered stage for each crossbar        Latency assertion in every bench run,
     latency exactly at the limit of 16 cycles.              direction, 13 cycles in total.                ``+test=workload`` (planned).
===  ============================================  ========  ============================================  ==========================================

Second review
-------------

===  ============================================  ========  ============================================  ==========================================
id   failing case                                  severity  fix                                           covered by
===  ============================================  ========  ============================================  ==========================================
S1   The replication partition's gate closes       high      A gate closes only after 16 idle cycles in    ``+test=flood``, replicas held at the top
     while the top still holds its replicas. The             which every credit owed to a gated receiver   while the egress is stopped (planned).
     credits returned for them reach a stopped               is home as well.
     clock and are lost, and the walker stalls
     for good.
S2   With the allowed 600 ps of clock latency,     high      The port flops sit on the ungated root        Placed run of ``ebr_top`` with the ECO
     the ECO egress output budget of 420 ps for              branch, with their latency held to about      budgets (planned).
     latency, clock-to-output and buffer cannot              300 ps at the slow corner.
     be met, and the ECO may not move a clock
     buffer.
S3   Two floods of one session were serialized,    medium    A flood is sent once every older entry of     ``+test=flood``, one session with
     the second waiting until every copy of the              its session has left or is a flood already    two copies for every header (planned).
     first had left, which halves the replica                sent, so floods of one session stream back
     rate of a busy session.                                 to back.
S4   A list of all 1,024 nodes cannot be           medium    The node count is 11 bits.                    ``+test=long_list`` (planned).
     described, because the node count has 10
     bits.
S5   After a register reset the tag counter        high      The AXI readies stay low after a register     ``+test=reg_reset`` and
     restarts, and the completion of a request               reset until the table engine reports that     ``+test=both_reset`` (planned).
     from before the reset can match the tag of              no earlier request is outstanding and its
     a new one and answer it with wrong data.                completion has been discarded.
===  ============================================  ========  ============================================  ==========================================
