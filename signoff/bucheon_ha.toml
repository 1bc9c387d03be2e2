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
modes = ["func", "mbist"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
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

[[allow]]
what = "unread_input"
names = ["ms_req_flit[55]", "ms_req_flit[56]", "ms_req_flit[57]", "ms_req_flit[58]", "ms_req_flit[59]",
  "ms_req_flit[60]", "ms_req_flit[61]", "ms_req_flit[62]", "ms_req_flit[63]", "ms_req_flit[64]",
  "ms_req_flit[65]", "ms_req_flit[66]", "ms_req_flit[67]", "ms_req_flit[68]", "ms_req_flit[69]",
  "ms_req_flit[70]", "ms_req_flit[71]", "ms_req_flit[72]", "ms_req_flit[73]", "ms_req_flit[74]",
  "ms_req_flit[75]", "ms_req_flit[76]", "ms_req_flit[77]", "ms_req_flit[78]", "ms_req_flit[79]",
  "ms_req_flit[80]", "ms_req_flit[81]", "ms_req_flit[82]", "ms_req_flit[83]", "ms_req_flit[84]",
  "ms_req_flit[85]", "ms_req_flit[86]", "ms_req_flit[87]", "ms_req_flit[88]", "ms_req_flit[89]",
  "ms_req_flit[90]", "ms_req_flit[91]", "ms_req_flit[92]", "ms_req_flit[93]", "ms_req_flit[94]",
  "ms_req_flit[95]", "ms_rsp_in_flit[17]", "ms_rsp_in_flit[18]", "ms_rsp_in_flit[19]", "ms_rsp_in_flit[20]",
  "ms_rsp_in_flit[21]", "ms_rsp_in_flit[22]", "ms_rsp_in_flit[23]", "ms_rsp_in_flit[24]",
  "ms_rsp_in_flit[25]", "ms_rsp_in_flit[26]", "ms_rsp_in_flit[27]", "ms_rsp_in_flit[28]",
  "ms_rsp_in_flit[29]", "ms_rsp_in_flit[30]", "ms_rsp_in_flit[31]", "ms_rsp_in_flit[32]",
  "ms_rsp_in_flit[33]", "ms_rsp_in_flit[34]", "ms_rsp_in_flit[35]", "ms_rsp_in_flit[36]",
  "ms_rsp_in_flit[37]", "ms_rsp_in_flit[38]", "ms_rsp_in_flit[39]", "ms_rsp_in_flit[40]",
  "ms_rsp_in_flit[41]", "ms_rsp_in_flit[42]", "ms_rsp_in_flit[43]", "ms_rsp_in_flit[44]",
  "ms_rsp_in_flit[45]", "ms_rsp_in_flit[46]", "ms_rsp_in_flit[47]", "ms_dat_in_flit[592]",
  "ms_dat_in_flit[593]", "ms_dat_in_flit[594]", "ms_dat_in_flit[595]", "ms_dat_in_flit[596]",
  "ms_dat_in_flit[597]", "ms_dat_in_flit[598]", "ms_dat_in_flit[599]"]
reason = "reserved flit bits, sent as 0 and ignored on receipt (interface, Flit formats)"

[[allow]]
what = "unread_input"
names = ["ms_rsp_in_flit[2]", "ms_rsp_in_flit[3]", "ms_rsp_in_flit[4]", "ms_rsp_in_flit[5]",
  "ms_rsp_in_flit[6]", "ms_rsp_in_flit[7]", "ms_rsp_in_flit[8]", "ms_dat_in_flit[578]",
  "ms_dat_in_flit[579]", "ms_dat_in_flit[580]", "ms_dat_in_flit[581]", "ms_dat_in_flit[582]",
  "ms_dat_in_flit[583]", "ms_dat_in_flit[584]"]
reason = "source node of responses and data: the home ID in the same flit names the transaction, so the sender's node is not needed"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[*]", "ahb_htrans[0]", "ahb_hburst[*]", "ahb_hprot[*]"]
reason = "AHB-Lite control the slave does not need: registers are words at word-aligned offsets, only word accesses are defined, NONSEQ and SEQ are served alike, and burst type and protection are ignored (interface, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 15"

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
# Feed points from build/flow/4_pdn.def, die 347.436 x 278.370 um (scripts/feed_points.py)
sources.VDD = [
  ["M9", 22.948, 25.0], ["M9", 74.788, 25.0], ["M9", 126.628, 25.0], ["M9", 178.468, 25.0], ["M9", 219.940, 25.0], ["M9", 271.780, 25.0], ["M9", 323.620, 25.0],
  ["M9", 22.948, 75.0], ["M9", 74.788, 75.0], ["M9", 126.628, 75.0], ["M9", 178.468, 75.0], ["M9", 219.940, 75.0], ["M9", 271.780, 75.0], ["M9", 323.620, 75.0],
  ["M9", 22.948, 125.0], ["M9", 74.788, 125.0], ["M9", 126.628, 125.0], ["M9", 178.468, 125.0], ["M9", 219.940, 125.0], ["M9", 271.780, 125.0], ["M9", 323.620, 125.0],
  ["M9", 22.948, 175.0], ["M9", 74.788, 175.0], ["M9", 126.628, 175.0], ["M9", 178.468, 175.0], ["M9", 219.940, 175.0], ["M9", 271.780, 175.0], ["M9", 323.620, 175.0],
  ["M9", 22.948, 225.0], ["M9", 74.788, 225.0], ["M9", 126.628, 225.0], ["M9", 178.468, 225.0], ["M9", 219.940, 225.0], ["M9", 271.780, 225.0], ["M9", 323.620, 225.0],
  ["M9", 22.948, 275.0], ["M9", 74.788, 275.0], ["M9", 126.628, 275.0], ["M9", 178.468, 275.0], ["M9", 219.940, 275.0], ["M9", 271.780, 275.0], ["M9", 323.620, 275.0]
]
sources.VSS = [
  ["M9", 47.684, 50.0], ["M9", 99.524, 50.0], ["M9", 151.364, 50.0], ["M9", 203.204, 50.0], ["M9", 255.044, 50.0], ["M9", 296.516, 50.0],
  ["M9", 47.684, 100.0], ["M9", 99.524, 100.0], ["M9", 151.364, 100.0], ["M9", 203.204, 100.0], ["M9", 255.044, 100.0], ["M9", 296.516, 100.0],
  ["M9", 47.684, 150.0], ["M9", 99.524, 150.0], ["M9", 151.364, 150.0], ["M9", 203.204, 150.0], ["M9", 255.044, 150.0], ["M9", 296.516, 150.0],
  ["M9", 47.684, 200.0], ["M9", 99.524, 200.0], ["M9", 151.364, 200.0], ["M9", 203.204, 200.0], ["M9", 255.044, 200.0], ["M9", 296.516, 200.0],
  ["M9", 47.684, 250.0], ["M9", 99.524, 250.0], ["M9", 151.364, 250.0], ["M9", 203.204, 250.0], ["M9", 255.044, 250.0], ["M9", 296.516, 250.0]
]

# Planted faults in the filter bank and its sharer update, each of which the bench must catch
[[fault]]
patch = "tests/faults/filter_bank_reject_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_compare_tag_bit0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_tag_merge_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_sharer_merge_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_victim_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_slow_broken_free.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_coarse_pointer_bit5.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_fix_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/filter_bank_init_reset_lost.patch"
fails = "bench"

# A write-mask bit of the line-buffer register files stuck active, which the BIST's masked writes must find
[[fault]]
patch = "tests/faults/line_buffer_mask_bit43.patch"
fails = "bench:run/test=mbist"
