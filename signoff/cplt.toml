include = ["signoff/cplt.limits.toml", "flow/power_sources.toml"]
design = "design.json"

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
to = ["u_tap/state*", "u_tap/instruction*", "u_tap/bist_request*"]
reason = "IEEE 1149.1 clears the TAP controller, the instruction register and the BIST request asynchronously, also with tap_tck stopped. TMS is held high across the release, so the controller stays in Test-Logic-Reset and the request stays low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "tap_trst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer on the domain's own clock"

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
