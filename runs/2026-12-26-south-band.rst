.. ==============================================================
.. 2026-12-26-south-band.rst
.. Straps at half the rail run in the top's south rows
.. ==============================================================

======================================================
Straps at half the rail run in the top's south rows
======================================================

1 Scope
=======

These runs took the top's static drop on VSS, which misses its 2.0% share (2.1437%, run top-f-ir
on top-route-11, with the slices' power counted), and the block's VSS drop at 1.25 times peak
power (3.077% against 3%, own check). The RTL, the constraints, the slice and the bump map are
unchanged. The change was not taken into the flow in this work: its layout's routed ECO did not
close, and no sign-off run judged it. The flow at commit 9177adf builds top-route-11 again, and
all of the README's figures still come from that layout. Every flow run used 8 threads.

2 Cause
=======

The worst points of both rails are the input port buffers in the rows along the south edge of
the spine (VSS: input39246 at 231.1 um by 0.81 um, 15.0 mV). Those rows hold the input ports'
buffers, their hold delay cells and the leaf buffers of the port registers' clock three rows
deep, 0.72 mW in the 26 um by 12 um at the spine's south-western corner. They are also the
spine's farthest from a VSS bump: the bump column over the spine's western half has its VDD bump
at the south row (232.85 um by 28.925 um), and the nearest VSS bumps stand 50 um east and 66 um
north. The drop of the rows' VSS falls from 15 mV at the spine's west edge to 2 to 6 mV at its
east edge, near the VSS bump at 282.85 um. VDD, under its own bump there, reads 11.3 mV.

3 Trial analysis
================

A trial analysis (not part of the flow) took top-route-11's routed database, rebuilt its grid
with the flow's grid commands and a variant, gave each instance the power that run top-f-ir's
drop check used (227.33 mW in all, each slice at 22.83 mW), fed each rail at the sign-off's
source points and solved the grid with the kit's layer resistances, as the sign-off's drop check
does. Unchanged, it read the check's figures, VSS 2.14% and VDD 1.61%.

==========================================================  =========  =========
Variant of top-route-11's grid                              VSS (%)    VDD (%)
==========================================================  =========  =========
none (run top-f-ir: 2.1437 and 1.609)                       2.14       1.61
M9 straps of 11 um, one of each net a bump column           1.93       1.41
M8 straps of 1.7 um at 5.4 um                               2.10       not run
spine straps at half the run, 5.4 um, over the whole spine  1.86       not run
spine straps every 1.35 um (almost only the grid above M7)  1.55       not run
rows below 25 um: a strap midway between spine straps       1.87       not run
rows below 25 um: midway and in each edge gap               1.64       1.54
the same below 20 um                                        1.85       not run
the same below 32 um                                        1.64       not run
the same below 30 um, from 0.7 um up                        1.85       not run
the same below 30 um, from 1.3 um up                        2.06       not run
rows below 30 um and above 227.85 um, midway and edges      1.61       1.54
==========================================================  =========  =========

M9 straps of 11 um break the deck's 2 um width limit for M9, and straps of 2 um at 3 or 4 um
(four or three of each net under a pad) could not be made: the grid generator dropped every
second strap of a net. With the spine's straps every 1.35 um the rails have almost no run, and
the south rows read 8 mV inside the band and 10.9 mV in the spine's edge gap, so the grid above
M7 takes about 8 mV there, against the 4.5 mV that the power plan's rail-run table allows for.
At the rows' highest line current, 11.5 uA/um in any 10.8 um of one rail, that leaves the rails
6 mV and a longest run of 6.2 um, against the 10.794 um used. The lowest rails (0.27 um and
0.81 um) carry the input buffers, so a strap that starts above them gains little. With the band
of 25 um or more, the worst point moves to the north edge (an output buffer at 220.5 um by
257.3 um, 11.5 mV); a north band as well gained 0.03%.

4 South band
============

The rows within 30 um of the south edge take an M7 strap of each net midway between two spine
straps and one in the middle of each edge gap, so that their run is 5.397 um and their ends lie
about 2.5 um beyond a strap. The grid generator sets straps over whole rows only, so each new
strap copies its neighbour's wire, via stacks and the M5 and M6 patches that the generator sets
beside each stack, shifted across. Three versions were built by make:

======  ====================================  ==================================================
Run     Where the straps are set              Result
======  ====================================  ==================================================
band-1  grid stage, before the pins           13 south pins moved and the placement changed as a
                                              whole: global route -287.0 ps and 9,729 tracks of
                                              overflow (top-route-11: -200.2 ps, 3,236); stopped
                                              in the detailed route
band-2  after global placement, in the pin    1,776 rectangle-only faults on M6 at the band's via
        runs' gaps, via stacks only           stacks (the patches were not copied) and 5 shorts
                                              where a VDD and a VSS strap took one gap
band-3  after global placement, each strap    the router's checker reads no fault in the band on
        in a gap of its own, with patches     the placed layout; routed, then the ECO stalled
======  ====================================  ==================================================

Band-3 (make at commits e3396ac and 939e033) kept the pins and stood its straps at most 2.1 um
from midway and 0.05 um or more from any pin:

===================================  =================  =================
Flow figure                          top-route-11       band-3
===================================  =================  =================
Placed, global route setup / TNS     -111.0 / -21.55    -116.4 / -27.45
Placed, overflow (tracks)            7,333              5,021
After the tree, setup / TNS          -104.5 / -12.27    -114.2 / -15.05
Global route, setup / TNS            -200.2 / -100.41   -175.9 / -83.76
Overflow after the tree (tracks)     3,236              7,356
Detailed route                       0 after 41 rounds  24, 11, then 0 in three calls
Routed ECO, violations               0                  1,417 after 12 rounds
===================================  =================  =================

The route stage's first call stopped with 24 violations in the return order unit's rows (268 to
273 um by 153 to 160 um), where the count no longer fell, and the router's further calls from
those wires left 11 and then none. That stage now makes up to three calls (commit 939e033); a
level routed clean in one call makes no further call, so the slice and top-route-11 are
unchanged by it. A CI dry run of the band's commit routed the top's first call to the same 24
violations, iteration by iteration, as the make run. The routed ECO of band-3 then stalled in
the same rows with 1,417 violations, and its ECO stage passed the faulty database on, where the
swap stage's extraction failed on the shorts. A trial (t10) ran band-3's ECO stage again by hand
with the same further calls as the route stage: its first call read the same 1,417 violations,
and the second and third left 1,416 each, so more calls do not close the routed ECO there.

5 Open
======

The south band is not in the flow, and the top's VSS drop stays at 2.1437% on top-route-11.
In the 20 um by 30 um of the order unit's rows around the stall (262 to 282 um by 132 to 162
um), the routed ECO's database of band-3 holds 3,749 cells on 75.0% of the area, 198 of them
hold delay cells, against 3,582 cells, 72.9% and 130 in top-route-11's. The band's layout
needs room for the routed ECO's hold buffers in those rows, where
the ECO's route also proved marginal on top-route-10 and top-route-11 (run record of the SLVT
twins), before it can be judged.
