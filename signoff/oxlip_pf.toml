include = ["signoff/oxlip_pf.limits.toml", "signoff/oxlip_pf.bumps.toml"]
design = "designs/oxlip_pf.json"
# The top is read flat with its eight slices, so every tool gets three times its usual time.
patience = 3

[vars]
layout = "build/pnr/oxlip_pf/results/asap7/oxlip_pf/base"

[files]
synth = "build/synth/oxlip_pf/oxlip_pf.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/oxlip_pf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/oxlip_pf.shift.sdc"]

# Scan ports carry no traffic in the functional mode, where 100 ps outside the block keeps them timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.10]
output_ns = [0.0, 0.10]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "dmd_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "pf_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The routed slice's hand-off views, each timing view written with only its own corner loaded.
[[macro]]
name = "pf_slice"
lef = "build/views/pf_slice/pf_slice.lef"
gds = "build/views/pf_slice/pf_slice.gds"
lib = { slow = "build/views/pf_slice/pf_slice_slow.lib", typical = "build/views/pf_slice/pf_slice_typical.lib", fast = "build/views/pf_slice/pf_slice_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are held inactive during scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_head.u_node.request_q", "u_ring_head.u_node.ack_q", "u_ring_head.u_node.resetting_q"]
reason = "ring access handshake and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.u_node.held_write_q", "u_ring_head.u_node.held_index_q", "u_ring_head.u_node.held_data_q", "u_ring_head.u_node.rdata_q", "u_ring_head.u_node.error_q"]
reason = "access fields held from before the request rises until it falls, the answer from the acknowledge rising until the request falls"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# The head lane's run sends one zone on two lanes in one cycle, so the slice's grant order shows at the
# prefetch ports. It runs in coverage and mutants beside the design's bench.
[[extra_bench]]
top = "oxlip_pf_head_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv", "tb/pf_tb_ref.sv", "tb/oxlip_pf_head_tb.sv"]
plusargs = ["+test=head_lane"]
timescale = "1ns/1ps"

# The ring reset run sweeps ring accesses across short core resets at every node and checks each answer
# against what the core domain did. It runs in coverage and mutants beside the design's bench.
[[extra_bench]]
top = "oxlip_pf_ring_reset_tb"
files = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv", "tb/oxlip_pf_ring_reset_tb.sv"]
plusargs = ["+answer_check_optional"]
timescale = "1ns/1ps"
