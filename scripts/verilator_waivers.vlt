`verilator_config
// Shared package constants are not all used by every configuration
lint_off -rule UNUSEDPARAM -file "*/nd_pkg.sv"
// Reset synchronizers start in reset from configuration, and their flops are also reset asynchronously
lint_off -rule PROCASSINIT -file "*/nd_reset_sync.sv"
// A synchronizer's output resets its own domain's logic and is also the asynchronous request of others
lint_off -rule SYNCASYNCNET -file "*/nd_reset_sync.sv"
// bucket_of takes the whole fingerprint and keeps its top 30 bits
lint_off -rule UNUSEDSIGNAL -file "*/nd_pkg.sv" -match "*'fp'*"
