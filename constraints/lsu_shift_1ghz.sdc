# Load-store unit, scan shift mode of the 1 GHz grade: shift as in the specification, with the
# crossings bounded to the grade's 1000 ps core period

set func_period 1000
source constraints/lsu_shift.sdc
