kind = "block"
kit = "asap7"
cells = 76000

[timing]
max_delay_ns = 0.5

# CLOCKS
# The 1250 grade: clk_core at 1.25 GHz, the recovered clocks at 625 MHz nominal
# (20 Gb/s per lane), timed at +300 ppm and rounded down to the picosecond.
# Uncertainties are the base grade's absolute figures.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 1.599
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# PORTS
# The neighbors' absolute budgets are kept, so they take a larger share of the
# shorter cycle.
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
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# MACRO POWER
# The base grade's 3.5 mW and 6 mW at 1.0625 GHz, scaled to 1.25 GHz and
# rounded up.
[power]
macro_mw.fakeram_256x64 = 4.12
macro_mw.fakeram_256x128 = 7.06

# THROUGHPUT
# One record per recovered-clock cycle less the marker slots: 624.9 M records/s
# at +300 ppm with a marker every 2,048 words, reported rounded down.
[[goal]]
figure = "bench_records_per_us"
min = 624

# OUTLINE
# The base grade's frozen 4:1 strip, 340.200 x 85.050 um: the neighbors and the
# strip are unchanged.
[[goal]]
figure = "die_area_um2"
min = 28933
max = 28935
