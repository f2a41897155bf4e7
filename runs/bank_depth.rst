Pending-write depth of the bank
===============================

The first synthesis of ``ebr_bank`` was made at the planned depth of 8 and
at the two ends of the accepted range. The planned size is 20,000 cells.

=====  ==================  ==============  =======  =============
depth  cells, synthesized  without ABC     flops    placed cells
                           buffers
=====  ==================  ==============  =======  =============
4      22,501              20,477          3,419    21,847 (P2)
8      29,768              25,986          4,031    28,369 (P1)
16     39,084              34,391          5,255    not placed
=====  ==================  ==============  =======  =============

Each entry of the buffer holds a 120-bit entry, its set, way and injection
bits, and is matched against every read of the SEC-DED stage with a merge
over the four ways, so an entry costs about 1,800 cells. Depth 4 comes
nearest the estimate and was set as the RTL default (commit 6039a26). It
placed with +30 ps (P2) and +55 ps after the last RTL changes (P3), against
+38 ps at depth 8, so timing does not argue against it.

The cost is in function, not area. At depth 4 an aging step or a table
write reserves the whole buffer, so learns issued while either is in flight
are dropped and counted, where depth 8 left four entries for them. The
bench runs that assumed no such drop failed (B1, next record). The count
stays 12% over the planned size at depth 4, and the specification's
planned bank size is to be corrected to the synthesized figure.

Not run: depth 16 through placement, and any depth other than 4, 8 and 16.
