.. ===========================================================================
.. loss_of_step.rst  record of the halt on a lost band and its layout
.. ===========================================================================

==================================================
Loss of Step and the DROP_COUNT Read in mws_top
==================================================

1. Defects and Mends
====================

Two defects of the release 1.3 candidate (run 45) were mended in the RTL,
and the change was laid out once more by a new run.

A DROP_COUNT read presented with its clearing write, or one cycle after
it, returned the old count. mws_regs served the read one cfg_clk cycle
after the write, and the clear reaches the count through cfg_drop_clear
and two core_clk flops, so the count cleared at the same cfg_clk edge that
loaded s_axil_rdata. mws_regs now holds a read while cfg_drop_clear is
high, and the count then reads 0, or 1 for a match dropped in the cycle of
the clear (Lisboa-MWS Ports and Registers, section 4).

The skip rule of the old plan, section 5.2, lost step with the frames for
good. A band of the unexpected seam skipped the expected seam and then
waited for its own, so after a lost band whose frame's lists came late
every later seam 0 band was warped with the previous frame's matches, and
after one frame's bands in swapped order the seam 0 band waited in the ring
for a list of the next frame. The order of the bands can't tell a late band
from an early one, so the new rule treats a band of the unexpected seam,
on either view, as a loss of step: BAND_SKIPPED is raised and the block
halts as after a core reset, keeping its registers, counters and priors,
until START is written in the next frame gap (plan, sections 5.1 and 5.2).
The view B half of the rule came from the review of the change (DR-34): a
band lost on view B alone paired every later band from two frames and
raised only PROTOCOL_ERROR. mws_warp_addr compares both views' seams and
pulses band_skip, mws_match_intake clears running, returns both seams and
MATCH_SEAM to their reset values and holds a later START until every solve
requested before the halt has ended, and each mws_line_buffer empties its
queue and ring when running falls.

Each defect has tests that fail on the RTL before the mend (commit
742a53a) and pass after it. The lines below are from those failing runs.

::

   edges:    DROP_COUNT read in the cycle of its clearing write is 0x00000004, expected 0x00000000
   edges:    DROP_COUNT read one cycle after its clearing write is 0x00000004, expected 0x00000000
   workload: STATUS after the halt on band 1 of frame 1 is 0x000002e1, expected 0x000000c0
   workload: m_pix_tvalid high while halted
   sequence: tready of view A, view B and matches 1 1 0 while halted
   regs unit bench:   DROP_COUNT read 0 cycles after a clear with wstrb 0001 read 0x00001234
   solver unit bench: RUNNING rose while a solve from before the halt was outstanding
   warp unit bench:   band_expected is not seam 0 after band_skip

Case B of the change (one frame's bands swapped) stands at the end of the
workload run, after its measured window, and case A (a lost band whose
lists come late) in the sequence run, each checked bit-exact against the
model on 64 rows of the next frame's band. The bench's nine runs took 41.8
seconds together on a lightly loaded machine and 61 seconds in sign-off
run 55 beside other work, since the two cases add whole bands
(Verification Plan, section 4).

2. Layout Runs
==============

Every run below ran ``make final views`` from an empty or partly emptied
build folder of this machine. The placement ran at 4 threads and the
clock tree, routing and ECO stages at 8, as the Makefile sets them, except
runs 49 and 51, which ran every stage at 4 threads.

=====  =========================================  ===========  ==========  ============  ==========
Run    Layout                                     Setup, SS    Hold        core_clk      Area
                                                                           spread, SS
=====  =========================================  ===========  ==========  ============  ==========
48     commit 742a53a, run 45 rebuilt             +4.7 ps      +11.5 ps    not measured  45,369 um2
49     mends, view A seam only, 4 threads         +0.7 ps      +14.1 ps    34.6 ps       45,734 um2
50     release 1.2 (commit 073f00b) rebuilt       +17.6 ps     +13.8 ps    not measured  45,557 um2
51     mends with view B, 4 threads               -18.6 ps     +14.0 ps    not measured  not kept
52     run 51 from the tree at 8 threads, SLVT    +6.0 ps      +9.2 ps     52.5 ps       not kept
       swaps on every cell of the late paths
53     run 52 with registers kept off the swaps   +5.9 ps      +14.0 ps    52.5 ps       45,620 um2
=====  =========================================  ===========  ==========  ============  ==========

Setup and hold are the flow's final figures on sign-off's extraction rules,
and the area is that of the cells and SRAMs without fillers and tap cells.
Every run had no global-route overflow and no router violation.

Run 49's margin of 0.7 ps was too thin to rely on, and run 51, with the
view B comparison added to the warp, missed by 18.6 ps after the routed
repairs. Its failing paths were of two kinds: the solver's product inputs
(``u_solver.operand_gain[2][1]`` to ``u_product.low_product[29]``, -13.4
ps, 12 of the 20 worst endpoints), and the heads of scan chains 0, 11 and
15, whose scan_in paths in mode func carry 310 ps of hold cells to meet
the input's zero minimum delay at FF. Repair on the routed wires had
stopped at -16.7 ps.

The flow's ECO stage now ends with a swap to SLVT of every cell on a path
that is still within 10 ps of a setup miss, on the same footprint, so no
cell moves and no wire is routed again; a swap that leaves a path through
its cell below the hold margin is taken back (plan, section 9). In run 52
the swap took 3,220 cells and gave +6.0 ps. It also swapped the launching
registers, whose masters load clock leaves that were balanced before, so
run 53 keeps registers and clock gates off the swap: 2,901 cells in three
passes, setup +10.1 ps on the stage's own extraction and +5.9 ps on the
final one, hold +14.0 ps. The SLVT share is 4.2% of the cells (2.1% in
run 45) and the cells' leakage at SS 1.394 mW (1.249 mW).

The core_clk spread at SS is 52.5 ps in runs 52 and 53 alike, so the swap
did not cause it. It misses the 51.4 ps target by 1.1 ps, between the
match intake's list_rdata leaf (388.6 ps) and the solver's operand leaves
(441.1 ps); run 49 gave 34.6 ps. The miss stands in ``signoff/pending``.

3. Sign-off
===========

Run 54 ran the logic, timing and layout groups of the sign-off command on
run 53 and was stopped after its slack check, which passed. Run 55 is the
whole run, ``signoff run signoff/mws_top.toml -j 8 --record``, which took
115 minutes beside the power simulations and a CI trial and ended in
SIGNOFF PASS with 28 checks. Its lines and figures are given below.

::

   PASS  lock, size, design, structure, crossings, lvs, equiv, placement, rtl, grid
   PASS  bench        13 of 13 items passed  (note: the runs took 61 s in all)
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical, parasitics, slack (36 of 36), corners, macros, drc, power
   PASS  ir, exceptions, constrained (19 of 19), clocks (16 of 16), sdc (21 of 21)
   SIGNOFF PASS mws_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   func  setup +6.0 ps at SS, hold +14.0 ps at FF; shift setup +2,173 ps, hold +14.0 ps
   port skew core_clk 17.9 ps at SS, 31.7 ps at FF (37.0 allowed); IR drop 0.66%; power 119.3 mW

Its figures stand in ``runs/signoff.csv``. The layout is that of run 54 and
of the CI trial at commit 1b40ddb, whose flow in a fresh clone wrote the
same DEF byte for byte.

Four mutants survived the mutation check, which still passed its bars. Two
are the known ones (the warp's setup count bit and the view B line
buffer's row_ready_next, Verification Plan, section 4.6). The two new ones
are in the halt's detection: ``band_found`` stuck at 0 in the view A term of
``step_lost``, which no run kills because every halting band in the bench
shows the wrong seam on both views, and ``running_local & ~halting`` stuck
at 1 in ``band_found``, which only repeats band_skip inside the halt, where
the warp unit bench catches it but no port shows it. A lost view A band
with view B whole would kill the first; neither has a better test yet.

The own checks ran on run 53: four-state reset 0 unknown in 412 cycles,
gated flops 98.5%, SLVT 4.2%, utilization 62.5%, aspect 5.00, floorplan 7
of 7, pins 0 differences, scan 16 of 16 chains, equivalence of the final
netlist proved, hand-off read-back passed, spares 389.0 um2 (1.99%), cell
leakage at SS 1.394 mW, and power at full, half and idle load 60.416,
34.008 and 2.804 mW (56.3% and 4.6%), clock network 16.814, 10.504 and
1.936 mW. ``make clock-report`` misses the spread target as section 2
gives.

4. Clock Pin Offset
===================

``make clock-offset`` reads run 53's final database with the parasitics
that the sign-off run extracted at each corner, one corner a session, and
reports the least setup and hold slack of the paths between the two
clocks. A cfg_clk pin that arrives late takes its setup slack from the
paths that cfg_clk launches and its hold slack from those that it
captures, and an early one the reverse. The results on the parasitics of
sign-off run 55 are given in the following table in ps; runs 54 and 55
gave the same figures.

======  ================  ================  ================  ================  ===========  ===========
Corner  Setup, cfg to     Hold, cfg to      Setup, core to    Hold, core to     Late, at     Early, at
        core              core              cfg               cfg               most         most
======  ================  ================  ================  ================  ===========  ===========
SS      327.6             69.5              63.2              154.7             154.7        63.2
FF      495.7             46.3              299.3             30.8              30.8         46.3
======  ================  ================  ================  ================  ===========  ===========

The binding paths are short: at FF the late limit is the hold of
``u_event_stretch.events_held[3]`` to ``u_regs.irq_status[3]`` and the
early one the hold of ``u_regs.cfg_smooth[7]`` to the solver's copy of it;
at SS the early limit is the setup from the core reset synchronizer
through STATUS to ``u_regs.s_axil_rdata[9]``. The Integration Notes,
section 3, give the range, 30.8 ps late and 46.3 ps early, to the chip.
``make clock-offset`` was seen to fail on a run folder without parasitics.

5. Not Run
==========

``make compare-views`` against release 1.2 (run 50) failed with 40
differences, since ``doc/view_moves.txt`` still gives the moves of run 45.
Part of them are not moves: where the new model's load axis differs from
release 1.2's, the script compares the two tables point by point, so it
reported s_axil_rdata[9] at SS as 421.6 ps later where the arc at equal
load is about 160 ps earlier. The listing and the script are left for the
release of this layout. The trial metal-only ECO was not rebuilt on run 53.

A CI trial of commit 1b40ddb in a fresh clone with an empty HOME took 48
minutes beside run 55 and passed 24 of its 25 checks. Its flow wrote run
53's DEF byte for byte. The clocks check failed on the spread; from commit
ee9fff8 on, the clock targets pass a miss only while the pending list
names it, as the slack check does, and the clocks check was not run again
in CI.
