# Load-store unit sign-off configuration
include = "signoff/lsu.limits.toml"
design = "design.json"

# Layout folder; another run's with -D layout=build/NAME
[vars]
layout = "build/flow"

[files]
synth = "build/synth/lsu.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"

# Seven-layer technology LEF from the stack script, then the cells
[platform]
lef = [
  "build/kit/tech.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[mode]]
name = "func"
sdc = ["constraints/lsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift.sdc"]

# Own models: the kit's 256x64 model ORs writes, and the 128x64 ships none
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
