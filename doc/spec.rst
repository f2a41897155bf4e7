Ethernet PDU session bridge specification
=========================================

The bridge forwards Ethernet frames between the PDU sessions of one network
instance. For every header it reads the session context, looks up the
destination MAC in a forwarding database (FDB) of 4,096 entries, learns the
source MAC, and returns either one unicast descriptor, one drop descriptor or
one flood copy for every other member session of the network instance.
Descriptors of one source session leave in arrival order. The block runs at
1.0 GHz in the ASAP7 PDK and is built as three levels with 22 SRAM macros.

What is seen at the ports and registers, including every field position and
the ordering rules, is given in the interface document (Interface of the
Ethernet PDU session bridge). This document gives the structure, the timing
and the implementation plan behind it.

Levels and units
----------------

=====================  =========================  ================  =============  ========================
level                  module (instances)         own cells         routed cells   SRAMs
=====================  =========================  ================  =============  ========================
top                    ``ebr_top``                35,017            40,669 (tree)  1 x 2048x39
bank partition         ``ebr_bank`` (``u_bank0``  22,365            4 x 22,345     4 x 256x128 each
                       to ``u_bank3``)
replication partition  ``ebr_repl`` (``u_repl``)  5,779             6,158          1 x 256x32, 4 x 256x64
total                                             63,161            136,207        22
=====================  =========================  ================  =============  ========================

Own cells are synthesized counts, the bank's for ``PENDING_DEPTH`` = 4 and
the top's with the partitions as black boxes. Routed cells come from runs
R2 and R3 and leave out taps and fillers. The top is not routed yet, so its
figure is the count after its clock tree (run T1), with 2,494 hold buffers.
The replication partition is far smaller than the 19,000 cells first
estimated, and its outline is set by its five SRAMs. The top's own cells are
far above the 13,000 estimated, and the reorder stage alone takes about
13,000.

The top contains the ingress register and skid buffer, the classifier
(context read, SEC-DED correction, VLAN resolution, key and hash), the
request and response crossbars, the reorder stage, the egress output buffer,
the table access engine, the AXI4-Lite register block, the counters, the
aging timer, and the clock and reset unit with the root clock gates. A bank
contains its request queue and arbiter, four way wrappers, SEC-DED decode and
encode, the pending-write buffer, compare and merge, the decision stage, the
aging scanner and the reset sweep. The replication partition contains the
flood queue, the list head read, the list walker and the replica queue.

Pipeline and latency
--------------------

A header is accepted in cycle 0. Each row below gives what the logic does
in that cycle, working from registers loaded at the end of the row before.

=====  ======================================================  ======
cycle  stage                                                   level
=====  ======================================================  ======
0      ingress handshake, header into the ingress register     top
1      session context address at the SRAM                     top
2      context read data, SEC-DED correction                   top
3      VLAN resolution, key and hash, into the request         top
       crossbar queue
4      queue head and slot choice, into the crossbar's send    top
       register in the strip
5      ``req_*`` at the bank's ports, into its input register  bank
6      request queue and arbiter, SRAM address register        bank
7      address at the way SRAMs                                bank
8      way read data, SEC-DED decode, pending-write match      bank
9      merge, key compare and decision                         bank
10     ``rsp_*`` output register                               bank
11     ``rsp_*`` at the bank's ports, response crossbar        top
12     reorder stage                                           top
13     egress select, into the egress output buffer            top
=====  ======================================================  ======

On an idle block ``egr_valid`` of a unicast or a drop descriptor is first
high in cycle 14, against the limit of 16. An idle bank raises ``rsp_valid``
at its ports six cycles after a request is first at its ``req_*`` ports
(cycle 5 to cycle 11). Under the workload the longest unicast latency is 15
cycles (``+test=workload``, ``FIGURE unicast_latency_max 15``).

The classifier starts at most one header every two cycles. The ingress skid
buffer can take two headers in consecutive cycles, but the ingress sustains
at most one every two cycles. The lookup of a header is sent to the crossbar
first and its learn one cycle later, so the crossbar carries one request a
cycle. A table request from the table engine takes the crossbar slot ahead
of the classifier once the requests queued before it have been sent. A
destination with the group bit set sends no lookup and goes straight to
flooding, a learn is sent only for a header whose source is learned
(interface document, Forwarding database), and a header dropped by the
classifier sends neither.

Each bank has a request queue of 8 entries, with one credit per entry held
at the top. A credit returns on ``req_credit`` when an entry leaves the
queue. Eight entries cover the credit loop, so random keys at one request a
cycle never stall the crossbar. Bank responses are never held back: the
reorder stage takes up to four results a cycle, one from each bank.

Bank pipeline
-------------

A bank performs one read (the four ways of one set) or one write (one or
more ways of one set) a cycle. Lookups, learns, aging steps and table
requests read the set and then pass the decision stage in issue order.

Writes produced by decisions (learn insert, refresh, station move, aging
update, scrub, table write) wait in the pending-write buffer of
``PENDING_DEPTH`` entries. Each entry is the newest copy of one (set, way).
The match of an operation's set against the buffer is made in the SEC-DED
stage, and the decision stage merges the matching entries over the ways read
before it compares the key. A decision's writes enter the buffer at the end
of the decision stage. An operation issued directly behind one on the same
set is held one cycle, so that its match sees that write. A written entry
stays in the buffer, marked written, until every read issued before its SRAM
write has been decided, which takes three cycles.

Buffer space is reserved when a read is issued: one entry for a learn and
four for an aging step or a table write. A scrub takes an entry at its
decision, and only if one is free after every reservation. The buffer
drains in cycles without a read, and drains take priority over reads while
fewer than four entries are free. A learn issued with no free entry is
dropped and counted, and an aging step waits until four entries are free.
Lookups are never dropped.

A single-bit error is corrected and scrubbed back. A decision scrubs every
way with a corrected error, in way order, while entries are free (an aging
step or a table write scrubs all of them), and a read that leaves one
unscrubbed counts once in ``SKIP_COUNT``. A double-bit error reads as an
invalid way and is counted. A way that the buffer holds is taken from the
buffer. The error of its stored word is then neither counted nor scrubbed
by that read, and a table read returns the buffered entry with status 0.

``PENDING_DEPTH`` is a parameter of ``ebr_bank`` between 4 and 16, and it
is set to 4. That is the depth whose synthesized bank comes nearest the
20,000 cells first planned (Floorplan, Cell counts).

An entry reserved by a learn is not free again for at least seven cycles:
four until the decision has written it, one to drain it and two more marked
written. Because drains take priority below four free entries, a burst of
learns of new addresses issued from a bank's queue one a cycle runs
max(``PENDING_DEPTH`` - 3, 4) learns without a drain. That is four learns at
depths 4 to 7 and five at depth 8. A longer burst slows the bank, and
through its queue credits the ingress, but drops no learn as long as no
other reservation is held.

At depth 4 an aging step or a table write reserves the whole buffer from
its issue until its decision. Learns issued meanwhile are dropped and
counted, at most three for each table write because the bank issues one
request a cycle, and the scrubs of lookups decided meanwhile are skipped.
These figures are checked by the testbench (``+test=fdb``).

The aging scanner steps through the 256 sets on every ``age_tick``, and it
issues a step only in a cycle with no request. On an idle bank a scan takes
about 4 cycles a set at depth 4 (about 1,100 cycles for 256 sets), and
about 2 at depth 8. A tick that arrives during a scan starts one more scan
after it, and further ticks merge into that one. ``AGE_PERIOD`` must
therefore exceed the scan time, or ages will not count ticks. Sustained
traffic delays a scan without bound.

After a core reset the bank writes invalid entries to the four ways of
every set (256 cycles) and then raises ``ready``.

Replication and reorder
-----------------------

The reorder stage holds 32 entries. An entry is allocated from a free list
when the classifier takes the header, and its tag is returned to the
classifier as a credit when the entry is freed. Each entry records its
predecessor, the youngest older live entry of the same source session.

A unicast or drop descriptor leaves once its predecessor has been freed.
The egress slot of a cycle goes first to a unicast or drop made ready by a
bank result that arrived in the cycle before, eight or nine cycles after its
entry was written (a lookup without a bank conflict, or one held for a cycle
on its way). The classifier starts a header at most every second cycle, so
at most one entry has that claim in a cycle. It takes the slot unless the
egress output buffer is full, and is then shown on ``egr_valid`` two cycles
after its result reaches the reorder stage. Otherwise the lowest ready tag
among unicast and drop descriptors leaves, and replicas fill the slots that
these leave free.
A flood is sent to ``ebr_repl`` once every older entry of
its session has either left or is itself a flood already sent, so
consecutive floods of one session stream back to back and no walk waits on
order. A flood entry is freed when its last descriptor leaves. Bank results
never wait on the flood queue, so flood back-pressure cannot block a unicast
of another session.

The flood queue holds 8 requests, and the top's replica buffer 8 replicas,
each with credits at the sender. The walker takes floods in queue order. It
reads the head, then one node a cycle, and stops after ``node count`` nodes
or after a node with the end flag, whichever comes first. The node count is
11 bits, so that a list of all 1,024 nodes can be described. The walker runs
ahead of the egress and prefetches the next head. It holds each replica until
it knows whether another follows, so the last one carries ``rep_last``. A
walk that gives no replica sends one drop descriptor (``rep_drop`` and
``rep_last`` both set).

The list walk is a one-cycle loop from the registered node read through the
4:1 select of the node SRAMs, the end test and the address mux to the next
SRAM address. The four node SRAMs are therefore placed around the walker.

Memories
--------

=====================  =====  ================  ===================================
macro                  count  wrapper           contents
=====================  =====  ================  ===================================
``fakeram7_2048x39``   1      ``ebr_ram_ctx``   session context, 32 bits + 7 check
``fakeram_256x128``    16     ``ebr_ram_way``   one FDB way, 120 bits + 8 check
``fakeram7_256x32``    1      ``ebr_ram_head``  list heads, one per network instance
``fakeram_256x64``     4      ``ebr_ram_node``  list nodes, node address bits 9:8
                                                select the SRAM
=====================  =====  ================  ===================================

Word formats are given in the interface document. Both SEC-DED codes are
Hsiao codes with the check bits above the data bits. Every macro is single
ported and sits in its wrapper alone. The read data is registered in the
macro, 218 ps after the clock edge in its Liberty model, and is valid only
in the cycle after a cycle with ``ce_in`` high. Logic must never use the
output in any other cycle. The FDB is written only by the bank pipeline.
The context and the lists are written only by table requests.

Clocks
------

===============  ===============================  ======  ========================
clock            source                           period  reaches
===============  ===============================  ======  ========================
``clk``          port ``clk``                     1.0 ns  everything but the
                                                          register block
``clk_reg``      divider clock gate, edges 1, 2   2.0 ns  register block
                 and 5 of ``clk``
``clk_reg_out``  port ``reg_clk``, from           2.0 ns  the AXI4-Lite master
                 ``clk_reg``
===============  ===============================  ======  ========================

The divider is a toggle flop ``div_q`` on ``clk`` that drives the enable of a
clock gate near the root. The toggle flop has no reset, so that ``clk_reg``
keeps running through every reset. In four-state simulation its phase
therefore becomes known only if ``rst_n`` is high for at least three ``clk``
edges before it is first asserted. The gate's output is ``clk_reg``, which is high for
0.5 ns of its 2 ns period, and it is forwarded on ``reg_clk`` so that the
AXI4-Lite master runs on the same phase. ``reg_phase`` is ``div_q``: it is
high in the ``clk`` cycle that ends on an edge where ``clk_reg`` rises.

``clk_reg`` is synchronous to ``clk``, and the two are timed together with
no synchronizer and no multicycle path. A path from ``clk`` to ``clk_reg``
is timed to the next ``clk_reg`` rising edge, which can be one ``clk`` cycle
away, so it must close in 1.0 ns. The core samples register-domain signals
only on edges where ``clk_reg`` rises (qualified by ``reg_phase``), but the
paths are still timed at 1.0 ns. Insertion delay is at most 600 ps on
``clk`` and 700 ps on ``clk_reg``, with 100 ps skew, 30 ps setup and 10 ps
hold uncertainty.

Because ``div_q`` keeps toggling through every reset, ``clk_reg`` never
stops and never runs at 1 GHz. The first cycle of a core reset sets its
phase once by forcing ``div_q`` low. That can stretch one ``clk_reg``
period to 3 ns but never shortens one.

Port timing is budgeted as delay outside the block, against the clock at
the port:

==================  ============================  ====================  ===================
interface           edge                          clock                 in and out
==================  ============================  ====================  ===================
ingress             west                          ``clk``               400 ps (ECO 500 ps)
egress              east (ECO: east half of       ``clk``               400 ps (ECO 550 ps)
                    south)
AXI4-Lite, ``irq``  north                         ``clk_reg_out``       900 ps
scan                south, west half              ``clk`` in ``shift``  4 ns
==================  ============================  ====================  ===================

Modes
-----

====================  =========  =====================================
mode                  ``clk``    conditions
====================  =========  =====================================
``func``              1.0 GHz    ``test_mode`` and ``scan_en`` low
``shift``             100 MHz    ``test_mode`` and ``scan_en`` high
====================  =========  =====================================

In ``shift`` every clock gate, the divider's included, is held open by
``test_mode`` on its ``SE`` pin, so all flops shift on ``clk`` and
``clk_reg`` follows ``clk``. Scan ports are constrained at 4 ns in and out.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register) are asynchronous inputs. Each
passes through a two-flop synchronizer (``ebr_sync``) on its own clock and is
then used as a synchronous reset, because the ASAP7 scan flops have no reset
pin. The partitions receive the synchronized core reset through a register
in the top and a register at their own ``rst_n`` port. Every root clock gate
is held open while either synchronized reset is asserted and until every
bank has finished its FDB sweep.

The minimum length of ``rst_n`` is derived from the longest round trip that
the reset must clear, counted in ``clk`` cycles from the edge on which the
synchronized reset is first low:

=====  ===========================================================
cycle  event
=====  ===========================================================
1      partition reset register and gate relay flops loaded
2      first gated edge, partition ``rst_n`` input register loaded
3      partition flops reset; the last credit or response sent
       before it is loaded into the top's input registers
4      top logic that consumes that credit or response still held
       in reset, so the pulse is discarded
=====  ===========================================================

One more cycle is allowed for the first synchronizer flop, which can miss
the edge on which the asynchronous assertion arrives, and two more for a
second wire stage in each direction across the crossbar strips, which the
spare pipeline cycles allow. That gives 7 cycles, and with one cycle of
margin the specified minimum is **8 cycles of** ``clk``. Any four
consecutive cycles contain two ``reg_phase`` edges, so the table engine
always sees the register-domain handshake while it is in reset.

The minimum length of ``reg_rst_n`` is derived the same way in ``clk_reg``
cycles. A table request toggled by the register block on the last edge
before the reset acts is seen by the table engine on the next ``clk_reg``
edge, and the engine's busy flag reaches the register block on the edge
after that. The reset must still be asserted there, so that the AXI readies
are held low from the busy flag and not from a stale idle. With one cycle
for the synchronizer that is 3 cycles.

Three cycles are not enough when a core reset aborts the outstanding
request. The register block can push the abort's SLVERR on the third edge
on which the synchronizer takes ``reg_rst_n`` low, and the synchronized reset
clears the write response buffer only from the fourth. That edge must still
fall within the reset, or ``s_axil_bvalid`` is high after both pins have
risen although no write is outstanding. The specified minimum is therefore
**4 cycles of** ``clk_reg`` (9 cycles of ``clk``, since a core reset can
stretch one of them), and it carries no spare cycle.

The resets may be asserted and released in any order and together. A reset
shorter than its minimum has no defined result.

No port accepts a transfer while the logic behind it is in reset. Each ready
output (``ing_ready`` and the AXI readies) is a flop that is forced low by
the synchronized reset, and the logic behind the port takes its reset one
register later. A transfer whose handshake falls in the last cycle before
the ready falls is therefore taken by logic that is not yet in reset, and it
counts as accepted before the reset.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset and until the sweep ends, ``ing_ready`` is low
and ``STATUS.core_ready`` reads 0. ``egr_valid`` falls, even if a descriptor
was being shown. This is the only case in which ``egr_valid`` falls without
a handshake. Every bank then writes invalid entries to all 256 sets (256
cycles) before ``ready`` rises, and ``ing_ready`` rises only when every bank
is ready and ``CTRL.enable`` is 1. The counters are cleared. The register
block keeps its configuration and ``IRQ_STATUS``.

The timing of a core reset at the ports is counted in ``clk`` cycles from
the cycle in which ``rst_n`` changes at the pin (cycle 0). The first synchronizer flop takes the new
level on the edge that ends cycle 0 at the earliest and cycle 2 at the
latest, which allows 1,000 ps of wire from the pin and one missed edge. The
synchronized reset follows one cycle later. After an assertion it forces
``ing_ready`` and ``egr_valid`` low on the next edge, and both are low from
cycle 5. After a release, the partition reset register in the top and the
register at the bank's ``rst_n`` port take two more cycles, the sweep 256
and the ``ready`` flop one, and every bank raises ``ready`` by cycle 263.
The top registers the four ``ready`` outputs and then their AND, and
``core_ready`` is 1 from cycle 265. The register block takes read data on
the ``clk_reg`` edge two cycles after the edge of the address handshake, so
a ``STATUS`` read whose handshake is taken at the end of cycle 263 or later
returns ``core_ready`` 1.

Every header accepted before the reset whose last descriptor had not left
is lost, together with any of its descriptors not yet sent. The bridge never
releases those packet handles. The outside must therefore free every handle
that it passed in and for which it has not seen a descriptor with the last
bit, as soon as it asserts ``rst_n``. A header accepted between the
assertion at the pin and the fall of ``ing_ready`` is lost in the same way.

A table request outstanding when the reset acts, and every request made
before the sweep ends, is answered SLVERR. Completions that arrive later with
a stale tag are discarded. The session context and the lists are not
cleared by a core reset. The ordering rules in the interface document say
which requests may still have changed them.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

The configuration registers return to their reset values. ``CTRL.enable`` is
then 0, so ingress stops taking headers, and the headers already accepted
drain and give their descriptors as usual. Aging and learning stop with
their enables. The counters are not cleared. A table request that was
outstanding completes in the core, and its completion is discarded, so it
gives no AXI response. The AXI ready outputs stay low after the reset until
the table engine reports that no earlier request is outstanding and that its
completion has been discarded. A new request can therefore never receive an
old completion whose tag happens to match.

Clock gating
------------

Root clock gates at the top cut idle power. There is one gate for each bank,
one for ``ebr_repl`` and one for the top's core pipeline (classifier,
crossbars and reorder stage). Each gate is an ``ebr_clock_gate`` placed near
the clock root, and its enable is registered by a relay flop on the ungated
branch. The relay stays near the requesters, so the long wire from the
classifier runs flop to flop, and the relay's path to the gate's early
clock has the rest of the next cycle.

The ungated branch carries the ingress register and skid buffer with
``ing_ready``, the egress output buffer, the gate control and relay flops,
the aging timer and the table engine. The register block is on ``clk_reg``.

A wake in cycle *t* is registered by the relay flop at the end of *t*, and
the gate passes the edge at the end of *t* + 1. A partition whose first
gated edge is needed at the end of cycle *c* must therefore be woken in
cycle *c* - 1 at the latest, two cycles ahead counting the cycle of the
wake. A bank's wake is taken from flops of the request crossbar that hold
the request no later than the cycle before the bank's input register loads
it. Aging ticks, table requests and resets also open the gates. The table
engine raises its wake at least two cycles before it presents a request to a
partition, and holds it until the request completes.

A gate closes after 16 consecutive cycles in which its partition reports
idle and every credit owed to a gated receiver has come back. Without the
credit condition a credit returned to a closed partition would be lost, and
the partition's view of the space at its receiver would shrink for good.
So the ``ebr_repl`` gate stays open while the top's replica buffer holds
entries or a ``rep_credit`` pulse is on its way, a bank gate stays open while
any of its queue credits is not home, and the top core gate stays open while
any partition is busy or any credit is outstanding.

The gates' inputs and relays are inside the design, and the netlists are
flat, so the testbench checks these rules on the RTL alone.

Port budgets count from the mean clock arrival at the registers, and the
registers on port paths must be clocked close to that mean. The ungated
branch is therefore balanced with the gated core: delay cells in front of
its early leaf buffers hold them back to the core's mean arrival, and the
same is done on the ``clk_reg`` tree, which is timed with ``clk``. After
that, a register whose setup fails while the paths it launches have slack
to spare is clocked later by delay cells at its own clock pin, by about
half the difference of the two slacks, but by no more than the launched
paths or its own hold have to spare (useful skew). The relay flops and
idle counters of the gates are the main case: their wake paths come from
the late gated core, and the enables they launch have slack against the
gate's early clock. Hold is repaired after this step. The ECO
egress budget then leaves 1,000 - 550 - 30 = 420 ps, counted from the mean
arrival, for clock-to-output and the output buffer.

Floorplan
---------

The outline and the partition sizes are derived from the data flow and the
targets of the requirements (Requirements, Targets). The banks form a 2 x 2
cluster with crossbar strips on its north and south sides, the west column
holds the ingress, the session SRAM and the classifier, and the replication
partition stands east of the cluster beside the reorder stage and egress.

.. include:: floorplan.rst

.. include:: floorplan_top.rst

Power grid
----------

The partitions have M1 rails and straps on M5 and M6, with their supply pins
on M6. The top has the same in its own rows and M7 straps over the whole
block, which are the block's supply pins. The block's grid ends at M7 because
the chip's grid above it is not the block's. In the IR analysis the M7
straps are fed only at the chip's via points on them. The chip's straps
above M7 are taken to cross every M7 strap each 43.2 um (four top strap
pitches), starting 21.6 um above the core's south edge, and each crossing
is one via point. ``scripts/power_sources.tcl`` writes these points from
the routed top into ``signoff/ebr_top_sources.toml``.

The static IR drop limit of 3% per rail is shared between the levels because
their drops add: at most 1% inside a partition and 2% in the top. The SRAM
power used in that analysis is 3 mW for a 256x128, 2 mW for a 256x64, 1 mW
for the 256x32 and 2.5 mW for the 2048x39.

Scan
----

Every flop is scanned. Each bank has four chains and ``ebr_repl`` has four,
with their scan ports in the RTL. The top stitches them with its own flops
into 16 chains of at most 1,400 flops each. A lockup latch is placed wherever
a chain passes from one partition or gate branch to another. No chain ends
on the first flop of a synchronizer, so that flop keeps the second stage as
its only load. In the RTL the top's ``scan_out`` is driven low, and the
chains are stitched by the flow.

.. include:: implementation.rst

RTL freeze
----------

The RTL is frozen. After freeze an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names
that reason. The outlines measured on the routed levels are:

==============  ======================  ========  =========================
level           die (um)                ratio     target
==============  ======================  ========  =========================
``ebr_bank``    136.08 x 136.08         1.000     square at 52%
``ebr_repl``    64.80 x 129.60          2.000     2:1 at 54%
``ebr_top``     669.60 x 337.02         1.987     2:1
==============  ======================  ========  =========================

The bank is that of run R10, the replication partition that of run R11 and
the top that of run T11. The replication partition's aspect ratio applies
to its die, margins included, so its core of 60.48 x 125.28 um is 2.07:1.

Performance
-----------

==========================  ======  ================================  =======
figure                      goal    measured by                       result
==========================  ======  ================================  =======
``header_interval_milli``   2000    testbench ``+test=workload``      2000
``replica_interval_milli``  1000    testbench ``+test=flood``         1000
``unicast_latency_max``     16      testbench ``+test=workload``      15
==========================  ======  ================================  =======

The results are from the bench runs at commit f0e7908 with
``PENDING_DEPTH`` = 4, in which all 12 runs pass.

The testbench prints each figure on a line ``FIGURE name value``. Both
intervals are in thousandths of a cycle, and each must be at most its goal.
A run that has measured a figure is recorded with its value.

``header_interval_milli`` is the mean interval between ingress handshakes
over a steady window of the workload run. The window leaves out the headers
near the start and the end of the sequence, where the pipeline fills and
drains. Headers are offered in every cycle, ``egr_ready`` is held high and
learning is on. Source and destination MACs are drawn at random from
stations learned before the window, so lookups and learns fall on all four
banks.

``replica_interval_milli`` is the mean interval between egress handshakes
of flood copies over a steady window of the flood run, in which headers
offered back to back are flooded over a list of many members and
``egr_ready`` is held high.

The latency assertion requires that the unicast descriptor of a header is
first shown on ``egr_valid`` no later than cycle 16, counting the ingress
handshake as cycle 0. It is checked in every testbench run and applies to
every unicast without a bank conflict, that is, no other request reached
the same bank in the four cycles before its lookup and no earlier request
or write of that bank was still waiting when the lookup arrived, its source
session had
no older header outstanding, and ``egr_ready`` was high from its bank result
to its handshake. A unicast is also held to 16 cycles only when no older
header was waiting for bank credits ahead of it, because the classifier
holds every later header behind that one. The testbench leaves out every
unicast behind such a credit stall.

Protocol models
---------------

Two Murphi models check the ordering rules above, and both are run by
``make model`` with Rumur on four threads. The bank model follows one bank
cycle by cycle (issue, SRAM read, SEC-DED stage with the pending match,
decision with merge and buffer writes, drains, aging and table writes). The
message model covers the messages between the classifier, the banks, the
reorder stage, the walker and the egress, with the credits and the root
clock gates.

=====================  ==========================  =============  ==========
model                  size                        states         time (s)
=====================  ==========================  =============  ==========
bank pipeline          2 sets of 2 ways, 3 keys,   8,568,672      132 to 140
                       3 buffer entries
bank pipeline, 4 ways  1 set of 4 ways, 5 keys,    3.3 to 3.9     57 to 71
                       5 entries, bound 10 steps   million
messages               3 reorder entries, 2 banks  15,146,796     123 to 138
=====================  ==========================  =============  ==========

No run finds an error. Ten copies of the models, each with one rule broken,
are caught, every one by its own error. The faults and
their shortest failing cases are listed in the notes of the models (Murphi
models of the bank ordering and the flood messages, Seeded faults).

Writing the models fixed the following rules:

- A drained entry stays in the buffer, marked written, in its write cycle
  and the two cycles after it.
- The one-cycle hold applies only when the previous issue was on the same
  set.
- A buffer write to a (set, way) that the buffer already holds updates that
  entry in place.
- The free count seen at issue is the buffer size less every entry held
  (written ones included), the reservations of reads not yet decided, and
  one for a scrub wanted by the decision in the same cycle.
- A scrub writes the merged copy of its way, and it takes an entry only if
  one is free after every reservation.
- ``PENDING_DEPTH`` must be at least 4, the number of ways. With fewer
  entries an aging step never issues.
- A flood is sent to the walker under the send rule of Replication and
  reorder, and no stronger rule is needed for per-session order.
- The replication gate closes only when the partition is idle, the top's
  replica buffer is empty and no replica credit is in flight.
- Table requests open the top's core gate as well as the gate of their
  partition.

A table write of a valid key should clear every other way of its set that
holds the same key. The RTL does not do this (``ebr_bank_decide`` writes the
addressed way only), so software must not write a key that another way of
the set already holds (interface document, Forwarding database). This
remains an open weakness of the bank.

The bank model leaves out station moves, static entries, double-bit errors,
table reads, the reset sweep, the responses and the request queue. Its
drain always takes the first unwritten entry in (set, way) order, and the
four-way run is bounded because its full space does not fit the time
limit. The message model leaves out resets, table reads, table requests to
the replication partition, list parity errors, the reasons for a drop at
classification and the egress output buffer. In it a gate closes only when
nothing is in flight to or from its partition, which the idle count of 16
cycles must guarantee in the RTL.
