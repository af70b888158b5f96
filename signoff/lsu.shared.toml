# Load-store unit sign-off settings of every release

# Seven-layer technology LEF from the stack script, then the cells
[platform]
lef = [
  "build/kit/tech.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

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

# Power and drop over the workload's measured window
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Fixed AXI fields: every read and write is one four-beat INCR burst of 16-byte beats
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "every transfer is a full line: four-beat INCR bursts of 16-byte beats with all strobes set"

# Inputs that the protocol defines but the design does not need
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]", "m_axi_rlast", "apb_penable"]
reason = "bit 1 of a response marks SLVERR and DECERR alike and bit 0 adds nothing the unit acts on; the miss entry counts its own four beats; an APB access starts on psel and completes only in its access phase"

# Crossings between clk and pclk, and the reset pins
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_quota_regs.acknowledge"]
reason = "the four-phase handshake: each level is sampled by a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_address", "u_apb_regs.request_data", "u_apb_regs.request_write"]
reason = "held stable from before the request rises until its acknowledge is seen, and read only once the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_quota_regs.acknowledge_data", "u_quota_regs.acknowledge_error"]
reason = "held stable while the acknowledge is high, and taken only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage", "u_apb_regs.u_core_pin_sync.first_stage", "u_apb_regs.u_core_pin_sync.second_stage"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through two stages on clk, and on pclk so that the APB side sees a pulse shorter than a pclk period"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_reset_sync.first_stage", "u_apb_regs.u_reset_sync.second_stage"]
modes = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.second_stage"]
reason = "the synchronized core reset; the APB side samples it through a two-stage synchronizer to refuse accesses while the core is in reset"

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
command = "python3 tests/check_floorplan.py --kit build/kit --pin-order flow/pin_order.csv --spare-cluster flow/spare_cluster.csv --spare-reach-um 21 --spare-register-reach-um 33 --def build/flow/2_place.def --floorplan-def build/flow/1_floorplan.def --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
says = "FAIL  outline"
needs = ["build/flow/2_place.def", "build/flow/1_floorplan.def"]
release = true

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/spares/remove_cluster.py build/flow/2_place.def --near 28.9 45.0 -o build/flow/2_place.def"
command = "python3 tests/check_floorplan.py --kit build/kit --pin-order flow/pin_order.csv --spare-cluster flow/spare_cluster.csv --spare-reach-um 21 --spare-register-reach-um 33 --def build/flow/2_place.def --floorplan-def build/flow/1_floorplan.def --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
says = "FAIL  spare reach"
needs = ["build/flow/2_place.def", "build/flow/1_floorplan.def"]
release = true

[[fault]]
name = "spare_register_group_removed"
build = "python3 tests/spares/remove_cluster.py build/flow/2_place.def --near 81.4 181.6 --kinds flop mux muxinv -o build/flow/2_place.def"
command = "python3 tests/check_floorplan.py --kit build/kit --pin-order flow/pin_order.csv --spare-cluster flow/spare_cluster.csv --spare-reach-um 21 --spare-register-reach-um 33 --def build/flow/2_place.def --floorplan-def build/flow/1_floorplan.def --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
says = "FAIL  spare reach"
needs = ["build/flow/2_place.def", "build/flow/1_floorplan.def"]
release = true

[[fault]]
name = "spare_flop_clock_tied"
build = "python3 tests/spares/move_pin.py build/flow/2_place.def --kind flop --pin CLK -o build/flow/2_place.def"
command = "python3 tests/check_floorplan.py --kit build/kit --pin-order flow/pin_order.csv --spare-cluster flow/spare_cluster.csv --spare-reach-um 21 --spare-register-reach-um 33 --def build/flow/2_place.def --floorplan-def build/flow/1_floorplan.def --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
says = "FAIL  spare connections"
needs = ["build/flow/2_place.def", "build/flow/1_floorplan.def"]
release = true

# The bench's clock gate check on a data macro's chip enable tied high
[[fault]]
name = "gate_enable_high"
build = "patch -s -p1 < tests/cases/gate_enable_high.patch"
command = "make bench-verilator"
says = "gated edges in a cycle whose enable was 0"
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

# Stray R beats that the AXI error run drives and the unit must drop, by kind
# (interface specification, Stray read beats)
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
