Runs T25 and T26: the current flow from an empty build, and the top's clock tree
==================================================================================

T25 is ``make -j4 top-final`` from an empty build (RTL of 29ede1c, the
flow of 7b66a13 up to the top's placement and of 06b0cd7 from its clock
tree on). The build is outside the checkout and had been lost with the
machine, so every level is built again: the replication partition as
R16, the bank as R17, the top as T25. Neither top run finished: T25
stops at its global route, T26 (below) at the start of its detailed
route.

Partitions
----------

- R16 (``ebr_repl``, six threads): the final stage reads setup +175.84 ps
  and hold +4.85 ps, R12's figures on the same RTL and flow, so R12's
  sign-off (S47) stands for it.
- R17 (``ebr_bank``, six threads): detailed route 3,212 s, repair 3,288
  s, slew stage 3,408 s (setup -5.35 ps, hold +8.39 ps, R15's -5.4 and
  +8.4), final stage setup +5.98 ps and hold +8.39 ps, R15's figures, so
  R15's sign-off (S43) stands for it. Its view writes the registers'
  latency behind the clock pin: 3,419 registers, mean 175.1 ps, 131.0 to
  192.0 ps (replication: 1,081, mean 134.4 ps, 123.8 to 154.3 ps).

Top placement
-------------

T25's placement (``3_placed``, 1,026.9 s) reads WNS -81.57 ps, T23's
figure on the same RTL and flow.

The clock tree (issue of insertion and skew)
-------------------------------------------

T24's tree, read by ``scripts/clock_tree.tcl`` on S48's extraction, put
``clk``'s latest register at 661.9 ps (``u_counters.ecc_corr_q[1]``) and
its skew over all levels at 260.9 ps, against 600 ps and 100 ps; T19's
tree read 617.8 ps and 186.4 ps. C4, T23's clock tree stage (164bcc6)
on the same RTL and placement, puts the top's registers at 544 to 629 ps
on its own estimate.

Cause, read on the trial runs below (C4 is the tree of 164bcc6):

- Register balance treats every clock net that drives registers as a leaf
  and puts delay cells ahead of its driver. The tree builder had left one
  register on ``clknet_3_4__leaf_clk``, the net of branch buffer
  ``clkbuf_3_4__f_clk``, beside the four leaf buffers that it drives
  (and one on ``net18579``, a wire buffer's net beside three). The balance
  saw an early one-register leaf and put delay cells ahead of the branch
  buffer (five, about 285 ps, on a trace of the same trial tree in a
  build lost with the machine; not traced again on C4), which delayed
  the whole branch: the 65
  registers of leaves ``clknet_leaf_45_clk`` and ``clknet_leaf_46_clk``
  (``trepl_rsp_data``, ``u_table_engine.write_word``, ``repl_idle_q``)
  ended 45 to 54 ps past the target, up to 629 ps, and trimming cannot
  take delay out of a leaf that has none of its own.
- Balance to the 99th percentile: before balance the top's 6,907
  registers arrived at 472.9 ps at the median, 547.0 ps at the 97th
  percentile, 577.2 ps at the 99th and 582.4 ps at the latest. Bringing
  every leaf to the 99th percentile delayed 97% of the registers by 30 ps
  more than the 97th would, for 2% of them.
- The partitions' clock pins landed 9 to 23 ps before the mean on C4,
  since the smallest delay step was 30 ps.

The stage now moves the registers of a net that also drives tree buffers
(dummy loads, whose outputs drive nothing, do not count) onto a BUFx12f
leaf buffer of their own at their centre, adds a BUFx2 step of 20 ps, and
balances to the 97th percentile. The useful-skew ceiling stays at 40 ps
after the mean.

Trial runs: ``flow/scripts/top_cts.tcl`` on T25's ``3_placed`` database,
four threads, the slow corner alone, on the placed partitions' views with
their clock pin capacitance set to 6 fF (the placed view carries the sum
of every register's pin, 1,681 fF on the bank) and a latency inside of 0
ps, so that each partition pin aims at the top's mean. Figures from the
stage's log and a probe of its database (placement parasitics, SS):

===  ==============================  ===========  =====  ======  ========  =======  =======  ========
run  tree                            top regs ps  mean   > 600   pins ps   WNS ps   TNS ns   hold ps
===  ==============================  ===========  =====  ======  ========  =======  =======  ========
C4   164bcc6 (99th, no split)        544 to 629   560.3  119     537-551   -228.5   -6.94    +10.0
C5   split, BUFx2 step               550 to 605   564.3  1       551-575   -228.4   -7.21    +7.9
C6   C5, useful skew to mean + 20    550 to 589   564.1  0       551-575   -245.7   -7.81    +7.9
C7   C6, 97th percentile             522 to 573   534.3  0       528-533   -232.0   -5.17    +9.9
C8   C5, 97th percentile             522 to 576   534.3  0       528-533   -228.5   -5.02    +9.9
C9   C8, pins aimed at nearest step  522 to 576   534.3  0       529-556   -228.5   -5.02    +9.9
===  ==============================  ===========  =====  ======  ========  =======  =======  ========

C8 is what 06b0cd7 commits. C6 lowered the latest register by 16 ps at
a cost of 0.6 ns of TNS; with the 97th percentile the late 3% of
registers already set the latest arrival, so the useful-skew ceiling was
left at 40 ps. C9 aimed each partition pin at the nearest step instead of
the step below, and overshot by up to 22 ps, since a chain of delay cells
comes out slower than its sum; not kept.

What the trial does not tell: the routed insertion delay and skew over
all levels. On T24 the routed latest register was 33 ps later than the
clock tree stage's estimate (629 to 661.9 ps), and the earliest register
over all levels was a bank's (``u_bank2/u_queue.entry[3][41]`` at 401.0
ps), which views with no latency inside cannot show.

Top clock tree and routing stages
---------------------------------

``4_cts`` at 06b0cd7, twelve threads, slow and fast corners, on R17's
and R16's final views (942.8 s, 2.1 GB):

- the same two nets had their register moved onto a leaf buffer of its
  own; before balance the top's registers arrived at a mean of 469 ps and
  were balanced to 547 ps; after it 522 to 571 ps, mean 534 ps;
- partition pins, aimed at the mean less the latency inside (175 ps in a
  bank, 134 ps in the replication partition): ``u_bank0`` at 395 ps with
  no delay cell (36 ps late: the branch reaches it that late without
  any), ``u_bank1`` 373 ps with none, ``u_bank2`` 344 ps and ``u_bank3``
  340 ps (15 and 19 ps early), ``u_repl`` 382 ps;
- useful skew: 56 delay cells; the stage's own figures at the end: top
  registers 522 to 576 ps, ``u_bank0`` 526 to 587 ps, ``u_bank3`` 480 to
  541 ps, ``u_bank2`` 476 to 537 ps, skew 111 ps over every register,
  latest 587 ps (``u_bank0``'s latest register);
- WNS -228.56 ps, TNS -5.13 ns, hold -20.68 ps after the stage's hold
  repair (T23's tree: -230.1 ps, -7.6 ns, -31.2 ps); 41,008 cells.

On this estimate both targets are nearer than on T23's tree (latest 629
ps); the latest register is now a bank's, whose pin the tree reaches at
395 ps before any delay cell. This stage puts ``u_bank2``'s earliest
register at 476 ps; on T24 the flat check had put it at 401.0 ps. T23's
clock tree log, whose tree T24 carries, is not kept, so whether the
difference lies in the tree or between the stage's estimate and the
extracted wires is not known; the flat check on a routed database with
the new tree will tell.

``5_1_global_route`` on that tree (1,998.8 s, 4.3 GB): 18 overflowed
gcell edges (M5 10, M7 6, M3 2; T23 had 2), setup +30.36 ps, hold
-42.46 ps, TNS 0, 41,665 cells. Its detailed route was stopped after a
minute, when the tree changed again (below).

The partitions' pins (T26)
--------------------------

The path to ``u_bank0``'s pin on T25's tree, read on its ``4_cts``
database (placement parasitics, SS): the root gate
``u_gate_bank0.u_gate.u_icg`` beside the clock port at the south edge
(100.4 ps at its output), five BUFx6f wire buffers up to the pin's
height (318.3 ps at the last, 305 um north), then the tree builder's
``clkbuf_0_u_gate_bank0.gclk`` (343.4 ps) and
``clkbuf_1_1__f_u_gate_bank0.gclk`` (363.6 ps), then the stage's BUFx8
(394.3 ps) at the pin. ``clkbuf_0``'s other branch,
``clkbuf_1_0__f_u_gate_bank0.gclk``, clocks the four scan lockup latches
of the bank's chains, behind an HB4xp67 of the register balance. The
root and level buffers cost the pin about 45 ps. The replication
partition's path has the same shape.

7b1a897's stage moves each partition pin onto the net above those
levels and removes a level left without a load:

- C10, a first version that took out a level only when the pin was its
  sole load, took out ``clkbuf_1_1`` alone and kept ``clkbuf_0`` for the
  lockup latches (``u_bank0`` at 379 ps, ``u_bank1`` at 357 ps); stopped
  once its pins were read.
- C11, ``flow/scripts/top_cts.tcl`` of 7b1a897 on T25's ``3_placed``
  with R17's and R16's final views, slow and fast corners, four threads:
  pins ``u_bank0`` 356 ps, ``u_bank1`` 352, ``u_bank2`` 351, ``u_bank3``
  340 (no level above it to take out; 19 ps short of the aim of 359 ps,
  within the smallest step), ``u_repl`` 388 (aim 400); the stage's own
  figures: top registers 522 to 576 ps, banks 480 to 548 ps, replication
  513 to 544 ps, skew 96 ps over every register, latest 576 ps; WNS
  -228.56 ps, TNS -5.13 ns, hold -20.68 ps, as on T25's tree.

T26 is ``make -j4 top-final`` at 7b1a897, resumed from T25's placement
by the content stamps:

- ``4_cts`` (1,118.3 s, twelve threads): C11's figures to the picosecond
  (pins 340 to 388 ps; top registers 522 to 576 ps, banks 480 to 548 ps,
  replication 513 to 544 ps; skew 96 ps over every register, latest 576
  ps; WNS -228.56 ps, TNS -5.13 ns, hold -20.68 ps); 41,005 cells.
  From its log::

    u_bank0/clk: on the net above the tree levels, 1 levels left without a load removed
    u_bank0/clk: 0 delay cells, clock pin at 356 ps, 175 ps inside
    u_bank3/clk: 4 delay cells, clock pin at 340 ps, 175 ps inside
    clock tree: top registers 522 to 576 ps
    clock tree: u_bank3 registers 480 to 541 ps
    clock tree: skew 96 ps over every register, latest 576 ps

- Port registers on that database (a probe with the port skew stage's
  selection, scan enable and test mode held at 0, placement parasitics,
  SS, latest rising arrival): 301 on ``clk``, from 7.2 ps before to 36.6
  ps after the mean of the top's 6,907 registers (534.5 ps); only
  ``u_req_xbar.req_data[304]`` is more than 10 ps after it. On T24 the
  sign-off clocks check had read 69.9 ps after the port skew stage and
  55.4 ps on T23 before it.
- ``5_1_global_route`` (2,337.9 s, 4.3 GB): 5 overflowed gcell edges
  (M4 2, M7 3; T25 18, T23 2) on three gcells at y = 306.1 to 306.7
  um, x = 304.9 to 305.5 um and 320.3 to 321.5 um: over the edges of
  ``u_bank0`` and ``u_bank1`` at the north end of the channel between
  them (one net, ``net16696``, through a gcell of no capacity; the
  others among ``clknet_4_7__leaf_gclk_core``, ``rsp_data[163]`` and six
  other signal nets). Read on its database, those nets run from buffers
  that placement put inside the 10 um channel (x = 310 to 315 um, y =
  205 to 283 um) to cells of the north strip (y = 311 to 326 um), so
  they all turn at the channel's mouth; setup -22.50 ps on one
  endpoint (TNS -0.02 ns: ``u_reorder.state[20][0]`` at 549.3 ps of clock
  to ``u_counters.drop_q`` at 514.0 ps, across the die through three
  BUFx16f wire buffers), hold -44.99 ps (T23: +19.8 ps and -47.6 ps);
  41,773 cells, 6,826.5 um2.
- ``5_2_route`` started at once, since ``make`` goes on by itself, and
  was stopped after eight minutes: it could not finish (about 105
  minutes on T23's time) before this session's runs end, and the
  project starts a detailed route only with no overflow (T23 routed with
  2 overflowed edges to no marker). T26 has no routed database; a build
  that keeps T26's global route resumes there by the content stamps.

Held wires and corner spacing (from 314c5c4)
--------------------------------------------

S49 found 296 corner spacing violations on T24, all after the hold
stage's clean-up, none of them read by the flow's router. The incremental
routes of the repair, fix, skew and hold stages hold every other net's
wires as special wires of type ``NONE``. A probe with the router's own
checker on two M2 wires (one held, one routed) put the corner spacing
markers at line-end offsets of 9 to 28 nm with a ``NONE`` box and at 0 to
19 nm with a ``STRIPE`` box or with two routed wires: the router reads a
``NONE`` box with its ends extended by half its width, so a routed wire
within 9 nm of a held line end passed its own check and failed sign-off.
Since 314c5c4 the held wires are lent as ``STRIPE`` boxes, and 7b66a13
adds a whole-die check with a clean-up of its markers after the hold
stage's clean-up (``5_16_final_check``, ``5_17_final_clean``). Neither
has run on a routed top yet. The record of T20 and T21
(``top_route_check.rst``) says that the router does not judge these rules
against held shapes; the probe shows that it judges them against held
shapes of the wrong size.

Port skew stage (from 7b66a13)
------------------------------

The stage now routes, extracts and times each round of moves and undoes a
move that leaves its register over 40 ps, takes another port register
over 40 ps and further than before, or raises a clock pin's slew over 65
ps; nets driven by delay cells or inverters count only within 10 um. It
has not run on a layout yet.

What is left
------------

- T26's detailed route and every stage after it (about six and a half
  hours on T23's times), then sign-off of the top in full, the logic
  checks and both hand-offs, and the ECO revision rebuilt on T26 and
  signed off.
- The port skew stage of 7b66a13 and the stripes of 314c5c4 have run on
  no layout; whether the sign-off routing and clocks checks now pass is
  not known.
- The extracted insertion delay and skew of T26's tree, from
  ``make check-clock-tree`` after sign-off's extraction; the stage's
  estimate was 33 ps short of the extracted latest register on T24.
- T25's placement and both trees were judged on the flow's estimates
  only; no sign-off check ran on them.
