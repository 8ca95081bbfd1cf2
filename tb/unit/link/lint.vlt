`verilator_config
// The shared package carries constants for every unit, and one unit alone uses few of them.
lint_off -rule UNUSEDPARAM -file "*kp_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*kp_pkg.sv"
