# Load-store unit, functional mode

# Hold scan shift off, so that every flip-flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off, so that each domain takes its reset from its reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Core clock period in ps: the specification's 1111 (900 MHz), unless a grade's file sets it first
if {![info exists func_period]} {
  set func_period 1111
}
set core_period $func_period
source constraints/lsu_common.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk rst_n presetn test_mode scan_en scan_in* req0_* req1_* m_axi_*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports apb_* -filter "direction == input"]
set_load 5 [get_ports {req0_ready req1_ready ret0_* ret1_* apb_* scan_out*} -filter "direction == output"]
set_load 10 [get_ports m_axi_* -filter "direction == output"]

source /opt/signoff/sdc.tcl

# Core clock: request and return ports, from and to the abutting integer pipeline
set outside [at_mean_arrival clk]
set request_inputs [get_ports {req0_* req1_*} -filter "direction == input"]
set core_outputs [get_ports {req0_ready req1_ready ret0_* ret1_*}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 450 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Core clock: AXI master, to the L2 across the die
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 610 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 610 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Core clock: scan chains 0 to 15, with 40% of the period outside the block as in shift
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
# The scan ports carry no data in functional mode, and the specification budgets them in shift
# only. Bound their paths to one core period here in place of a budget; the hold checks stay.
set_max_delay $func_period -ignore_clock_latency -from $scan_inputs
set_max_delay $func_period -ignore_clock_latency -to $scan_outputs

# Core clock: reset
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous. Bound it to one core period so that its assertion reaches the reset
# synchronizer and the gated ready and AXI valid outputs within a cycle, and drop its hold
# check, because its release passes the reset synchronizer. The timer follows its assertion through
# the synchronizer's clear arcs to the synchronous resets, which the same bound covers. Case analysis
# on test_mode cuts the test-mode bypass in this mode.
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# APB clock: APB slave
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# APB clock: scan chain 16, with 40% of the period outside the block as in shift
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]
# Bound chain 16 to one APB period in place of a budget, as chains 0 to 15 above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[16]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[16]}]

# APB clock: reset
set_input_delay {*}$outside 0 [get_ports presetn]
# presetn is asynchronous. Bound it to one APB period so that its assertion reaches the APB
# reset synchronizer within a cycle, and drop its hold check, because its release passes the
# reset synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
