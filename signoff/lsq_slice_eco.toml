# --------------------------------------------------------------
# lsq_slice_eco.toml
# Sign-off configuration of the slice after its ECO
# --------------------------------------------------------------

# The ECO (eco/slice_period.tcl, make eco-slice) gives the cells on the
# slice's late inner paths their SLVT twins in a copy of the routed slice
# that make builds. Only cell masters change: no cell, fill cell, pin or
# wire moves, so the comparison with the routed slice keeps all but the
# base layers, whose implants the twins change.

include = ["signoff/lsq_slice.limits.toml", "signoff/lsq_slice.common.toml"]

[files]
synth = "build/lsq_slice/synth.v"
def   = "build/eco/lsq_slice/final.def"
gds   = "build/eco/lsq_slice/final.gds"

[frozen]
start  = "build/lsq_slice/final.def"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "the ECO swaps cell masters for their threshold twins, which keep footprint, pins and blockages"

# The ECO's own targets: masters alone change
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0
