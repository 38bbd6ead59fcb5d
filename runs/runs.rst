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

===  ==========  ==============================  ===================  =========  ==========  =========  ========  =====  ==========
Run  Date        Record                          Stage reached        Setup WNS  Setup TNS   Hold WNS   Overflow  DRC    Area
===  ==========  ==============================  ===================  =========  ==========  =========  ========  =====  ==========
1    2026-12-22  First Full Synthesis            placement            +13.5 ps   0           not timed  n/a       n/a    41,818 um2
2    2026-12-22  Clock Tree Balance, section 1   clock tree, stopped  -108.9 ps  -4,820 ps   not timed  n/a       n/a    not kept
3    2026-12-22  Clock Tree Balance, section 4   clock tree           +5.5 ps    0           -33.0 ps   n/a       n/a    43,638 um2
4    2026-12-22  Clock Tree Balance, section 3   clock tree           +5.5 ps    0           +15.0 ps   n/a       n/a    43,642 um2
5    2026-12-22  Global Route, section 1         global route, bar    -156.4 ps  not kept    +4.6 ps    3,299     n/a    not kept
6    2026-12-22  Global Route, section 3         global route, bar    -232.9 ps  -14,506 ps  +15.0 ps   0         n/a    not kept
7    2026-12-22  Global Route, section 3         global route, bar    -155.2 ps  -23,331 ps  +10.1 ps   0         n/a    not kept
8    2026-12-22  Trial Detailed Route            detailed route       -155.2 ps  -23,331 ps  +10.1 ps   0         1,931  44,598 um2
9    2026-12-22  First Whole Sign-off Run        sign-off of run 8    -158.4 ps  -20,390 ps  +3.8 ps    0         2,184  44,347 um2
10   2026-12-22  Narrower Buses Along the Strip  detailed route       -38.9 ps   not kept    +13.7 ps   0         41     not kept
11   2026-12-22  Closed Route, section 2.1       ECO trial            +2.9 ps    not kept    +13.6 ps   not kept  0      not kept
12   2026-12-22  Closed Route, section 2.2       final, GDS           +5.0 ps    0           +14.7 ps   0         0      45,299 um2
13   2026-12-22  Closed Route, sections 2.3, 3   final, sign-off      +9.7 ps    0           +14.4 ps   0         0      45,299 um2
14   2026-12-22  Closed Route, section 2.4       final, GDS           +2.8 ps    0           +14.6 ps   0         0      45,346 um2
15   2026-12-22  Closed Route, sections 2.5, 4   final, GDS           +12.4 ps   0           +13.6 ps   0         0      45,271 um2
16   2026-12-22  Closed Route, sections 2.6, 5   final, sign-off      +12.0 ps   0           +10.1 ps   0         0      45,469 um2
17   2026-12-22  Outline, section 3              detailed, stopped    +6.4 ps    0           +12.4 ps   0         257    45,141 um2
18   2026-12-22  Outline, sections 4, 5          final, sign-off      +15.1 ps   0           +12.8 ps   0         0      45,739 um2
19   2026-12-22  Release 1.0 Build, section 2    release sign-off     +15.1 ps   0           +12.8 ps   0         0      45,739 um2
20   2026-12-23  Power Recovery, section 1.3     global route, stop   +16.4 ps   0           +15.0 ps   1         n/a    45,003 um2
21   2026-12-23  Power Recovery, section 5       ECO                  +13.0 ps   0           +13.7 ps   0         0      not kept
22   2026-12-23  Power Recovery, section 3       final, GDS           +0.6 ps    0           +14.4 ps   0         0      45,246 um2
23   2026-12-23  Power Recovery, sections 3, 6   final, sign-off      +11.5 ps   0           +14.4 ps   0         0      45,244 um2
24   2026-12-23  Power Recovery, section 2       final, GDS           +16.6 ps   0           +13.3 ps   0         0      not kept
25   2026-12-23  Power Recovery, section 2       final, GDS           +1.6 ps    0           +12.2 ps   0         0      not kept
26   2026-12-23  Power Recovery, section 2       final, GDS           +8.5 ps    0           +14.3 ps   0         0      not kept
27   2026-12-23  Release 1.1 Build, section 2    release sign-off     +11.5 ps   0           +14.4 ps   0         0      45,244 um2
28   2026-12-23  Spares and Trial ECO, sec. 2    final, sign-off      +17.6 ps   0           +13.8 ps   0         0      45,831 um2
29   2026-12-23  Spares and Trial ECO, sec. 3    trial ECO, final     +18.3 ps   0           -7.5 ps    0         0      45,831 um2
30   2026-12-23  Spares and Trial ECO, sec. 3    trial ECO, final     +18.3 ps   0           +13.8 ps   0         0      not kept
31   2026-12-23  Spares and Trial ECO, sec. 4    trial ECO, sign-off  +18.2 ps   0           +13.8 ps   0         0      45,831 um2
32   2026-12-23  Spares and Trial ECO, sec. 4    trial ECO, sign-off  +18.2 ps   0           +13.8 ps   0         0      45,831 um2
33   2026-12-23  Release 1.2 Build, sec. 2, 3    release sign-off     +17.6 ps   0           +13.8 ps   0         0      45,831 um2
34   2026-12-24  Clock Distribution, sec. 1      final, GDS           +17.6 ps   0           +13.8 ps   0         0      45,831 um2
35   2026-12-24  Clock Distribution, sec. 2      clock tree, stopped  not timed  not timed   not timed  n/a       n/a    not kept
36   2026-12-24  Clock Distribution, sec. 2      final, GDS           -25.3 ps   -884.5 ps   +7.0 ps    0         0      not kept
37   2026-12-24  Clock Distribution, sec. 2      clock tree, stopped  not timed  not timed   not timed  n/a       n/a    not kept
38   2026-12-24  Clock Distribution, sec. 2      clock tree, stopped  not timed  not timed   not timed  n/a       n/a    not kept
39   2026-12-24  Clock Distribution, sec. 2      clock tree, stopped  not timed  not timed   not timed  n/a       n/a    not kept
40   2026-12-24  Clock Distribution, sec. 2      final, GDS           +14.3 ps   0           +13.8 ps   0         0      not kept
41   2026-12-24  Clock Distribution, sec. 2      final, GDS           +11.8 ps   0           +5.8 ps    0         0      not kept
42   2026-12-24  Clock Distribution, sec. 2      final, GDS           -6.1 ps    -24.6 ps    +12.7 ps   0         0      not kept
43   2026-12-24  Clock Distribution, sec. 2      final, GDS           +6.3 ps    0           +12.7 ps   0         0      not kept
44   2026-12-24  Clock Distribution, sec. 2      final, GDS           -8.2 ps    -50.2 ps    +13.0 ps   0         0      not kept
45   2026-12-24  Clock Distribution, sec. 3      final, GDS           +4.7 ps    0           +11.5 ps   0         0      45,369 um2
46   2026-12-24  Clock Distribution, sec. 3      final, sign-off      +4.5 ps    0           +11.4 ps   0         0      45,369 um2
47   2026-12-24  Clock Distribution, sec. 4      trial ECO, sign-off  +5.4 ps    0           +11.4 ps   0         0      45,369 um2
48   2026-12-24  Loss of Step, sec. 2            final, GDS           +4.7 ps    0           +11.5 ps   0         0      45,369 um2
49   2026-12-24  Loss of Step, sec. 2            final, GDS           +0.7 ps    0           +14.1 ps   0         0      not kept
50   2026-12-24  Loss of Step, sec. 2            final, GDS           +17.6 ps   0           +13.8 ps   0         0      45,557 um2
51   2026-12-24  Loss of Step, sec. 2            final, GDS           -18.6 ps   -209.9 ps   +14.0 ps   0         0      not kept
52   2026-12-24  Loss of Step, sec. 2            final, GDS           +6.0 ps    0           +9.2 ps    0         0      not kept
53   2026-12-24  Loss of Step, sec. 2            final, GDS           +5.9 ps    0           +14.0 ps   0         0      45,620 um2
54   2026-12-24  Loss of Step, sec. 3            sign-off, partial    +6.0 ps    0           +14.0 ps   0         0      45,620 um2
55   2026-12-24  Loss of Step, sec. 3            final, sign-off      +6.0 ps    0           +14.0 ps   0         0      45,620 um2
56   2026-12-25  First Band after START, sec. 2  final, GDS           +8.2 ps    0           +14.2 ps   0         0      45,744 um2
57   2026-12-25  First Band after START, sec. 3  sign-off, partial    not timed  not timed   not timed  0         0      45,744 um2
58   2026-12-25  First Band after START, sec. 3  final, sign-off      +8.9 ps    0           +14.2 ps   0         0      45,744 um2
===  ==========  ==============================  ===================  =========  ==========  =========  ========  =====  ==========

Runs 2 to 4 time setup and hold with placement estimates and propagated
clocks. A stage that did not reach global or detailed routing shows n/a
for overflow or router violations. Runs 5 to 8 give the figures on the
global routes at the bar ahead of detailed routing, and run 8 lowered that
bar to -200 ps as a trial. Its area is that of the unclean routed layout.
Run 9 gives the sign-off command's own figures on the layout of run 8,
extracted, with the TNS of its 395 missing endpoints. Run 10 is the flow on
the RTL with the row filters; its setup and hold are those on the global
routes after repair.

Runs 11 to 16 are recorded in Closed Route and Whole Sign-off of mws_top.
Run 11 gives only the ECO trial's figures after repair. Runs 12, 14 and 15
give the flow's own figures on the final, extracted layout. Runs 13 and 16
give the sign-off command's worst setup at SS and worst hold over all
corners in both modes. From run 12 on, the route closes with no overflow and no
router violation, and every run reaches the GDS.

Runs 17 and 18 are recorded in Closure in the Outline of mws_top. They are
the first in the outline sized for 62% of the final layout (606.15 x
121.23 um core). Run 17 gives its figures on the global routes after
repair and the router's count when it was stopped after seven passes; run
18 gives the sign-off command's figures, as runs 13 and 16. Run 19 is the
release build of commit 1212c6c from an empty build folder, recorded in
Release 1.0 Build and Sign-off of mws_top; its layout equals run 18's.

Runs 20 to 26 are recorded in Power Recovery in mws_top. Runs 20 to 23
build release 1.1, whose SRAMs each take their clock through a gate of
their own. Run 20 gives the tree's figures, since global routing stopped on
one gcell edge over capacity; run 21 the ECO stage's own figures; run 22
the final timing with the flow's new extraction; and run 23 the sign-off
command's figures. Runs 24 to 26 weigh the equality-bit FIFO on release
1.0's RTL (both queues, the blend's FIFO alone, the write queues alone)
with the flow's figures from before its new extraction; their cell areas
are given in the record.

Run 27 is the release build of commit d1b8006 from an empty build folder,
recorded in Release 1.1 Build and Sign-off of mws_top; its layout equals
run 23's.

Runs 28 to 32 are recorded in Spare Cells and a Trial Metal-Only ECO in
mws_top. Run 28 is the base layout of release 1.2 with its spares and
revision ties. Runs 29 to 32 are the trial ECO on it: run 29 without hold
delay, run 30 a copy with two spare buffers by hand, and runs 31 and 32
the whole sign-off runs of the layout with the derived hold chains. Run 31
failed only on a stale pending row and a missing record, and run 32, with
``--record``, passed. Their areas are the base's, since an ECO adds no
cell.

Run 33 is the release build of commit bb4fb79 from an empty build folder,
base and trial ECO, recorded in Release 1.2 Build and Sign-off of mws_top;
its layouts equal runs 28 and 31.

Runs 34 to 46 are recorded in Clock Distribution of mws_top. Run 34
rebuilds release 1.2's layout, whose clock tree is broken down there.
Runs 35 to 45 weigh designs of the clock distribution: runs 35 and 37 to
39 stopped after the tree and were judged on its estimates, and runs 36
and 40 to 44 ran to the GDS with the flow's own final figures; runs 35 to
43 used release 1.2's placed netlist. Run 45 is the layout of the release
1.3 candidate, with revision 0x03 and the pins from the table, and run 46
the whole sign-off run on it with ``--record``, SIGNOFF PASS with 28
checks; its setup is the worst at SS and its hold the worst over all
corners in both modes. Run 47 is the trial metal-only ECO on run 45, whose sign-off run failed
only its frozen check, on a spare flop's name that the configuration still
gave as release 1.2's; the frozen check alone was run again with the
chosen flop's name.

Runs 48 to 55 are recorded in Loss of Step and the DROP_COUNT Read in
mws_top. Run 48 rebuilds run 45 on this machine with equal figures, and
run 50 rebuilds release 1.2's layout as the reference of the view
comparison. Runs 49 and 51 to 53 lay out the RTL with the halt on a band
of the unexpected seam and the DROP_COUNT read mend: run 49 with view A's
seam compared alone, run 51 with both views' and every stage at 4 threads,
and runs 52 and 53 from the clock tree at the Makefile's thread counts with
the ECO stage's SLVT swap. Run 53 is the layout of the candidate. Run 54 is
a sign-off run of the logic, timing and layout groups on it, stopped after
the slack check to make room for run 55, the whole sign-off run with
``--record``, SIGNOFF PASS with 28 checks. From run 48 on, the area leaves out the tap cells as well as
the fillers.

Runs 56 to 58 are recorded in The First Band after START in mws_top. Run
56 lays out the RTL in which a view waiting for its first band after START
takes any band start, from an empty build folder at the Makefile's thread
counts; it is the layout of the candidate. Run 57 is a whole sign-off run
on it, stopped after its first 17 checks had passed to make room for run
58, the whole run with ``--record``, SIGNOFF PASS with 28 checks; run 58's
setup is the worst at SS and its hold the worst over all corners in both
modes.
