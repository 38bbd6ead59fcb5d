.. ===========================================================================
.. first_band.rst  record of the first band after START and its layout
.. ===========================================================================

==================================================
The First Band after START in mws_top
==================================================

1. Defect and Mend
==================

The halt on a band of the unexpected seam (record Loss of Step and the
DROP_COUNT Read in mws_top) kept a running block in step, but not in the
first frame after START, which is where software restarts the block after
every BAND_SKIPPED. After START each mws_line_buffer kept only a beat with
tuser = 0b01 and dropped every other beat until then, so a seam 1 band
start there was discarded with its band and never reached the wrong-seam
test in mws_warp_addr, which looks only at bands that a view has counted.
A seam 0 band lost on both views in that frame left the block a frame
behind for good, each band warped with the solution of the frame before,
with no flag. A seam 0 band lost on view B alone made view B count the
next frame's seam 0 band as its first, so every band was blended from
view A's rows of frame N and view B's rows of frame N + 1.

A waiting view now takes any beat with tuser[0] = 1 as the start of its
first band (commit 16edd32). A seam 1 band there, on either view, reaches
the warp's test like any other band and raises BAND_SKIPPED and the halt
(Mesh-Warp Seam Stitcher plan, sections 5.1 and 5.2). Beats without
tuser[0] ahead of the first band start are still discarded with no flag.
The halt's match-beat window and the BAND_SKIPPED latency are counted from
the wrong band's first beat where no band has been warped since START
(Lisboa-MWS Ports and Registers, sections 2.1 and 4).

The model takes any band start after START, and the bench's new run
first_band holds three cases: the seam 0 band lost on both views (A), on
view B alone (B) and on view A alone (C), each followed by START in the
next gap, with the restarted frame's seam 0 band checked bit-exact in A
and B and each BAND_SKIPPED timed from the wrong band's first beat. The
run fails on the RTL before the mend (commit 47a37a4) with 237 errors;
lines of its first version, with cases A and B, are given below.

::

   ERROR cycle 24151: BAND_SKIPPED not set within 2048 cycles of band 1 of frame 0
   ERROR cycle 24175: STATUS after the halt on band 1 of frame 0 is 0x000000f1, expected 0x000000c0
   ERROR cycle 24175: tready of view A, view B and matches 1 1 0 while halted
   ERROR cycle 25327: frame 1 lists not taken within 1000 cycles after START
   ERROR cycle 26129: band 0 row 0 hash 0x4772503c, expected 0x8d560b6e
   ERROR cycle 58263: BAND_SKIPPED not set within 2048 cycles of view B band 1 of frame 2
   ERROR cycle 60145: band 1 row 0 hash 0x14130883, expected 0xfd4d6ebb
   run first_band ended at cycle 68217, 128 output rows checked, 128 wrong

The warp unit bench's skip run, with bands of seams 0, 0, 1 and 0, now
expects the seam 1 band that comes first after the restart to halt the
block again. On the line buffer before the mend it fails with one halt
and a band started before the last restart. Both benches, the other unit
benches and the model's own tests pass on the mended RTL. The bench's ten
runs took 47.8 s together on a lightly loaded machine, against about
43.8 s for the nine before, of which first_band takes about 1 s.

2. Layout
=========

The change was laid out by a new run rather than by a metal-only ECO on
run 53. It removes one term of each view's start-beat decode, so an ECO
would have left the old decode in the layout, dead, beside spares wired
as the new one, and the full flow from an empty build folder took 18
minutes on this machine. Run 56 ran ``make final views`` at the
Makefile's thread counts (placement 4, clock tree, routing and ECO 8).

=====  ======================  ===========  ==========  ============  ==========  =========
Run    Layout                  Setup, SS    Hold        core_clk      Area        SLVT
                                                        spread, SS                share
=====  ======================  ===========  ==========  ============  ==========  =========
53     loss-of-step mends      +5.9 ps      +14.0 ps    52.5 ps       45,620 um2  4.2%
56     commit 16edd32          +8.2 ps      +14.2 ps    34.3 ps       45,744 um2  1.9%
=====  ======================  ===========  ==========  ============  ==========  =========

Setup and hold are the flow's final figures on sign-off's extraction
rules, and the area is that of the cells and SRAMs without fillers and
tap cells. Run 56 had no global-route overflow after repair and no router
violation. Its routed repairs left setup at +14.1 ps on the ECO stage's
own extraction, so the stage's SLVT swap, which takes only cells on paths
within 10 ps of a miss, swapped none. The SLVT cells left are the clock
cells and the repairs' own choices. The core_clk spread at SS came back
to 34.3 ps, within its 51.4 ps target, so its pending row is removed.
The pins are unmoved against release 1.2 (``make check-pins``).

3. Sign-off
===========

Run 57 was a first whole sign-off run on run 56, started before case C
and the latency checks joined the bench; it was stopped once its first 17
checks had passed, gatesim the last of them, so that the run of record
could start on the final bench. Run 58 is the whole run, ``signoff run
signoff/mws_top.toml -j 8 --record`` at commit 2502b45, which took 112
minutes beside a CI trial and ended in SIGNOFF PASS with 28 checks. Its
lines and figures are given below.

::

   PASS  lock, size, design, structure, placement, crossings, equiv, lvs, grid, rtl
   PASS  bench        14 of 14 items passed  (note: the runs took 61 s in all)
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical, parasitics, slack (36 of 36), corners, macros, drc, power
   PASS  routing, ir, exceptions, constrained (19 of 19), clocks (16 of 16), sdc (21 of 21), goals
   SIGNOFF PASS mws_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   func  setup +8.9 ps at SS, hold +14.2 ps at FF; shift setup +2,188 ps, hold +14.2 ps
   port skew core_clk 14.6 ps at SS, 26.0 ps at FF (37.0 allowed); IR drop 0.53%; power 119.2 mW

Its figures stand in ``runs/signoff.csv``. Three mutants survived the
mutation check, which passed its bars: the warp's setup count bit and the
view B line buffer's row_ready_next, both known (Verification Plan,
section 4.6), and ``running_local & ~halting`` stuck at 1 in the warp's
``band_found``, which only repeats band_skip inside the halt, where the
warp unit bench catches it but no port shows it; it has no better test.
The view A term of the wrong-seam test, which survived on run 55, is
killed by case C.

The own checks ran on run 56 at commit dd6ff7c, whose RTL and layout
inputs are those of commit 2502b45: four-state reset 0 unknown in 412
cycles on the RTL and on the final netlist, gated flops 98.5%, SLVT 1.9%,
utilization 62.6%, aspect 5.00, floorplan 7 of 7, pins 0 differences,
scan 16 of 16 chains flushed, equivalence of the final netlist to the RTL
proved, hand-off read-back passed, spares 389.0 um2 (1.97%), cell leakage
at SS 1.255 mW, clock targets 4 of 4 (``make clock-report``), and power at
full, half and idle load 60.325, 33.934 and 2.666 mW (56.3% and 4.4%),
clock network 16.566, 10.283 and 1.835 mW.

A CI trial of commit 2502b45 in a fresh clone with an empty HOME passed 25
of its 25 checks in 56 minutes beside run 58. Its flow wrote run 56's DEF
byte for byte.

4. Clock Pin Offset
===================

``make clock-offset`` on run 56's final database with the parasitics of
sign-off run 58, one corner a session, gave the limits in the following
table in ps.

======  ================  ================  ================  ================  ===========  ===========
Corner  Setup, cfg to     Hold, cfg to      Setup, core to    Hold, core to     Late, at     Early, at
        core              core              cfg               cfg               most         most
======  ================  ================  ================  ================  ===========  ===========
SS      191.5             80.9              86.3              142.2             142.2        80.9
FF      444.5             47.2              282.2             53.0              53.0         47.2
======  ================  ================  ================  ================  ===========  ===========

FF binds both ways: the late limit is the hold of the solver's
``outlier_count_seam1[7]`` to ``u_regs.s_axil_rdata[23]``, and the early
one the hold of ``u_regs.cfg_drop_clear`` to the match intake's copy of it.
The Integration Notes, section 3, give the range, 53.0 ps late and 47.2 ps
early, to the chip, in place of run 53's 30.8 and 46.3 ps.

5. Not Run
==========

``make compare-views`` against release 1.2 (run 50's views) failed on
run 56 with 37 differences, against 40 on run 53, since
``doc/view_moves.txt`` still gives the moves of run 45 and the script
compares tables with changed load axes point by point (record Loss of Step
and the DROP_COUNT Read in mws_top, section 5). The listing and the script
are left for the release. The trial metal-only ECO was not rebuilt. The own checks
were not run again after the bench's case C, which changes no run that
they simulate; the CI trial's own checks ran at commit 2502b45. The halt's
window for match beats (Ports and Registers, section 4) is tested only
after a warped band (sequence run), not for the first band after START,
whose counting point the bench checks through the BAND_SKIPPED latency
alone. The restarted frames' seam 1 bands are not warped in first_band.
