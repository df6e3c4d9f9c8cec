`verilator_config

// kit cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// ports kept for the integration, and address bits 1:0 that the map ignores
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rrt_regs.v" -match "*acc_addr*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/rrt_task_in.v" -match "*task_data*"
