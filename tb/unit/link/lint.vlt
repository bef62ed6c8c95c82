`verilator_config
lint_off -rule UNUSEDPARAM -file "*nd_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*nd_pkg.sv"
lint_off -file "*tb/prims/*"
lint_off -rule ZERODLY -file "*tb/prims/*"
lint_off -rule PROCASSINIT -file "*/nd_reset_sync.sv"
lint_off -rule SYNCASYNCNET -file "*/nd_reset_sync.sv"
