Third route of the top, on abstracts that block the whole outline
=================================================================

The top's LVS shorts, its DRC markers and the macros check's failure on
run T7 had one cause in the partitions' abstracts. The abstract script
now blocks every signal layer of a partition over its whole outline, and
the top was built again on those views (T9), with a setup repair added to
its global-route stage after a trial on T8's database. A trial that kept
cells out of the channels between the banks failed at placement (T9a).
The RTL was then recoded so that synthesis keeps its registers for the
sign-off RTL comparison (T10), the clock tree was made shallower (T11),
and the global route was changed to suit the new abstracts. T11 is the
committed flow's newest top.

Abstracts
---------

``flow/scripts/abstract.tcl`` wrote each partition's obstructions on M1
to M5 as far as its shapes reached. A placed bank's shapes end at
y = 133.943 um, a routed bank's at 135.599 um, in a 136.08 um outline.
The top's database keeps the bank master that its floorplan read from the
placed views, so the top's router saw a 1.7 um strip inside each bank's
edge as free and routed in it (run T7). T7's four LVS shorts lie among
nets over or beside those strips, and all its 193 DRC markers lie in
them. That each short meets a wire of the bank was not checked. The macros check
failed for the same reason: the final LEF and the master in the database
differed in 11 obstructions.

The script now writes one rectangle over the whole outline on every layer
up to the partition's top signal layer (M5 for both partitions), and the
straps above it as before. The placed and the routed views are then the
same file for each partition (``diff`` of ``build/views/ebr_bank.lef``
and ``build/views/place/ebr_bank.lef`` in T9's build: no difference; the
same for ``ebr_repl``). Placement does not read the obstructions, so T9's
global placement equals T8's (setup -166.8 ps, TNS -1.26 ns).

Setup repair at global route (T8r)
----------------------------------

The top's flow had no setup repair after the clock tree, since an early
trial had stalled on one endpoint. ``repair_timing -setup -max_passes 3
-repair_tns 100 -max_buffer_percent 10``, in functional mode, was tried
on a copy of T8's global-route database at three threads:

==================  ==============  ==============================
flow estimate, SS   T8 global rte   T8r, repaired and rerouted
==================  ==============  ==============================
setup WNS           -405.5 ps       -135.5 ps
setup TNS           -93.2 ns        -0.42 ns
hold WNS            -26.3 ps        -23.6 ps
run time            n/a             435 s repair, 16 s reroute
==================  ==============  ==============================

The global-route stage now runs this repair before hold repair. The slew
violations that remained after T8's ``repair_design`` (worst 847 ps on
``_50450_/B``) did not change. Most of them are on nets about 140 um tall
and a few microns wide, which cross a bank between the channel and a strip.

Cells kept out of the channels (T9a, failed)
--------------------------------------------

In T8's global route, 4,000 cells stood in the channel between the bank
rows, and many of the worst slews were on nets from there across a bank.
T9a put placement blockages over both channels between the banks. Global
placement then read setup -764.6 ps and TNS -147.7 ns, against T8's
-166.8 ps and -1.26 ns, with the core reset's fanout to the request
crossbar as the worst path. Legalization after ``repair_design`` failed
on 134 repeaters that the repair had put in the blocked channel
(DPL-0036). The logic that serves both bank rows belongs between them,
so the blockages were dropped before T9 ran.

The routing check's markers on T7
---------------------------------

S13's routing check had written 49 markers at 19 places (end-of-line
keep-out and spacing, corner spacing, on M2 to M4, all on top-level nets)
from its first tile size when it was stopped. Six of the 19 places were
traced in T7's routed database. In each, the marker spans the short gap
between two via landing pads that the routed wire covers. The same
markers appear when the router's checker runs on the routed stage with
the same tile grid, and vanish or move with another grid or a smaller
window. The detailed router's own final check found none. They were
taken as artefacts of the checker's tiles; the check's verdict on a whole
run is still to come.

Causes found for other failing checks
-------------------------------------

The rtl check's 242 registers and 47 macro inputs (S10, S13) come from
synthesis. Two arrays read at a variable index (the ingress skid buffer
and the replica buffer) became memories whose read address flops were
merged and copied without names, and everything behind those copies
fails. ``u_reorder.state`` was recoded to one-hot, entry by entry. The
table engine's two write words share 31 equal bits, and the partition
reset equals the clock block's delayed core reset, so synthesis merged
them.

The RTL of 056c08c to 19f4145 codes these so that synthesis keeps the
RTL's registers: both buffers as flat vectors read and written through
constant part-selects, the reorder states with ``fsm_encoding = "none"``,
one write-word register in the table engine, and the partition reset as
an output of the clock block. Variable part-selects were tried first for
the buffers and failed the mutants check's clean run (25 errors in the
workload run): Yosys writes them as shifted selects partly outside the
vector, which Verilator simulates wrongly. The table engine's new module
was proved equal to the old one by induction over all 1,203 points, the
ingress by a bounded proof of 12 cycles from reset, and the replica buffer
by 20,000 random cycles on both simulators. The top's function checks
give the same figures as before (coverage 99.83% and 99.65%, mutants
28/30 and 19/20 with the same survivors, header interval 2000, replica
interval 1000, latency 15), and a clean clone passed CI, 13 of 13.

=====================================  ===========  ===========
top synthesis                          3e5ccd5      19f4145
=====================================  ===========  ===========
flops                                  6,805        6,769
flops without an RTL name              4            0
``u_reorder.state`` bits per entry     4 (one-hot)  3 (binary)
cells                                  34,496       34,807
=====================================  ===========  ===========

Whether the rtl check passes is known only from a whole run on a layout
of this RTL. A timing estimate without wires gave the reorder states'
latest arrival 42 ps later than with one-hot states.

The clocks check's one failing pin, ``scan_lockup_0_1/CLK`` (111.27 ps at
TT), is a lockup latch on ``clk_reg`` that placement put at
(56.6, 209.8) um, about 140 um from the repeater that drives its clock
net. Nothing was changed for it. In the clock trees of T9 and T10 no
lockup latch stands more than 40 um from its clock driver, and in T11's
global route one stands 43 um from it.

The top on the new RTL and a shallower clock tree (T10, T11)
------------------------------------------------------------

T10 placed the new RTL on T9's scripts. Its worst placed path moved from
the core reset to the request crossbar's barrier (u_req_xbar.barrier[1]
to req_data[263], -106.0 ps against T9's -140.4 ps).

The clock tree of T7 to T10 ran about 13 buffers deep behind the core
gate. Its clusters of 20 flops within 40 um made 248 to 255 clusters and
five H-tree levels, buffered every 46 um or so on the trunks, and the
clock port's own driver loaded all seven root gates. T11 builds the tree
on T10's placement with clusters of 30 flops within 60 um on BUFx12
leaves, a buffer every 100 um on the trunks, and a BUFx16 beside the port
that drives the gates. Clock arrivals at SS on placement-estimated wires,
from the same query on both databases:

==========================  ===========  ===========
clock tree, SS estimate     T10          T11
==========================  ===========  ===========
top registers, min          429.9 ps     334.3 ps
top registers, median       577.3 ps     494.2 ps
top registers, 95th pct.    661.2 ps     551.2 ps
top registers, max          752.1 ps     662.4 ps
partition clock pins        473 to 483   381 to 403
clock buffers, delay cells  1,041        709
hold buffers                2,357        1,350
setup WNS, TNS (flow)       -154.1 ps,   -147.0 ps,
                            -7.7 ns      -4.7 ns
==========================  ===========  ===========

The banks' registers sit 150 to 185 ps behind their pin on T7, so the
deepest bank register would come near 590 ps on T11, against the
specification's 600 ps. Skew over the top's registers is still about
330 ps from first to last, 80 ps from the 5th to the 95th percentile.
Further steps are known but not tried in the flow. The partition balance
takes each partition's inner latency from its view's clock tree path,
94 ps for a bank whose registers sit 150 to 185 ps behind its pin on the
routed bank. The relay flops' leaves are not balanced, so about 74
registers on them are 150 to 200 ps early. The south-east core registers
arrive late because the tree's root lies at the die's centre.

Global route on the new abstracts (T9, T11)
-------------------------------------------

With M1 to M5 blocked over the banks, every net across a bank runs on M6
or M7 there. T9's first route, with a quarter of every layer kept for the
detailed router and 15 extra passes a round, ran 57 passes in four rounds
(75 minutes, three clock nets lost their non-default rule) and still
overflowed 5,227 edges, 5,175 of them on M7 over the west banks. T8, on
the old abstracts, had ended with 342. T9's stage was stopped in hold
repair, after its setup repair had brought the flow's estimate from
-455.6 ps (1,536 endpoints, TNS -101.2 ns) to -370.9 ps (27 endpoints,
TNS -4.5 ns).

The global route of 8b6cc5c keeps a tenth of M6 and M7 for the detailed
router instead of a quarter, and stops each round of extra passes at
five. T11's first route then took 3 minutes 48 seconds and overflowed
8,299 edges, 8,281 of them on M7. Almost all are edges with no M7 track
left beside the top's M7 straps, each overflowed by one net. The whole
stage took 1,679 s (T8: 8,369 s, with other runs beside it).

===========================  ==================  ==================
global route, flow figures   T8 (3e5ccd5)        T11 (8b6cc5c)
===========================  ==================  ==================
slew repairs                 600 nets            106 nets
setup before repair          n/a                 -157.2 ps, 696
                                                 endpoints
setup after the stage        -405.5 ps,          -236.4 ps,
                             TNS -93.2 ns        TNS -0.26 ns
hold after the stage         +2.2 ps             -4.0 ps (345 hold
                                                 buffers)
pins over the slew limit     65                  7
stage time                   8,369 s             1,679 s
===========================  ==================  ==================

Only two endpoints of T11 miss setup, both at bank 1's scan inputs. The
worse, ``scan_in[6]`` to ``u_bank1/scan_in[2]`` at -236.4 ps, is a net
from a BUFx12 near the south scan ports to bank 1's pin on the north
edge, with a slew of 1.5 ns at the pin (its Liberty view sets no slew
limit there). The scan stitching enters that chain's partition straight
from the port. An early sign-off run on T11's global-route database
(S15, ``signoff run --early``) passed lock, placement (taps only),
exceptions, constrained and sdc, so the port buffer and the new tree
leave every constraint matched. T11's detailed route started from this
stage at 12 threads at 04:55 and was still running when this record was
written, 90 minutes later: its passes left 16,640 and 2,237 violations
(T7: 17,513 and 2,254), and its third pass was under way at 26.5 GB. It
had no final stage, GDS or sign-off run.

