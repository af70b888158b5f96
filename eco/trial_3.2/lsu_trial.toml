# Sign-off configuration of the spare-register trial: the 1 GHz grade's, with
# the frozen base layers of a metal-only change and the netlist of the
# patched RTL. Run its frozen and equiv checks with
#   -D base=BASE_BUILD -D synth=PATCHED_SYNTH_NETLIST
include = ["signoff/lsu_1ghz.limits.toml", "signoff/lsu.sources.toml", "signoff/lsu.shared.toml"]
design = "build/lsu_1ghz/design.json"

[vars]
layout = "build/flow"
base = "build/base"
synth = "build/synth/lsu.v"

[[mode]]
name = "func"
sdc = ["constraints/lsu_func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_shift_1ghz.sdc"]

[files]
synth = "$synth"
def = "$layout/5_final.def"
gds = "$layout/5_final.gds"

# The change is routed on M2 to M4, so V4 and the masks above stay the
# base's. The spare flip-flop keeps its clock pin on its leaf net.
[frozen]
start = "$base/flow/5_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only change on the spares of the base layout"
