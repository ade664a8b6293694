`verilator_config
// The layout functions take (x, y) whether or not they use both, and the
// package holds sizes that other units use.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ffs_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/ffs_pkg.sv"
