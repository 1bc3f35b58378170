include = ["signoff/rha.limits.toml", "signoff/rha_power.toml"]
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/synth/rha.v"
def = "build/spare/layout/rha.def"
gds = "build/spare/layout/rha.gds"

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

# SPARE CELLS
# Release 1.2 adds spare-cell islands to the release 1.1 layout and changes no
# released cell. Logic is kept too: the spare gates and tie cells connect to
# nothing of the design's and pass it, but each spare flop counts as an added
# register there and as an added sink of the clock tree, so the 60 spare flops
# are excepted by name.
[frozen]
start = "build/eco/layout/rha.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*_ff_*"]
reason = "spare flip-flops, unclocked with every input tied low, outside the design's function"

# SPARE SIZE
# Bounds from flow/spares.toml and the placed spares: 13 islands of 476 spares
# and 78 tie cells (one for each 16 tied inputs of an island) are added and
# nothing else changes. The router rebuilds the 78 tie nets and can displace
# the wiring of a neighbouring net only where a spare's pins and their access
# vias stand, that is over the spares' own footprints, where 186 nets of the
# 1.1 layout have M2 wiring and none has M1.
[[goal]]
figure = "cells_added"
max = 554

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
max = 264
