include = ["signoff/forestay_fec_a1.limits.toml", "signoff/forestay_fec.feeds.toml"]
design = "designs/forestay_fec_a1.json"

[files]
synth = "build/forestay_fec_a1/synth/forestay_fec.v"
def = "build/forestay_fec_a1/final/forestay_fec_a1.def"
gds = "build/forestay_fec_a1/final/forestay_fec_a1.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "window_proc"
lef = "build/window_proc/views/window_proc.lef"
gds = "build/window_proc/final/window_proc.gds"
lib = { slow = "build/window_proc/views/window_proc_slow.lib", fast = "build/window_proc/views/window_proc_fast.lib", typical = "build/window_proc/views/window_proc_typical.lib" }
report = "build/signoff/window_proc/report.json"

[[mode]]
name = "func"
sdc = ["eco/forestay_fec_a1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/forestay_fec_a1.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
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
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, each synchronized once in its own domain by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.u_ring.u_apply.apply_ack", "u_seq.u_ring.u_apply.apply_req", "u_seq.u_ring.u_apply.in_reset", "u_seq.u_ring.u_apply.ring_in_reset", "u_seq.u_ring.u_status.status_ack", "u_seq.u_ring.u_status.status_req"]
reason = "levels of the apply and status handshakes and each side's in-reset state, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_seq.u_ring.u_apply.snapshot", "u_seq.u_ring.u_status.held_status"]
to = ["u_seq.u_ring.u_apply.pending_values", "u_seq.u_ring.u_apply.reload_values", "u_seq.u_ring.u_status.ring_status"]
reason = "held data of the two handshakes, stable while request and synchronized acknowledge differ and captured only then"

[[crossing]]
scheme = "qualified"
from = ["spare_g072_dff_1"]
to = ["spare_g070_dff_2"]
reason = "the revision's held and readable copies of STATUS[4] (unsat_seen), on the spare flops that its patch took: held data of the status handshake, stable while request and synchronized acknowledge differ and captured only then"

