`verilator_config
// Shared package constants are not all used by every configuration
lint_off -rule UNUSEDPARAM -file "*/nd_pkg.sv"
