# Load-store unit, constraints for placement and routing

source constraints/lsu_func_1ghz.sdc

# Free scan_en, so that timing repair also sees the chains' shift paths and fixes their hold.
# Sign-off times shift in a mode of its own.
unset_case_analysis [get_ports scan_en]

# Core clock: scan enable, with 40% of the period outside the block as the other scan ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
