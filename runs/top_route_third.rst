Third route of the top, on abstracts that block the whole outline
=================================================================

The top's LVS shorts, its DRC markers and the macros check's failure on
run T7 had one cause in the partitions' abstracts. The abstract script
now blocks every signal layer of a partition over its whole outline, and
the top was built again on those views (T9), with a setup repair added to
its global-route stage after a trial on T8's database. A trial that kept
cells out of the channels between the banks failed at placement (T9a).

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

The clocks check's one failing pin, ``scan_lockup_0_1/CLK`` (111.27 ps at
TT), is a lockup latch on ``clk_reg`` that placement put at
(56.6, 209.8) um, about 140 um from the repeater that drives its clock
net. It was not fixed in T9.
