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
# extracted wires. The routed repair put 3,232 buffers on 1,032 ends under
# its 10 ps margin (1,390 for 36 ends at 0 ps), and neither the incremental
# route of the nets that they touched nor a new route of every net
# converged in the port rows and the order unit's rows (top-route-12:
# 21,381 violations after 8 rounds, 8,933 after two calls of a new route,
# 2,647 at 0 ps). Each end under the margin gets one delay cell instead,
# where setup keeps 60 ps for it. The margin covers the sign-off's
# extraction, which read the worst end 0.3 ps below the flow's, and flat
# timing, which read it 1.3 ps below the level's own figure. Paths from a
# slice's outputs take 6 ps, because the slice's fast view gives its
# outputs a later clock-to-output than the sign-off reads: at 2 ps, five
# ends in the miss unit's holding rows still missed by up to 0.7 ps.
set eco_route_all          0
set eco_hold_repair        0
set eco_hold_cell          HB2xp67_ASAP7_75t_L
set eco_hold_margin        2.0
set eco_hold_block_margin  6.0
set eco_hold_setup_room    60.0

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
# No hold repair follows the swap. A swap may not take a path's hold
# slack below 6 ps, the margin that flat timing needs beyond the level's
# own figure, or below what it was if that was lower.
set swap_hold_floor      6.0
