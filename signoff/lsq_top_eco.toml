# --------------------------------------------------------------
# lsq_top_eco.toml
# Sign-off configuration of the top with the slice after its ECO
# --------------------------------------------------------------

# The top's routed layout is the one that make builds, copied unchanged;
# its GDS and timing take the slice after the slice's ECO (make eco-top),
# whose own run is signoff/lsq_slice_eco.toml. The top's own layout does
# not change, so this configuration has no [frozen] table: the sign-off
# refuses a start that is the final layout itself.

# The run takes the level's name, so that the level's pending rows apply.
name    = "lsq_top"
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
