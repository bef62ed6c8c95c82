`verilator_config
lint_off -rule UNUSEDPARAM -file "*nd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*nd_pkg.sv"
