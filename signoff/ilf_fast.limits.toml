# Juliett-ILF fast grade, the specification's limits for the same flat level at 1.7 GHz.
# Port budgets stay in picoseconds: the neighbours' paths are register and wire delays
# that do not shrink with the clock.

kind = "block"
kit = "asap7"

# planned size, about 80,000 cells
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, estimates: the specified 3.0 and 1.2 mW at 1.5 GHz,
# scaled with the clock to 1.7 GHz
[power]
macro_mw = { fakeram_256x128 = 3.4, fakeram7_256x32 = 1.36 }

# core clock, functional, fast grade: 1.7 GHz is 588.24 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.5883
uncertainty_ns = [0.008, 0.020]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# deblocked samples from the deblocking stage
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# parameter stream from the parser across the die
[[timing.port]]
name = "par_*"
modes = ["func"]
input_ns = [0.0, 0.367]
output_ns = [0.0, 0.367]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# filtered samples to the adaptive loop filter
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# cycles per 128x128 CTU in the sustained workload
[[goal]]
figure = "bench_ctu_cycles"
max = 4300

# cycles from the input register of a window's last beat to the output register
[[goal]]
figure = "bench_latency_cycles"
max = 10

# die of the outline frozen with the RTL, 163.35 x 326.70 um: the synthesized area
# at 63% utilization on a 2:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 53367
