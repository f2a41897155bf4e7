The top routed with a repair stage on its extracted wires (T14, T15)
====================================================================

T14's global route (``runs/top_signoff_fifth.rst``) was routed in detail
and given the top's first repair stage after detailed routing. The stage
left setup misses that its own timing had not shown, and a second version
of it, which repairs setup by threshold swaps alone, made T15 from the
same detailed route.

Detailed route
--------------

T14's detailed route ran the stage of 5b56231 from its saved global route
at 12 threads: 6,006 s and 27.1 GB at peak, no violation after seven
passes.

=====  ======  =====  =====  ===  ===  ===  =
pass   0       1      2      3    4    5    6
=====  ======  =====  =====  ===  ===  ===  =
T14    16,887  2,232  1,431  53   3    3    0
=====  ======  =====  =====  ===  ===  ===  =

Repair stage on extracted wires (5_3_repair)
--------------------------------------------

The stage extracts the routed top as sign-off does, reads the SPEF at the
slow and fast corners, locks every placed cell, repairs, legalizes only
new and resized cells, and routes again only the nets on them. Every
other signal net is lent to the detailed router as a special net, as in
the ECO stage (``runs/eco_first.rst``), so the router keeps its wires.

On T14 (stage of 40ff569, 2,318 s, 27.7 GB) the stage read setup -77.3 ps
and hold -24.9 ps before its repairs. The slew repair added 48 buffers,
setup repair resized 33 cells (27 threshold swaps) and printed +12.1 ps,
hold repair added 205 buffers (+8.0 ps); 350 cells changed, 709 nets were
routed again beside 41,249 held ones. The router stopped after 20 passes
with 11 shorts on M2, each between a rerouted net and a held wire.

A clean-up stage (5_4_clean) routes both nets of each marker again. Its
first try stopped on FLW-0156: the incremental global router gave no
route to a net whose guides the repair stage had taken while it held
them. The second stopped on FLW-0161: a fresh global route passes over a
net that still has wires. The third (f73abf4) takes those nets' wires
first and routes every net globally afresh: 21 nets, 443 s, 10.1 GB, no
violation after seven passes.

T14's final stage on the cleaned route gave setup -77.5 ps at the slow
corner and hold +5.2 ps:

::

    Startpoint: u_clock_reset.div_q$_SDFF_PP0_
    Endpoint: u_table_engine.tcpl_data[112]$_SDFFCE_PP0P_
      553.4 ^ clkbuf_leaf_56_clk/Y (BUFx12f_ASAP7_75t_L)
     1163.1 v _58010_/Y (OR3x1_ASAP7_75t_SL)           (before the repair)
     1174.1 v _58010_/Y (OR3x2_ASAP7_75t_SL)           (after it)
      -77.4   slack (VIOLATED)

The same path missed by 72.6 ps on the detailed route before the stage.
Two causes lie in the stage. The slew repair's new nets have no
parasitics until they are routed (EST-0027, wire load models), so the
setup repair that followed saw paths as met that were not. And a resized
cell's nets are routed again around the held wires, so they come out
longer: here the OR3x2 that the repair chose was 11 ps slower in place
than the OR3x1 had been. The launch side is the clock tree's: the divider
flop's leaf carries four delay cells (220 ps) and clocks it at 553 ps,
while the capture leaf reaches 440 ps.

T15: threshold swaps only
-------------------------

The flavours of an ASAP7 cell differ only in their implant layers (the R,
L and SL LEFs of a cell differ in no pin or obstruction shape), so a swap
keeps every wire and its extracted parasitics. The stage of cb3239a
repairs setup by threshold swaps alone, after the slew repair, keeps the
swapped cells locked and their nets held, and routes only the new and
resized cells' nets. Two working states of it failed first: with the
setup repair ahead of the slew repair, the slew repair stopped on a
resized net (RSZ-0074, 21e8560); with the global router started after
the first swap, OpenROAD crashed in the router's callback on that swap
(a6d1939).

T15 is T14's detailed route with the stage of cb3239a and the clean-up
stage: 35 threshold swaps (+20.3 ps on the stage's own estimate), 34
kept in place, 321 cells new or resized, 638 nets routed again; 10 shorts
after 20 passes, none after the clean-up (331 s). Its final stage:

=========================  ==================  ==================
final stage, slow corner   T14                 T15
=========================  ==================  ==================
setup WNS                  -77.5 ps            -66.0 ps
setup TNS                  -4.29 ns            -0.52 ns
hold (three corners)       +5.2 ps             +4.8 ps
worst path                 div_q to tcpl_data  u_reorder to
                                               u_egress.spare_data
=========================  ==================  ==================

T15's worst path runs through two delay cells of the global-route stage's
hold repair (``hold21288`` and ``hold21289``, 259 ps between them), on a
path whose other branch needs them for hold.

Sign-off of T14 (S29)
---------------------

``signoff`` 1.6d ran on T14 with ``--only
slack,clocks,electrical,sdc,constrained,parasitics,corners,exceptions,levels,goals``
(3,760 s at ``-j 4``).

===========  =================================================================
check        result on T14
===========  =================================================================
slack        open: setup -77.5 ps at SS in func (109 of 14,416 endpoints,
             -4.29 ns in all, ``div_q`` to ``tcpl_data``); hold met in func
             at every corner; in shift -1.4 ps (SS), -5.5 ps (TT), -5.2 ps
             (FF), ``scan_en`` to ``u_req_xbar.req_inject[59]``'s SE pin
electrical   open: 6 pins over the slew limit at SS, worst ``clone17253/A``
             at 0.4097 ns (T13: 30)
clocks       open: port skew 66.5 ps at SS against 50 ps (4 of 317 port
             registers, ``u_req_xbar.req_data[0]`` at 538 ps, mean 472 ps;
             T13: 90.7 ps), clock slew 81.0 ps at TT on
             ``scan_lockup_1_8/CLK``, 7 pins (T13: 109.7 ps)
levels       fail: the run's folder held no sign-off run of the
             partitions on these GDS files (they were under another build)
goals        error: the run measured neither the bench's figures nor the die
             area, which other checks give
others       pass: sdc, constrained, parasitics, corners, exceptions
===========  =================================================================

Own check of T14's clock tree (``scripts/clock_tree.tcl``, func at SS, on
S29's extraction with the views' partitions of R10 and R11):

========  ========  ======  ========  ========
clock     sinks     count   min ps    max ps
========  ========  ======  ========  ========
clk       top       6,450   473.2     585.9
clk       SRAM      22      372.8     508.0
clk       u_bank0   3,419   482.9     517.5
clk       u_bank1   3,419   478.2     512.8
clk       u_bank2   3,419   428.7     463.2
clk       u_bank3   3,419   455.7     490.3
clk       u_repl    1,081   441.5     472.1
clk_reg   top       387     483.6     552.1
========  ========  ======  ========  ========

It fails on skew: 157.3 ps over 21,207 registers of ``clk`` (T13: 307.3
ps), from ``u_bank2``'s registers to ``u_table_engine.twake_repl``.
Insertion delay is met (585.9 ps against 600, ``clk_reg`` 552.1 against
700), and ``clk_reg``'s skew is 68.5 ps. The tree's estimate at the clock
tree stage was 69 ps: on routed wires bank 2 is clocked about 40 ps
earlier than the other partitions and the top's latest leaves about 35 ps
later.

Sign-off of T15 (S30)
---------------------

``signoff`` 1.6d ran on T15 in two parts side by side: the timing checks
(``--only slack,clocks,electrical,sdc,constrained,parasitics,corners,exceptions``,
``-j 4``, 4,008 s) and the netlist and placement checks (``--only
lock,size,design,structure,equiv,gatesim,crossings,placement,rtl,levels,goals``,
``-j 3``, 674 s), with R10's and R11's own sign-off runs linked under the
build's ``signoff`` folder for the levels check.

===========  =================================================================
check        result on T15
===========  =================================================================
slack        open: setup -66.0 ps at SS in func (17 of 14,416 endpoints,
             -0.52 ns in all, ``u_reorder.state[23][0]`` to
             ``u_egress.spare_data[25]``); hold met in func; in shift
             -1.5 ps (SS), -6.0 ps (TT), -5.7 ps (FF), ``scan_en`` to
             ``u_req_xbar.req_inject[59]``'s SE pin
electrical   open: the same 6 pins as T14 over the slew limit at SS
clocks       open: port skew 67.3 ps at SS against 50 ps (4 of 317 port
             registers, ``u_req_xbar.req_data[0]`` at 538.7 ps, mean
             471.4 ps), clock slew 81.0 ps at TT on ``scan_lockup_1_8/CLK``
             (7 pins)
equiv        fail: 16 of 824 macro inputs differ from the synthesized
             netlist, the banks' ``scan_in`` pins
rtl          fail: the same 16 inputs, and the next states of the 32
             registers ``u_reorder.state[*][1]``
goals        error: the bench's figures are not measured without the bench
             check; the die area (225,630 um2) and the others pass
others       pass: lock, size, design, structure, gatesim, crossings,
             placement, levels, parasitics, corners, sdc, constrained,
             exceptions
===========  =================================================================

The equiv and rtl failures are new since T13, whose S24 passed both on the
same synthesized netlist. The RTL connects ``scan_in[4n+k]`` to bank
*n*'s ``scan_in[k]``; the chain stitching of 1ee57d7, made so that no scan
port drives a bank across the die, feeds each bank's scan input from a
top flop through a lockup latch instead. With ``scan_en`` at 0 the banks
ignore it, but the checks take the banks as boxes and compare their
inputs. The rtl check's 32 differing reorder registers were not
explained: the equiv check proves every register of the final netlist
equal to the synthesized one.

Own checks on T15
-----------------

With S30's netlist and extraction and those of R10 (S20) and R11:

- clock tree (func, SS): fails on skew, 158.9 ps over 21,207 registers of
  ``clk`` (top 470.1 to 587.6 ps, ``u_bank2`` 428.7 to 463.2 ps, the other
  partitions 441.5 to 511.7 ps); insertion 587.6 ps on ``clk`` and
  554.5 ps on ``clk_reg`` (met), ``clk_reg`` skew 68.4 ps;
- flat timing: setup -66.0 ps in func at SS, met elsewhere (+103.4 ps at
  TT, +160.4 ps at FF, shift +289.6 ps and more); hold in func -12.5 ps
  (SS), -8.6 ps (TT), -9.3 ps (FF), from ``scan_in[12]`` into a top chain
  head's SI pin, and in shift -22.3 ps (SS), -26.4 ps (TT), -26.9 ps (FF),
  ``scan_en`` to SE pins;
- scan shift: every chain of the three levels shifts (16 chains of 1,343
  to 1,347 flops at the top);
- idle power: 7.32% of full load (at most 15%), passes.

The ECO revision on T15 (E3)
----------------------------

The ECO stage of cb3239a ran on T15 (4 threads, 2,727 s, 16.6 GB). T15's
held nets have no guides, so the incremental global router routed 225 of
the 613 touched nets and the stage routed the other 388 with a fresh
global route (FLW-0157). It added 110 cells, resized 264 and moved 31
(405 of the 1,500 allowed). The detailed route ended after 20 passes
with 3 shorts on M2 between rerouted and held nets, beside the egress
buffers (x about 541 um); the stage has no clean-up pass yet.

=====================  ==========================  ==========================
port paths at SS,      T15, east pins              E3, south pins
ECO budgets
=====================  ==========================  ==========================
egress in (550 ps)     -140.2 ps                   +34.2 ps
egress out (550 ps)    -14.4 ps                    +25.4 ps
ingress in (500 ps)    +39.2 ps                    +39.4 ps
ingress out (500 ps)   +180.7 ps                   +180.4 ps
=====================  ==========================  ==========================

The whole revision reads setup -63.2 ps and hold -0.7 ps at SS on the
flow's extraction, on the base's own paths. ``signoff run signoff/ebr_top_eco.toml
--only frozen`` passes (S31, 765 s): ports, logic, clock tree and outline
unchanged, with 110 cells added, 264 resized, 31 moved and 589 nets
rerouted, and ``make check-eco-cells`` counts 405 of 1,500.

The hand-off views of both revisions (H2) were written by ``make
handoff-base`` and ``make handoff-eco`` in T15's build, with the base's
and E3's final databases taken as built. ``signoff`` binds the ECO's
tighter port entries beside the locked ones: its timing help says that a
named entry after ``"*"`` can only tighten it, and E2's sdc check (S27)
found no tighter entry that binds nothing.

Not run
-------

T14 and T15 were not given the routing, DRC, LVS, macros, grid, antenna,
power or drop checks of ``signoff``, nor its bench, coverage and mutants
(CI runs those three on the RTL). E3 was given only the frozen check.
No run was recorded with ``--record``, and ``make signoff`` was not run.
