# --------------------------------------------------------------
# lsq_slice.toml
# Slice partition sign-off configuration
# --------------------------------------------------------------

include = ["signoff/lsq_slice.limits.toml", "signoff/lsq_slice.common.toml"]

[files]
synth = "build/lsq_slice/synth.v"
def   = "build/lsq_slice/final.def"
gds   = "build/lsq_slice/final.gds"
