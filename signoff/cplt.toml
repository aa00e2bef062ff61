include = ["signoff/cplt.limits.toml", "flow/power_sources.toml"]
design = "design.json"
# A whole run at 126,000 cells outlasts the default time-outs.
patience = 3

# The final layout by default. With '-D layout=3_place' the placed design is judged, for the crossings before routing.
[vars]
layout = "6_final"

[files]
synth = "build/synth/cplt.v"
def = "build/flow/$layout.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cplt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cplt_shift.sdc"]

# ECO
# The ECO stage swaps cells to a higher threshold on the routed database and changes nothing else; the fill that the
# last stage adds goes on free sites. The final layout is held to the routed database before the ECO.
[frozen]
start = "build/flow/5_route.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the threshold swap keeps every cell's size, place and pins, so the wires and vias stay as routed"

# MACROS
# The kit has one view of each macro. The copies in build/macro_lib are those views without their power groups, so
# that the power check charges each macro the specification's access power in their place.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]
lib = "build/macro_lib/fakeram7_256x256.lib"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
lib = "build/macro_lib/fakeram7_128x64.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = "build/macro_lib/fakeregfile_128x64.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement, and scan_en gates scan_out"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "tap_trst_n"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizer outputs released while the chains shift, so a raw reset reaches only the synchronizer flops and the TAP controller"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap/state*", "u_tap/instruction*", "u_tap/bist_request*", "u_tap/tap_tdo*"]
reason = "IEEE 1149.1 clears the TAP controller, the instruction register, the BIST request and the test data output asynchronously, also with tap_tck stopped. TMS is held high across the release, so the controller stays in Test-Logic-Reset, the request stays low and tap_tdo stays low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "tap_trst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer on the domain's own clock; the core registers the synchronizer's output once more, so that the core also sees the assertion on a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/config_request*", "u_ring_node/u_status_snapshot/u_request_sync/stage2*"]
reason = "ring_clk to core_clk: the CONFIG request, and the status request returned as its acknowledge once synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/config_acknowledge*", "u_ring_node/config_wanted*", "u_ring_node/u_status_snapshot/request*"]
reason = "core_clk to ring_clk: the CONFIG acknowledge, the request to resend CONFIG after a core reset, and the status request"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/bist_request*", "u_tap/u_status_snapshot/u_request_sync/stage2*"]
reason = "tap_tck to core_clk: the BIST request level, and the status request returned as its acknowledge once synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/u_status_snapshot/request*"]
reason = "core_clk to tap_tck: the BIST status request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/config_held*", "u_ring_node/u_status_snapshot/held_data*", "u_tap/u_status_snapshot/held_data*"]
reason = "words held by the sender from request to acknowledge and loaded under the synchronized request"

# UNREAD HEADER FIELDS
[[allow]]
what = "unread_input"
names = [
    "cpl_in_hdr[7]", "cpl_in_hdr[8]", "cpl_in_hdr[9]", "cpl_in_hdr[14]", "cpl_in_hdr[15]", "cpl_in_hdr[16]", "cpl_in_hdr[17]", "cpl_in_hdr[18]",
    "cpl_in_hdr[19]", "cpl_in_hdr[20]", "cpl_in_hdr[21]", "cpl_in_hdr[22]", "cpl_in_hdr[23]", "cpl_in_hdr[24]", "cpl_in_hdr[25]", "cpl_in_hdr[26]",
    "cpl_in_hdr[27]", "cpl_in_hdr[32]", "cpl_in_hdr[43]", "cpl_in_hdr[44]", "cpl_in_hdr[45]", "cpl_in_hdr[46]", "cpl_in_hdr[47]", "cpl_in_hdr[48]",
    "cpl_in_hdr[49]", "cpl_in_hdr[50]", "cpl_in_hdr[51]", "cpl_in_hdr[52]", "cpl_in_hdr[53]", "cpl_in_hdr[54]", "cpl_in_hdr[55]", "cpl_in_hdr[56]",
    "cpl_in_hdr[57]", "cpl_in_hdr[58]", "cpl_in_hdr[59]", "cpl_in_hdr[60]", "cpl_in_hdr[61]", "cpl_in_hdr[62]", "cpl_in_hdr[63]", "cpl_in_hdr[64]",
    "cpl_in_hdr[65]", "cpl_in_hdr[66]", "cpl_in_hdr[67]", "cpl_in_hdr[68]", "cpl_in_hdr[69]", "cpl_in_hdr[70]", "cpl_in_hdr[71]", "cpl_in_hdr[72]",
    "cpl_in_hdr[73]", "cpl_in_hdr[74]", "cpl_in_hdr[75]", "cpl_in_hdr[76]", "cpl_in_hdr[77]", "cpl_in_hdr[78]", "cpl_in_hdr[79]", "cpl_in_hdr[80]",
    "cpl_in_hdr[81]", "cpl_in_hdr[82]", "cpl_in_hdr[83]", "cpl_in_hdr[84]", "cpl_in_hdr[85]", "cpl_in_hdr[86]", "cpl_in_hdr[87]", "cpl_in_hdr[88]",
    "cpl_in_hdr[89]", "cpl_in_hdr[90]", "cpl_in_hdr[91]", "cpl_in_hdr[92]", "cpl_in_hdr[93]", "cpl_in_hdr[94]", "cpl_in_hdr[95]", "rd_req_hdr[10]",
    "rd_req_hdr[11]", "rd_req_hdr[12]", "rd_req_hdr[13]", "rd_req_hdr[14]", "rd_req_hdr[15]", "rd_req_hdr[48]", "rd_req_hdr[49]", "rd_req_hdr[50]",
    "rd_req_hdr[51]", "rd_req_hdr[52]", "rd_req_hdr[53]", "rd_req_hdr[54]", "rd_req_hdr[55]", "rd_req_hdr[56]", "rd_req_hdr[57]", "rd_req_hdr[58]",
    "rd_req_hdr[59]", "rd_req_hdr[60]", "rd_req_hdr[61]", "rd_req_hdr[62]", "rd_req_hdr[63]", "rd_req_hdr[64]", "rd_req_hdr[65]",
]
reason = "the interface ignores these header fields: the ingress byte count, lower address bits 1:0 and 6, length bits 9:7 (a completion carries at most 64 dwords), the requester fields and reserved bits of a completion, and the ignored and zero address bits of a read request"
