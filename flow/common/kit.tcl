# ==============================================================
# kit.tcl
# Kit views, cell choice and wire model
# ==============================================================

set platform $::env(PLATFORM)

# Views
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Cell choice
# The RVT buffer is read only as the ports' driving cell. DFFHQx4 has no
# scan twin, and the thin x1p and xp cells crowd pin access.
set_dont_use $::env(PNR_DONT_USE)

# Wire model
source $platform/setRC.tcl
