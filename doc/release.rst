.. ===========================================================================
.. release.rst  releases of the seam stitcher block
.. ===========================================================================

==================================
Lisboa-MWS Releases
==================================

1. Release 1.2
==============

1.1 Build
---------

Release 1.2 of ``mws_top`` is commit bb4fb79, at which it was built. The
commits after it change only documents and records, and the prerequisites
of one report target (``compare-views`` now builds the final views first,
which CI at bb4fb79 lacked); no input of any result changed. From a fresh clone of
bb4fb79 with ``build/`` empty and the locked limits beside it, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` rebuilt every result to the
GDS, ran the whole sign-off command held to the release bars, the own
checks and reports, built and read back the hand-off views, and then built
the trial metal-only ECO on the final layout and ran its sign-off. The run
is recorded in Release 1.2 Build and Sign-off of mws_top (``runs/``).

The release run ended in **SIGNOFF PASS** twice. The base passed 29
checks, the lock check among them, with the record of 17 figures equal to
run 28's; the trial ECO passed 30, with [frozen] keeping the base layers
and its record equal to run 32's. Its final DEF and netlist equal run
28's byte for byte, every own check passed on the final layout, and the
run took 151 minutes.

1.2 Changes from release 1.1
----------------------------

The changes are listed in the following table.

==================================  ===================================================================
Change                              Effect
==================================  ===================================================================
Revision byte of ID on tie cells    ID reads 0x4D575302; each of the 8 bits has a kept tie-high and
                                    tie-low cell, so a new revision changes metal alone (Ports and
                                    Registers, section 3.1)
Spare cells                         184 units, 3,680 cells, 389.0 um2 (1.99% of the cells) in 45
                                    groups, every placed cell within 48.3 um of one; gates and ties
                                    dont_touch, flops free for the clock tree builder
Metal-only ECO stage (``eco/``)     derivation of spare connections from resynthesized patched RTL,
                                    proved by equivalence; hold chains of spare buffers; routing of
                                    the changed nets with every other wire held; own sign-off
                                    configuration with a frozen base; run by ``make signoff``
Trial ECO (not a release)           revision 0x03 and STATUS bit 11 ERROR_SEEN on spares of group g02;
                                    SIGNOFF PASS with base layers, placement, pins, pin order, outline
                                    and clock tree frozen
row_ready assertion in the line     the invariant that makes the surviving row_ready_next mutant
buffer                              equivalent is checked in every bench run
Solver and warp unit benches        inputs driven 0.1 ns after the rising edge, as a flop drives
                                    them
``make compare-views``,             the views against an earlier release's, and the spares' count,
``make spare-cost``                 area and leakage
Derate advice for the models'       8% late and 5% early (5% late before, which was 3% short)
clock-to-output arcs
==================================  ===================================================================

The ports, registers, outline and views are those of release 1.1, but for
the ID value. The pins keep their edges, layers and sizes, but their order
along the edges changed and they slid by up to 61.9 um (``make
compare-views`` against release 1.1): a chip that placed release 1.1 must
route its connections to the block again.

1.3 Figures
-----------

The main figures of release 1.2 are given in the following table, from
run 28 and its whole sign-off run.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Clock                           core_clk 740.7 ps (1.35 GHz), cfg_clk 1481.4 ps
Setup, worst, SS                +17.6 ps (func), +1,862 ps (shift)
Hold, worst, FF                 +13.8 ps
Die                             608.31 x 123.39 um, 75,059 um2
Utilization                     62.4%, aspect 5.00
Cells                           100,155 synthesized, 139,943 placed
Spare cells                     3,680 in 45 groups, 389.0 um2, 0.0041 mW
                                leakage at SS
SRAMs                           19, each behind a clock gate of its own
Wire length                     1,111,967 um, 0 router violations
Port-register skew              12.2 ps for core_clk at SS (37.0 allowed)
Static IR drop                  0.62% on VSS, 0.35% on VDD (estimate)
Standard-cell power, TT         58.64 mW full, 56.1% half, 3.9% idle
SRAM power, TT, estimate        25.16 mW full, 13.79 mW half, 2.45 mW idle
Leakage, SS 100 C, cells        0.778 mW
Gated flops                     98.6% (99.5% without the spare flops)
Coverage                        99.3% of lines, 98.5% of branches
Mutants caught                  29 of 30, 19 of 20; both survivors shown
                                equivalent
Trial ECO                       SIGNOFF PASS with the base layers frozen
                                (run 32), 61 nets rerouted
==============================  ==========================================

1.4 Known limits
----------------

The limits of release 1.1 still hold, but for these changes:

* The pins moved along their edges against release 1.1 (section 1.2).
* The chip must derate the models' clock-to-output arcs by 8% late and 5%
  early (Integration Notes, section 12).
* The two surviving mutants are shown equivalent by arguments from the RTL
  in the Verification Plan, section 4.6, not by machine proofs.
* The sign-off rtl check proves 17,770 of the 19,996 registers.
* The spare flops count as ungated in the gated-flop figure.
* The ECO stage has been tried on one trial change, and its hold chains
  rest on an estimate of 10 ps a spare buffer, checked by the ECO's timing
  and sign-off.

2. Release 1.1
==============

2.1 Build
---------

Release 1.1 of ``mws_top`` is commit d1b8006, at which it was built. The
commits after it change only documents and records. From a fresh clone of
d1b8006 with ``build/`` empty and the locked limits beside it, ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` rebuilt every result to the
GDS, ran the whole sign-off command held to the release bars, the own
checks and reports, and built and read back the hand-off views. The run is
recorded in Release 1.1 Build and Sign-off of mws_top (``runs/``).

The release run ended in **SIGNOFF PASS**: 29 checks passed, the lock
check among them, and the record of 17 figures equal to run 23's. Its
final DEF and netlist equal run 23's byte for byte, and every own check
passed on the final layout.

2.2 Changes from release 1.0
----------------------------

The changes are listed in the following table.

==================================  ===================================================================
Change                              Effect
==================================  ===================================================================
Each SRAM clocked through a clock   SRAM estimate at idle 27.87 to 2.45 mW (their leakage), at half
gate of its own, enabled by its     load 71.67 to 13.79 mW (54.8% of full load), at full load 71.82 to
chip enable                         25.15 mW; an assertion in each wrapper fails on an edge without
                                    the chip enable
Warp's read request registered in   every SRAM gate and pin sees only flops; read latency unchanged
the solver, first vertex straight
from the memory
SRAM gates hung at the registers'   SRAM clocks -18.5 to +10.5 ps from the registers' mean at SS
level of the tree                   (release 1.0: +12.9 to +64.0 ps)
Index assertions in the line        review finding DR-22 covered in every bench run
buffer and the blend
Final parasitics extracted as       flow's final hold equal to sign-off's, final setup +9.8 ps against
sign-off extracts them; the ECO     sign-off's +11.5 ps (DR-21)
stage reads its constraints on
extracted wires
SRAM estimate held by the power     at most 3.0 mW at idle and 60% of full load at half load
check
Equality-bit stream FIFO weighed    set aside: half-load power rose by 0.76 to 3.96 mW
==================================  ===================================================================

The ports, registers, outline, pins and views are those of release 1.0.
The timing models still carry no derate on their clock-to-output arcs,
since the model writer cannot carry one there (DR-23), and the chip must
apply 5% to them.

2.3 Figures
-----------

The main figures of release 1.1 are given in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Clock                           core_clk 740.7 ps (1.35 GHz), cfg_clk 1481.4 ps
Setup, worst, SS                +11.5 ps (func), +1,804 ps (shift)
Hold, worst, FF                 +14.4 ps
Die                             608.31 x 123.39 um, 75,059 um2
Utilization                     61.6%, aspect 5.00
Cells                           100,102 synthesized, 132,897 placed
SRAMs                           19, each behind a clock gate of its own
Wire length                     1,103,030 um, 0 router violations
Port-register skew              22.7 ps for core_clk at SS (37.0 allowed)
Static IR drop                  0.55% on VSS, 0.43% on VDD (estimate)
Standard-cell power, TT         57.69 mW full, 55.7% half, 3.9% idle
SRAM power, TT, estimate        25.15 mW full, 13.79 mW half, 2.45 mW idle
Leakage, SS 100 C, cells        0.773 mW
Coverage                        99.3% of lines, 98.5% of branches
Mutants caught                  29 of 30, 19 of 20
==============================  ==========================================

2.4 Known limits
----------------

The limits of release 1.0 below still hold, but for these changes:

* A second mutant survives, the view B line buffer's row_ready_next stuck
  at 0 in its unit clock enable; the locked testbench takes no new run for
  it (Verification Plan, section 4.6).
* The sign-off rtl check proves 17,779 of the 20,008 registers.
* The block has 100,102 synthesized cells.

3. Release 1.0
==============

3.1 Build
---------

Release 1.0 of ``mws_top`` is commit efc74d7. It was built at commit
1212c6c, whose inputs to every result are the same; efc74d7 only names the
final layout for the own checks in ``make signoff``. From a fresh clone of
1212c6c with ``build/`` empty, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt every result to the GDS, ran the whole sign-off command held to the
release bars, the own checks and reports, and built and read back the
hand-off views. The run is recorded in Release 1.0 Build and Sign-off of
mws_top (``runs/``). Its layout is identical to that of run 18 (Layout Runs
of mws_top): the final DEF and netlist equal run 18's byte for byte, and the
GDS differs only in leaving out the placement blockages (commit 1ca988b).

The release run ended in **SIGNOFF PASS**, 28 checks passed and the record
of 17 figures equal to run 18's; lock was not applicable in the clone, and
passes in the project folder. Every own check passed on the final layout.

3.2 Views
---------

``make handoff`` builds the following views into ``build/handoff/`` from
the final database, each named in its ``MANIFEST`` with the commit. The
Integration Notes, section 11, describe each.

======================  ==================================================================
File                    View
======================  ==================================================================
``mws_top.gds``         layout, cells merged; SRAMs as empty cells
``mws_top.lef``         abstract: pins on M4 and M5, M7 straps as VDD and VSS, M1 to M7
                        blocked, M8 and M9 free
``mws_top.v``           final netlist after the ECO, with scan, taps and fillers
``mws_top_sim.v``       the same without taps and fillers
``mws_top_ss.lib``      timing model, SS 0.63 V 100 C
``mws_top_tt.lib``      timing model, TT 0.70 V 25 C
``mws_top_ff.lib``      timing model, FF 0.77 V 0 C
``mws_top.spef``        parasitics, one extraction for all three corners
``mws_top_func.sdc``    stand-alone constraints, mode ``func``
``mws_top_shift.sdc``   stand-alone constraints, mode ``shift``
======================  ==================================================================

3.3 Figures
-----------

The main figures of the release build are given in the following table.
Each equals run 18's.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Clock                           core_clk 740.7 ps (1.35 GHz), cfg_clk 1481.4 ps
Setup, worst, SS                +15.1 ps (func), +1,902 ps (shift)
Hold, worst, FF                 +12.8 ps
Die                             608.31 x 123.39 um, 75,059 um2
Utilization                     62.2%, aspect 5.00
Cells                           99,955 synthesized, 138,799 placed
SRAMs                           19
Wire length                     1,120,237 um, 0 router violations
Port-register skew              13.5 ps for core_clk at SS (37.0 allowed)
Static IR drop                  0.55% on VSS, 0.45% on VDD (estimate)
Standard-cell power, TT         59.79 mW full, 56.2% half, 3.9% idle
SRAM power, TT, estimate        71.8 mW full
Leakage, SS 100 C, cells        0.806 mW
Coverage                        99.2% of lines, 98.5% of branches
Mutants caught                  29 of 30, 20 of 20
==============================  ==========================================

3.4 Known limits
----------------

* The SRAMs have typical-only timing and power views. Every timing figure on
  a path through them, the SRAM power, the sign-off power and the IR drop
  are estimates, and the SRAMs are empty cells in the GDS.
* The timing models' clock-to-output arcs carry no derate and are about 5%
  optimistic at the receiving end; the chip must derate them by 5% both
  ways (Integration Notes, section 12).
* The stand-alone constraints count the port budgets from a register clock
  pin inside the block, written out. They serve timing of the block's
  netlist; a chip-level run on the timing models times the ports by the
  models' arcs, which count from the clock pins.
* One mutant of the mutation check, an inverted bit of the warp's band
  setup count, is equivalent and caught by no test (Verification Plan,
  section 4.6).
* The sign-off rtl check proves the next state of 17,775 of the 20,010
  registers and rests the others on random simulation; ``make equiv``
  proves the whole final netlist equal to the RTL.
* The LEF abstract's cut-outs at the pins and straps have not been tried in
  a chip-level route.
* The block has 99,955 synthesized cells against the plan's estimate of
  about 80,000.
