# Setup paths by class
#
# Reads DB, SDC, STAGE (place for placement parasitics, spef with SPEF and
# PNR_HOOKS) and OUT. Each class is a set of -from, -through and -to queries; the report
# gives its worst slack and the endpoints that its paths leave below zero.

source [file dirname [info script]]/setup.tcl
read_db $::env(DB)
source $::env(SET_RC_TCL)

# Routed layouts are timed as sign-off times them: joint inputs off, the
# parasitics ahead of the constraints, so that port budgets count from the
# mean clock arrival on extracted wires
if {$::env(STAGE) eq "spef"} {
  source $::env(PNR_HOOKS)
  pnr_time_as_signoff
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc $::env(SDC)
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

proc registers {pattern} {
  get_cells -regexp $pattern -filter "is_sequential"
}

proc macro_pins {pattern} {
  get_pins -regexp $pattern
}

set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set core_inputs [get_ports {req0_* req1_*} -filter "direction == input"]
set core_outputs [get_ports {req0_ready req1_ready ret0_* ret1_*}]
set apb_inputs [get_ports {apb_* rst_n presetn} -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set data_macros [get_cells -regexp {g_bank\[[0-7]\]\.u_bank\.u_sram_way[0-9]+\.u_macro}]
set tag_macros [get_cells -regexp {u_tag_array[01]\.u_sram_way[0-9]+\.u_macro}]
set bank_address [macro_pins {g_bank\[[0-7]\]\.u_bank\.u_sram_way[0-9]+\.u_macro/(addr_in|ce_in).*}]
set bank_write [macro_pins {g_bank\[[0-7]\]\.u_bank\.u_sram_way[0-9]+\.u_macro/(wd_in|we_in|w_mask_in).*}]
set pipe_registers [registers {g_pipe\[[01]\]\.u_pipe\..*}]
set pipe_issue [registers {g_pipe\[[01]\]\.u_pipe\.i_q.*}]
set pipe_tag [registers {g_pipe\[[01]\]\.u_pipe\.t_q.*}]
set miss_registers [registers {u_miss_table\..*}]
set miss_cells [get_cells -regexp {u_miss_table\..*} -filter "!is_sequential"]
set drain_pointer [registers {u_store_buffer\.(start|wait_count)\[.*}]
set store_entries [registers {u_store_buffer\.(g_entry|valid|addr|bytes|data|thread|state|match_q|head)\[?.*}]
set bank_registers [registers {g_bank\[[0-7]\]\.u_bank\.read_data.*}]
set load_registers [registers {u_load_buffer\..*}]
set apb_registers [registers {u_(apb|quota)_regs\..*}]

# Class name, then queries of {from through to}; an empty part is left out
set classes [list \
  "AXI ports" [list [list $axi_inputs {} {}] [list {} {} $axi_outputs]] \
  "request and return ports" [list [list $core_inputs {} {}] [list {} {} $core_outputs]] \
  "hit path into the data macros" [list [list [concat $pipe_tag $tag_macros] {} $bank_address]] \
  "miss-table match" [list [list $pipe_issue $miss_cells {}] [list {} {} $miss_registers]] \
  "fill write into the banks" [list [list $miss_registers {} $bank_write]] \
  "read crossbars" [list [list [concat $data_macros $bank_registers] {} $pipe_registers] \
    [list {} {} $bank_registers]] \
  "store-buffer forward" [list [list $store_entries {} $pipe_registers]] \
  "store-buffer drain start" [list [list $drain_pointer {} {}]] \
  "load buffer" [list [list $load_registers {} {}] [list {} {} $load_registers]] \
  "APB and reset" [list [list $apb_inputs {} {}] [list {} {} $apb_outputs] [list $apb_registers {} {}] \
    [list {} {} $apb_registers]] \
  "all" [list [list {} {} {}]] \
]

proc query {spec extra} {
  lassign $spec from through to
  set args [list -path_delay max -endpoint_path_count 1 {*}$extra]
  if {[llength $from]} { lappend args -from $from }
  if {[llength $through]} { lappend args -through $through }
  if {[llength $to]} { lappend args -to $to }
  find_timing_paths {*}$args
}

set out [open $::env(OUT) w]
puts $out [format "%-32s %9s %8s  %s" class "worst ps" "below 0" "worst path"]
foreach {name specs} $classes {
  set worst ""
  set failing {}
  foreach spec $specs {
    foreach path_end [query $spec {-group_path_count 1}] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
    foreach path_end [query $spec {-group_path_count 100000 -slack_max 0}] {
      dict set failing [get_full_name [get_property $path_end endpoint]] 1
    }
  }
  if {$worst eq ""} {
    error "path_classes: no path in class $name"
  }
  lassign $worst slack from to
  set line [format "%-32s %9.1f %8d  %s -> %s" $name $slack [dict size $failing] $from $to]
  puts $out $line
  puts "path_classes: $line"
}
puts $out [format "%-32s %9.1f" "TNS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $out
