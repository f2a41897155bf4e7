Post-route timing fix of the top (T17)
======================================

Cause
-----

T16's final stage and sign-off (S33) read setup -78.3 ps at SS on 55
endpoints and hold -8.95 ps at FF on 27 (``runs/top_scan_entry.rst``).
A probe on T16's final database, with the slow and fast corners and each
setup path read in full, listed the cells on the worst path of every
miss:

- 53 of the 55 end at egress registers (``u_egress.egr_data``,
  ``spare_data``) and run through HB4xp67 delay cells that T16's repair
  stage added (``hold21276`` to ``hold21676``, 49 cells), each 177 ps at
  SS on the worst path; every one of them kept 35 to 77 ps of hold slack
  at FF;
- the other two end at the relay flops of the gates of banks 0 and 1
  (-24.5 and -51.3 ps), from the core reset synchronizer across the die,
  with no delay cell on them.

The hold misses end at top registers fed from the partitions' outputs
(``u_bank2`` to ``u_counters.scrub_skip_q[2]``) and at
``u_table_engine.request_data``; the repair stage had ended its hold
repair at +8.0 ps on the extraction taken before it routed its changes.
The final stage times func with ``scan_en`` held at 0, so it showed none
of the ``scan_en`` hold misses that sign-off found in shift (-7.6 ps).

Change (d9bbc3c to 19e827a)
---------------------------

A stage after the clean-up route, ``5_5_fix`` (``flow/scripts/top_fix.tcl``),
with its own clean-up ``5_6_fix_clean``; the final stage now starts
from it. The fix stage extracts the cleaned route, reads it back for the
slow and fast corners, and with every placed cell locked:

1. repairs slew and capacitance on the extraction (15% and 10% margins);
2. reads the worst path of each setup endpoint under 10 ps in func, and
   swaps each delay cell on them for the smallest of BUFx2, HB1, HB2 and
   HB3 (same flavour) that keeps 5 ps of hold slack on the cell's own
   paths with ``scan_en`` free;
3. repairs the remaining setup misses by threshold swaps and upsizing
   (``repair_timing -sequence vt_swap,sizeup``), taking out no buffer;
4. with the inputs' minimum budgets 35 ps lower (flat timing counts them
   from a mean over every level's registers, about 30 ps earlier at FF),
   gives the load pins of each hold endpoint under 5 ps, four to a cell in
   order of place, a delay cell whose size is the smallest that meets the
   margin at both corners while setup at those pins stays over 10 ps;
5. legalizes the new and resized cells, and routes their nets again
   around the other wires, as the repair stage does.

Tries: the first stopped at STA-0125 when it took the added cell by the
name given to ``insert_buffer``, which appends a number (fixed in
3e5d32f); its setup part had then reached +11.7 ps. Each change of the
case analysis timed the whole top again, 40 s each, until the stage kept
track of its mode (d9bbc3c, before any route).

Run T17
-------

T17 is T16's build (``5_4_clean`` of ab62051) copied to a build outside
the checkout, then ``make top-final`` at 19e827a, 12 threads.

===============  =======  ========  ==========================================
stage            time     memory    result
===============  =======  ========  ==========================================
fix              4,098 s  37.7 GB   before: setup -78.35 ps, TNS -1.52 ns,
                                    hold -8.95 ps, 3 slew pins; 21 slew
                                    buffers and 3 resized cells; 62 setup
                                    endpoints under 10 ps, 49 delay cells on
                                    their paths, all 49 swapped to BUFx2
                                    (hold on their paths 6.2 to 52.5 ps
                                    after); 13 cells resized by the setup
                                    repair (3 up, 10 flavour); 315 hold
                                    endpoints under 5 ps (with the lowered
                                    input budgets) in 277 groups, each given
                                    a cell (152 BUFx2, 8 HB1, 86 HB2,
                                    16 HB3, 15 HB4), none left; on the
                                    stage's own timing after the edits:
                                    setup +11.73 ps, hold +5.14 ps; 361
                                    cells new or resized, 732 nets routed
                                    again (FLW-0157: 147 had no incremental
                                    global route, so every net was routed
                                    globally afresh), 61 violations left
fix clean        605 s    13.2 GB   69 marker nets, 0 violations left
final            337 s    9.8 GB    setup -37.6 ps at SS (TNS -0.054 ns);
                                    hold -0.14 ps at FF on one endpoint
===============  =======  ========  ==========================================

The final stage's slack by corner (func, ``scan_en`` held at 0):

=======  =========  ========  =============  ============  ==========
corner   clk setup  clk hold  clk_reg setup  clk_reg hold  path delay
=======  =========  ========  =============  ============  ==========
SS       -37.60 ps  +4.63 ps  +28.70 ps      +9.25 ps      +192.23 ps
TT       +158.22    +4.59     +192.36        +10.60        +385.02
FF       +234.39    -0.14     +242.56        +9.93         +486.39
=======  =========  ========  =============  ============  ==========

The setup misses left at SS: the relay flop
of bank 1's gate -37.6 ps and of bank 0's -8.9 ps, both from
``u_clock_reset.u_core_sync.second_stage`` (on bank 1's path,
``_61092_`` OR2x2 drives 23.5 fF of wire to ``wire21690``, a BUFx16f of
132.8 ps, 106 ps of slew at its input), and two egress registers from
``u_reorder.pred_valid[9]`` (-5.3 and -2.6 ps). The one hold miss:
``u_bank0`` to ``u_rsp_xbar.tfdb_rsp_data[69]``, -0.14 ps at FF. The
setup repair's estimate for the relay paths (+11.7 ps) was lost in the
route of the changed nets.

Sign-off S34 on T17 (``signoff run`` at 19e827a from a checkout whose
``build`` is T17's, in two parts side by side: the timing checks with 4
jobs, 3,638 s; the rest with 3):

================  ==========================================================
check             result
================  ==========================================================
slack             open: setup -37.6 ps at SS in func on 4 of 14,400
                  endpoints (-0.054 ns in all), the relay flop of bank 1's
                  gate first; hold -0.144 ps at FF in func and in shift on
                  one endpoint (``u_bank0/rsp_data[69]`` to
                  ``u_rsp_xbar.tfdb_rsp_data[69]``); the ``scan_en`` hold
                  misses of S33 are gone
clocks            open: clock pin slew 107.3 ps at TT on
                  ``u_regs.completion_seen``'s clock pin and one more (2 of
                  6,821 pins), as on T16; port skew passes
electrical        every item passes; the check fails only on the pending
                  row under which nothing fails, which is removed
goals             error: the bench's figures come only with the bench check
lock, size,       pass
design,
structure,
equiv, gatesim,
crossings,
placement, rtl,
levels,
parasitics,
corners,
exceptions,
constrained, sdc
grid, macros      pass (7 of 7 and 15 of 15) in a third part, 2 jobs,
                  1,665 s and 3,276 s; a first try beside E5's sign-off,
                  the flat timing and CI was stopped when the machine's
                  available memory fell to 2 GB; antenna is not applicable
                  (the kit has no antenna rules)
routing           no verdict: the third part was stopped at its tile 21
                  after 62 minutes
================  ==========================================================

Not run on T17: drc, lvs, power and ir, and the bench, coverage and mutant
checks (which CI runs on the RTL).

The clock pin slew miss: ``u_regs.completion_seen`` is clocked from
``net17794``, the net from the long-wire buffer ``wire17813`` (BUFx16f) to
the leaf buffer ``clkbuf_leaf_13_net16853`` about 130 um away, with
26.7 fF of wire; the register taps that trunk instead of a leaf.

Own checks on T17 (with R10 and R11, and S34's outputs for the flat ones):

- scan shift passes: 16 chains of 1,344 to 1,346 flops, 2 to 4 lockup
  latches each;
- idle power passes: 7.32% of full load (limit 15%);
- the clock tree fails as T16's did, whose tree it keeps: ``clk``
  insertion 617.1 ps (limit 600), skew 185.7 ps over all levels,
  ``clk_reg`` skew 133.2 ps;
- flat timing fails: setup -37.6 ps at SS in func, met elsewhere; hold
  +4.7 ps at SS and +4.6 ps at TT in both modes, -6.4 ps at FF in both
  (``u_bank0/rsp_data[118]`` to ``u_rsp_xbar.tfdb_rsp_data[118]`` and
  other partition outputs into the response registers; T16: -30.6 ps in
  func and -37.5 ps in shift on port paths). The fix stage's 5 ps hold
  margin was read on the partitions' views, which give these paths a few
  picoseconds more than flat timing.

The ECO revision E5 (``make eco`` at 19e827a on T17, 4 threads): 116 cells
added, 439 resized, 57 moved (612 of 1,500); ECO route 2,762 s and
16.8 GB, its clean-up 488 s with 0 violations left, timing session 239 s.
On the flow's extraction at the ECO budgets: ingress in +12.0 ps setup
and +3.1 ps hold, out +165.2 and +141.4 ps; egress in +23.2 and +31.6 ps,
out +39.0 and +157.5 ps; the whole revision -37.6 ps setup (TNS
-0.048 ns) and -1.2 ps hold on the base's paths. Ingress setup in came
down from +62.0 ps on E4, since the fix stage gave the ``ing_data``
inputs delay cells for flat timing's hold.

Sign-off S35 on E5 (``signoff run signoff/ebr_top_eco.toml`` with the
timing checks and frozen, 4 jobs, 3,750 s): frozen passes (4 of 4),
electrical, parasitics, corners, exceptions, constrained and sdc pass;
slack is open on setup -37.6 ps at SS (4 endpoints, the base's) and on
hold -1.2 ps at FF in func and shift on 3 endpoints
(``u_egress.egr_data[23]`` to ``u_egress.spare_data[9]``'s SI pin, scan
paths among the egress registers, which T17 meets; the ECO stage repairs
setup only); clocks fails on the base's clock pin slew (107.3 ps at TT),
for which the ECO revision had no pending row, now added. The own count
of the ECO's cells from S35's frozen figures passes: 116 added, 439
resized, 57 moved, 612 of 1,500.

Hand-off H3: ``make handoff-base`` on T17 and ``make handoff-eco`` on E5
wrote every file of both revisions; their pin tables equal those of T15
and E3, so ``doc/pins_base.rst`` and ``doc/pins_eco.rst`` stand. The
models give ``clk`` an insertion of 357.3 to 576.1 ps at SS, 182.0 to
460.7 ps at TT and 142.2 to 401.1 ps at FF (rising edge).

Weaknesses and what is left:

- the relay flops of the banks' gates miss setup from the core reset
  synchronizer; the fix stage's setup repair estimated +11.7 ps for them
  and the route of the changed nets took it back, as on T14; the path
  crosses the die through long-wire buffers; a registered reset tree or
  copies per region were not tried;
- the fix stage runs once; a second pass on its own route was not tried;
- its hold margin of 5 ps on the views left 6.4 ps of flat hold on
  partition outputs at FF;
- the fix stage's route took 37.7 GB, the most of any stage so far;
- the clock pin slew and the tree's insertion and skew need a new tree;
  no clock edit was made after the tree.
