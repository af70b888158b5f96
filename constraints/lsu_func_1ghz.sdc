# Load-store unit, functional mode of the 1 GHz grade: the core clock at 1000 ps
# (the specification, 1 GHz grade), every port budget as in the specification

set func_period 1000
source constraints/lsu_func.sdc
