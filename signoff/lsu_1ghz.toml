# Load-store unit sign-off configuration of the 1 GHz grade: the same layout as
# signoff/lsu.toml, judged with the core clock at 1.0 ns
include = ["signoff/lsu_1ghz.limits.toml", "signoff/lsu.sources.toml", "signoff/lsu.shared.toml"]
# design.json with the core clock at 1.0 ns, written by make grade-design
design = "build/lsu_1ghz/design.json"

# Layout folder; another run's with -D layout=build/NAME
[vars]
layout = "build/flow"

# The 1 GHz grade's constraints: the core clock at 1.0 ns, the port budgets
# as in the specification
[[mode]]
name = "func"
sdc = ["constraints/lsu_func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift_1ghz.sdc"]

[files]
synth = "build/synth/lsu.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"
