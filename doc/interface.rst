Interface of the Ethernet PDU session bridge
============================================

The bridge ``ebr_top`` takes packet headers on the ingress port, forwards them
between the PDU sessions of one network instance and returns one or more
egress descriptors for each header. It is configured and its tables are
written through a 32-bit AXI4-Lite slave on the register clock. All field
positions below count from bit 0, the least significant bit.

Top-level ports
---------------

==================  =====  ========  ==========================================
port                dir    clock     function
==================  =====  ========  ==========================================
``clk``             in               core clock, 1.0 GHz
``rst_n``           in     async     core reset, active low
``reg_rst_n``       in     async     register reset, active low
``ing_valid``       in     clk       header present
``ing_ready``       out    clk       header accepted when both are high
``ing_data``        in     clk       192-bit ingress descriptor
``egr_valid``       out    clk       descriptor present
``egr_ready``       in     clk       descriptor taken when both are high
``egr_data``        out    clk       64-bit egress descriptor
``s_axil_awvalid``  in     clk_reg   write address valid
``s_axil_awready``  out    clk_reg   write address ready
``s_axil_awaddr``   in     clk_reg   write byte address, 16 bits
``s_axil_wvalid``   in     clk_reg   write data valid
``s_axil_wready``   out    clk_reg   write data ready
``s_axil_wdata``    in     clk_reg   write data, 32 bits
``s_axil_wstrb``    in     clk_reg   byte strobes, 4 bits
``s_axil_bvalid``   out    clk_reg   write response valid
``s_axil_bready``   in     clk_reg   write response ready
``s_axil_bresp``    out    clk_reg   write response, 2 bits
``s_axil_arvalid``  in     clk_reg   read address valid
``s_axil_arready``  out    clk_reg   read address ready
``s_axil_araddr``   in     clk_reg   read byte address, 16 bits
``s_axil_rvalid``   out    clk_reg   read data valid
``s_axil_rready``   in     clk_reg   read data ready
``s_axil_rdata``    out    clk_reg   read data, 32 bits
``s_axil_rresp``    out    clk_reg   read response, 2 bits
``irq``             out    clk_reg   interrupt, active high, level
``reg_clk``         out              forwarded register clock (``clk`` / 2)
``test_mode``       in               holds every clock gate open
``scan_en``         in     clk       scan shift enable
``scan_in``         in     clk       scan chain inputs, 16 bits
``scan_out``        out    clk       scan chain outputs, 16 bits
==================  =====  ========  ==========================================

The AXI4-Lite master runs on ``reg_clk``. Every data, valid and ready output
comes straight from a flop. ``egr_ready``, ``s_axil_bready`` and
``s_axil_rready`` drive only the enables and the output select of a two-entry
output buffer, so one transfer a cycle is possible. The scan chains are
stitched by the implementation flow; in the RTL ``scan_out`` is driven low.

Ingress descriptor
------------------

==========  ======  =====================================================
bits        width   field
==========  ======  =====================================================
10:0        11      source session
58:11       48      destination MAC
106:59      48      source MAC
122:107     16      outer tag TCI (PCP 3, DEI 1, VID 12 in bits 118:107)
123         1       outer tag present
139:124     16      inner tag TCI (VID in bits 135:124)
140         1       inner tag present
172:141     32      packet handle
186:173     14      frame length in bytes
191:187     5       reserved, ignored
==========  ======  =====================================================

The bridge does not read the PCP and DEI bits of either tag (122:119 and
139:136), the frame length or the reserved bits; they may take any value.

A MAC address is held with its first octet in bits 47:40 of the field. The
group bit of a MAC is bit 40 of its field. A destination with the group bit
set (broadcast or multicast) is flooded without a lookup. A source with the
group bit set is never learned.

Egress descriptor
-----------------

==========  ======  =====================================================
bits        width   field
==========  ======  =====================================================
31:0        32      packet handle
42:32       11      destination session (the source session for a drop)
54:43       12      VLAN resolved for the header (0 when the context is
                    invalid or uncorrectable)
56:55       2       kind: 0 unicast, 1 flood copy, 2 drop
57          1       last descriptor of the packet
63:58       6       reserved, driven 0
==========  ======  =====================================================

Every accepted header gives at least one descriptor, and exactly one of its
descriptors has the last bit set, so the packet buffer can release the
handle on it. A unicast and a drop descriptor always have the last bit set.

Session context
---------------

The session context SRAM holds one word for each of the 2,048 sessions: 32
data bits and 7 SEC-DED check bits (bits 38:32), which the hardware computes
on every write.

==========  ======  =====================================================
bits        width   field
==========  ======  =====================================================
0           1       valid
8:1         8       network instance
10:9        2       VLAN mode
22:11       12      default VLAN
23          1       learn enable
31:24       8       spare, stored and returned
==========  ======  =====================================================

=========  =============================================================
VLAN mode  VLAN used for the lookup, the learn and the descriptor
=========  =============================================================
0          default VLAN
1          outer tag VID if the outer tag is present, else default VLAN
2          inner tag VID if the inner tag is present, else default VLAN
3          outer tag VID; a header without an outer tag is dropped
=========  =============================================================

A header is dropped (one drop descriptor) when its context word is invalid
or has an uncorrectable error, or under VLAN mode 3 without an outer tag. In
the last case the descriptor carries the default VLAN of the context. A
single-bit error in the context word is corrected and counted; the word in
the SRAM is not written back.

Forwarding database
-------------------

The FDB has 4,096 entries: four banks of 256 sets of four ways. An entry is
120 data bits and 8 SEC-DED check bits, computed by the bank.

==========  ======  =====================================================
bits        width   field
==========  ======  =====================================================
47:0        48      MAC
59:48       12      VLAN
67:60       8       network instance
78:68       11      session
79          1       valid
80          1       static (never aged, moved or replaced by a learn)
84:81       4       age
119:85      35      spare, stored and returned, written 0 by a learn that
                    inserts and kept by a refresh or a station move
==========  ======  =====================================================

The key is bits 67:0. Its bank and set come from a 10-bit hash: the key,
extended with two zero bits to 70 bits, is cut into seven 10-bit chunks
``c[i] = key[10*i+9 : 10*i]``, each chunk is rotated left by ``i`` bits, and
the seven are XORed. The bank is ``hash[1:0]`` and the set ``hash[9:2]``.

Software must not write an FDB entry with a valid key that another way of
the same set already holds. A table write changes only the addressed way,
and a lookup of that key then hits the lower-numbered of the two ways.

A lookup hits when a valid way of the set, read after the pending writes are
merged and without an uncorrectable error, has the key. A learn of a key
that hits with the same session sets the age to 0 (no write when it is 0
already or the entry is static). A hit with another session moves the
station: the session is replaced and the age set to 0, unless the entry is
static. A learn that misses takes the first invalid way, else the non-static
way of the greatest age (the lowest way number among equals); with four
static ways it is dropped and counted. An aging step adds 1 to the age of
every valid non-static way of a set, and invalidates a way whose age was 15.
Only the valid bit of an entry invalidated by aging or written by the reset
sweep is specified.

A header whose lookup hits gets one unicast descriptor to the session of the
entry, or one drop descriptor when that session is its own source session. A
header whose lookup misses is flooded. The source of a header is learned
when ``CTRL.learn`` and the learn enable of its context are set, the source
MAC is not a group address and the header was not dropped at classification.

List tables
-----------

The list head SRAM holds one word for each network instance, with even
parity in bit 31 over bits 30:0.

==========  ======  =====================================================
bits        width   field
==========  ======  =====================================================
9:0         10      first node
20:10       11      node count, 0 to 1,024
21          1       valid
30:22       9       spare
31          1       parity
==========  ======  =====================================================

A node is one word of 64 bits in one of the four node SRAMs (node address
bits 9:8 select the SRAM), with even parity in bit 63 over bits 62:0.

==========  ======  =====================================================
bits        width   field
==========  ======  =====================================================
0           1       member 0 valid
11:1        11      member 0 session
12          1       member 1 valid
23:13       11      member 1 session
33:24       10      next node
34          1       end of list
62:35       28      spare
63          1       parity
==========  ======  =====================================================

A flood walks the list of the source's network instance from the first
node, reading at most ``node count`` nodes and stopping after a node with
the end flag. Every valid member except the source session gets one flood
copy. The last copy has the last bit set. A walk that gives no copy (head
invalid, parity error, count 0, or the source as the only valid member)
gives one drop descriptor. A parity error in a head or node ends the walk
and is counted; copies already sent stand, and the drop descriptor or the
held copy then carries the last bit.

Partition interfaces
--------------------

Between levels every port is registered on both sides and flow is
controlled by valid and credit. A credit is a one-cycle pulse that returns
one buffer entry. The partitions' clocks come from root clock gates in the
top, and their reset ``rst_n`` is the top's synchronized core reset,
registered, active low and synchronous.

Bank partition ``ebr_bank`` (four copies, ``u_bank0`` to ``u_bank3``):

=====================  =====  ===============================================
port                   dir    function
=====================  =====  ===============================================
``clk``                in     gated core clock
``rst_n``              in     synchronous reset, active low
``scan_en``            in     scan shift enable
``scan_in[3:0]``       in     scan chain inputs
``scan_out[3:0]``      out    scan chain outputs
``req_valid``          in     request present
``req_kind[1:0]``      in     0 lookup, 1 learn, 2 table read, 3 table write
``req_set[7:0]``       in     set
``req_way[1:0]``       in     way of a table request
``req_tag[4:0]``       in     reorder tag (lookup) or table tag
``req_data[119:0]``    in     key in 67:0, learn session in 78:68, or the
                              entry of a table write
``req_inject[15:0]``   in     error injection of a table write
``req_credit``         out    request queue entry freed (8 entries)
``rsp_valid``          out    response present, never held back
``rsp_table``          out    1 for a table completion
``rsp_tag[4:0]``       out    tag of the request
``rsp_hit``            out    lookup hit
``rsp_status[1:0]``    out    table read: 0 clean, 1 corrected, 2 uncorrectable
``rsp_data[119:0]``    out    lookup: session in 10:0; table read: the entry
``age_tick``           in     start one aging scan of all 256 sets
``ready``              out    reset sweep of the FDB done
``idle``               out    queue, pipeline and pending-write buffer empty,
                              no scan in progress
``evt_learn_drop``     out    pulse: a learn was dropped
``evt_scrub_skip``     out    pulse: a scrub was skipped
``evt_ecc_corr``       out    pulse: a single-bit error was corrected
``evt_ecc_uncorr``     out    pulse: an uncorrectable error was read
=====================  =====  ===============================================

``req_inject`` holds two bit positions of the 128-bit stored word: bits 6:0
and 14:8, enabled by bits 7 and 15. The bank flips the enabled bits after
encoding the written entry. Lookups give exactly one response; learns give
none; table requests give one completion.

Replication partition ``ebr_repl`` (``u_repl``):

======================  =====  ===============================================
port                    dir    function
======================  =====  ===============================================
``clk``                 in     gated core clock
``rst_n``               in     synchronous reset, active low
``scan_en``             in     scan shift enable
``scan_in[3:0]``        in     scan chain inputs
``scan_out[3:0]``       out    scan chain outputs
``flood_valid``         in     flood request present
``flood_ni[7:0]``       in     network instance
``flood_src[10:0]``     in     source session
``flood_tag[4:0]``      in     reorder tag
``flood_credit``        out    flood queue entry freed (8 entries)
``rep_valid``           out    replica present
``rep_tag[4:0]``        out    reorder tag of the flood
``rep_session[10:0]``   out    destination session (source session for a drop)
``rep_last``            out    last descriptor of the flood
``rep_drop``            out    drop descriptor of a walk without copies
``rep_credit``          in     top replica buffer entry freed (8 entries)
``tbl_valid``           in     table request present
``tbl_write``           in     1 write, 0 read
``tbl_node``            in     0 list head, 1 list node
``tbl_index[9:0]``      in     network instance (7:0) or node
``tbl_tag[2:0]``        in     table tag
``tbl_wdata[63:0]``     in     raw word with its parity (a head uses 31:0)
``tbl_rsp_valid``       out    table completion
``tbl_rsp_tag[2:0]``    out    table tag
``tbl_rsp_data[63:0]``  out    raw word read
``idle``                out    queues and walker empty
``evt_parity``          out    pulse: a parity error was read by the walker
======================  =====  ===============================================

The top checks parity on table reads and computes it on table writes, with
any error injection applied, so the partition stores and returns raw words.

Registers
---------

Byte addresses; every register is 32 bits. An access to an address not
listed is answered SLVERR, with read data 0. Every response is OKAY (00) or
SLVERR (10), so bit 0 of ``s_axil_bresp`` and ``s_axil_rresp`` is always 0.

=======  ================  ======  ===========================================
address  name              access  fields
=======  ================  ======  ===========================================
0x0000   ``ID``            RO      0x45420100
0x0004   ``CTRL``          RW      0 enable, 1 aging enable, 2 learn enable
0x0008   ``STATUS``        RO      0 core ready (reset and sweep done),
                                   1 table request busy. With
                                   ``s_axil_bready`` and ``s_axil_rready``
                                   held high, busy reads 1 when the read's
                                   address handshake is at least one
                                   ``clk_reg`` cycle after the ``TBL_CMD``
                                   handshake and before the ``clk_reg``
                                   edge on which that write's ``bvalid``
                                   rises, and 0 when it is on that edge or
                                   later.
0x000C   ``AGE_PERIOD``    RW      31:0 core cycles between aging ticks
                                   (0: none)
0x0010   ``IRQ_STATUS``    RW1C    0 ECC corrected, 1 ECC uncorrectable,
                                   2 learn dropped, 3 list parity error,
                                   4 table request answered SLVERR
0x0014   ``IRQ_ENABLE``    RW      as ``IRQ_STATUS``
0x0018   ``ECC_INJECT``    RW      6:0 bit A, 7 enable A, 14:8 bit B,
                                   15 enable B
0x0020   ``TBL_CMD``       RW      0 write (1) or read (0), 2:1 table
                                   (0 context, 1 FDB, 2 list head,
                                   3 list node); a write starts a request
0x0024   ``TBL_INDEX``     RW      context: session (10:0); FDB: way (1:0),
                                   set (9:2), bank (11:10); head: network
                                   instance (7:0); node: node (9:0). Bits
                                   above the table's field are ignored.
0x0028   ``TBL_STATUS``    RO      1:0 error of the last read: 0 clean,
                                   1 corrected, 2 uncorrectable or parity
0x0030   ``TBL_DATA0``     RW      data bits 31:0
0x0034   ``TBL_DATA1``     RW      data bits 63:32
0x0038   ``TBL_DATA2``     RW      data bits 95:64
0x003C   ``TBL_DATA3``     RW      data bits 127:96
0x0040   ``HDR_COUNT``     RO      headers accepted
0x0044   ``UCAST_COUNT``   RO      unicast descriptors sent
0x0048   ``FLOOD_COUNT``   RO      headers flooded
0x004C   ``DROP_COUNT``    RO      drop descriptors sent
0x0050   ``LDROP_COUNT``   RO      learns dropped, all banks
0x0054   ``CORR_COUNT``    RO      context or set reads with a corrected
                                   error
0x0058   ``UNCORR_COUNT``  RO      context or set reads with an
                                   uncorrectable error
0x005C   ``SKIP_COUNT``    RO      set reads with a skipped scrub
0x0060   ``PAR_COUNT``     RO      list parity errors
=======  ================  ======  ===========================================

A write changes only the bytes whose ``s_axil_wstrb`` bit is set. Bits
outside the listed fields read 0, and writes to them are ignored. A write
to a read-only register is ignored and answered OKAY. After a register
reset every register but ``ID``, ``STATUS`` and the counters reads 0, and
no header is accepted until software sets ``CTRL.enable``. ``irq`` is high
while any bit of ``IRQ_STATUS`` that is enabled is set.

The counters are 32 bits, wrap, and are cleared by a core reset.
``CORR_COUNT``, ``UNCORR_COUNT`` and ``SKIP_COUNT`` count one for each read
of a context word or of an FDB set that has such an error, however many ways
of the set have it. Table reads count their errors in ``CORR_COUNT``,
``UNCORR_COUNT`` and ``PAR_COUNT`` and set ``IRQ_STATUS`` as the pipeline's
reads do. A descriptor is counted in ``UCAST_COUNT`` or ``DROP_COUNT`` when
it enters the two-entry egress output buffer, so these counts can lead the
handshakes by two.

A table request is made by writing ``TBL_CMD``. Every write to ``TBL_CMD``
starts a request, whatever ``s_axil_wstrb`` holds. The write response of
that access is held until the request completes, so the master never polls.
The data of a table write is taken from ``TBL_DATA0`` to ``TBL_DATA3`` (context:
bits 31:0; FDB: the 120-bit entry; head: bits 30:0; node: bits 62:0), and
the data of a table read is returned there, with its error status in
``TBL_STATUS``. The read data holds the data bits only, never the check or
parity bits. A table read writes all four ``TBL_DATA`` registers, with 0 in
every bit that its word lacks. ``ECC_INJECT`` flips the enabled bits of the
stored word of the next table write (context: bits 38:0; FDB: bits 127:0;
lists: the word with its parity). Bit A and bit B must differ when both are
enabled. A position beyond the stored word flips nothing. The enables
return to 0 only when a table write request is sent to the table engine. A
table read, or a write answered SLVERR because ``STATUS.core_ready`` is 0,
leaves them set. A request made while ``STATUS.core_ready`` is 0 is
answered SLVERR and changes no table. A request that is outstanding when a
core reset acts is answered SLVERR too, but it may already have written the
context or a list (see Ordering).

Ordering
--------

This section gives the outcome wherever two requests meet on one address or
resource. Where the order is called free, either outcome is correct.

A bank takes its requests in the order in which they reach its ``req_*``
ports, one a cycle, and decides them in that order. The classifier sends
the requests of its headers in acceptance order, the lookup of a header one
cycle before its learn, so the lookup of a header always reaches its bank
after the learns of all earlier headers. Aging steps are issued only when
the bank's request queue is empty. A table request takes its place in the
same queue.

Lookup behind a learn
~~~~~~~~~~~~~~~~~~~~~

The distance is counted in cycles between the two requests at the bank's
ports. The learn is issued in cycle *i* and decided in cycle *i* + 3, and
its write enters the pending-write buffer at the end of that cycle.

==========  =================================================  ===========
distance    in the bank                                        lookup sees
==========  =================================================  ===========
1           issued directly behind the learn on the same set,  the learn
            held one cycle, so its match (cycle *i* + 4)
            follows the learn's decision
2 and 3     its match follows the learn's decision, and the    the learn
            write is in the buffer
4 and more  the write is in the buffer or in the SRAM. A       the learn
            written entry stays in the buffer until every
            read issued before its SRAM write is decided
==========  =================================================  ===========

"Sees the learn" means that the lookup hits with the learned session, or
with the session of a static entry of that key, whatever the distance. It
misses only when the learn was dropped (four static ways, or no free
pending entry, both counted in ``LDROP_COUNT``) or when a decision between
the two removed the entry again (eviction by another learn, aging, a table
write). At the ports, the lookup of a header sees the learn of every header
accepted before it. A header's own lookup is sent before its learn and
never sees it.

Requests on one FDB entry
~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ==================================================
requests                     outcome
===========================  ==================================================
two learns of one key        The second sees the first. The key is held in one
                             way only, with the session of the later learn
                             (unless the entry is static).
learn and aging step         Pipeline order. A refresh then a step leaves age
                             1, a step then a refresh leaves age 0. A learn
                             after the step that invalidated the entry
                             inserts it again. When a step and a request
                             reach the bank in the same cycle, the order is
                             free.
scrub and any other write    Pipeline order. A scrub writes the entry as
                             merged at its own decision, so it never undoes
                             an earlier write, and a later write replaces it.
===========================  ==================================================

Table requests against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table request takes effect at one point between the handshake of its
``TBL_CMD`` write and the first cycle in which ``s_axil_bvalid`` is high for
it. The outcome for headers is given against those two points.

=====================  ====================================================
request                headers of the same session, network instance or key
=====================  ====================================================
context write          A header accepted in or before the cycle of the
                       ``TBL_CMD`` handshake uses the old word. A header
                       accepted after ``bvalid`` first rises uses the new
                       word. Between the two the order is free.
FDB write              Pipeline order in the bank. A header whose
                       descriptors have all left before the ``TBL_CMD``
                       handshake saw the old entry. A header accepted after
                       ``bvalid`` first rises sees the new entry, as changed
                       by any later learn or aging step. Between the two the
                       order is free.
FDB read               Returns the entry at its place in the bank pipeline,
                       with pending writes merged. It includes the learn of
                       every header whose descriptors had all left before
                       the ``TBL_CMD`` handshake, and none of a header
                       accepted after ``bvalid`` first rises.
list head or node      A walk reads each word when it reaches it. A header
write                  whose descriptors have all left before the
                       ``TBL_CMD`` handshake used the old word, and a
                       header accepted after ``bvalid`` first rises uses
                       the new one. Between the two the order is free, and
                       a walk may see some words old and others new.
=====================  ====================================================

To change a list that is in use without a mixed walk, software builds the
new list in unused nodes, writes the head last, and reuses the old nodes only
after every header accepted before that head write's ``bvalid`` has given
its last descriptor.

Table requests across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ==================  =====================================
case                                     response            tables
=======================================  ==================  =====================================
``TBL_CMD`` written while                SLVERR              unchanged
``STATUS.core_ready`` is 0
outstanding when a core reset acts       SLVERR              a context or list write may have
                                                             been done (free); the FDB is
                                                             cleared by the sweep
outstanding when a register reset acts   none, the access    the request completes in the core
                                         is lost with the    and a write is done, unless a core
                                         reset               reset meets it too
first access after a register reset      normal, once the    as usual
                                         AXI readies rise
=======================================  ==================  =====================================

Every SLVERR answer to a table request sets ``IRQ_STATUS`` bit 4 and leaves
``TBL_DATA0`` to ``TBL_DATA3`` and ``TBL_STATUS`` unchanged. A completion
that belongs to a request from before a reset is discarded, so it never
answers a later request.

Register accesses
~~~~~~~~~~~~~~~~~

Writes take effect in the order of their handshakes. While a table request
is outstanding, ``s_axil_awready`` and ``s_axil_wready`` stay low, so no
register can change under the request. An injection written before a
``TBL_CMD`` write applies to that request. Reads are answered while a table
request is outstanding. A read of ``TBL_DATA0`` to ``TBL_DATA3`` or
``TBL_STATUS`` then returns the old or the new value (free), and after
``bvalid`` it returns the new one. A read and a write of one register that
are outstanding together may be served in either order.

An event in the same cycle as a write that clears its ``IRQ_STATUS`` bit
leaves the bit set. A counter read includes every header accepted and every
descriptor handed over at least 4 cycles before the read's address
handshake, and whether later events are included is free.

Once the response to a write that clears ``CTRL.enable`` has been taken,
no header is accepted. Headers already accepted are processed with the configuration
that they were classified under. A change of ``CTRL.learn`` or
``CTRL.aging`` applies to headers and ticks from some cycle after the write,
which is free, and at the latest to every header accepted, and every tick,
after the write's ``bvalid`` first rises.

Egress order
~~~~~~~~~~~~

=======================================  ==================================
descriptors                              order at ``egr_data``
=======================================  ==================================
of one source session                    The order in which the headers were
                                         accepted. Every descriptor of one
                                         header leaves before any of the
                                         next header of that session.
of different source sessions             Free. Unicast and drop descriptors
                                         may pass flood copies, and the
                                         copies of one flood may be
                                         interleaved with descriptors of
                                         other sessions.
copies of one flood                      List order: nodes in walk order
                                         from the first node, member 0
                                         before member 1 of a node. The last
                                         copy has the last bit set. A
                                         session listed twice gets two
                                         copies.
a flood that gives no copy               One drop descriptor with the last
                                         bit set, in the place of the copies.
=======================================  ==================================
