# ==============================================================
# kit.tcl
# Kit views, corners, cell choice and wire model
# ==============================================================

set platform $::env(PLATFORM)

# --------------------------------------------------------------
# Layout views
# --------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------

# Stages from the clock tree on load the fast corner beside the slow one,
# so that hold is repaired where it is tightest. The SRAM has a typical
# view only, which serves both corners under its own derate. A library
# name is read once a session, so the fast corner takes a renamed copy.
if {[info exists ::env(FAST_CELL_LIBS)]} {
    set timing_corners {SS FF}
    dict set corner_libs SS [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
    dict set corner_libs FF [concat $::env(FAST_CELL_LIBS) $::env(FAST_MACRO_LIBS)]
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    regexp {_(SS|TT|FF)_} [lindex $::env(CELL_LIBS) 0] -> single_corner
    set timing_corners [list $single_corner]
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# --------------------------------------------------------------
# Cell choice
# --------------------------------------------------------------

# The RVT buffer is read only as the ports' driving cell. DFFHQx4 has no
# scan twin, and the thin x1p and xp cells crowd pin access.
set_dont_use $::env(PNR_DONT_USE)

# --------------------------------------------------------------
# Wire model
# --------------------------------------------------------------

source $platform/setRC.tcl

# --------------------------------------------------------------
# Tool procedures
# --------------------------------------------------------------

source $::env(PNR_HOOKS)
