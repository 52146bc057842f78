====
Runs
====

1 Run table
===========

Each run that decided something is listed below, oldest first. Slack is at SS with 5% OCV and
the setup uncertainty, on placement wires and, after the slash, on global-route wires. Hold is
before any clock tree. No run has reached detailed routing, so there is no DRC count yet.

==============  =========  =====================  ===============  ===========  ========  ==========  ============================
Run             Level      Stage reached          WNS (ps)         TNS (ns)     Hold      Overflow    Area or cells
==============  =========  =====================  ===============  ===========  ========  ==========  ============================
slice-trial-1   slice      global route           -276 / -286      -401 / -534  n/a       2,847       first RTL, no repair
slice-trial-8   slice      global route           -28 / -85        -3.5 / -37   -7.6      4,301       38,496 cells, 59.5% util.
slice-place-2   slice      global route           -81 / -131       -13 / -88    -7.6      5,223       38,359 cells, 59.2% util.
top-place-1     top        global route           -512 / -503      -358 / -484  -7.8      39,922      18,116 flops, spine 83.4%
top-place-2     top        global route           -294 / -358      -325 / -449  -7.7      40,653      55,398 cells, spine 84.2%
slice-place-3   slice      global route           -67 / -162       -18 / -133   +11.8     3,631       ports buffered at the edge
top-place-3     top        global route           -334 / -422      -323 / -447  -7.8      33,113      57,475 cells, spine 81.5%
bench-1         both       RTL bench, 11 runs     n/a              n/a          n/a       n/a         all pass
mutants-1       both       RTL mutants            n/a              n/a          n/a       n/a         top 27/30, 19/20; slice
                                                                                                      27/30, 15/20
equiv-1         both       equivalence            n/a              n/a          n/a       n/a         slice placed and top
                                                                                                      synthesized netlists pass
bench-2         both       RTL bench, 11 runs     n/a              n/a          n/a       n/a         37 entries, all pass
==============  =========  =====================  ===============  ===========  ========  ==========  ============================

The record of these runs is ``2026-12-24-first-trial.rst``.
