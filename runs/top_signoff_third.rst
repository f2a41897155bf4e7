Third sign-off of the top: T11 routed, the bank's slew stage
=============================================================

T11, the top on abstracts that block the partitions' whole outline, was
routed in detail, written to GDS and judged by a whole ``signoff run``
(S19). The bank gained a last slew repair stage on its routed database
(R9, R10), and both partitions were judged again with ``signoff`` 1.6d
(S16 to S18, S20).

T11's detailed route and final stage
------------------------------------

T11's detailed route ran again from its global route of 8b6cc5c, in T11's
build, with the stage's command at its pinned 12 threads: 6,362 s, a peak
of 27.4 GB, and no violation after ten passes.

===========================  ==============  ==============
detailed route               T7 (075198e)    T11 (8b6cc5c)
===========================  ==============  ==============
violations after each pass   17,513; 2,254;  16,640; 2,237;
                             1,487; 25; 9;   1,499; 35; 5; 4;
                             9; 0            3; 3; 0
wire length                  822,664 um      747,324 um
time, threads                8,437 s, 8      6,362 s, 12
===========================  ==============  ==============

T11's wire by layer: M2 173,031 um, M3 199,601, M4 157,635, M5 64,283,
M6 74,154 and M7 78,617 um, with 503,800 vias. The final stage (252 s)
wrote the database, the DEF, the netlist and the SPEF; the GDS was merged
with the bank of R8 and the replication partition of R5, the partitions
that T11's views came from. The picture of the routed top in the README is
T11's (``flow/scripts/layout_image.tcl``, reduced to 1,200 pixels).

The final stage's timing report does not use its extraction
-------------------------------------------------------------

The final stage prints setup +124.6 ps and hold -85.1 ps for T11 at SS
(scan enable held low). Read back with its own SPEF in a session of the
same views, T11 has setup -115.0 ps (TNS -0.78 ns) and hold -23.3 ps, and
185 pins over the slew limit. The final stage extracts in the session and
reports without reading the SPEF back, and the repair stage's comment
already notes that the resizer does not use such an extraction; T7's
final row (+46.2 and -123 ps) against its sign-off (-314.1 ps) is the same
effect. The final stage's figures are therefore not sign-off estimates.
The fix is to read the SPEF back before the report; it changes
``flow/scripts/final.tcl`` and so every level's final stage, and was not
made in this pass. Sign-off and the flat timing script read SPEF files and
are not affected.

A related order: the top's SDC takes its port reference register with
``at_mean_arrival`` when it is read. Read before any parasitics (as in
the global-route and final stages) it chose
``u_ingress.in_header[100]$_DFF_P_/CLK``; read after the SPEF it chose
``u_reorder.vlan[3][10]$_DFFE_PP_/CLK``. Hold on ``scan_in[15]`` into bank
3 read +104.3 ps against +126.1 ps, and setup on ``ing_data`` and
``egr_data`` moved by 27 ps each way. The global-route stage reads the
SDC in the same way before any parasitics, so its repairs may have timed
the ports from another register than sign-off's; which register it chose
was not checked.

Setup on T11's SPEF at SS (func): the worst endpoints are bank 1's scan
inputs. ``scan_in[6]`` reaches ``u_bank1/scan_in[2]`` through a BUFx12
south of the banks driving 67 fF: 408 ps of wire and a slew of 1,228 ps at
the pin, which the bank's Liberty view gives no slew limit, so no repair
saw it. Then ``u_counters.flood_q`` (-98.4 ps, from the core reset
synchronizer), the table engine's ``tcpl_data`` (-44.7 ps and less) and
the counters' upper bits (about -10 ps).

The bank's last slew miss (R9, R10)
-----------------------------------

R8's one slew miss (``wire4113/A``, 0.3276 ns at SS in sign-off S12) reads
327.59 ps in OpenROAD's extraction of the routed bank. ``repair_design``
on those parasitics counted 2 misses and changed nothing (it estimates the
new wires with wire-load models). The new stage ``5_4_eco``
(``flow/scripts/eco_slew.tcl``) gives each load pin over the limit its own
buffer chain on the line from its driver, moved off the SRAMs: here one
BUFx6f, ``eco_slew_0``, placed at (68.00, 69.12) um and legalized 20.9 um
away. A first try that routed only the two changed nets again on the old
wires had 445,054 violations halfway through its first pass and was
stopped; the stage routes every signal net again, as the repair stage
does.

R9 (0a0a73a, three threads) routed with no violation in 7,028 s (10,501
violations after the first pass, 0 after the 33rd), and its extraction
afterwards showed no slew or capacitance miss, setup +8.0 ps and hold
+8.2 ps (R8: +6.3 and +7.6). Its abstract was identical to R8's and its
Liberty views differed only in the area (8,906.143 to 8,906.288 um2). Its
sign-off run (S18, stopped after 25 checks) passed electrical (13 of 13)
and slack (36 of 36), but routing failed on 8,288 M2 minimum areas and
about 4,600 other markers, and lvs on one M2 wire missing from the GDS:
the stage had written its database after the closing extraction, which
drops the detailed router's patches (sign-off's note says so). The stage
now writes the database straight after routing (3ad267b), and R10 is
that stage again at a pinned six threads: 4,391 s beside S19, the same
violations after each pass as R9 (10,501, 2,741, ... 0 after the 33rd),
setup +8.0 ps and hold +8.2 ps in its closing extraction, and an abstract
equal to R8's. Its sign-off run S20 (``signoff run
signoff/ebr_bank.toml -j 4`` in its own build, with the pending row of
the bank's slew removed) ends in SIGNOFF PASS with 28 checks: setup
+8.0 ps, hold +8.2 ps, 219,740 um of wire, 22.24 mW. The top of this
record (T11) still holds R8's bank; a top built on R10's views is the
next one.

Sign-off of T11 (S19)
---------------------

S19 ran ``signoff run signoff/ebr_top.toml -j 9`` on T11's final
database and GDS from 09:14, in T11's build at 0a0a73a (the top's
configuration and scripts as at 8b6cc5c), beside the bank's runs S17 and
R10. The replication partition's run there is S16 and the bank's S17 (R8,
the bank in T11's GDS).

=============  ==========================================================
check          result on T11
=============  ==========================================================
lock, size,    pass
design,
structure,
bench,
coverage,
equiv,
gatesim,
crossings,
placement,
mutants,
parasitics,
corners
rtl            pass on every item; the run fails it only for the pending
               row ``ebr_top:rtl``, which nothing fails under any more
               (T7: 242 registers and 47 macro inputs differed). The
               row is removed
lvs            pass on every item (T7: 4 shorts); failed only for its
               pending row, which is removed
electrical     open: slew over 0.32 ns on 185 pins at SS (worst
               ``u_gate_bank0.u_gate.u_icg/SE``, 0.5361 ns), 73 at TT and
               37 at FF, in both modes
slack          open: setup in func -115.0 ps at SS (53 of 14,400
               endpoints, -0.78 ns in all), -38.1 ps at TT (one), met at
               FF; in shift met; hold -23.3 ps at SS, -21.4 ps at TT,
               -24.7 ps at FF (five endpoints), in both modes
grid,          pass
exceptions,
constrained,
sdc, power
drc            pass on every item on the 456 windows that the deck ran
               (T7: 148 M4.S.1 and 45 M4.AUX.3 markers along the bank
               rows' edges); failed only for its pending row, which is
               removed. 154,403 markers of 15 rules that stock blocks
               break too are not judged
clocks         open: 4 of 301 port registers more than 50 ps from the
               mean clock arrival (worst ``u_req_xbar.req_way[5]``,
               98.8 ps at SS, 87.3 at TT, 81.8 at FF), and one clock pin
               over 60 ps of slew at TT
               (``u_req_xbar.table_data[32]``, 105.06 ps), in both
               modes; T7's lockup latch (111.27 ps) is gone
=============  ==========================================================

Not printed when the session's runs were stopped at 12:25, three hours
and eleven minutes in: routing, macros, ir, levels, goals, faults and
record. The routing check's first tile found 4 markers (metal spacing and
end-of-line keep-out on M2 of net ``_17059_`` at 64.46, 97.96 um), and
its next part on that tile had run from 09:48 without a result. The
levels check would read the bank's run S17 (R8, OPEN), since T11 holds
R8's bank.

The one hold path that misses at every corner,
``u_req_xbar.entry[0][34]`` to ``u_req_xbar.req_data[263]``, has a
capture flop that the tree's useful-skew step delays by two HB2 cells
(``u_req_xbar_req_data_263_DFF_P__clock_delay_0`` and ``_1``), behind a
leaf that the clock reaches 106 ps after the launch flop's leaf (SS,
early), and a data path of an AOI and two buffers.

Own checks on T11
-----------------

Run in T11's build on S19's, S17's and S16's layouts (``make
check-flat-timing``, ``scripts/scan_shift.sh``):

- Flat timing (each level's final netlist and parasitics in one sta
  session): setup in func -501.1 ps at SS (TNS -5.68 ns), -350.8 ps at
  TT, -225.3 ps at FF; in shift +171.2, +373.9 and +481.3 ps; hold
  -23.3, -22.8 and -28.2 ps in both modes. The worst paths: ``scan_in[6]``
  into bank 1, where the 67 fF net with a 1.23 ns slew takes 887 ps to the
  output of the bank's first hold buffer (HB4), and ``scan_in[7]`` into
  bank 1 (-239.9 ps); then ``u_counters.flood_q`` (-98.4 ps) and bank 2's
  ``rsp_valid`` into the response crossbar (-84.1 ps), which the top's
  own sign-off does not see.
- Clock tree (func, SS, ``make check-clock-tree``): clk reaches the top's
  registers at 329.5 to 616.5 ps, the SRAMs at 311.6 to 573.9 ps, the
  banks' registers at 515.2 to 583.1 ps and the replication partition's
  at 485.8 to 510.0 ps: insertion 616.5 ps against 600 ps (at
  ``u_req_xbar.req_data[263]``, the hold path's capture flop above) and
  skew 287.0 ps against 100 ps over 21,191 registers (T7: 778.5 and
  366.5 ps). clk_reg: 416.1 to 494.2 ps, skew 78.1 ps, both met (T7:
  115.4 ps of skew).
- Scan shift through the final netlists of T11, R8 and R5: 16 chains of
  1,344 to 1,346 flops shift their pattern (PASS; build 1,478 s).
