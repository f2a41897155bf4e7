Fourth pass at the top: the rest of T11's sign-off, input slew limits
=====================================================================

The checks that S19 had not printed on T11 were run on the same layout
(S21). The partitions' timing views gained a slew limit on their inputs,
and the top's global-route stage was changed on S19's findings; the top
was then built again from the clock tree on T11's placement (T12, T13),
and judged at global route. T13 was routed in detail and finished; it
has not been judged by ``signoff run``.

The rest of T11's sign-off (S21)
--------------------------------

S21 ran ``signoff run signoff/ebr_top.toml --only
routing,macros,ir,levels,goals,faults,record -j 4`` in T11's build (at
0a0a73a, as S19), on S19's layout, from 12:55 to 14:50; the
replication partition's run there is S16 and the bank's S17 (R8, OPEN).

==========  ===============================================================
check       result on T11
==========  ===============================================================
routing     pass, 5 of 5 items (6,875 s). Its note: nets with a
            non-default rule were held to the LEF's spacing, not to that
            rule's
macros      every item passes (15 of 16; the run fails the check only for
            the pending row ``ebr_top:macros``, which nothing fails under
            any more). The row is removed (6,494 s)
ir          pass, 2 of 2 items (4,818 s), with the chip's 496 via points
            on the M7 straps as sources for VDD and VSS
levels      open: the bank's run S17 (R8) is OPEN at its own level; the
            replication partition passes
goals       error: a run with ``--only`` that leaves out ``bench`` has no
            bench figures to judge. S19's whole run measured them (header
            interval 2,000 and replica interval 1,000 milli-cycles), but
            its goals verdict had not printed when it was stopped, so no
            goals verdict on T11 is claimed
faults      not applicable: no ``[[fault]]`` is listed for the top
record      error: ``runs/signoff.csv`` has no row for the top, since no
            run of the top was made with ``--record``. A pending row
            ``ebr_top:record`` now lists it
==========  ===============================================================

S22 then ran ``signoff run signoff/ebr_top.toml --only bench,goals -j 1``
in the same build at 16:30: bench passes (15 of 15 items, 204 s) and
goals pass (2 of 2: header interval 2,000 and replica interval 1,000
milli-cycles). With S19, S21 and S22, every check of the top has printed
a verdict on T11's layout and configuration, in three invocations: S19's
whole run was stopped before its last seven checks, which S21 and S22 ran
with ``--only``. Record fails until a run of the top is recorded.

Own checks on T11
-----------------

- Hand-off views of the top: ``flow/scripts/top_abstract.tcl`` at
  0a0a73a, one OpenROAD session a corner (slow 264 s, typical 227 s,
  fast 228 s), with the LEF, in T11's build under ``handoff/``, beside
  copies of each level's GDS, netlist, SPEF and SDC and the partitions'
  views of R8 and R5. Those Liberty views were written before the input
  slew limit below.
- Idle power (``scripts/idle_power.sh`` at 0a0a73a, on the final
  netlists of T11, R8 and R5 with extracted parasitics, TT): 4.47 mW of
  standard-cell power idle against 62.40 mW in the workload's window
  (6,068 to 9,266 ns), 7.16% against at most 15%, IDLE POWER PASS (T7:
  7.93%). The gate-level build took 1,212 s.

Slew limits on the inputs of the timing views (6e36f4a)
-------------------------------------------------------

``write_timing_model`` gives a view's inputs no ``max_transition``.
``flow/scripts/view_slew.tcl`` now adds the standard cells' 320 ps to
every input pin and bus of each partition view (``abstract.tcl``) and of
the top's hand-off views (``top_abstract.tcl``). Written again for R10
(bank) and R5 (replication) in this pass, one session a corner, the views
differ from the old ones only in those lines: 171 in each bank view, 122
in each replication view; the LEFs are unchanged. A view written by the
new script and by the first form of the change (before the procedure was
moved into its own file) are identical (replication, fast corner), and
the procedure stops with FLW-0064 on a view in nanoseconds and with
FLW-0065 on one with no input pin. The top's fast view of T11, written
with the new script as a test, gets 296 limits.

The limits are seen by the flow: T12's clock tree stage found 53 slew
misses (T11: 5) and put 103 buffers on them (T11: 12), and its global
route found 547 (T11: 106, with no margin).

T12: clock tree and global route
--------------------------------

T12 is T11's placement (3_placed of 8b6cc5c), with the clock tree and
global route of 6e36f4a on the views of R10 and R5 (those above), in the
build of ``/work/main``, stages run by hand at their pinned thread count.
The clock tree stage (760 s) ended as T11's: WNS -147.0 ps, TNS -4.71 ns,
hold +9.0 ps on the flow's estimate, 1,350 hold buffers, 39,608 cells.

The global-route stage of 6e36f4a reads the constraints on each new
estimate, repairs slew and capacitance with a 30% margin, hold with 30 ps
to spare, and setup once more after hold. The first global route
overflowed 8,237 gcell edges (T11: 8,299), 8,229 on M7.
``repair_design`` with its margins inserted 863 buffers in 499 nets.
Setup repair then left -114.9 ps on 3 endpoints (T11 -236.4 ps), the
worst still ``u_bank1/scan_in[2]``.

The hold margin then decided the run time:

===========  ================  ==========================================
hold margin  endpoints to fix  result
===========  ================  ==========================================
30 ps        6,695             no end after two hours; stopped
20 ps        3,826             no end after one hour; stopped
10 ps        328               323 hold buffers in minutes; the stage
                               took 3,158 s at four threads
===========  ================  ==========================================

The raw hold slack before repair was -32.4 ps (TNS -0.75 ns) at every
margin, on ``u_ingress.tag_credits[4]``'s scan input. The 10 ps copy ran
to the end (T12 below); the committed stage keeps 10 ps.

With 10 ps, the second setup repair found 6 endpoints, removed 6 buffers
and left the worst slack at -268.6 ps (TNS -0.31 ns), hold +1.1 ps: the
net from ``scan_in[6]`` into ``u_bank1/scan_in[2]`` came out as one
BUFx24 driving 87 fF, with a slew of 1,636 ps at the bank's pin, 542 ps
of wire, and 13 pins over the slew limit in all. The two setup repairs
removed 11 and 6 buffers; both may now only add or resize
(``-skip_buffer_removal``), and the port's budget still costs the path:
the input delay counts from the reference register at 532 ps, while bank
1's clock pin is reached at 346 ps.

T13: global route with setup repairs that keep their buffers
------------------------------------------------------------

T13 is T12's clock tree with the global-route stage of f7aeacf (hold
margin 10 ps, both setup repairs with ``-skip_buffer_removal``), in a
build of its own at the stage's 12 threads (2,780 s). Up to the first
setup repair it equals T12. That repair now ends at -29.2 ps on 2
endpoints (TNS -35.9 ps; T12 -114.9 ps after removing 11 buffers). Hold
repair then put 322 buffers on 327 endpoints, some on the scan inputs into
bank 1, and the second setup repair could only resize: the stage ends at

==================  ===========  ===========  ===========
global route        T11          T12          T13
==================  ===========  ===========  ===========
setup WNS (SS)      -236.4 ps    -268.6 ps    -114.4 ps
setup TNS           -0.26 ns     -0.31 ns     -0.12 ns
hold WNS            -4.0 ps      +1.1 ps      -7.9 ps
pins over slew      7            13           4
cells               40,001       40,792       40,803
cell area           6,545 um2    6,740 um2    6,741 um2
==================  ===========  ===========  ===========

(flow estimates on the global route, functional mode, after the stage's
last repair). The two failing endpoints are ``u_bank1/scan_in[0]`` and
``[2]``, from ``scan_in[4]`` and ``[6]``: the ports' input delay counts
400 ps from the reference register, whose clock arrives at 532 ps, while
bank 1's clock pin is reached at 346 ps, which leaves about 330 ps for a
route from the south edge to the bank's pins; T13's route from
``scan_in[4]`` takes 449 ps through five buffers. The hold miss is
``u_table_engine.response_word[53]`` to ``tcpl_data[32]`` at the fast
corner, after the last setup repair resized cells on it. The four slew
misses are at most 354.9 ps (``u_req_xbar.req_data[377]``), against 547
before the stage's repair.

T13's detailed route and final stage
------------------------------------

T13's detailed route ran from that global route from 16:24 with the
stage's command at its pinned 12 threads: 6,293 s, a peak of 27.3 GB,
and no violation after eight passes (16,496; 2,310; 1,566; 76; 3; 1; 1;
0), 752,213 um of wire (T11: 747,324 um in ten passes), 511,445 vias.
The final stage of f7aeacf (357 s) then reported, at SS in functional
mode, on its own extraction read back from its SPEF:

==================  ================  =================
final stage         T11 (S19, SS)     T13 (flow, SS)
==================  ================  =================
setup WNS           -115.0 ps         -37.7 ps
setup TNS           -0.78 ns          -0.15 ns
hold WNS            -23.3 ps          +14.6 ps
==================  ================  =================

T13's figures are the flow's, not sign-off's: the flow extracts without
the platform's via resistance and its final stage loads only the slow
corner, so hold at the fast corner, slew and the clocks checks are not
in them. Its worst setup paths are ``u_counters.flood_q`` from the core
reset synchronizer (-37.7 ps), the table engine's ``tcpl_data[28]``
(-29.0 ps) and ``scan_in[4]`` into bank 1 (-28.6 ps). T13 is in
``/var/cache/ebr-build-t13`` (not a committed path): its GDS, sign-off
run and own checks were not made in this pass, and its build holds no
partition databases beside the partitions' GDS of R10 and R5.
