# Release 1.1 sign-off: the functional ECO on the release 1.0 layout
include = ["signoff/lsu_eco1.limits.toml", "signoff/lsu.sources.toml", "signoff/lsu.shared.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/lsu.v"
def = "build/eco1/flow/5_final.def"
gds = "build/eco1/flow/5_final.gds"

# Routed release 1.0 layout before fill. New cells and the fill placed
# after them are the only cells that the change may add.
[frozen]
start = "build/flow/4_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Change list, abstract and timing models of release 1.1. The abstract must
# equal release 1.0's, since ports, pins and outline are frozen.
[[rebuilt]]
committed = "eco/eco1_changes.txt"
built = "build/eco1/changes.txt"

[[rebuilt]]
committed = "views/lsu.lef"
built = "build/eco1/views/lsu.lef"

[[rebuilt]]
committed = "views/1.1/lsu_slow.lib"
built = "build/eco1/views/lsu_slow.lib"

[[rebuilt]]
committed = "views/1.1/lsu_fast.lib"
built = "build/eco1/views/lsu_fast.lib"

# Cost of the change: the 28 cells of the change list, and the 74 nets that
# it touches with up to six neighbours that the router may wire again
[[goal]]
figure = "cells_added"
max = 28

[[goal]]
figure = "nets_rerouted"
max = 80

# Stray beats that the AXI error run drives and the unit must drop, by kind
[[goal]]
figure = "bench_stray_beats_dropped"
min = 800

[[goal]]
figure = "bench_stray_beats_unknown_id"
min = 400

[[goal]]
figure = "bench_stray_beats_idle_id"
min = 100

[[goal]]
figure = "bench_stray_beats_reset_entry"
min = 40

[[goal]]
figure = "bench_stray_beats_fifth"
min = 150
