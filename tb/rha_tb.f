tb/rha_tb.sv
