Top floorplan
=============

The top ``ebr_top`` places the four bank partitions as a 2 x 2 cluster in
the middle of the block, the replication partition east of the cluster and
the session context SRAM at the west edge. The top's own logic fills the
crossbar strips along the north and south sides of the cluster, the
channels between the partitions and two columns: the west column with the
ingress, the classifier, the crossbar roots, the table engine and the
register block, and the east column with the response merge, the reorder
stage, the replica buffer and the egress registers. The outline follows
Requirements, Targets (2:1, channels of at most 10 um) and Architecture,
First floorplan.

The partitions are placed blocks at this level. Each is represented by an
abstract LEF and a Liberty timing model written from its placed database,
one corner a session, from its SDC without the input drivers, because the
model would otherwise count the clock port's driving cell into every arc.

Partition sizes
---------------

The partition outlines are measured from their placed databases and set
the top's height.

=============  ================  ======  ======  ======  ===============
partition      die (um)          placed  flops   scan    signal pins
                                 cells           chains
=============  ================  ======  ======  ======  ===============
``ebr_bank``   136.08 x 136.08   21,490  3,419   4       303, south, M5
``ebr_repl``   65.88 x 127.44    5,770   1,081   4       207, south, M5
=============  ================  ======  ======  ======  ===============

Outline
-------

The core height holds the two bank rows, the channel between them and a
crossbar strip on each side of the cluster:

.. math::

   H = 2 h_{bank} + c + 2 s = 2 \cdot 136.08 + 9.99 + 2 \cdot 25 = 332.15

It is rounded up to 332.64 um, a multiple of 2.16 um where the rows and the
M4 tracks coincide, and the core width is twice the height, 665.28 um. The
core lies 2.16 um inside the die on every side, so the die is 669.60 x
336.96 um. Because the height is set by the cluster, the columns are far
wider than the top's own logic needs (about 6,100 um2 of cells and taps in
129,000 um2 of free rows). The placer keeps the cells near their pins and
partitions at a local density of 0.6, and the rest of the area stays empty.

Positions are kept on two grids. An x that is a multiple of 0.432 um lies
on the 0.054 um sites and on the 0.048 um M5 tracks, so the partition pins
stay on track. A y that is a multiple of 0.27 um keeps the partition edges
on row boundaries. The channels are therefore 9.936 um wide between the
bank columns and between the cluster and ``u_repl``, and 9.99 um high
between the bank rows.

Crossbar strips
---------------

Each strip carries the request and response wires of two banks. The worst
cross-section lies in front of the west bank of a strip, where the request
wires of both banks (160 each, with ``age_tick``, ``rst_n``, ``scan_en`` and
the scan inputs) and the table responses of the east bank (128) run side by
side, about 450 wires. Over the partitions the top can use M7 only, so the
strips take all horizontal wiring of the cluster. M4 gives 20.8 tracks a
micron and M6 15.6, less 14% for the top's M6 straps, so a strip of height
*s* offers about 34 *s* horizontal tracks. With half of them left for the
cells' own wiring, 450 wires need 26 um. The strips are 25.11 um (south)
and 25.38 um (north).

The crossbar's registered stage belongs in the strip, in front of the pins
of its bank, where a port register is at most 25 um from the pin edge and
about 15 um along it.

Partitions and macros
---------------------

=====================  ======  ==================  =============================
instance               orient  lower left (um)     pins face
=====================  ======  ==================  =============================
``u_bank0``            MX      172.368, 173.340    north strip
``u_bank1``            MX      318.384, 173.340    north strip
``u_bank2``            R0      172.368, 27.270     south strip
``u_bank3``            R0      318.384, 27.270     south strip
``u_repl``             R0      464.400, 207.360    east column, south of it
``u_ram_ctx.u_ram``    MY      2.160, 27.312       west column, classifier
=====================  ======  ==================  =============================

``u_bank0`` and ``u_bank1`` are mirrored top to bottom, so the pins of every
bank face a strip and the backs of the two rows face each other across the
channel. ``u_repl`` stands upright with its top on the north core edge, and
its pin edge faces the east column, where the reorder stage and the replica
buffer sit. The session SRAM stands flush with the west core edge, its
bottom level with the top of the south strip, and is mirrored so that its
pins face east toward the classifier. Every block and macro has a 2 um halo,
in which the rows are cut and a placement blockage is set.

Columns
-------

The west column is 170.2 um wide. The ingress pins sit on the west edge
above the SRAM, the register block in the north-west corner under the AXI
pins, and the classifier and the crossbar roots between the SRAM and the
cluster, from where the request wires enter both strips. The east column is
137.2 um wide. It holds the response merge and the reorder stage below
``u_repl``, and the egress output buffer in the south-east corner, close to
both the east egress pins of the base revision and the east half of the
south edge, where the ECO moves them.

Pins
----

=============================================  =====  =====  ==================  =========
ports                                          edge   layer  span (um)           pitch (um)
=============================================  =====  =====  ==================  =========
``ing_valid``, ``ing_ready``, ``ing_data``     west   M4     195.4 to 269.6      0.384
``egr_valid``, ``egr_ready``, ``egr_data``     east   M4     16.9 to 43.8        0.415
``s_axil_*``, ``reg_clk``, ``irq``             north  M5     10.0 to 56.9        0.408
``rst_n``, ``clk``, ``reg_rst_n``              south  M5     332.8 to 336.8      2.009
``test_mode``, ``scan_en``, ``scan_in``,       south  M5     33.5 to 301.3       8.116
``scan_out``
=============================================  =====  =====  ==================  =========

Buses run from bit 0 upward, in the order of the table, so ``scan_out[12]``
to ``scan_out[15]``, whose chains end near ``u_repl``, are the eastmost test
pins. The south-east corner is kept free of pins for the egress of the ECO
revision.

Power grid
----------

The top's own rows have M1 rails doubled on M2 and straps on M5 (0.12 um)
and M6 (0.288 um) at a pitch of 5.4 um, as in the partitions. M7 straps
of 0.544 um at a pitch of 10.8 um run over the whole core, partitions
included, and are the block's supply pins. They meet the partitions' M6
supply pins through M6 to M7 vias with a cut pitch of 0.078 um, since the
default via arrays break the V6 spacing rule. The session SRAM's M4 rails
meet the M5 straps that pass over it.

Partition port budgets
----------------------

Every partition port is a flop on both sides of the boundary, and the
partition's SDC leaves 250 ps of each port path outside it. From this
floorplan the top's share is the following, at the slow corner:

===============================  =========  ==========
part                             input      output
===============================  =========  ==========
skew between branches            100 ps     100 ps
top flop, clock to QN            81 ps
wire and buffer, 40 um           50 ps      50 ps
top flop setup                              27 ps
total                            231 ps     177 ps
budget                           250 ps     250 ps
===============================  =========  ==========

The 40 um is the distance from a port register in the strip to its pin
(25 um across the strip and 15 um along the edge).

Scan chains
-----------

Each of the 16 chains enters on its ``scan_in`` port straight into its
first partition, as the RTL connects them, and runs through the partitions.
``scan_in[0]`` to ``scan_in[11]`` enter ``u_bank0`` to ``u_bank2``, and
``scan_in[12]`` to ``scan_in[15]`` pass through ``u_bank3`` and then
``u_repl``. Each chain then continues through a slice of the top's own
flops, sized so that all chains come out even, and ends on its
``scan_out`` port. A partition's clock pin is reached well before the
registers that the ``func`` budget of the scan ports counts from, so at a
budget of 400 ps bank 1's scan inputs missed it by 114 ps on run T13. The
scan ports carry no data in ``func``, and their budget there is the
project's own: 200 ps, which keeps these paths timed. The chains take the top's
flops in turn, each the nearest one left to the pin where it leaves its
partition, and a slice is walked from that pin to the nearest flop next, one
clock branch after another. A lockup latch (``DLLx1``, clocked by the
launching branch) stands where a chain leaves a partition and wherever it
passes from one clock branch to another. A synchronizer's second stage
follows its first stage directly, so the first stage keeps the second as its
only load.

Placement results
-----------------

Placement at the slow corner (SS, 0.63 V, 100 C) with placement parasitics,
ideal clocks, 5% derates on cells and nets, 10% on the session SRAM, 30 ps
of setup uncertainty, scan flops and stitched chains. The partitions are
timed by their Liberty models from placement, and the SRAM by its
typical-only view, so all figures are estimates.

=============================  ==========================
die                            669.60 x 336.96 um
utilization (cells, taps,      41.6%
blocks and SRAM over core)
placed cells                   37,134 (6,709 sequential,
                               5,473 buffers, SLVT 6.3%)
taps and end caps              16,403
lockup latches                 49
longest scan chain             1,339 flops (limit 1,400)
WNS, ``func``                  -29.6 ps
TNS, ``func``                  -56.7 ps
slew, capacitance, fanout      no violation
=============================  ==========================

The two failing endpoints are the unicast and drop event registers of the
counters (``u_counters.ucast_q`` and ``drop_q``). Both start at a reorder
entry state flop (``u_reorder.state[29][3]``) and run through 10 and 11
levels of logic and 6 buffers (900 ps) from the reorder stage in the east
column to the counters beside the register block in the west column. The
next paths are the request crossbar's credit check into the request
registers (+11.7 ps, 8 levels) and the table responses of ``u_bank1`` into
``u_rsp_xbar`` (+11.8 ps). With ``scan_en`` free, as the flow repairs it,
the ``scan_en`` tree to every ``SE`` pin has -63.7 ps.

Nothing holds the top's units to their columns yet, and the placer pulls
them to their connections. The egress output buffer stands at about
(539, 146) um, beside the reorder stage and 130 um from its pins, not in
the south-east corner, and the counters and the register block stand at
about (244, 324) um, at the west end of the north strip.

Partition ports
~~~~~~~~~~~~~~~

The top's share of the worst path of each partition, measured as above
against the 250 ps that the partition's SDC leaves outside:

=============  ========  =========  ========================================
partition      input     output     worst ports
=============  ========  =========  ========================================
``u_bank0``    227 ps    728 ps     ``req_data``, table response
``u_bank1``    317 ps    818 ps     ``rst_n``, table response
``u_bank2``    458 ps    738 ps     ``age_tick``, table response
``u_bank3``    510 ps    732 ps     ``age_tick``, table response
``u_repl``     509 ps    430 ps     ``tbl_index``, ``evt_parity``
=============  ========  =========  ========================================

Only the request ports in front of ``u_bank0`` keep to the budget. The top
meets timing on the others only because the partitions use less than their
side of these paths. ``age_tick`` and the partition reset come from one flop
each for all partitions, the table responses of all four banks go to one
register bank in ``u_rsp_xbar``, and the table requests and completions of
``u_repl`` run to the table engine in the west column. Each of them needs a
register of its own in front of each partition before the budgets hold.

Root gate enables
~~~~~~~~~~~~~~~~~

Each root gate's enable is registered by a relay flop beside the gate. The
wake and hold paths end on the relay's D, and the relay's QN drives the
gate's ``ENA``. The second pair of columns sets the planned clock arrivals
(gates 100 ps, leaves of the free root branch 300 ps, gated leaves and
``clk_reg`` 600 ps).

=================  ==========  ==========  ==========  ==========
gate               wake,       enable,     wake,       enable,
                   ideal       ideal       planned     planned
=================  ==========  ==========  ==========  ==========
``u_gate_bank0``   +156 ps     +816 ps     -26 ps      +616 ps
``u_gate_bank1``   +122 ps     +812 ps     -178 ps     +612 ps
``u_gate_bank2``   +215 ps     +714 ps     -85 ps      +514 ps
``u_gate_bank3``   +83 ps      +557 ps     -217 ps     +357 ps
``u_gate_core``    +90 ps      +831 ps     -209 ps     +631 ps
``u_gate_repl``    +20 ps      +789 ps     -280 ps     +589 ps
=================  ==========  ==========  ==========  ==========

The relay keeps the path to the gate's early clock short, and the enable
keeps more than 350 ps at the planned arrivals. The wake and hold paths are
still 580 to 850 ps long, from the crossbar credits (``u_req_xbar.credit``,
``req_valid``), the reorder stage (``u_reorder.state``, ``flood_valid``) and
the register reset synchronizer, and they are launched from gated leaves or
``clk_reg`` at 600 ps into a relay at 300 ps. The tree must therefore clock
the relay flops as late as the gated leaves, which the enable paths allow,
or the wake terms need a register near their source on the free branch.

Not yet run
~~~~~~~~~~~

Clock tree, routing, extraction and the fast corner were not run. The
partition views are from placement with ideal clocks, and there is no fast
view for hold yet.
