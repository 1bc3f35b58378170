include = ["signoff/rha.limits.toml", "signoff/rha_power.toml"]
design = "build/metal/src/design.json"
patience = 3

[files]
synth = "build/metal/synth/rha.v"
def = "build/metal/layout/rha.def"
gds = "build/metal/layout/rha.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rha_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rha_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray*", "u_lane*.rd_gray*"]
reason = "Gray pointers of the lane buffers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.overflow_toggle*", "u_lane*.u_rx_reset_sync.running_q*"]
reason = "overflow event toggle and the report that the lane's rxclk side runs"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry*"]
reason = "buffer entries are read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through reset synchronizers"

# GENERATED VIEWS
# The power feed points are written by the floorplan stage; the committed copy
# must equal the one just built.
[[rebuilt]]
committed = "signoff/rha_power.toml"
built = "build/flow/reports/asap7/rha/base/power_sources.toml"

# METAL-ONLY FIX
# Release 1.3 rebuilds status record bits 96:88 from spares of the status
# island on the release 1.2 layout. Cells, fill and their places are 1.2's,
# and only the wiring of the touched nets changes. Those nets are rebuilt
# whole on M2 to M4 with the cells' M1 pins, and every one of them has its 1.2
# wiring within M1 to M4, so M5 to M9 and the vias above V3 are held. V0 lies
# inside the cells.
[frozen]
start = "build/spare/layout/rha.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# FIX SIZE
# Goals from flow/metal.toml and the planned connections, set before the
# sign-off run. The fix adds, removes, moves and resizes no cell. It touches
# 45 nets: 16 new ones (nine field bits, five inner nets of the two-gate muxes
# and two head_status complements), the nine queue count and four collect
# register nets that gain a load, the nine NOR2 outputs whose load moves, the
# head_status net that gains six loads and the status island's six tie nets,
# which lose the inputs that the fix takes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45
