include = "signoff/window_proc.limits.toml"
design = "designs/window_proc.json"

[files]
synth = "build/window_proc/synth/window_proc.v"
def = "build/window_proc/final/window_proc.def"
gds = "build/window_proc/final/window_proc.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/window_proc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/window_proc.shift.sdc"]

# PORT BUDGETS
# The link, sequencer and reset ports are registered at both ends, so each side keeps
# 0.40 ns of the cycle. The minimum delays follow from what the sending register gives at
# FF, as the shared constraints derive them: 20 ps out and 15 ps in on the links, and 20 ps
# out and 10 ps in where a port meets the top's registers.
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.01, 4.0]
output_ns = [-0.02, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.01, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [-0.02, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.01, 4.0]
output_ns = [-0.02, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.01, 0.6]
output_ns = [-0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "seq_*"
input_ns = [0.01, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.01, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.015, 0.6]
output_ns = [-0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[coverage.exclude]]
module = "check_mem"
text = ["if (clash) begin"]
reason = "the model proves over the slot table that no staging read meets a state beat write, and the fill runs only between steps, when no pass reads the CSM"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_apply.apply_ack", "u_ring.u_apply.apply_req", "u_ring.u_apply.in_reset", "u_ring.u_apply.ring_in_reset"]
reason = "levels of the apply handshake and each side's in-reset state, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_apply.snapshot"]
to = ["u_ring.u_apply.pending_values", "u_ring.u_apply.reload_values"]
reason = "the snapshot is held while the request and the synchronized acknowledge differ, and is captured only on that difference"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the planned test_mode port, but its resets come already synchronized from the top, whose synchronizers take the test-mode bypass"
