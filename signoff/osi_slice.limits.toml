# osi_slice partition: the specification's targets
kind = "block"
kit = "asap7"

# ceiling on synthesized cells, as signoff counts them: twice the slice
# estimate of 24,000 cells
cells = 48000

# The drop target is 3% per rail at 1.25 times power-virus power, which is
# 2.4% at virus power because static drop scales with current. The slice's
# share, from the points where the top's M7 straps feed its M6 pins, is 0.7%
# and the top's 1.7%.
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAMs at full rate, for IR: at least 2.5 mW for a 128x64, 2.0 mW for a
# 64x64 and 3.5 mW for a 64x256. The macros' Liberty carries 1.345 pJ per
# clock edge, about 5.7 mW for each two-clock register file and 2.9 mW for
# the 64x256 at the core clock, so only the 64x256 needs the difference added.
[power]
macro_mw = { fakeram7_64x256 = 0.7 }

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# one beat per cycle per slice, from the workload run's FIGURE throughput_permille
[[goal]]
figure = "bench_throughput_permille"
min = 1000

# outline at 54% utilization and 2.5 : 1, derived from the synthesized cells
[[goal]]
figure = "die_area_um2"
max = 17300
