# Load-store unit, scan shift mode

# Hold scan shift on, so that every flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, so that the reset synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports test_mode]
# Hold the core reset released, as the tester does while it shifts.
set_case_analysis 1 [get_ports rst_n]
# Hold the APB reset released, as the tester does while it shifts.
set_case_analysis 1 [get_ports presetn]

# The functional core period in ps, which bounds the crossings: the specification's 1111
# (900 MHz), unless a grade's file sets it first
if {![info exists func_period]} {
  set func_period 1111
}
set core_period 10000
source constraints/lsu_common.sdc

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port has 40% of the 10 ns period outside the block, on the clock of its domain.

# Core clock
set outside [at_mean_arrival clk]
set core_inputs [get_ports {req0_* req1_* m_axi_* rst_n test_mode scan_en} -filter "direction == input"]
set core_outputs [get_ports {req0_* req1_* ret0_* ret1_* m_axi_*} -filter "direction == output"]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# APB clock
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_* presetn scan_in[16]} -filter "direction == input"]
set apb_outputs [get_ports {apb_* scan_out[16]} -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
