../../rtl/rha_sync.sv
../../rtl/rha_reset_sync.sv
../../rtl/rha_clock_gate.sv
../../rtl/rha_lane.sv
../../rtl/rha_align.sv
rha_front_tb.sv
