include = ["signoff/ebr_top.limits.toml", "signoff/ebr_top_sources.toml"]
design = "design.json"
# the top holds about 112,000 cells; every tool gets four times its time-out
patience = 4

# the routed partitions' views; CI's early run names the placed ones
[vars]
partition_views = "build/views"

# the ECO stage works on the base's routed database and adds buffers
# only, so the base's synthesized netlist stays the equivalence reference
[files]
synth = "build/ebr_top/1_synth.v"
odb = "build/ebr_top_eco/6_final.odb"
gds = "build/ebr_top_eco/6_final.gds"

# Only the egress pins move, and the ports, logic, clock tree and outline
# stay. Placement is not kept: legalization moves cells that the repair
# resizes, which the 1,500-cell budget allows (make check-eco-cells). The
# ECO stage itself stops if a partition or macro moves or the supply
# shapes differ from the base's.
[frozen]
start = "build/ebr_top/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]

# The root gates' timing is seen only inside the design, and the netlists
# are flat, so the gate checks are built for these RTL runs alone. They count
# for mutants and coverage, and gatesim never builds them.
[[extra_bench]]
top = "ebr_tb"
files = ["tb/ebr_tb.sv"]
inc = ["tb"]
defines = ["EBR_GATE_CHECKS"]
plusargs = ["+test=flood", "+test=workload"]

[[mode]]
name = "func"
sdc = ["constraints/ebr_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebr_top_eco.sdc"]

# ECO port budgets in func, tighter than the locked 400 ps
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "core reset is an asynchronous input, taken through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
reason = "register reset is an asynchronous input, taken through a two-flop synchronizer on clk_reg"

# scan data ports carry no function in func; the SDC gives them a budget
# of the project's own there, so that their paths stay timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram_models.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_models.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram_models.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_models.v"]

# scan chains are stitched by the flow after synthesis, with lockup latches
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains through the partitions after synthesis"

# ingress descriptor bits that the bridge carries no function for
# (interface, Ingress descriptor): the priority and drop-eligible bits of
# both tags, the frame length and the reserved bits
[[allow]]
what = "unread_input"
names = ["ing_data[119]", "ing_data[120]", "ing_data[121]", "ing_data[122]",
         "ing_data[136]", "ing_data[137]", "ing_data[138]", "ing_data[139]",
         "ing_data[173]", "ing_data[174]", "ing_data[175]", "ing_data[176]",
         "ing_data[177]", "ing_data[178]", "ing_data[179]", "ing_data[180]",
         "ing_data[181]", "ing_data[182]", "ing_data[183]", "ing_data[184]",
         "ing_data[185]", "ing_data[186]", "ing_data[187]", "ing_data[188]",
         "ing_data[189]", "ing_data[190]", "ing_data[191]"]
reason = "the PCP and DEI of both tags, the frame length and the reserved bits of the ingress descriptor are not used by the bridge (interface, Ingress descriptor)"

# outputs that the interface fixes at 0: the reserved egress bits, and the
# low bit of the AXI responses, which are OKAY (00) or SLVERR (10) only
[[allow]]
what = "constant_output"
names = ["egr_data[58]", "egr_data[59]", "egr_data[60]", "egr_data[61]",
         "egr_data[62]", "egr_data[63]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "egress bits 63:58 are reserved and driven 0, and the register port answers only OKAY or SLVERR (interface, Egress descriptor and Registers)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one partition or clock branch to another"

# hardened partitions, simulated as their RTL; their views are written
# from the routed partitions, each Liberty model in a session of its own
[[macro]]
name = "ebr_bank"
lef = "$partition_views/ebr_bank.lef"
gds = "build/ebr_bank/6_final.gds"
lib = { slow = "$partition_views/ebr_bank_slow.lib", typical = "$partition_views/ebr_bank_typical.lib", fast = "$partition_views/ebr_bank_fast.lib" }

[[macro]]
name = "ebr_repl"
lef = "$partition_views/ebr_repl.lef"
gds = "build/ebr_repl/6_final.gds"
lib = { slow = "$partition_views/ebr_repl_slow.lib", typical = "$partition_views/ebr_repl_typical.lib", fast = "$partition_views/ebr_repl_fast.lib" }

# SRAM power for the drop analysis (specification, Power grid); the chip's
# via points on the M7 straps are its sources, written by make power-sources
[power]
macro_mw.fakeram7_2048x39 = 2.5
