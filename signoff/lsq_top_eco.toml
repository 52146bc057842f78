# --------------------------------------------------------------
# lsq_top_eco.toml
# Sign-off configuration of the top with the slice after its ECO
# --------------------------------------------------------------

# The top's routed layout is the one that make builds, copied unchanged;
# its GDS and timing take the slice after the slice's ECO (make eco-top),
# whose own run is signoff/lsq_slice_eco.toml.

include = ["signoff/lsq_top.limits.toml", "signoff/lsq_top.power.toml", "signoff/lsq_top.common.toml"]

[files]
synth = "build/lsq_top/synth.v"
def   = "build/eco/lsq_top/final.def"
gds   = "build/eco/lsq_top/final.gds"

[[macro]]
name = "lsq_slice"
lef  = "build/eco/lsq_slice/lsq_slice.lef"
gds  = "build/eco/lsq_slice/final.gds"
lib  = { slow = "build/eco/lsq_slice/lsq_slice_SS.lib", typical = "build/eco/lsq_slice/lsq_slice_TT.lib", fast = "build/eco/lsq_slice/lsq_slice_FF.lib" }

[frozen]
start  = "build/lsq_top/final.def"
keep   = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the top's own layout is the routed one that make builds; only the slice inside it changes"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
