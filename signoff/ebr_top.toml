include = ["signoff/ebr_top.limits.toml", "signoff/ebr_top_sources.toml"]
design = "design.json"
# the top holds about 112,000 cells; every tool gets four times its time-out
patience = 4

# the routed partitions' views; CI's early run names the placed ones
[vars]
partition_views = "build/views"

[files]
synth = "build/ebr_top/1_synth.v"
odb = "build/ebr_top/6_final.odb"
gds = "build/ebr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ebr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebr_top.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "core reset is an asynchronous input, taken through a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
reason = "register reset is an asynchronous input, taken through a two-flop synchronizer on clk_reg"

# scan data ports carry no function in func; the SDC gives them the
# ingress budget so that their paths stay timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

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
