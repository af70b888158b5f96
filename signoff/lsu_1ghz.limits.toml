# Argentino-LSU limits of the 1 GHz speed grade, from the specification

kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

# seven-layer stack: M8 and M9 are removed
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power estimates for static IR drop, scaled from 900 MHz to 1 GHz
[power]
macro_mw.fakeram_256x64 = 3.34
macro_mw.fakeram7_128x64 = 2.23

# core clock at 1 GHz, AXI synchronous to it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# request ports, from the abutting integer pipeline
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# return ports, to the abutting integer pipeline
[[timing.port]]
name = "ret*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AXI master, the L2 is across the die
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# APB slave on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# clocks, resets and test ports in functional mode: drivers only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift: 40% of the 10 ns period is outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained accesses per 1,000 cycles on cache-resident random addresses
[[goal]]
figure = "bench_accesses_per_kcycle"
min = 1700

# hit latency without contention, in cycles from acceptance
[[goal]]
figure = "bench_uncontended_hit_latency_cycles"
max = 6

# all 20 macros: 16 of 256x64 and 4 of 128x64
[[goal]]
figure = "macro_area_um2"
min = 12680

# outline frozen at RTL freeze: the L's bounding box, 275.184 x 196.560 um
[[goal]]
figure = "die_area_um2"
min = 54080
max = 54100

# power at TT on the sustained workload, from release 3.0 on: at least 20%
# below release 2.2's 143.63 mW
[[goal]]
figure = "power_mw"
max = 114.9

# standard-cell area, from release 3.1 on: at least 3.2% below release 3.0's
# 9,144.4 um2, and so below release 2.2's 8,858.2 um2
[[goal]]
figure = "cell_area_um2"
max = 8850

# routed wire length, from release 3.1 on: at least 7% below release 3.0's
# 744,100 um
[[goal]]
figure = "wire_length_um"
max = 692000
