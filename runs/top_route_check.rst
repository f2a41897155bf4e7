Whole-die route check, held patches, T20 and the ECO's hold repair
===================================================================

The cause of S36's routing markers
----------------------------------

S36's routing check failed T19 with 371 rule violations (no open, no
short), while the flow's last clean-up reported one. Every incremental
route of the repair, fix and second fix stages and of their clean-ups
lends the nets that it does not route to the router as special shapes,
copied through the wire path iterator (``hold_wires`` in
``flow/scripts/route_changed.tcl``), and that iterator passes over the
detailed router's patches (the ``RECT`` entries of a wire; T19's routed
database holds 77,140). The router then routed its nets against the held
paths alone, and neither its own markers nor the clean-ups saw a new wire
that came too close to a held patch. The router's ``drt::check_drc`` on
the whole of T19's ``5_8_fix_second_clean`` database confirms it: 979
markers where the stage's own route had reported one.

Neither the Tcl nor the Python binding of OpenDB can read a patch
(``dbWireDecoder::getRect`` wants integer references, and the shape
iterator is not bound), so the patches are read from a DEF of the database,
which writes each as a point and a ``RECT`` offset
(``flow/scripts/route_patches.tcl``). On T19's ``5_8_fix_second_clean``
the reader found 77,140 patches on 27,973 nets in 20 s, every net in the
database; a patch line of a form that it does not know stops the stage
(the first try met ``NEW M2 TAPER ( x y ) RECT ...`` and stopped, FLW-181).
``route_patches.tcl`` replaces ``hold_wires`` with one that also copies
each held net's patches as special shapes.

The stages that already ran (repair, fix, second fix and their
clean-ups) keep their scripts and their databases, so ``make`` rebuilds
them unchanged. After them come:

- ``5_9_check`` (``flow/scripts/top_route_check.tcl``): ``drt::check_drc``
  on the whole die, its markers written as a report of the router's form;
  the stage stops if the report is missing or lists a different number of
  markers than the database holds;
- ``5_10_check_clean`` (``flow/scripts/top_check_clean.tcl``): both nets
  of every marker routed again, every other net held with its patches;
- ``5_11_check_clean_second``: the same script on the markers of that
  route; where a marker is a short on a cell's pins, every signal net of
  that cell's pins is routed again with it.

Run T20
-------

T20 is T19's database through ``5_8_fix_second_clean`` (a copy of its
build), with the stages above at c46f558, 12 threads:

===========================  =======  =======  ==============================================
stage                        s        GB       result
===========================  =======  =======  ==============================================
``5_9_check``                566      25.6     979 markers: ``Lef58EolKeepOut`` 432, corner
                                               spacing 385, metal spacing 86,
                                               ``Lef58SpacingEndOfLine`` 61, min width 15;
                                               M2 354, M3 445, M4 98, M5 61, M6 21; 531 of
                                               them name one net only
``5_10_check_clean``         2,899    23.5     800 nets routed again, 41,953 held with 70,991
                                               patches; 4,228 violations after the first pass,
                                               708, 413 ... 16 after the twentieth
``5_11_check_clean_second``  614     10.9     (first try, a6dc309) 8 nets; one short left on
                                               M2 between ``net14439`` and ``_30982_``, on the
                                               A1 and A2 pins of OA22x2 ``_58426_``, where the
                                               route before had left a short between its A2
                                               and B2 pins
``5_11_check_clean_second``  382      8.5      (c46f558) 11 nets, the five of ``_58426_``'s
                                               pins among them; 145 violations after the
                                               first pass, 0 after the fourteenth
===========================  =======  =======  ==============================================

``5_10_check_clean`` at c46f558 would route the same nets as at
3146ac5, since ``5_9_check``'s report holds no short; its database was
kept, not built again.

T20's final stage (328 s, 9.8 GB) read setup -3.2 ps at SS and hold
-4.9 ps at SS and -5.0 ps at FF, where T19 had read +10.6 and +3.3 ps,
with 77,467 patches in its DEF. The worst path runs from a ``clk_reg``
register to ``u_table_engine.request_index[8]``, whose clock arrived
earlier than on T19: the clean-ups had routed clock nets on their markers
again, the trunk ``clknet_3_6__leaf_clk`` among them. From ccb9df9 the
clean-up leaves every clock net as it is, and a marker that names clock
nets alone stays in its report.

T21 is T20's ``5_9_check`` database through the clean-ups of ccb9df9:
``5_10_check_clean`` routed 777 nets again (23 clock nets left out, 9
markers on clock nets alone left), held 71,607 patches and ended with 16
violations. The session ended during its ``5_11_check_clean_second``, and
the build was lost with the machine, so T21 has no final figures.

Sign-off's routing check on T20 (S38, the layout part at 3 jobs) was
stopped for memory after its first three routing strips: 20, 4 and 100
markers, where S36 read 10, 2 and 103 on T19. The new ones lie between a
net that a clean-up routed again and a held net (``net20821`` beside
``_00354_``), which the flow's router does not report: its check does not
judge corner spacing and end-of-line rules against held special shapes.
So the whole-die check and its clean-ups did not converge on T20, at about
one new marker for each one removed in that sample.

Sign-off's drc check on T19 (S37, 4 jobs) was stopped after 24 of its 529
windows (about 70 minutes). Beside rules that a stock block also breaks,
the windows read showed GCUT.AUX.1 (53, at the edges of abutting cells
such as HB4xp67 with HB4xp67, SDFHx1 beside a filler, AND3x1 beside a
filler), M3.S.6 (69), M2.S.6 (45, corner to corner), M4.W.5 (24, at filler
and SDFHx1 sites), M2.A.1 (11), M4.S.2 (8) and V1.M2.EN.2 (4). These are
counts from a partial run and were not judged further.

The ECO revision's hold repair
------------------------------

E6's hold miss (-4.0 ps at FF on ``u_egress.egr_data[23]`` to
``u_egress.spare_data[9]``'s SI pin, a straight scan path on a net that
the ECO routes again) is now repaired on the routed ECO revision:
``eco/ebr_top_eco_hold.tcl`` extracts the ECO database in a session of
its own, times every path of both modes with ``scan_en`` free at SS and
FF, and gives each endpoint under 5 ps a delay cell
(``flow/scripts/hold_cells.tcl``: the loop of the second fix stage, the
smallest cell that meets the margin while setup keeps 5 ps); the changed
nets are routed again, and that route's markers are routed once more in
the clean-up session.

A trial run on E6 (E6h: the hold session and its clean-up at 3146ac5,
4 threads, on T19's build): 24 endpoints under 5 ps (the worst -4.0,
-2.0, -1.6, -0.9 and -0.2 ps), 24 BUFx2 delay cells, each endpoint then
at +9.7 ps or more on the stage's estimate; 1,152 s and 13.5 GB with the
route, one violation left, which the clean-up (2 nets) routed to none.
The timing session then read hold +5.0 ps and setup +10.6 ps on its own
extraction; ingress in +35.8/+5.6 ps (setup/hold), out +156.1/+145.2 ps;
egress in +12.9/+28.6 ps, out +21.8/+162.1 ps at the ECO budgets. E6h was
not judged by ``signoff run``.

E7, the ECO revision on T21 with the hold repair, was not run.
