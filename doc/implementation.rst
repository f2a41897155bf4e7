Clock trees, routing and sign-off
=================================

Every level is built by the same sequence of OpenROAD stages after
placement: clock tree, global routing with repair, detailed routing, filler
and the final database, and the GDS merge in KLayout. The partitions are built first. The
top places on views of the placed partitions and builds its tree and routes
on views of the routed ones. Each stage is a make target that is redone
when the content of its inputs changes (``make bank-final``,
``make repl-final``, ``make top-final``).

Clock trees
-----------

In a partition the tree is built from the ``clk`` port with BUFx12f at the
root and BUFx4 to BUFx12f below it, with clusters of at most 20 sinks
within 40 um. Clock wires are estimated on M5, whose resistance is about a
third of the platform's average. The SRAM clock pins are taken off the
clock net while the tree is built, because the tree builder would balance
them as a separate macro tree. Each SRAM then gets a BUFx8 of its own just
outside its halo beside the clock pin, fed from the nearest branch of the
first level below the root buffer. The wire to that buffer takes the place
of the lower levels, so the SRAM edge arrives with the flops'.

At the top every clock gate stands beside the ``clk`` port at the south
edge. The gates are held in place while the tree is built and are then
moved from the leaves of the ungated tree onto the port's net, so that each
gated tree starts at the root and the gate cuts it whole. This covers the
six root gates and the divider gate of ``clk_reg``. The flops that drive the
enables stay where placement put them, near the requesters, on the ungated
tree. Their path to the gate runs across the core, and it starts late on a
leaf clock and ends early at the gate, which gives it the better part of a
cycle.

The gated core tree reaches the registers of the south strip about 70 ps
after its mean, because the tree builder roots each gated tree at the
middle of its sinks and the strip lies beside the root gate. Early leaves
can be made later but late ones cannot be made earlier, so every leaf of
the top, on the gated, the free and the ``clk_reg`` trees alike, is
brought up to the 97th percentile of the top's register arrivals (the
last 2% of them arrived 30 ps after the 97th percentile on T25's tree,
and balancing to them had delayed every register by as much). The
tree builder leaves some registers on a branch net beside the leaf buffers
that it drives; a delay cell ahead of that branch's buffer would delay all
its leaves, so those registers first move onto a BUFx12f leaf buffer of
their own, placed at their centre. Each early leaf buffer then gets delay
cells in front of it, one a pass (HB4xp67, HB2xp67, HB1xp67 or BUFx2, by
what is missing, so that no leaf or partition pin lands more than 20 ps
short of its aim). A chain of delay cells comes out
slower than its cells' sum, since each drives the next with a slow edge,
so a leaf that ends more than 30 ps past the target gives its last delay
cell back. The relay flops and the divider flop, which drive the gates'
enables, are balanced like every other register: they stand near the
gates, and their paths to the enables have most of a cycle. The session
SRAM's clock buffer gets delay cells of its own, so that its edge keeps
its place against the registers' mean.

A partition's gate drives a single pin, through a BUFx8 beside the pin,
since the partition's constraints assume a buffer drives its clock. The
tree builder gives each partition's gated clock a root buffer and a level
below it, with one branch to the pin and one to the partition chains'
scan lockup latches; the pin moves onto the net above those levels, so
that the long wire's own buffers drive its BUFx8 (on T25's placement the
north banks' pins came 39 and 21 ps earlier). Delay
cells ahead of that buffer hold back the branch until the registers
inside, counted with the mean latency from the pin that the routed
partition's view gives, arrive with the mean of the top's registers. The
view writes that latency beside its Liberty models (``ebr_bank.clock``),
measured with the partition's own driving cell on the pin, because the
Liberty model's ``max_clock_tree_path`` is its latest register, timed from
an ideal edge.

The useful-skew step that follows may delay a register whose setup fails
while its launched paths have slack, but never to more than 40 ps past the
registers' mean, so that the skew over every register stays within the
specification's 100 ps. At the end the stage reports the span of the top's
registers and of each partition's registers on its estimate, the same
figures that ``scripts/clock_tree.tcl`` takes from the sign-off
extraction once the layout is routed.

``test_mode`` reaches only the clock gates' SE pins. The gates are moved
to the root after placement has buffered the net for their old places,
and the resizer leaves a net under case analysis alone, so the tree stage
gives the SE pins one buffer of their own beside the gates and removes the
buffers left without a load. The pin stands at the end of the test group
nearest the clock pins, and the later repairs release the case analysis
on it.

Repair
------

In the partitions, clock tree and global routing repair see the slow and
the fast corner in one session, so hold is repaired where it is tightest,
with 10 ps to spare because flat timing reads hold inside a partition a few
picoseconds worse than the partition alone. The delay cells, which the
platform's dont-use list bars, are freed for hold repair. Port budgets count
from the mean clock arrival, so the constraints are read again once the tree
exists.

At the top only slew and hold are repaired after the tree and after global
routing. On the first top tree the resizer made no setup move in more than
five minutes on a single endpoint, so the setup misses are left for
sign-off to report. The scan enable is left free in the flow, so that shift
paths get hold buffers too. The top's global routing keeps a route that
still overflows after 15 extra iterations, so that the detailed router and
sign-off show where the top lacks tracks. Repair after the top's global
route takes about 20 minutes for its 42,000 nets.

The top's global routing stage reads its constraints again on each new
estimate of the routed wires, because the SDC counts the port budgets from
the register nearest the mean clock arrival, chosen when the file is read,
and sign-off reads it on extracted wires. Slew and capacitance are
repaired there with a 30% margin, since run T11 met the limits on this
estimate and missed them on 185 pins at sign-off. Hold keeps its 10 ps
margin: T11 missed hold by 24.7 ps at sign-off, but on T12's global route
a margin of 30 ps (6,695 endpoints) kept the repair running for over two
hours, and 20 ps (3,826) for over one. Setup is repaired once more after hold
repair, with the delay cells barred again, because hold buffers lengthen
setup paths that share their nets. Neither setup repair may remove
buffers: on T12 the resizer took out those that ``repair_design`` had
put on a net into bank 1, whose pin then saw a 1,636 ps slew.

In the partitions' global routing stage, slew is repaired again after setup
repair with a 30% margin, and a second setup repair clones no gates,
because cloned drivers left slew misses behind.

The repairs before detailed routing work on estimated wires. The bank has
a repair stage on its routed database (``5_3_eco``). It extracts the
routed wires, reads the result back for both corners, repairs slew,
setup and hold with every placed cell locked, and routes every signal net
again on its guides. Routing only the changed nets on the old wires did
not converge.

Since every net is routed again after those repairs, a net can come out of
the repair stage over the slew limit on routes that the repairs did not
see. A last stage (``5_4_eco``, ``flow/scripts/eco_slew.tcl``) extracts
the routed bank in the same way and gives each load pin over the limit a
chain of buffers of its own, one for every 60 um of distance from its
driver beyond the first and at least one, spaced on the line between them
and moved off the SRAMs. ``repair_design`` on the extracted wires counts
such pins but changes nothing, because it estimates the new wires with
wire-load models. The stage then routes every signal net again, since a
detailed route on the old wires with only the changed nets cleared rose to
445,054 violations halfway through its first pass. It runs at a pinned
six threads, and writes its database before its closing extraction,
which drops the detailed router's patches. The script serves any level: ``ECO_FROM`` and
``ECO_STAGE`` name the stages that it reads and writes.

The top's routed database goes through nine more stages before its final
stage. The repair stage (``5_3_repair``, ``flow/scripts/top_repair.tcl``)
extracts the route, repairs slew, then setup by threshold swaps alone,
then hold with the delay cells freed, and slew once more on placement
estimates for the new nets; every placed cell is locked, and only the
changed nets are routed again, around the other nets' wires, which the
detailed router is lent as fixed shapes. The clean-up stage
(``5_4_clean``) routes the nets on that route's markers again with every
other wire held. The fix stage (``5_5_fix``, ``flow/scripts/top_fix.tcl``)
then times the cleaned route's own extraction at the slow and fast
corners and makes checked edits: slew is repaired, every delay cell on
the worst path of a setup miss is swapped for the smallest cell that
keeps the hold slack of its own paths, the remaining setup misses get
threshold swaps and upsizing, and the load pins of each hold miss get a
delay cell, four pins at most to a cell, whose size is the smallest that
meets the hold margin at both corners while setup at those pins keeps
its own. For that hold fix alone the inputs' minimum budgets are lowered
by 35 ps, since the own flat timing counts the budgets from the mean over
every level's registers, about 30 ps earlier at FF than the top's own.
Its changed nets are routed like the repair stage's, and a last clean-up
(``5_6_fix_clean``) takes the markers of that route.

A second fix stage (``5_7_fix_second``, ``flow/scripts/top_fix_second.tcl``)
works on that cleaned route. It changes no net's topology for setup, only
cells' sizes and thresholds, so that the extracted wires still hold once
the changed nets are routed; the first fix's slew buffers had split nets
whose new halves it timed without wires. It gives each register clock pin
over the clock slew limit a clock buffer of its own beside the pin, and
repairs hold as the first fix does, with a margin of 12 ps where a
partition's output starts the path (5 ps elsewhere), since flat timing
reads those paths about 6 ps worse than the partitions' views. It then
routes its changed nets, and a clean-up stage (``5_8_fix_second_clean``)
routes the nets on that route's markers. The three clean-up stages run
one script, ``flow/scripts/top_route_clean.tcl``, each in a session of its
own: taking the markers in the session that routed them stopped with
DRT-0218 (a global route guide not connected to its net) on run T18.

The repair and both fix stages extract their input database in an
OpenROAD session of its own (``flow/scripts/extract_spef.tcl``) and read
the SPEF that it writes. ``extract_parasitics`` rewrites every wire that it
reads and drops the detailed router's patches, so a stage that extracted
in its own session and then saved its database lost them all: the top's
detailed route had 76,321, and T17's final database 1,357. The SPEF written
apart is the same as the one extracted in the stage's own session. In
these stages the detailed router does not see the patches of the nets
that it is lent as fixed shapes, since the wire path iterator that copies
them passes over patches, and its own markers miss a new wire that comes
too close to one.

Every held wire is lent as a special box of shape type ``STRIPE``. The
router reads a box of type ``NONE`` as a segment and extends both its
ends by half the wire's width, so that on M2 and M3 it saw each held line
end 9 nm too long. A routed line end up to 9 nm beyond a held one then
looked like a parallel run, and the router left corner spacing
violations that the whole-die check, which holds nothing, reports (a probe with the
router's checker on two M2 wires one track apart: markers from 9 to 28 nm
of offset with the held box of type ``NONE``, from 0 to 19 nm with two
routed wires and with a ``STRIPE``).

Three more stages therefore follow. ``5_9_check``
(``flow/scripts/top_route_check.tcl``) runs the detailed router's checker,
``drt::check_drc``, on every wire of the die and writes its markers as a
report of the router's own form (T19's cleaned route: 979 markers, where
the stage's own route had reported one). ``5_10_check_clean`` and
``5_11_check_clean_second`` (``flow/scripts/top_check_clean.tcl``) route
the nets on the markers of the stage before them again, as the other
clean-ups do, but lend the held nets with their patches too
(``flow/scripts/route_patches.tcl``, which reads the patches from a DEF of
the database, since OpenDB's Tcl binding cannot read them). Clock nets
keep their wires, since routing them again moves the registers' clock
arrival (run T20: setup -3.2 ps and hold -4.9 ps at SS after its clock
nets were routed again), and a marker of clock nets alone stays. Where a
marker is a short on a cell's pins, every signal net on that cell's pins
is routed again.

Two stages then work on the checked route. The port skew stage
(``5_12_skew``, ``flow/scripts/top_port_skew.tcl``) times the extracted
route at SS and FF and finds the port registers (on paths to or from a top
port other than the resets) more than 40 ps from ``clk``'s mean arrival.
Each moves its clock pin to another net of the same clock branch whose
loads lie within 30 ps of the mean, nets driven by buffers first and
nearest first, nets driven by delay cells or inverters only within
10 um. A moved pin loads the new net's driver, which a weak delay cell
passes on to every register below it, so each round of moves is routed,
extracted apart and timed again. A move is undone, and its register tries
its next net in the next round, where the register stays over 40 ps,
another port register below either net ends over 40 ps and later than
before, or a clock pin's slew rises over 65 ps. Three rounds are made at
most. The hold stage (``5_14_hold``, ``flow/scripts/top_hold.tcl``) then
repairs hold on the extracted route with an 8 ps margin, as the fix stages
do, since every route after the second fix moves wires. Each of the two
is followed by a clean-up of its route's markers (``5_13_skew_clean``,
``5_15_hold_clean``), and a second whole-die check (``5_16_final_check``)
with its clean-up (``5_17_final_clean``) closes the routed stages.

ECO revision of the top
-----------------------

The ECO revision moves the egress ports (``egr_valid``, ``egr_ready``,
``egr_data[63:0]``) from the east edge to the east end of the south edge
and tightens the functional budgets of the ingress ports to 500 ps and of
the egress ports to 550 ps, in and out. It is made by one OpenROAD stage,
``eco/ebr_top_eco.tcl``, on the base's final database, and ``make eco``
writes its database, DEF, netlist, SPEF and GDS to ``build/ebr_top_eco/``
(``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``,
``6_final.gds``). The base's RTL, scripts and database stay as they are,
so ``make`` still builds the base. The ECO adds buffers and resizes cells
only, so it needs no RTL or test patch, and its netlist is compared with
the base's synthesized netlist. Its constraints,
``constraints/ebr_top_eco.sdc``, read the base's SDC and set the two
budgets again in ``func``. Every other port, clock and mode is the base's.

=============================================  =====  =====  ==================  =========
ports                                          edge   layer  span (um)           pitch (um)
=============================================  =====  =====  ==================  =========
``egr_valid``, ``egr_data[0]`` to ``[63]``,    south  M5     656.2 to 589.3      1.03
``egr_ready``
=============================================  =====  =====  ==================  =========

The egress pins run westwards from ``egr_valid`` in the order of the base's
east edge, so the wires from the output buffers, which are stacked up the
east edge from ``egr_valid``, do not cross. ``egr_ready`` comes last,
nearest its input buffer west of the group. The clock and reset pins stay
at 332.8 to 336.8 um and the test pins west of them, and the stage stops if
a clock or reset pin lies within 20 um of the group.

The stage takes out the fillers, locks every placed cell and starts the
global router in incremental mode, so that it follows the edits. It then
reports the port paths of the base under the ECO budgets on the base's
own SPEF, places the pins, and gives each switching egress output a
BUFx4f beside its pin, fed by the base's output buffer on the east edge.
The six tied outputs (``egr_data[63:58]``) keep their tie cells, and
``egr_ready`` keeps its input buffer. Setup is repaired on placement
estimates with a 20 ps margin. The repair is held to paths that start or
end at an ingress or egress port: every other path is declared false for
the repair alone, so the base's own misses are left to the base. The
clock buffers and delay cells are barred from the repair, and it may
neither remove buffers nor clone gates. Detailed placement then moves only
the new and resized cells, and the stage stops if a partition or a macro
has moved.

Every net on a new or resized cell and every moved port's net loses its
wires and gets a new global route. The detailed router routes again every
net that it reads with guides, which on the whole top rose to 22 GB in its
first pass (run E1). Every other signal net is therefore lent to the
router as a special net: its wires are copied as special shapes, which the
router avoids, its own wires are detached for the route and attached again
after it, and its global route guides are dropped, since only the router
reads them. The pin access points stored in the base are cleared before
the route, because the router crashed writing its own over them. After
the route the fillers are placed again, and the stage stops if the supply
nets' shapes differ from the base's. The database, DEF and netlist are
written before extraction. A second session
(``eco/ebr_top_eco_clean.tcl``) routes the nets on the route's markers
again with every other wire held, as the top's clean-up stage does; in the
first session, after its route, the global router gave such a net a guide
that missed two of its pins (DRT-0218). A third session
(``eco/ebr_top_eco_hold.tcl``) repairs hold on the routed ECO revision: it
extracts the database in a session of its own, times every path with
``scan_en`` free at SS and FF, and puts a delay cell in front of each
endpoint under 5 ps of hold slack (``flow/scripts/hold_cells.tcl``, the
choice of cell that the second fix stage makes), since the egress
registers' scan paths run straight from QN to the next register's SI pin
on nets that the ECO routes again (E6: -4.0 ps at FF). Its changed nets
are routed, and a fourth session takes that route's markers. Every route
of the ECO lends the held nets with their patches. A last session
(``eco/ebr_top_eco_timing.tcl``) extracts the routed ECO, writes its SPEF
and reports its timing, because the repair's false paths remain in the
first session.

The ECO revision has its own sign-off configuration,
``signoff/ebr_top_eco.toml``. It includes the locked limits of the top,
takes the ECO's database and GDS, adds the two budgets as port targets of
its own, and has a ``[frozen]`` table that starts from the base's routed
database and keeps its ports, logic, clock tree and outline. Placement is
not kept, because legalization moves some of the cells that the repair
resizes, and the limit of 1,500 cells added, resized or moved allows that.
``make check-eco-cells`` adds up the sign-off's ``cells_added``,
``cells_resized`` and ``cells_moved`` and fails above 1,500. The
partitions' databases are the base's own files, so they add nothing to
that count.

Hand-off views
--------------

``make handoff`` writes the partitions' GDS, netlist, SPEF, SDC, abstract
and Liberty models at the slow, typical and fast corners into
``build/handoff``, and each revision of the top into a folder of its own:
``build/handoff/base`` from the routed top and ``build/handoff/eco`` from
the ECO stage's database, with the ECO's constraints. Every Liberty model
is written in an OpenROAD session with one corner loaded and without the
input drivers, because a session with several corners gives every view the
slow clock-to-output and the driving cell would be counted into every arc.
``write_timing_model`` gives the inputs no slew limit, so each input pin of
a model gets the standard cells' 320 ps as ``max_transition``, and the
top's repair and sign-off then hold the nets into the partitions to it.

A partition's drivers are left out by a filtered copy of its SDC. The top's
are left out by reading its SDC with ``set_driving_cell`` turned into a
no-op, because the ECO's constraints source the base's file, which a filter
of the text would not reach. The top's models are timed on the revision's
hand-off SPEF read back into the session, one extraction with the
platform's rules, whose single RC model serves every corner. The SDC of
each mode is written by ``write_sdc`` after the committed constraints are
read on that SPEF, so it names the registers that the port budgets count
from and needs neither ``SIGNOFF_MODE`` nor the sign-off helpers.
``flow/scripts/top_pins.tcl`` writes the pins as a DEF, as a table of every
pin and as a table of ports and buses for the integration notes, and stops
on a signal pin that does not touch exactly one edge of the die.

Every timing view of a routed level, and the final stage's report, is
taken on extracted wires read back from their SPEF, since the extraction
alone leaves the timer on estimates. The views of R10 and R5 were written
without that: the bank's view gave 94 ps of clock latency inside, where
its registers are clocked 173 ps behind the pin on the extracted wires.
Every extraction sets the platform's resistance per cut on the cut
layers, as sign-off does, though the extracted SPEF does not change with
it (the replication partition of R5, run H1), so the flow's extraction
and sign-off's agree. The final stage loads the slow, typical and fast corners, reads the
SPEF for each and reports each corner, and its paths go to
``6_final_paths_CORNER.rpt``. A generated clock's latency mixes the loaded
corners there, so the typical and fast figures of ``clk_reg``'s paths are
estimates; sign-off times one corner a session.
