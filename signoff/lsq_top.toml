# --------------------------------------------------------------
# lsq_top.toml
# Top-level sign-off configuration
# --------------------------------------------------------------

include = ["signoff/lsq_top.limits.toml", "signoff/lsq_top.power.toml", "signoff/lsq_top.common.toml"]

[files]
synth = "build/lsq_top/synth.v"
def   = "build/lsq_top/final.def"
gds   = "build/lsq_top/final.gds"

[[macro]]
name = "lsq_slice"
lef  = "build/lsq_slice/lsq_slice.lef"
gds  = "build/lsq_slice/final.gds"
lib  = { slow = "build/lsq_slice/lsq_slice_SS.lib", typical = "build/lsq_slice/lsq_slice_TT.lib", fast = "build/lsq_slice/lsq_slice_FF.lib" }
