include = "signoff/bucheon_ha.limits.toml"
design = "design.json"
# The timing audit asks for each of the 3,807 ports' paths alone, about a second each on the routed
# design, before and after the exceptions: over two hours a mode, against a one-hour time-out
patience = 4

# Layout build folder; another build is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bucheon_ha.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification's budgets leave out, and the shift mode, which they do not cover
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "mesh_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ms_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "vl_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/ha_macro_hooks_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/ha_macro_hooks_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain passes between the mesh and fabric clock trees, each holding the launching flop's bit for half a shift period"

[[crossing]]
scheme = "reset"
from = ["mesh_rst_n"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.access_req", "u_ahb_regs.config_req"]
reason = "four-phase requests of the AHB-Lite bridge into the mesh domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.access_ack", "u_ahb_regs.config_ack", "u_mesh_reset_sync.stage2_n"]
reason = "four-phase acknowledges and the mesh reset state into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.access_addr", "u_ahb_regs.access_write", "u_ahb_regs.access_wdata", "u_ahb_regs.config_hold",
  "u_ahb_regs.config_fields"]
reason = "held steady while their request is high; the mesh side loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.access_rdata"]
reason = "held steady while the acknowledge is high; the fabric side loads it only after the synchronized acknowledge"

[power]
mode = "func"
# Feed points from build/flow/4_pdn.def, die 361.584 x 289.710 um (scripts/feed_points.py)
sources.VDD = [
  ["M9", 27.061, 25.0], ["M9", 78.836, 25.0], ["M9", 120.256, 25.0], ["M9", 172.031, 25.0], ["M9", 223.806, 25.0], ["M9", 275.581, 25.0], ["M9", 327.356, 25.0],
  ["M9", 27.061, 75.0], ["M9", 78.836, 75.0], ["M9", 120.256, 75.0], ["M9", 172.031, 75.0], ["M9", 223.806, 75.0], ["M9", 275.581, 75.0], ["M9", 327.356, 75.0],
  ["M9", 27.061, 125.0], ["M9", 78.836, 125.0], ["M9", 120.256, 125.0], ["M9", 172.031, 125.0], ["M9", 223.806, 125.0], ["M9", 275.581, 125.0], ["M9", 327.356, 125.0],
  ["M9", 27.061, 175.0], ["M9", 78.836, 175.0], ["M9", 120.256, 175.0], ["M9", 172.031, 175.0], ["M9", 223.806, 175.0], ["M9", 275.581, 175.0], ["M9", 327.356, 175.0],
  ["M9", 27.061, 225.0], ["M9", 78.836, 225.0], ["M9", 120.256, 225.0], ["M9", 172.031, 225.0], ["M9", 223.806, 225.0], ["M9", 275.581, 225.0], ["M9", 327.356, 225.0],
  ["M9", 27.061, 275.0], ["M9", 78.836, 275.0], ["M9", 120.256, 275.0], ["M9", 172.031, 275.0], ["M9", 223.806, 275.0], ["M9", 275.581, 275.0], ["M9", 327.356, 275.0]
]
sources.VSS = [
  ["M9", 50.371, 50.0], ["M9", 102.146, 50.0], ["M9", 153.921, 50.0], ["M9", 195.341, 50.0], ["M9", 247.116, 50.0], ["M9", 298.891, 50.0], ["M9", 350.666, 50.0],
  ["M9", 50.371, 100.0], ["M9", 102.146, 100.0], ["M9", 153.921, 100.0], ["M9", 195.341, 100.0], ["M9", 247.116, 100.0], ["M9", 298.891, 100.0], ["M9", 350.666, 100.0],
  ["M9", 50.371, 150.0], ["M9", 102.146, 150.0], ["M9", 153.921, 150.0], ["M9", 195.341, 150.0], ["M9", 247.116, 150.0], ["M9", 298.891, 150.0], ["M9", 350.666, 150.0],
  ["M9", 50.371, 200.0], ["M9", 102.146, 200.0], ["M9", 153.921, 200.0], ["M9", 195.341, 200.0], ["M9", 247.116, 200.0], ["M9", 298.891, 200.0], ["M9", 350.666, 200.0],
  ["M9", 50.371, 250.0], ["M9", 102.146, 250.0], ["M9", 153.921, 250.0], ["M9", 195.341, 250.0], ["M9", 247.116, 250.0], ["M9", 298.891, 250.0], ["M9", 350.666, 250.0]
]
