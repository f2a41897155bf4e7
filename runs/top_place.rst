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

Not run: clock tree, routing, hold, the fast corner and shift-mode timing
of the placed top.
