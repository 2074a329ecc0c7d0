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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"
