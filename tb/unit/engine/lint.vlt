`verilator_config
// The shared package serves every unit, and the engine alone uses few of its constants
lint_off -rule UNUSEDPARAM -file "*kp_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*kp_pkg.sv"
