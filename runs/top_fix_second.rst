Second fix stage, router patches and T19
========================================

Why a second fix
----------------

T17's fix stage (``runs/top_fix_first.rst``) reported setup at +11.7 ps
and hold at +5.1 ps before it routed its changes, and sign-off S34 then
read -37.6 ps of setup at SS on the relay flop of bank 1's gate. The path
in S34's ``timing/func/SS/setup.rpt`` runs from
``u_clock_reset.u_core_sync.second_stage`` through ``wire21719``, a BUFx2
that drives 18.5 fF (94 ps of slew into the next stage, which then takes
97 ps), through ``place16519`` (BUFx3, 31.7 fF, 95 ps of slew into an OR3x1
of 132 ps) and ``_61092_`` (OR2x2, 23.5 fF, 106 ps of slew into
``wire21690``, a BUFx16f of 133 ps). ``wire21719`` and ``wire21690`` came
from the fix stage's own slew repair, which split nets with new buffers;
those nets' new halves had no extracted wires until they were routed, so
the stage timed them short. A second pass that only resizes and swaps
thresholds keeps every net's topology, and with it the extracted wires.

The clock pin slew miss of S34 (``u_regs.completion_seen``, 107.3 ps at
TT): a probe on T17's final database (its own SPEF, slow and fast
corners) found the register on ``net17794``, driven by the long-wire
buffer ``wire17813`` (BUFx16f at 311.5, 271.8 um) 47 um above the register,
which continues 86 um to the leaf buffer ``clkbuf_leaf_13_net16853``; the
register is a crossing flop on ``clk_reg`` placed among ``clk`` leaves,
with 361 ps of setup and 53 ps of hold slack at its D pin. Register clock
pins over 50 ps at SS in that probe: 86, of which 5 over 60 ps and 2 over
65 ps (``u_regs.completion_seen`` 110.8 ps, ``scan_lockup_1_6`` 94.1 ps);
the others sit on leaf nets of up to 32 sinks and meet the limit at TT.

Flat timing's hold miss on T17 (-6.4 ps at FF) is on paths from partition
outputs into ``u_rsp_xbar.tfdb_rsp_data``, which sign-off reads at
-0.14 ps on the views: about 6.3 ps apart. The probe counted 58 such
endpoints under 12 ps and 11 others under 5 ps.

The second fix stage (``5_7_fix_second``, ``flow/scripts/top_fix_second.tcl``)
therefore: gives clock pins over 65 ps at SS a BUFx4f of their own beside
the pin; repairs setup with ``repair_timing -sequence vt_swap,sizeup``
(margin 10 ps); repairs hold as the first fix does, with a 12 ps margin
where a partition output starts the path and 5 ps elsewhere; and routes
the changed nets.

Run T18: the second fix on T17's cleaned route
----------------------------------------------

T18 ran the stage of dd0c3cf on T17's ``5_6_fix_clean`` (12 threads). Its
log, before routing:

- two clock pins got a buffer (``u_regs.completion_seen`` 110.8 ps,
  ``scan_lockup_1_6`` 94.1 ps at SS);
- ``repair_timing``: 9 endpoints, 28 cells resized (14 upsized, 14 Vt
  swaps), setup -37.60 to +10.35 ps on the stage's extraction;
- hold: 105 endpoints under their margin (58 from partitions), 81 delay
  cells, none left; hold +5.27 ps;
- 103 cells new or resized, 227 nets routed again, 18 to 21 markers left
  after the router's passes.

The stage then took that route's markers in the same session and stopped
with ``[ERROR DRT-0218] Guide is not connected to design for net
net18214`` (2,741 s, 21.5 GB), before it saved a database. The markers are
now taken by a stage of their own (``5_8_fix_second_clean``), with the one
clean-up script that the repair and fix stages' clean-ups also run.

The router's patches
--------------------

S34's routing check on T17 (third part) was stopped at its tile 21 after
62 minutes. Its reports for the first strip and its six sub-strips hold
2,315, 1,239, 11,248, 11,421, 12,070, 2,384 and 41 markers, nearly all
``Min Area`` on M2 (segments of 0.028 x 0.018 um at cell pins) and
``Corner Spacing`` on M2 and M3; three reports stop at 10,000 ``Min Area``
markers. The flow's detailed router had reported no violation on the same
wires.

Counting the patches (``RECT`` entries of routed nets) in DEF written from
each database: T16's detailed route ``5_2_route`` 76,321; its repair stage
``5_3_repair`` 2,099; T17's ``6_final.def`` 1,357. The same ``5_2_route``
database extracted with ``extract_parasitics`` in one OpenROAD session and
written again holds none; ``check_antennas`` alone keeps all 76,321. So
every stage that extracted its input in its own session and then saved
(the repair, fix and second fix stages) lost the patches of every net that
it did not route again; the final stage saves before it extracts.

The repair, fix and second fix stages now extract their input database in
a session of its own (``flow/scripts/extract_spef.tcl``, called by
``extract_apart`` in ``route_changed.tcl``). On ``5_2_route`` that session
wrote a SPEF equal to the repair stage's old one but for its date line,
and the database kept all 76,321 patches. The router is still lent the
held nets' wires through the wire path iterator, which passes over
patches (on net ``_00000_`` of ``5_2_route`` it gave the segments and vias
but not the M3 patch): new wires can come too near a held net's patch,
which only sign-off's routing check would show.

ECO stage: registers keep their size
------------------------------------

S35's hold miss on E5 (-1.2 ps at FF on three SI pins, e.g.
``u_egress.egr_data[23]`` to ``u_egress.spare_data[9]``): E5's netlist
has ``u_egress.egr_data[23]`` as SDFHx2_ASAP7_75t_SL where T17 has
SDFHx1_ASAP7_75t_L; the ECO's port repair had upsized it for the egress
output path, and its faster clock-to-output shortened the straight QN-to-SI
path to the next register of its chain, which that repair treats as false.
The ECO stage now marks registers do-not-touch during its repair, as it
does clock cells. This is not yet run (no ECO revision on the new base).

Run T19: the chain rebuilt from T16's detailed route
----------------------------------------------------

T19 rebuilds the top's routed stages from T16's ``5_2_route`` with the
flow of 01861a5 (the repair, fix and second fix stages extracting apart,
the three clean-ups in sessions of their own), 12 threads. The repair
stage took 3,174 s and 32.1 GB (T16: 2,419 s beside no other run); its
repairs match T16's line for line (407 hold buffers, 20 Vt swaps, 22 slew
buffers, 1,183 nets routed again), as the SPEF is the same. Its route did
not: the clean-up took 27 nets on markers (T16: 31) and ended with no
violation in 482 s (T16 ended with one).

The fix stage on that route (3,821 s, 33.4 GB; T17: 4,098 s, 37.7 GB)
started from -79.1 ps of setup and -8.9 ps of hold (T17: -78.3 and -8.9),
made the same 49 delay cells smaller and gave 277 nets a delay cell;
before its route it read setup +11.1 ps and hold +5.1 ps. Its clean-up took
66 nets on markers and ended with no violation (778 s).

The second fix (1,967 s, 21.5 GB) started from setup -38.1 ps (TNS
-0.047 ns) and hold -1.2 ps, gave the same two clock pins a buffer
(``u_regs.completion_seen`` 110.8 ps and ``scan_lockup_1_6`` 94.1 ps at
SS), resized 18 cells (10 upsized, 8 Vt swaps), gave 104 hold endpoints
(57 from partitions) 79 delay cells with none left, and read setup
+10.3 ps and hold +5.4 ps before routing 194 nets. Its clean-up
(``5_8_fix_second_clean``, 487 s) took 32 nets on markers and left one:
``Metal Spacing`` on M3 between ``VSS`` and ``fix2_hold_net_5622050`` at
(283.305, 317.503) um, which its 16 passes did not remove (the clean-up
routes only signal nets).

The final stage (404 s) on its own extraction, all three corners in one
session:

=========  ========  =========  ========  =========
corner     setup     setup      hold      hold
           ``clk``   ``clk_reg`` ``clk``  ``clk_reg``
=========  ========  =========  ========  =========
slow       +10.6     +32.6      +6.0      +8.4
typical    +172.9    +193.1     +6.0      +9.8
fast       +237.9    +243.3     +3.3      +9.2
=========  ========  =========  ========  =========

(ps; flow figures, not sign-off). Its DEF holds 77,140 patches (T17:
1,357). The picture ``doc/images/ebr_top_route.png`` is T19's.

Sign-off S36 on T19
-------------------

``signoff run signoff/ebr_top.toml`` from a checkout of 01861a5 whose
``build`` is T19's, in two parts side by side with the ECO revision's
build:

- ``--only timing -j 4`` (4,228 s, 11.6 GB): corners, parasitics,
  electrical, sdc, constrained and exceptions pass; slack passes every
  item (36 of 37) and fails only on its pending row: setup +10.6 ps at SS
  in ``func`` (``u_req_xbar.barrier[1]`` to ``u_req_xbar.req_data[155]``),
  hold +3.2 ps at FF (``u_replica_buffer.head[11]`` to
  ``u_egress.spare_data[57]``), shift setup +200.0 ps; clocks passes every
  item (16 of 17) and fails only on its pending row: clock pin slew at TT
  and port skew pass. Both rows are removed.
- ``--only placement,macros,grid,routing,antenna -j 3``: placement (4 of
  4), grid (7 of 7) and macros (15 of 15) pass, antenna is not applicable.
  The routing check's first pass over its seven strips (tile 17) found
  10, 2, 103, 128, 144, 38 and 0 markers, 425 in all: corner spacing on
  M2 and M3 mostly, then ``Lef58EolKeepOut`` and
  ``Lef58SpacingEndOfLine`` (T17: more than 40,000, nearly all
  ``Min Area``). In the first strip 9 of the 10 lie between a net that a
  repair or fix stage added (``net18150``, ``fix_hold_net_*``) and an
  older net; the first, at (36.892, 202.968) um on M2, is the patch at the
  end of ``net18150``'s M2 wire against ``_02235_``'s M2 wire, which the
  stage's route held as fixed special shapes. The flow's router reported
  none of them. The check's verdict (6,624 s, 19.5 GB, after passes with
  tiles of 17, 21 and 13): FAIL, 371 rule violations, no open and no
  short: corner spacing 117 on M2, 193 on M3, 12 on M4 and 1 on M5,
  ``Lef58EolKeepOut`` 36, ``Lef58SpacingEndOfLine`` 10, metal spacing 2
  (M3, ``VSS`` to ``fix2_hold_net_5622050``, the one marker that the second
  clean-up left; M5, ``net15781`` to ``net20762``). Some are between two
  nets of the synthesized netlist (``_04718_`` and ``_14685_`` on M4), so
  the held-wire cause is read on the first strip only.

Not run on T19: drc, lvs, power, ir; the bench, coverage and mutant
checks (CI runs them on the RTL); equiv, rtl, structure, gatesim,
crossings, size and design, which passed on T17 (S34).

Own checks on T19 (S36's layout and parasitics, with R10 and R11; R10's
parasitics written again by ``signoff run signoff/ebr_bank.toml --only
parasitics``, 286 s):

- flat timing passes in both modes at SS, TT and FF: func setup +8.0,
  +172.9 and +242.8 ps, hold +6.4, +6.0 and +3.2 ps; shift setup +235.3,
  +424.6 and +524.5 ps, hold +6.4, +6.0 and +2.0 ps;
- the clock tree fails: ``clk`` insertion 617.8 ps at
  ``u_table_engine.tcpl_data[24]`` (limit 600), skew 186.4 ps over 21,191
  registers (``u_bank2`` from 431.4 ps, the top's registers 476.8 to
  617.8 ps), ``clk_reg`` skew 124.7 ps. A probe of T17's final database
  (same tree) counted 182 top registers arriving after 600 ps at SS, on
  whole leaves of 30 sinks and on registers with a useful-skew clock
  delay cell of their own; no edit of the tree was tried.
- scan shift and idle power were not run on T19.

ECO revision E6
---------------

``make eco`` at 01861a5 on T19 (4 threads): ECO stage 3,125 s and
17.3 GB, 151 cells added, 427 resized, 56 moved (634); clean-up 686 s (6
nets on markers, no violation left); timing session 323 s. On the flow's
extraction at the ECO budgets: ingress in +35.8 ps setup and +2.9 ps hold,
out +156.1 and +145.2 ps; egress in +30.3 and +28.6 ps, out +21.2 and
+162.1 ps; the whole revision setup +10.6 ps, hold -4.0 ps at FF
(``u_egress.egr_data[23]`` to ``u_egress.spare_data[9]``'s SI pin, and
-2.0 ps from ``u_egress.egr_data[47]`` to ``u_egress.egr_data[3]``).
The register keeps SDFHx1_ASAP7_75t_L, so the change of the ECO stage
did not remove the miss; its QN drives 2.3 fF on E6. The ECO stage has no
hold repair; it was not added. E6 was not judged by ``signoff run`` and
its cells were not counted from sign-off's frozen figures.

What is left
------------

- routing: the held-wire route of the repair and fix stages leaves
  spacing markers against the held nets that only sign-off's check
  finds; a clean-up driven by that check's markers, routing both nets of
  each, was not tried;
- the tree's insertion and skew (class 1), unchanged since T16;
- hold repair in the ECO stage;
- drc, lvs, power and ir on T19; its hand-off views; a recorded run.
