# --------------------------------------------------------------
# lsq_top.common.toml
# Top-level sign-off settings shared by the top's configurations
# --------------------------------------------------------------

design  = "design.json"

# The timing audit searches from each of the 1,268 input ports alone, once
# before and once after the path exceptions. Each search visits every
# endpoint of the top and takes 3 to 4 s at SS, so the audit needs close
# to three hours on one core, and more beside other runs.
patience = 5

[[mode]]
name = "func"
sdc  = ["constraints/lsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsq_top_shift.sdc"]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[allow]]
what   = "unread_input"
names  = ["req_addr[0]", "req_addr[1]"]
reason = "the two low address bits select nothing: an access names a whole sector, and configuration registers go by req_addr[7:2] (GRUNDY-LSQ interface, section 7)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "the core reset pin is asynchronous and enters through the two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func"]
reason = "in the functional mode scan_en is held at 0, so no slice reads its scan inputs, and the constraints leave their setup to the shift mode, where they are timed on core_clk"
