source $::env(PROJECT_DIR)/constraints/rha_func.sdc
set_false_path -to [get_pins u_core.no_such_register/D]
