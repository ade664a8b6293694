`verilator_config

// The shared package holds constants and layout functions that these units
// use only in part.
lint_off -rule UNUSEDPARAM -file "*rtl/ffs_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ffs_pkg.sv"
