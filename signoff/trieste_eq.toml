include = "signoff/trieste_eq.limits.toml"
design = "designs/trieste_eq.json"
patience = 4

[files]
synth = "build/trieste_eq/results/asap7/trieste_eq/base/1_2_yosys.v"
odb = "build/trieste_eq/results/asap7/trieste_eq/base/6_final.odb"
gds = "build/trieste_eq/results/asap7/trieste_eq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trieste_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trieste_eq.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "eq_tile"
lef = "build/eq_tile/views/eq_tile.lef"
gds = "build/eq_tile/results/asap7/eq_tile/base/6_final.gds"
lib = { slow = "build/eq_tile/views/eq_tile_slow.lib", typical = "build/eq_tile/views/eq_tile_typical.lib", fast = "build/eq_tile/views/eq_tile_fast.lib" }

# Scan ports carry no functional data. In func mode they keep a nominal
# budget so that every port stays constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
