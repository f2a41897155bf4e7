Egress select, injected writes and the layouts that followed
============================================================

The reorder stage and the latency limit
---------------------------------------

The reorder stage gave the egress slot to the lowest ready tag. Tags are
allocated lowest-free-first, so a unicast whose bank result had just
arrived could wait behind drops from classification and unicasts released
from session order. The bench's new run ``+test=latency`` (headers offered
in every cycle, ``egr_ready`` high; 45% unicasts between learned stations,
30% from invalid contexts, 25% broadcasts over two-member lists, then 800
unicasts that each learn a new source) and its latency check, which judges
every unicast that the limit covers from the bank ports, failed on that
RTL::

    latency   FAIL  unicast latency 17 cycles over 16: handle 79a321e1 session 363 ...,
                    lookup at bank 2 in cycle 5, result in cycle 11

From d438f7b an entry made ready by a bank result that arrives 8 or 9
cycles after the entry was written (a lookup with no bank conflict, or one
held a cycle on its way), with no older entry of its session, takes the
next egress slot: a register masks every other entry from the select for
that cycle. Entries are written at most every second cycle, so two entries
are never due in one cycle, which a bench assertion checks. The bench then
passes all 12 runs (B3; workload latency 15 cycles). The top's netlist
grew from 34,807 to 35,020 cells.

Injected flips kept by a later write
------------------------------------

An entry of the pending-write buffer kept the injection of an injected
table write through a later in-place update (a refresh or a station move
of the same key), and the drain wrote the flips into the new word. From
b2433f0 every write of an entry that does not carry an injection clears
it. The bank unit bench's new cases fail at depths 8 and 16 before the
change (``set 229, learn 1 cycles behind the table write: status 1, age 0,
session 479, expected status 0``) and pass after it; at depth 4 the learns
are dropped and counted.

The partitions again (R12, R13)
-------------------------------

Every build was lost with the machine, so both partitions were built again
from synthesis at six threads. The replication partition, whose RTL did
not change, gave R11's figures (R12, S39: SIGNOFF PASS, setup +175.9 ps,
hold +4.8 ps, 630 s at 4 jobs). The bank R13 missed setup in S40:

=============  ========  ========================================================
stage          time      result
=============  ========  ========================================================
detailed rte   3,875 s   0 violations
repair         4,605 s   setup -28.9 ps before its repairs; every signal net
                         routed again, 0 violations
slew stage     3,807 s   -45.6 ps before, -34.9 ps after (flow's SS)
S40 slack      842 s     setup -34.9 ps at SS on 18 endpoints (TNS -0.375 ns),
                         hold +8.3 ps at FF
=============  ========  ========================================================

Every failing endpoint is an injection flop of the pending-write buffer.
The path runs from the decision stage through the way compare, the write
enables and their buffer tree into the injection select::

    e_data[72]$_DFF_P_/QN (SDFHx1)                          0.3281
    _32635_/Y (NAND2x1)                                     0.8349
    load_slew4545/Y (BUFx16f)     47 loads                  0.9222
    eco_slew_74583/Y (BUFx6f)                               1.0666
    place2347/Y (BUFx5)           16 loads                  1.1269
    u_pending.entry_inject[4]$_SDFFCE_PN0P_/D                1.1644
    slack (VIOLATED)                                        -0.0349

The change of b2433f0 made the write enables (``take``) select the
injection word of every entry. 29ede1c selects it from the way choice,
which comes from flops, and leaves the write enables on the flops' enable
alone. The two are equal in ``ebr_bank``, since a table write always
writes its injected way (``write_way`` holds ``table_way``). Yosys proves
it on the flattened bank at depth 16 (``equiv_make``, ``equiv_simple``:
16,978 cells proven, 0 unproven, 501 s); the same script on a copy that
selects with ``write_way`` in place of ``write_inject_way`` leaves 256
injection cells unproven and fails. The unit benches and the bench's 12
runs pass on 29ede1c. The bank on 29ede1c has not been laid out.

The top (T22)
-------------

T22 is the top from synthesis on R12 and R13's placed views. Its
placement reads setup -43.0 ps at SS on placement parasitics (TNS
-1.17 ns; T16: -86.3 ps); the worst paths run from the reorder stage's
entry state to the unicast counter and the egress data, and from the
request crossbar's credit flags to its entries. Its clock tree was started
on R13's routed views and stopped with S40, whose drc, gatesim and mutant
checks had not finished; with a new bank, the stages from the clock tree
on have to run on its views.

The bank on 29ede1c (R14, S41)
------------------------------

R14 is the bank from synthesis on 29ede1c by ``make bank-final`` at six
threads. The injection flops no longer limit it, and the slew stage leaves
it at -1.0 ps on the flow's extraction:

=============  ========  ========================================================
stage          time      result
=============  ========  ========================================================
detailed rte   3,106 s   0 violations
repair         3,236 s   setup -40.0 ps before its repairs, -21.4 ps after
slew stage     3,364 s   29 B1 pins buffered, -1.0 ps after (flow's SS)
S41            1,737 s   setup +4.5 ps at SS, hold +7.9 ps at FF; electrical
                         fails on 8 pins at FF
=============  ========  ========================================================

The slew stage buffered the 29 load pins that were over the limit before
it, and then routed every net again. The A2 pins of the same 29 gates sit
on one net of 47 loads (``net2318``), which the new buffers and their wires
pushed aside::

    before the slew stage   _34129_/A2   285.8 ps
    after it (S41, FF)      _34129_/A2   328.8 ps   limit 320 ps

From dad4cc1 the stage buffers every load pin over 85% of the limit
(272 ps), which on R14's repaired database takes 42 pins in place of 29,
ten of them on ``net2318``. S41's slack check failed only on the pending row
of R13's miss, which is removed; its record check fails on a wire length
4.7% over the figure recorded from R10.

R15 is R14 from its repair stage on, with that margin. Its slew stage
(2,682 s) buffered the 42 pins and left none over the limit; its setup
fell from -1.0 to -5.4 ps on the flow's extraction, and the final stage,
which reads each corner's parasitics as sign-off does, gives +6.0 ps
(R14: +4.5 ps, equal to S41). S42 on R15 passes every check but the
pending row of the slew miss, which is removed; setup +6.0 ps at SS, hold
+8.4 ps at FF, and its figures are recorded in ``runs/signoff.csv``.

The register ports against reg_clk (G8)
---------------------------------------

G8 is T22's clock tree, built on R13's views, routed globally in a scratch
build at eight threads (2,823 s), to see the register ports against
``clk_reg_out`` before the real run. The stage's two-corner session timed
them far from either corner alone:

==========================  ============  ===========  ===========
path                        two corners   SS alone     FF alone
==========================  ============  ===========  ===========
``reg_clk`` edge, early     342.0 ps      540.4 ps     342.0 ps
``reg_clk`` edge, late      622.3 ps      622.3 ps     390.5 ps
``s_axil_rdata[19]`` hold   -37.1 ps FF   +471.2 ps    +225.1 ps
``s_axil_awready`` setup    +43.9 ps SS   +291.1 ps    +661.0 ps
==========================  ============  ===========  ===========

With both corners loaded, OpenSTA gives the generated clock on the port
the earliest edge of either corner for setup and the latest for hold, so
the flow repairs the register outputs against a window some 200 ps
narrower at each end than sign-off sees. Defining ``clk_reg_out`` from
``clk`` in place of ``clk_reg`` changes none of these figures. The error
is pessimistic both ways: the flow's hold repair put 295 buffers on the
register outputs and stopped at -37.1 ps, where the single corners give
+225 ps, and the outputs keep 291 ps of setup at SS. The inputs are not
affected, since a launching edge takes the latest (setup) or earliest
(hold) of the two corners, which is the binding one. Nothing was changed
for it; the own flat timing check and sign-off load one corner a session.

The top on R15's views (T23)
----------------------------

T23 is the top placed again on the bank's placed views of 29ede1c, whose
placement differs from R13's, and built on R15's routed views from the
clock tree on, at twelve threads from the clock tree:

=============  ========  ========================================================
stage          time      result
=============  ========  ========================================================
placement      872 s     setup -81.6 ps at SS (reorder state to the unicast
                         counter, 12 levels)
clock tree     957 s     -230.1 ps before repair; skew 132 ps, latest
                         register 629 ps
global rte     2,180 s   first pass 2 overflowed edges on M7; setup +19.8 ps;
                         hold -47.6 ps with both corners loaded, 501 hold
                         buffers
detailed rte   6,286 s   17,139 violations after the first pass, 2,436 after
                         the second, 0 after the sixth; 27 GB at twelve
                         threads, beside CI at three cores
=============  ========  ========================================================

Every hold miss of the stage is a register output (``s_axil_bvalid``,
``irq``, ``s_axil_rdata``), the two-corner error of G8. With one corner a
session on the same database, hold is +1.8 ps at FF and +10.8 ps at SS.

Not done
--------

T23's repair, fix, check and final stages (the repair stage was running
at the stop), the ECO revision on T23, the hand-off views, and the
sign-off of the top in either revision. Whether the register ports meet
their budgets against ``reg_clk`` at sign-off, and whether sign-off's sdc
check takes ``clk_reg_out`` as their reference under the limits' default
reference (the mean register arrival), is therefore not known.
