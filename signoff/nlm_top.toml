include = "signoff/nlm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nlm_top/synth/nlm_top.v"
def = "build/nlm_top/final/nlm_top.def"
gds = "build/nlm_top/final/nlm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/nlm_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nlm_top.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "nlm_tile"
lef = "build/nlm_tile/views/nlm_tile.lef"
gds = "build/nlm_tile/final/nlm_tile.gds"
lib = { slow = "build/nlm_tile/views/nlm_tile_SS.lib", typical = "build/nlm_tile/views/nlm_tile_TT.lib", fast = "build/nlm_tile/views/nlm_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"
