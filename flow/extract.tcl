# Parasitics as sign-off extracts them

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the via layers the kit's cut resistances. The RC set-up needs the
# units of a library, so one slow-corner file is read for them.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(SET_RC_TCL)

# Extract with the kit's one set of rules, which serves every corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"
