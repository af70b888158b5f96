# Load-store unit sign-off configuration
include = ["signoff/lsu.limits.toml", "signoff/lsu.sources.toml", "signoff/lsu.shared.toml"]
design = "design.json"

# Layout folder; another run's with -D layout=build/NAME
[vars]
layout = "build/flow"

# The specification's constraints: the core clock at 1.111 ns (900 MHz)
[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

[files]
synth = "build/synth/lsu.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"
