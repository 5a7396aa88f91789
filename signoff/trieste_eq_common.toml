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

# CLOCK DOMAIN CROSSINGS
# The request and acknowledge toggles of the register crossing and the
# interrupt level each pass a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.acknowledge", "u_crossing.request", "u_regs.irq_level"]
reason = "four-phase request and acknowledge of the register crossing, and the interrupt level into hclk"

# Both edges of rst_n are synchronized to clk. The compute domain's reset
# also reaches hclk, through its own synchronizer, as compute_in_reset.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous compute reset into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
modes = ["func"]
reason = "compute-domain reset seen by the AHB side through u_crossing.u_compute_reset_sync"

# Held data is loaded on one side and taken on the other only after the
# request (or the acknowledge) has passed its synchronizer.
[[crossing]]
scheme = "qualified"
from = ["u_crossing.held_write", "u_crossing.held_wdata", "u_crossing.held_address"]
reason = "AHB request held in hclk registers until acknowledged; clk takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.response_data", "u_crossing.response_error"]
reason = "register response held in clk registers; hclk takes it on the synchronized acknowledge"

# The bump sites are written by the flow's power grid step and committed,
# so that the configuration reads without a build.
[[rebuilt]]
committed = "signoff/trieste_eq.power.toml"
built = "build/trieste_eq/power_sources.toml"

# A transfer starts when hsel, hready and htrans[1] are high. htrans[0] only
# tells SEQ from NONSEQ and BUSY from IDLE, which the slave serves alike.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "SEQ and NONSEQ, and BUSY and IDLE, are served alike; only htrans[1] starts a transfer"
