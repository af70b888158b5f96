# Load-store unit, constraints shared by every mode

# The mode's file sets core_period, the core clock's period in this mode, and func_period,
# the functional one, in ps before it sources this one.
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros are characterized at the typical corner only, so they take twice the standard derate
# on their delays. Their setup and hold times grow by the same 10%: a late factor lengthens setup
# and an early factor above 1 lengthens hold.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_128x64]

# Crossings between clk and pclk

# Bound core to APB paths to one functional core period. Each ends at a two-stage synchronizer or carries
# a word held stable while a synchronized acknowledge is high.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Drop hold from core to APB: the clocks are asynchronous and the synchronizers take any race.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Bound APB to core paths to one functional core period. Each ends at a two-stage synchronizer or carries
# an address or data word held stable while the synchronized request is high.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Drop hold from APB to core: the clocks are asynchronous and the synchronizers take any race.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
