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
