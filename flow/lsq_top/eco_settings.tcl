# ==============================================================
# eco_settings.tcl
# Settings of the top's routed ECO stage
# ==============================================================

# The routed top misses setup on two classes of paths, both read at SS on
# the extracted wires of the detailed route: the return order unit's refill
# readiness lookup, a loop of registers whose logic misses on both sides of
# each register, and the buses that one spine register drives into all
# eight slices across about 200 um of spine. Neither has room for more
# buffers, and the spine's global route has no room for new wires.

# --------------------------------------------------------------
# Routed hold repair
# --------------------------------------------------------------

# Hold repaired on the placement estimate reads about 18 ps worse on the
# extracted wires, and the routed ECO adds some 3,000 hold buffers. The
# incremental route of the nets that they touch did not converge in the
# port rows (top-route-12: 49,761 violations, 21,381 after 8 rounds), so
# every net is routed again from the updated global route, as in the
# route stage, which closed on the same rows.
set eco_route_all        1

# --------------------------------------------------------------
# Faster flavour
# --------------------------------------------------------------

# Cells on the worst path to each endpoint that misses the margin take
# their SLVT twins, which have the same footprint, pins and blockages, so
# no wire changes. The swap stops at the margin, when no late path has an
# LVT cell left, or at a fifth of the top's cells, below the quarter that
# the specification allows. Clock network cells keep LVT.
set swap_suffixes        {_ASAP7_75t_L _ASAP7_75t_SL}
set swap_margin          10.0
set swap_rounds          20
set swap_share_limit     0.20
# The routed top meets hold by 5 ps at FF after hold repair. A swap may
# not take a path's hold slack below 6 ps, the margin that flat timing
# needs beyond the level's own figure.
set swap_hold_floor      6.0
