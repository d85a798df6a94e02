include = ["signoff/nlm_top.limits.toml", "signoff/nlm_top_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/nlm_top/synth/nlm_top.v"
def = "build/nlm_top/final/nlm_top.def"
gds = "build/nlm_top/final/nlm_top.gds"

# The specification's power target for release 1.4 (TT, 833 ps, the sustained workload, each tile at
# its own sign-off figure): 88% of release 1.1's block on that workload, which is its top's 143.444 mW
# with each tile's 8.987 mW replaced by the 20.735 mW of release 1.1's tile on the tile bench's
# workload run (237.43 mW).
[[goal]]
figure = "power_mw"
max = 208.9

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
lib = { slow = "build/nlm_tile/views/nlm_tile_func_SS.lib", typical = "build/nlm_tile/views/nlm_tile_func_TT.lib", fast = "build/nlm_tile/views/nlm_tile_func_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "nlm_tile/scan_in*" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis; the top's chains reach each tile's scan_in, which the RTL ties low and which nothing reads while scan_en is low"

# clock-domain crossings, all at the register port and the reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.first_q"]
modes = ["func"]
reason = "asynchronous reset pin of the clk domain, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_reset_sync.first_q"]
modes = ["func"]
reason = "asynchronous reset pin of the reg_clk domain, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_addr", "u_reg_port.hold_wdata", "u_reg_port.hold_write"]
reason = "address, write data and direction are held from the request's rise until after the acknowledge falls; the clk side copies them only in the first cycle of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held from the access until the next access completes; reg_rdata loads it only on the synchronized acknowledge"
