First placements of the top level
==========================  ========  ========
figure                      P5        P6
==========================  ========  ========
WNS after global placement  -337 ps   -132 ps
WNS after placement         -217 ps   -108 ps
TNS after placement         -64.3 ns  -6.5 ns
==========================  ========  ========

The worst paths of P6 are scan paths into the lockup latches between
chains (up to -108 ps, timed at 1 GHz because the flow leaves scan_en
free), the new credit flags (-66 ps) and the replication partition's
outputs (-55 ps). The reorder-to-egress family is still among them. The
next step is an RTL change that computes the reorder stage's pick one
cycle ahead without adding a cycle, and a decision on how the lockup
latches are timed in func mode.

A third series of runs revised the scan stitching (49 lockup latches, 16
chains of at most 1,339 flops) and the scan pin span, and kept the scan
ports at the ingress budget in func. Its last run (P7, scripts as landed
in the commit that adds this paragraph; only an SDC comment changed after
it) placed with a WNS of -29.6 ps and a TNS of -56.7 ps, within the
-50 ps target. Its two failing endpoints run from ``u_reorder.state[29][3]``
in the east column to ``u_counters.drop_q`` and ``u_counters.ucast_q`` in the
west (10 to 11 levels and 6 buffers). Slew, capacitance and fanout show no
violation. The figure rests on Liberty models of the placed partitions, a
typical-only SRAM view and ideal clocks, so it is an estimate.

R10: with ideal clocks every gate-enable path has positive slack (wake to
relay flop +20 to +215 ps, relay to gate enable +557 ps or more). With the
planned clock arrivals (gates 100 ps, ungated leaves 300 ps, gated leaves
600 ps) the wake paths into the relay flops fail by 26 to 280 ps, so the
relay flops must be clocked as late as the gated leaves, or the wake terms
registered near their sources, when the tree is built.

The partition port budgets of 250 ps are exceeded on the top's side
(inputs up to 510 ps, table responses up to 818 ps); timing passes only
because the partitions use less than their share.

Not run: clock tree, routing, hold, the fast corner and shift-mode timing
of the placed top.
