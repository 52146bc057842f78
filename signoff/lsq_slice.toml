# --------------------------------------------------------------
# lsq_slice.toml
# Slice partition sign-off configuration
# --------------------------------------------------------------

include = "signoff/lsq_slice.limits.toml"
design  = "designs/lsq_slice.json"

[files]
synth = "build/lsq_slice/synth.v"
def   = "build/lsq_slice/final.def"
gds   = "build/lsq_slice/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lsq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsq_slice_shift.sdc"]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.2917]
output_ns = [0.0, 0.4167]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
