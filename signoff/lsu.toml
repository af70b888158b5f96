# Load-store unit sign-off configuration
include = ["signoff/lsu.limits.toml", "signoff/lsu.sources.toml", "signoff/lsu.shared.toml"]
design = "design.json"

# Layout folder; another run's with -D layout=build/NAME
[vars]
layout = "build/flow"

[files]
synth = "build/synth/lsu.v"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"

# Committed hand-off views, rebuilt by make views
[[rebuilt]]
committed = "views/lsu.lef"
built = "build/views/lsu.lef"

[[rebuilt]]
committed = "views/lsu_slow.lib"
built = "build/views/lsu_slow.lib"

[[rebuilt]]
committed = "views/lsu_fast.lib"
built = "build/views/lsu_fast.lib"

# Own checks on their bad inputs, for the release run
[[fault]]
name = "floorplan_targets"
build = "cp tests/cases/bad_floorplan.def build/flow/2_place.def"
command = "python3 tests/check_floorplan.py --kit build/kit --pin-order flow/pin_order.csv --def build/flow/2_place.def --floorplan-def build/flow/1_floorplan.def --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
says = "FAIL  outline"
needs = ["build/flow/2_place.def", "build/flow/1_floorplan.def"]
release = true

[[fault]]
name = "gds_above_m7"
build = "cp tests/cases/gds_above_m7.txt build/flow/5_final.gds"
command = "$PYTHON_EXE tests/check_gds_layers.py --deck $FLOW_HOME/platforms/asap7/drc/asap7.lydrc build/flow/5_final.gds"
says = "FAIL, the layout has shapes above M7"
needs = ["build/flow/5_final.gds"]
release = true

[[fault]]
name = "slvt_share"
build = "cp tests/cases/vt_over_limit.v build/flow/5_final/lsu.v"
command = "python3 tests/check_vt.py build/flow/5_final/lsu.v"
says = "FAIL, SLVT cells are 40.0%"
needs = ["build/flow/5_final/lsu.v"]
release = true

[[fault]]
name = "strap_shares"
build = "cp tests/cases/straps_over_limit.txt build/flow/5_final/straps.txt"
command = "python3 tests/check_straps.py build/flow/5_final/straps.txt"
says = "FAIL, M7 straps take 34.00%"
release = true

# Keep make from remaking the netlists that these two builds change
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/scan/cut_chain.py build/flow/2_place.v --chain 5 -o build/flow/2_place.v"
command = "make -o build/flow/2_place.v scan-sim"
says = "chains: chain 5:"
needs = ["build/flow/2_place.v", "build/flow/2_place/log.txt", "build/flow/5_final/lsu.v"]
release = true

[[fault]]
name = "reset_removed"
build = "python3 tests/xcheck/remove_reset.py build/synth/lsu.v --output-port apb_pslverr -o build/synth/lsu.v"
command = "make -o build/synth/lsu.v xcheck"
says = "apb_pslverr    unknown"
needs = ["build/synth/lsu.v", "build/flow/2_place.v", "build/flow/5_final/lsu.v"]
release = true
