.. ===========================================================================
.. signoff_first.rst  first whole sign-off run
.. ===========================================================================

=====================================
First Whole Sign-off Run of mws_top
=====================================

1. Run
======

The whole sign-off run (``signoff run signoff/mws_top.toml -D flow=FOLDER
-j 4``, 2026-12-22, 81 minutes) read the route of the record Trial
Detailed Route of mws_top, on the RTL of commit c3a0cf7, in both modes and at
the SS, TT and FF corners. That route is unclean and was never filled, so
the run was made to learn every remaining miss, not to sign off. Its
database and DEF were written by ``flow/final.tcl``, whose extraction
stopped on the route's shorts, and its GDS by ``flow/gds_merge.py``. The
RTL was being changed while the run read it (record Narrower Buses Along the
Strip), which spoiled the rtl check.

2. Verdicts
===========

The run ended in SIGNOFF FAIL. The checks fall into the groups of the
following table. Twelve checks failed only because the pending list still
named them although they passed, and that list has been corrected since.

==========================================  ==================================================================
Verdict                                     Checks
==========================================  ==================================================================
Passed                                      lock, size, design, bench, coverage, mutants
Passed, pending row left over               antenna, placement, grid, equiv, corners, power, ir, sdc,
                                            constrained, exceptions, macros, goals
Open, caused by the unclean route           routing, drc, lvs, parasitics, slack, electrical
Open, other causes                          clocks, crossings, structure, gatesim, rtl, record
Not applicable                              frozen, rebuilt, levels, faults
==========================================  ==================================================================

3. Figures
==========

The main figures of the run are given in the following table.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Setup slack, func, SS / TT / FF          -158.4 / +59.8 / +174.9 ps
Hold slack, func, SS / TT / FF           +3.8 / +9.4 / +8.2 ps
Clock arrival core_clk / cfg_clk, SS     540.4 / 562.8 ps
Port-register skew                       20.4 ps (limit 30 ps)
Clock slew at TT                         78.1 ps on 2 pins (limit 60 ps)
Power at TT, workload                    159.5 mW, of which SRAMs 106.5 mW
Static IR drop                           0.68% (4.8 mV)
Router violations                        2,184
DRC markers outside the stock rules      66
Placed cells, taps aside                 133,013
Utilization, cells and SRAMs             69.6%
Mutants caught                           27 of 30, 18 of 20 in control logic
Coverage, lines and branches             99.2%, 98.5%
=======================================  =====================================

4. Misses and Causes
====================

The misses that the route causes (slack, routing, drc, lvs, parasitics,
electrical) follow from the congestion on M6 over the line-buffer SRAMs,
which the row filters of Narrower Buses Along the Strip address. The other
misses have causes of their own.

* clocks: two leaf nets of the view A windows reach 78 ps of slew at TT.
* crossings: synthesis merged the scan bypass mux of the reset
  synchronizers into the logic after it, so core_rst_n reaches 150 registers
  through gates that the case analysis of scan_mode does not block. The
  bypass must stay a separate cell.
* structure: twelve constant outputs (output pixel bits 127:120, bresp,
  rresp) and eighteen unread inputs (write data bits 31:16 and their
  strobes) were not yet listed. They are specified so and are now listed
  under ``[[allow]]``.
* gatesim: from random starts the output register can offer a beat in the
  three cycles before the synchronized reset clears it, and the bench took
  it as the first beat of a band. The bench now waits for the first reset,
  and passes from random starts on the RTL. It has not been rerun on the
  netlists.
* rtl: not judged, because the RTL was being edited during the run.
* record: no figures are recorded in runs/signoff.csv yet.

5. Not Checked
==============

The run judged the trial route, not the layout of the present RTL. Timing on
the SRAMs rests on their typical-only views, so those paths are estimates.
The DRC deck ran on 137 of the die's 684 windows.
