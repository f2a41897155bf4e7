Integration notes
=================

The bridge ``ebr_top`` is a hard block of 669.60 x 336.96 um with its
signal pins on M4 and M5 along the die edges and its supply pins on M7
straps over the whole core. It contains four copies of the bank partition
``ebr_bank``, one replication partition ``ebr_repl`` and 22 SRAM macros,
and is clocked by one port, ``clk``, at 1.0 GHz. It is handed over in two
revisions, which differ only in the egress pins and in the functional port
budgets:

==========  ==============================  =================  ===============
revision    egress pins                     ingress budget     egress budget
==========  ==============================  =================  ===============
base        east edge                       400 ps in and out  400 ps in and out
ECO         east half of the south edge     500 ps in and out  550 ps in and out
==========  ==============================  =================  ===============

The ECO revision is made by a script on the routed base. Its clock tree,
partitions, macros and power grid are those of the base. What the ports
do is given in the interface document (Interface of the Ethernet PDU
session bridge), and clocks, modes and resets in the specification
(Ethernet PDU session bridge specification). Neither revision is signed
off. These notes go with release 1.0, whose base views were written from
the routed top of run T17 and whose ECO views from run E5 of the ECO
stage on it (run H3, flow of 19e827a). ``signoff`` has judged T17 in part
(S34, see Open items).

Hand-off files
--------------

``make handoff`` writes each revision into a folder of its own,
``build/handoff/base`` and ``build/handoff/eco``, whose files are named
``ebr_top`` and ``ebr_top_eco``. The cell is ``ebr_top`` in both.
``make handoff-base`` and ``make handoff-eco`` write one revision each.

======================  ==================================================
file                    contents
======================  ==================================================
``NAME.gds``            layout, with the partitions' and the kit's cells
                        merged in
``NAME.lef``            abstract: pins, and obstructions over the whole
                        die on M1 to M7
``NAME_slow.lib``       timing model at SS, 0.63 V, 100 C
``NAME_typical.lib``    timing model at TT, 0.70 V, 25 C
``NAME_fast.lib``       timing model at FF, 0.77 V, 0 C
``NAME.v``              netlist of the top level, partitions as cells,
                        without taps and fillers
``NAME.spef``           parasitics of the top level, for every corner
``NAME_func.sdc``       constraints of the functional mode
``NAME_shift.sdc``      constraints of scan shift
``NAME_pins.def``       every pin with its shapes, in DEF
``NAME_pins.csv``       every pin shape: port, direction, edge, centre in
                        um, layer
``NAME_pins.rst``       the table of ports and buses in these notes
======================  ==================================================

The partitions' own views stand in ``build/handoff`` for a flat analysis of
the whole block: ``ebr_bank`` and ``ebr_repl`` each with GDS, netlist,
SPEF, SDC, abstract and a Liberty model at the three corners. They are the
same for both revisions. Their SDC files are the committed ones, which
take the mode from ``SIGNOFF_MODE`` (``func`` when it is not set) and
source the sign-off command's helper ``/opt/signoff/sdc.tcl``.

Views and corners
-----------------

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session with only its own corner loaded, on the built clock tree and the
revision's SPEF, from the functional constraints with the input drivers
left out. Each input carries the standard cells' ``max_transition`` of
320 ps. The clock's source latency is set to 0, so the chip adds its own.
The models hold only the arcs at the boundary, and every data, valid and
ready port is a flop at the boundary, so no SRAM is on any of their arcs.

The register-domain ports (``s_axil_*``, ``irq`` and ``reg_rst_n``) have
their arcs against ``clk``, through the divider's clock gate, and
``reg_clk`` has a clock-to-output arc from ``clk``. ``write_timing_model``
gives no arc to a port on ``clk_reg``, a clock generated inside the block,
so the models are written with ``clk_reg`` and ``clk_reg_out`` deleted.
The registers behind these ports take and launch data only on the ``clk``
edges where ``clk_reg`` rises, which are the rising edges of ``reg_clk``.
A chip analysis on the models must therefore give these paths the 2 ns of
``reg_clk`` (two ``clk`` periods for setup), or it reads them one ``clk``
period short.

The abstract blocks M1 to M7 over the whole die, the pins included, so the
chip routes over the block only on M8 and above, reaches the signal pins
from outside the die edge and feeds the M7 straps from M8.

The insertion delay of ``clk`` in the models, from the ``clk`` pin to the
block's registers, on the rising edge (run H3 on T17):

=========  ========  ========
corner     earliest  latest
=========  ========  ========
SS         357.3 ps  576.1 ps
TT         182.0 ps  460.7 ps
FF         142.2 ps  401.1 ps
=========  ========  ========

The kit has one set of extraction rules, so the top's SPEF is one
extraction that serves SS, TT and FF alike, as in ``signoff``. It is not a
worst-case or best-case RC corner. The extraction rules carry their own
via model, and ``signoff``'s extraction of the same layout comes out the
same apart from its header (T13's top and R10's bank, 186,531,135 and
53,401,185 bytes alike). The partitions' SPEF files are their final
stages' extractions with the same rules.

The functional and shift SDC are written by the timer after the committed
constraints are read on the extracted wires. The port budgets then name
the register pin at the mean clock arrival that they count from, and the
files need neither the mode variable nor the sign-off helpers that the
committed constraints source. They apply to the block's own netlist.

The GDS holds every standard cell and both partitions, but the SRAM macros
(``fakeram7_2048x39``, ``fakeram_256x128``, ``fakeram7_256x32``,
``fakeram_256x64``) are empty cells, because the kit gives them no layout.
Their Liberty views are typical only (TT, 0.7 V, 25 C) and serve every
corner with a 10% derate on their delays. Every internal slack of the
block at SS and FF, and so every sign-off timing figure, rests on them and
is an estimate. The static drop figures rest on the SRAM powers that the
specification assumes (Power grid) and are estimates too.

Pins
----

The pins of the base revision, read by ``flow/scripts/top_pins.tcl`` from
the final database of run T17 (``make pin-tables``). Positions are along
the edge from the south-west corner of the die, y on the west and east
edges and x on the north and south edges. ``first`` is bit 0 of a bus and
``last`` its highest bit, and the pitch is the mean distance between bits.
The single-bit ports of a group stand between bit 0 and bit 1 of its
buses, so a bus's pitch is not uniform. The supply rows give the x of the
first and last strap. ``NAME_pins.csv`` has every pin. The floorplan
settings put the test pins on the south edge in the order ``scan_in``,
``scan_out``, ``scan_en``, then ``test_mode`` nearest the clock pins.

.. include:: pins_base.rst

The ECO revision moves ``egr_valid``, ``egr_ready`` and ``egr_data`` to
the east half of the south edge, on M5, clear of ``clk`` and the resets,
and keeps every other pin. Its pins, read the same way from the ECO
stage's database of run E5, follow.
There ``egr_data`` runs from bit 0 at the east end to bit 63 at the west
end, between ``egr_valid`` and ``egr_ready``.

.. include:: pins_eco.rst

Clocks and port budgets
-----------------------

``clk`` is the only clock input. ``clk_reg`` (500 MHz) is made inside the
block by a clock gate near the root that passes edges 1, 2 and 5 of
``clk``, and it is forwarded on ``reg_clk``. The AXI4-Lite master must run
on ``reg_clk``. The port names and their functions are in the interface
document (Top-level ports).

A budget is the delay outside the block, in and out, counted from the
mean clock arrival at the block's registers, not from the ``clk`` pin:
the logic outside must be clocked by the same edge at the same time as the
block's registers. The register ports and ``irq`` are the exception: they
count from ``clk_reg_out``, the edge of ``reg_clk`` at its pin, which is
the master's clock (from commit 0ab2e56). The minimum delay outside is 0
for every port, so output hold is met against the master's edge.

=====================  ====================================  ===========  ==========  ==========
interface              ports                                 clock        ``func``    ``shift``
=====================  ====================================  ===========  ==========  ==========
ingress                ``ing_valid``, ``ing_data`` in,       ``clk``      400 ps      4 ns
                       ``ing_ready`` out                                  (ECO 500)
egress                 ``egr_ready`` in, ``egr_valid``,      ``clk``      400 ps      4 ns
                       ``egr_data`` out                                   (ECO 550)
register               ``s_axil_*`` and ``irq``              ``reg_clk``  900 ps      4 ns
test                   ``scan_en``, ``scan_in`` in,          ``clk``      400 ps      4 ns
                       ``scan_out`` out                                   (200 from
                                                                          3042466)
=====================  ====================================  ===========  ==========  ==========

The hand-off views of release 1.0 were written with the earlier
constraints, in which the register budgets counted from the mean arrival
of the ``clk_reg`` registers, while the master is clocked by ``reg_clk``.
On T13 at SS (run H1, 5% derates) the ``clk`` registers see the edge on average 429.3 ps
after the ``clk`` pin and the ``clk_reg`` registers 415.2 ps after it, and
``reg_clk`` leaves its pin 434.7 to 498.9 ps after it, so the master's
clock is 19.5 to 83.7 ps later than the reference of the register budgets,
before the chip's own wire to the master. The chip's timing of release
1.0's AXI4-Lite interface must include that offset: it shortens the time for the
master's outputs into the block and lengthens it for the block's outputs.

The scan ports carry no data in ``func`` but are timed there, because
the partitions' scan paths stay in the models: with the ingress budget in
release 1.0, and with 200 ps from commit 3042466 on, whose scan ports feed
the partitions' scan inputs straight from the south edge.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees
10 fF. ``test_mode`` is held at 0 in ``func`` and at 1 in ``shift``, and
``scan_en`` at 0 in ``func``. ``clk`` runs at 1.0 GHz in ``func`` and at
100 MHz in ``shift``.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register) are asynchronous, active low
and each enter a two-flop synchronizer, on ``clk`` and on ``clk_reg``.
Every flop is reset synchronously, because the kit's scan flops have no
reset pin, so ``clk`` must run while either reset is asserted. ``clk_reg``
keeps running through both resets.

=============  ========================================  ===========================
reset          minimum length                            wire from the pin
=============  ========================================  ===========================
``rst_n``      8 cycles of ``clk``                       at most 1,000 ps to the
                                                         first synchronizer stage
``reg_rst_n``  4 cycles of ``clk_reg`` (9 cycles of      as ``rst_n``
               ``clk``, since a core reset can stretch
               one of them)
=============  ========================================  ===========================

The resets may be asserted and released in any order and together. After
``rst_n`` every bank clears the forwarding database in 256 cycles, and
``ing_ready`` stays low until that ends and ``CTRL.enable`` is 1. The
outside must free every packet handle for which it has not seen a last
descriptor when it asserts ``rst_n``. What each reset does alone is given
in the specification (Resets).

Scan
----

Every flop is a scan flop. In ``shift``, ``test_mode`` and ``scan_en`` are
high, every clock gate is held open, and all flops shift on ``clk`` at
100 MHz. Only ``func`` and ``shift`` are timed modes. The 16 chains each
enter their first partition straight from their ``scan_in`` port, as the
RTL connects them, run through the partition, continue through a slice of
the top's flops and end on their ``scan_out`` port, with a lockup latch
(``DLLx1``) where a chain leaves a partition or changes clock branch. The kit's scan flop has only
an inverted output, so a chain whose count of inversions is odd returns
its data inverted. The chains as traced by ``make check-scan`` on the
final netlists of T17, R10 and R11:

=====  ========================  =====  =======  ========
chain  partitions                flops  lockup   inverted
                                        latches
=====  ========================  =====  =======  ========
0      ``u_bank0``               1,345  4        yes
1      ``u_bank0``               1,346  4        no
2      ``u_bank0``               1,346  4        no
3      ``u_bank0``               1,345  4        yes
4      ``u_bank1``               1,345  4        yes
5      ``u_bank1``               1,345  4        yes
6      ``u_bank1``               1,345  4        yes
7      ``u_bank1``               1,345  4        yes
8      ``u_bank2``               1,344  3        no
9      ``u_bank2``               1,346  3        no
10     ``u_bank2``               1,345  3        yes
11     ``u_bank2``               1,345  3        yes
12     ``u_bank3``, ``u_repl``   1,346  2        no
13     ``u_bank3``, ``u_repl``   1,346  2        no
14     ``u_bank3``, ``u_repl``   1,346  2        no
15     ``u_bank3``, ``u_repl``   1,346  2        no
=====  ========================  =====  =======  ========

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The shift
simulation (``make check-scan``) passes on every chain of these netlists.

Supply
------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are 62 M7
straps each, 0.544 um wide, that run over the whole core from y = 2.15 to
334.81 um, a ``VSS`` and a ``VDD`` strap 0.736 um apart every 10.8 um. The
chip's grid above M7 must feed them at its via points: in the drop
analysis each strap is fed at 8 points, 43.2 um apart from y = 23.76 um,
which gives 496 points a net. ``make power-sources`` writes them from the
top's grid into ``signoff/ebr_top_sources.toml``, which lists every point.

The static drop limit of 3% per rail is shared, because the drops of the
levels add: 2% at the top and 1% in a partition. The figures are from the
block's via points down, so the chip's own grid above them must keep its
drop within the rest of the chip's limit.

=================  =======  ==================================  ======
level              limit    drop, worst rail                    run
=================  =======  ==================================  ======
``ebr_top``        2%       1.50% (10.5 mV, ``VSS``, over       S21 on
                            ``u_bank1``)                        T11
``ebr_bank``       1%       0.19% (1.32 mV, ``VSS``)            S20 on
                                                                R10
``ebr_repl``       1%       0.14% (0.98 mV, ``VDD``)            S16 on
                                                                R5
=================  =======  ==================================  ======

The drop of T17 has not been analysed.

Open items
----------

The block is not signed off. What is open is listed in ``signoff/pending``
with its figure, and the README's table gives each target against its
measured result. For integration:

- T17, the base of these views, misses setup by 37.6 ps at SS in
  ``func`` on 4 endpoints (the relay flops of the gates of banks 1 and 0,
  from the core reset synchronizer, and two egress registers), hold by
  0.14 ps at FF on one endpoint, and the clock pin slew limit at TT on 2
  pins (107.3 ps against 60 ps) (S34); its tree misses the skew target
  (185.7 ps against 100 ps) and the insertion limit on ``clk`` (617.1 ps
  against 600 ps) by the own script. Its grid and macro checks pass; its
  routing check had no verdict, and its DRC, LVS and drop checks have not
  been run.
- The ECO revision E5 keeps those misses on the base's paths and meets the
  ECO budgets on the flow's extraction; sign-off (S35) also finds hold
  -1.2 ps at FF on 3 scan paths among the egress registers, which T17
  meets. Its frozen items pass.
- The hand-off of T15 and E3 (run H2) that these notes named before is
  replaced; T15's chains started on a top flop beside their first
  partition, which the equiv and rtl checks found differing from the RTL
  (S30).
- Every model's timing inside the block rests on the typical-only SRAM
  views and is an estimate.
- The register-domain ports have arcs against ``clk`` in the top's
  models, not against ``reg_clk`` (see Views and corners).
