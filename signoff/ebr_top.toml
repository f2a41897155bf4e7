include = "signoff/ebr_top.limits.toml"
design = "design.json"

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

# hardened partitions, simulated as their RTL; their views come from
# their own placed or routed databases
[[macro]]
name = "ebr_bank"

[[macro]]
name = "ebr_repl"
