source constraints/rha_func.sdc
set_max_transition 5 [current_design]
