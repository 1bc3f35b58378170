# The scan clock's spine runs on M6 and M7, as the core's trunk does.
set_net_routing -layers M6-M7 $::scan_clock_spine
