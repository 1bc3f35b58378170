source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
source $::env(FLOW_DIR)/lane_regions.tcl
source $::env(FLOW_DIR)/power_feeds.tcl
