kind = "block"
kit = "asap7"
cells = 76000

[timing]
max_delay_ns = 0.5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 1.881
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# PORTS
[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [0.100, 0.800]
against = "pin"

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram_256x128 = 6.0

[[goal]]
figure = "bench_records_per_us"
min = 531

# OUTLINE
# The 4:1 strip at 54% starting utilization, fixed at RTL freeze: 340.200 x 85.050 um.
[[goal]]
figure = "die_area_um2"
min = 28933
max = 28935
