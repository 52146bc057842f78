# --------------------------------------------------------------
# lsq_slice.common.toml
# Slice sign-off settings shared by the slice's configurations
# --------------------------------------------------------------

design = "designs/lsq_slice.json"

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
