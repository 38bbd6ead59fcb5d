.. ===========================================================================
.. runs.rst  table of the layout runs of mws_top
.. ===========================================================================

=====================================
Layout Runs of mws_top
=====================================

1. Runs
=======

Each run that decided something is listed in the following table, with
its record where it has one. Setup and hold are the worst slack over the
SS and FF corners, in the functional mode, on the wires of the stage
reached: placement estimates up to the clock tree, global routes after it.
Overflow counts tracks over the global router's adjusted capacity, and DRC
counts the router's violations after detailed routing. Area is standard
cells and SRAMs, without fillers.

===  ==========  =======================  ===================  =========  ==========  =========  ========  =====  ==========
Run  Date        Record                   Stage reached        Setup WNS  Setup TNS   Hold WNS   Overflow  DRC    Area
===  ==========  =======================  ===================  =========  ==========  =========  ========  =====  ==========
1    2026-12-22  synth_first              placement            +13.5 ps   0           not timed  n/a       n/a    41,818 um2
2    2026-12-22  cts_balance, section 1   clock tree, stopped  -108.9 ps  -4,820 ps   not timed  n/a       n/a    not kept
3    2026-12-22  cts_balance, section 4   clock tree           +5.5 ps    0           -33.0 ps   n/a       n/a    43,638 um2
4    2026-12-22  cts_balance, section 3   clock tree           +5.5 ps    0           +15.0 ps   n/a       n/a    43,642 um2
5    2026-12-22  route_global, section 1  global route, bar    -156.4 ps  not kept    +4.6 ps    3,299     n/a    not kept
6    2026-12-22  route_global, section 3  global route, bar    -232.9 ps  -14,506 ps  +15.0 ps   0         n/a    not kept
7    2026-12-22  route_global, section 3  global route, bar    -155.2 ps  -23,331 ps  +10.1 ps   0         n/a    not kept
8    2026-12-22  route_detailed           detailed route       -155.2 ps  -23,331 ps  +10.1 ps   0         1,931  44,598 um2
9    2026-12-22  signoff_first            sign-off of run 8    -158.4 ps  -20,390 ps  +3.8 ps    0         2,184  44,347 um2
10   2026-12-22  route_narrow_buses       detailed route       -38.9 ps   not kept    +13.7 ps   0         41     not kept
===  ==========  =======================  ===================  =========  ==========  =========  ========  =====  ==========

Runs 2 to 4 time setup and hold with placement estimates and propagated
clocks. A stage that did not reach global or detailed routing shows n/a
for overflow or router violations. Runs 5 to 8 give the figures on the
global routes at the bar ahead of detailed routing, and run 8 lowered that
bar to -200 ps as a trial. Its area is that of the unclean routed layout.
Run 9 gives the sign-off command's own figures on the layout of run 8,
extracted, with the TNS of its 395 missing endpoints. Run 10 is the flow on
the RTL with the row filters; its setup and hold are those on the global
routes after repair.
