include = "signoff/nlm_tile.limits.toml"
design = "designs/nlm_tile.json"
patience = 2

[files]
synth = "build/nlm_tile/synth/nlm_tile.v"
def = "build/nlm_tile/final/nlm_tile.def"
gds = "build/nlm_tile/final/nlm_tile.gds"

# The specification's power target for release 1.4 (TT, 833 ps, the bench's workload run from its
# first strip): 85% of the 20.735 mW that release 1.1's tile draws on that run.
[[goal]]
figure = "power_mw"
max = 17.62

[power]
workload = "test=workload,seed=9"
from_ns = "workload_start_ns"

[[mode]]
name = "func"
sdc = ["constraints/nlm_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nlm_tile.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

# boundary budgets: the top takes 565 ps of each boundary path, the tile the other 268. An input's
# minimum delay is the earliest arrival that the flat timing gives, less 10 ps, as derived in the
# tile's constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.013, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.013, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
