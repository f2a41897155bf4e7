First sign-off of the routed top
================================

The top's routed database of run T3 went through ``signoff run`` for the
first time, together with the project's own checks on its final netlists.
The bank's repair stage ran again with a 25% slew margin (R7), and the
top's clock tree gained a useful-skew step, tried on three trees (T4 to
T6) before it was kept (T7).

Bank repair stage with a 25% slew margin (R7, S9)
-------------------------------------------------

R7 reran ``5_3_eco`` on R4's routed bank with ``repair_design
-slew_margin 25``. The stage's own extraction, with the platform's via
resistance, started from setup -29.1 ps; it inserted 23 buffers on 36 nets
over the slew limit, resized 12 cells for setup and added 3 hold buffers,
and detailed routing ended with no violation (4,215 s at 6 threads,
13 GB).

========================  ======================  ======================
sign-off at SS            S8 (R6, margin 10%)     S9 (R7, margin 25%)
========================  ======================  ======================
slew                      0.3293 ns on 8 pins     within 0.32 ns
setup                     +11.4 ps                -15.2 ps, 17 endpoints
hold                      +7.6 ps                 +7.7 ps
verdict                   OPEN (electrical)       FAIL (slack)
========================  ======================  ======================

The slew misses are gone. The setup misses run from the way SRAMs' read
data through the SEC-DED decode to the merge registers, and the worst one
passes an HB1 delay cell that ``repair_design`` placed as a repeater::

    g_way[0].u_way.u_ram/rd_out[126] (fakeram_256x128)   0.2398   0.4085
    wire4479/Y (HB1xp67_ASAP7_75t_L)                     0.1123   0.9717
    e_merged[83]$_DFF_P_/D                                        1.1109
    slack (VIOLATED)                                             -0.0152

Every repair stage frees the delay cells for hold repair before it runs
``repair_design``, so the resizer may take them as repeaters. The top's
global route now frees them only for hold repair. The partitions' stages
keep the old order until they are rebuilt, since a change there reruns the
bank from its clock tree; the bank's miss is in ``signoff/pending``.

Whole sign-off run of the top (S10, S11)
----------------------------------------

S10 ran ``signoff run signoff/ebr_top.toml -j 3`` on T3's final database
and GDS. A first attempt was stopped by the kernel's out-of-memory killer
after 22 minutes: the run's own process held 18 GB beside the bank's
repair stage (13 GB) and a Verilator build (6 GB). A 24 GB swap file was
added for the rest of the session. The second attempt reported the checks
below within 2 h 23 min. It was then stopped, with the DRC deck at 62 of
456 windows and the routing check at its sixth tile, since the DRC alone
would have taken many more hours. S11 ran the checks that had not reported,
DRC left out, with ``--only`` and its own output folder.

=============  ==========================================================
check          result on T3
=============  ==========================================================
lock, size,    pass
design,
equiv,
coverage,
bench,
gatesim,
mutants,
grid,
crossings,
placement,
power
structure      failed in S10 on 27 ingress bits that the bridge does not
               read and 8 outputs fixed at 0; both are now listed under
               ``[[allow]]`` from the interface document, and S11 passes
               7 of 7
rtl            failed: 242 of 6,572 registers not matched or not equal to
               the RTL (32 ``u_reorder.state`` words differ, 210
               registers of the classifier's second stage, the replica
               buffer's head and the table engine's write data have no
               partner), 47 macro inputs; ``equiv`` against the
               synthesized netlist passes
lvs            failed: 3 shorts among top nets, all in the channel between
               the bank rows (for example ``net14153`` to ``net14929`` to
               ``net15157`` to ``net15161``); the database's own routing
               check passed on the tiles it finished
macros         failed: the bank's LEF differs from the one T3 was built
               with in its implant obstructions, since T3 was placed on
               R4's views and sign-off reads R6's
drc            not finished (62 of 456 windows in S10)
timing         no verdict printed by the stop; the sign-off STA reports
               of S11 read setup -462.6 ps (func, SS), -193.3 ps (TT),
               -59.7 ps (FF), +25.9 ps (shift, SS), and hold -23.0 ps
               (SS), -33.0 ps (TT), -44.7 ps (FF); 885 pins are listed
               over the slew limit at SS (func)
routing, ir,   no verdict printed by the stop (S11 was at the routing
electrical,    check's second tile after 1 h 47 min)
clocks,
levels
=============  ==========================================================

Own checks on T3's final netlists
---------------------------------

==================  ====================================================
check               result
==================  ====================================================
scan shift          pass: 16 chains of 1,337 to 1,339 flops, with 2 to 4
                    lockup latches each, four through each bank and the
                    last four through bank 3 and the replication
                    partition; bank 4 x 854 to 855 and replication 4 x
                    270 to 271 on their own final netlists
idle power          pass: idle standard-cell power 7.90% of full load
                    (at most 15%)
flat timing         fail, see below
clock tree          fail, see below
==================  ====================================================

Flat timing reads the three levels' final netlists and sign-off parasitics
(S10 for the top, S8 for the bank on R6, S6 for the replication partition)
in one session per mode and corner:

=====  ======  =========  ==========  ========  ==========
mode   corner  setup      TNS         hold      hold TNS
=====  ======  =========  ==========  ========  ==========
func   SS      -605.7 ps  -408.7 ns   -87.9 ps  -2.84 ns
func   TT      -292.0 ps  -46.2 ns    -65.6 ps  -4.33 ns
func   FF      -107.8 ps  -4.86 ns    -65.4 ps  -7.04 ns
shift  SS      -43.2 ps   -0.04 ns    -87.9 ps  -2.84 ns
shift  TT      +203.7 ps  0           -65.6 ps  -4.33 ns
shift  FF      +343.5 ps  0           -65.4 ps  -7.04 ns
=====  ======  =========  ==========  ========  ==========

The worst setup path is a bank's response into the response crossbar. It
crosses the channel on a wire that no repair buffered (T3 was routed from
a global route without repairs), passes a hold buffer, and is captured
164 ps earlier than it was launched inside the bank::

    u_bank1/rsp_table$_DFF_P_/CLK                       718.4
    place16337/Y (BUFx3_ASAP7_75t_L)     49.8 fF         879.2
    _44146_/Y (AND2x2_ASAP7_75t_R)              390.7   1269.8
    hold19543/Y (HB4xp67_ASAP7_75t_R)           122.3   2067.7
    u_rsp_xbar.tfdb_rsp_data[73]$_DFFE_PP_/CLK         1554.3
    slack (VIOLATED)                                    -605.7

The first flat run stopped on 507 drivers without parasitics: the clock
trees' dummy loads (``clkload*``), whose output pins have no net. The
check now leaves out a driver whose net has no other pin, and its
bad-input test gained a top net with its parasitics removed, which fails as
it should.

Clock tree figures from the flat session at SS (func), counted from the
``clk`` port:

==========  ========  ==============  =========================
sinks       count     arrival (ps)    note
==========  ========  ==============  =========================
top         6,317     421 to 728      ``clk``
SRAM        22        371 to 786
u_bank0     3,419     761 to 796      latest, above 600 ps
u_bank1     3,419     708 to 742
u_bank2     3,419     669 to 704
u_bank3     3,419     704 to 738
u_repl      1,081     645 to 669
top         387       552 to 665      ``clk_reg``
==========  ========  ==============  =========================

Insertion delay reaches 795.9 ps against 600 ps, skew on ``clk`` is
374.6 ps and on ``clk_reg`` 113.3 ps against 100 ps.

Useful skew in the top's clock tree (T4 to T7)
----------------------------------------------

Most of T3's setup misses after its tree were captured on early leaves
while the paths they launch had slack. The relay flop of the replication
gate is the worst case: its wake path misses by 273 ps, and its path to
the gate's enable has 154 ps to spare, because the gate is clocked straight
from the port. A step after the register balance now delays such a
register with delay cells at its own clock pin. It leaves registers on
port paths at the mean arrival, and the registers that feed lockup
latches. Each bound below was added after the run before it:

===  ==================================  ===========  ===========  ============
run  delay of a register                 TNS before   TNS after    hold
                                         hold repair  hold repair  buffers
===  ==================================  ===========  ===========  ============
T3   none                                n/a          -57 ns       2,653
T4   half the slack difference           -14.3 ns     -118.8 ns    3,192
T5   and at most the launched slack      -14.4 ns     -119.2 ns    3,195
T6   and at most its own hold slack      -35.1 ns     -34.0 ns     2,816
===  ==================================  ===========  ===========  ============

T4 and T5 moved many registers whose inputs also had short paths, and the
hold buffers that followed lengthened setup paths through the request
crossbar (919 failing endpoints there in T3, 1,186 in T5). With the hold
bound, T6 ended with 2,816 hold buffers and TNS -34 ns. Its WNS stayed at
-273 ps, since the replication relay's input has no hold slack to give.
T4 to T6 are flow estimates at SS on the bank views of R7; T6 ran on a
scratch copy at 4 threads, and T7, the same script through ``make`` at 8
threads, gave the same figures.

T7's global route with the committed script (repairs after routing, delay
cells kept out of ``repair_design``) took 74 minutes at 8 threads.
``repair_design`` inserted 847 buffers on 469 nets, and hold repair found
452 endpoints but inserted 2 buffers:

===================  =======================  ========================
global route, SS     T3 (no repair)           T7
===================  =======================  ========================
setup WNS            -517.5 ps                -356.8 ps
setup TNS            -379 ns                  -246 ns
hold                 -54 ps                   -13.5 ps
overflow             1,727 gcell edges        1,670 gcell edges
pins over slew       796                      31
===================  =======================  ========================

The worst paths now run inside the request crossbar, from its credit
flags through a net of fanout 63 to the request registers, about ten
levels of logic with a 40 fF wire in front. Detailed routing of T7 was not
started, since the route still overflows and setup is 357 ps short.

Not run or not finished
-----------------------

- The DRC deck on the top's GDS (stopped at 62 of 456 windows), and the
  verdicts of S11's timing, electrical, clocks, IR, levels and routing
  checks, which had not printed when the session stopped; S11's shift-mode
  report at TT had not been written.
- Hand-off views of the top (``make handoff``) and ``make signoff`` end to
  end.
- A routed top from the committed scripts: T7 reached global routing in
  this session; detailed routing, the final database and a sign-off run
  of it are left for the next.
- The cause of the three LVS shorts and of the ``rtl`` mismatches was not
  found.
