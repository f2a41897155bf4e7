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
wider than the top's own logic needs (about 6,300 um2 of cells in 140,000
um2 of free rows). The placer keeps the cells near their pins and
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

The crossbar's registered stage sits in the strip, in front of the pins of
its bank, so a port register is at most 25 um from the pin edge and about
15 um along it.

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
``test_mode``, ``scan_en``, ``scan_in``,       south  M5     33.5 to 167.4       4.058
``scan_out``
=============================================  =====  =====  ==================  =========

Buses run from bit 0 upward, in the order of the table. The south-east
corner is kept free of pins for the egress of the ECO revision.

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
(25 um across the strip and 15 um along the edge). For ``u_repl`` the
replica buffer and the flood request registers stand in the east column
below its pin edge, within the same distance.

Scan chains
-----------

The 16 chains of the top run through the partitions first. ``scan_in[0]``
to ``scan_in[11]`` enter ``u_bank0`` to ``u_bank2``, and ``scan_in[12]`` to
``scan_in[15]`` pass through ``u_bank3`` and then ``u_repl``. Each chain then
continues through a slice of the top's own flops, sized so that all chains
come out even, and ends on its ``scan_out`` port. The chains take the top's
flops in turn, each the nearest one left to the pin where it leaves its
partition, and a slice is walked from that pin to the nearest flop next, one
clock branch after another. A lockup latch (``DLLx1``, clocked by the
launching branch) stands where a chain leaves a partition and wherever it
passes from one clock branch to another. A synchronizer's second stage
follows its first stage directly, so the first stage keeps the second as its
only load.

Placement results
-----------------

See the results table below.
