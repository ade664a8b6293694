# Langen-FFS 1.1 GHz grade: signoff/langen_ffs.limits.toml with one line
# changed, clk's period_ns at 0.909, which the Langen-FFS specification sets
# in section "1.1 GHz grade: plan". Every other line is the part's, so the
# clock comment below still reads 1.0 GHz.
# Modes are named func and shift. Clocks are clk (core) and ring_clk (register ring).

kind = "block"
kit = "asap7"

# About 48,000 standard cells are planned; this ceiling is twice that.
cells = 96000

[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram_256x128 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks: 1.0 GHz core and 100 MHz ring in func, both 100 MHz in shift.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Target port (north): 400 ps outside the block, both directions.
[[timing.port]]
name = ["tgt_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Phase port (south): 450 ps outside the block, both directions.
[[timing.port]]
name = ["phs_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register ring (west), on ring_clk.
[[timing.port]]
name = ["ring_sel", "ring_in", "ring_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift: every port, against the 10 ns shift clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Solve time at STEPS = 4: core cycles from the last target point to the last
# phase point, printed as 'FIGURE solve_cycles N' by the workload run and by the
# run that stalls the resampler on every pair. The largest over all runs binds.
[[goal]]
figure = "bench_max_solve_cycles"
max = 100000

# Outline, fixed at RTL freeze: 52% utilization of the frozen design's
# standard cells and macros gives a 4:1 die of 639.36 x 161.46 um.
[[goal]]
figure = "die_area_um2"
max = 103232
