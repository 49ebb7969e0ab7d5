include = "signoff/pf_slice.limits.toml"
design = "designs/pf_slice.json"

[files]
synth = "build/synth/pf_slice/pf_slice.v"
def = "build/pnr/pf_slice/results/asap7/pf_slice/base/6_final.def"
gds = "build/pnr/pf_slice/results/asap7/pf_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_slice.shift.sdc"]

# The slice keeps 350 ps of every period at its ports; the top has the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 9.65]
output_ns = [0.0, 9.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.ack_q", "u_ring_node.resetting_q"]
reason = "ring access handshake and the core reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write_q", "u_ring_node.held_index_q", "u_ring_node.held_data_q", "u_ring_node.rdata_q", "u_ring_node.error_q"]
reason = "access fields held from before the request rises until it falls, the answer from the acknowledge rising until the request falls"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "node number strap, tied to a constant by the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# The head lane's run sends one zone on two lanes in one cycle, so the slice's grant order shows at the
# prefetch ports. It runs in coverage and mutants beside the design's bench.
[[extra_bench]]
top = "oxlip_pf_head_tb"
files = ["rtl/cand_steer.sv", "rtl/chan_port.sv", "rtl/dmd_ingress.sv", "rtl/oxlip_pf.sv", "rtl/ring_head.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv", "tb/pf_tb_ref.sv", "tb/oxlip_pf_head_tb.sv"]
plusargs = ["+test=head_lane"]
timescale = "1ns/1ps"

# The status run reads slice 0's STATUS while a burst of demands waits in both banks, with the core clock held
# until the read's request is raised so that the read's edge and the expected queue counts are known.
[[extra_bench]]
top = "oxlip_pf_status_tb"
files = ["rtl/cand_steer.sv", "rtl/chan_port.sv", "rtl/dmd_ingress.sv", "rtl/oxlip_pf.sv", "rtl/ring_head.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv", "tb/pf_tb_ref.sv", "tb/oxlip_pf_status_tb.sv"]
plusargs = ["+test=status_burst"]
timescale = "1ns/1ps"

# The ring reset run sweeps ring accesses across short core resets at every node and checks each answer
# against what the core domain did. It runs in coverage and mutants beside the design's bench.
[[extra_bench]]
top = "oxlip_pf_ring_reset_tb"
files = ["rtl/cand_steer.sv", "rtl/chan_port.sv", "rtl/dmd_ingress.sv", "rtl/oxlip_pf.sv", "rtl/ring_head.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv", "tb/oxlip_pf_ring_reset_tb.sv"]
plusargs = ["+answer_check_optional"]
timescale = "1ns/1ps"
