source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/power_feeds.tcl
