# Libraries and run settings

set_thread_count 4

# Read the seven-layer technology, the cells and the macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the slow corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
