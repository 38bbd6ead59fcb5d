.. ===========================================================================
.. release_1.1.rst  release 1.1 build and sign-off of mws_top
.. ===========================================================================

==========================================
Release 1.1 Build and Sign-off of mws_top
==========================================

1. Build
========

A fresh clone of commit d1b8006, with ``build/`` empty and not linked and
the locked limits beside it, where the lock check finds them, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on 2026-12-23, from 05:21 to 06:43
(82 minutes, with a CI trial beside it for the first 34). It synthesized,
placed, routed and finished the layout, wrote the views, and then ran with
``-k`` the whole sign-off run held to the release bars, the own checks, the
leakage report, the scan shift simulation, the four-state check of the
final netlist, the equivalence check, the floorplan check, the hand-off
folder and its read-back, and the clock-tree and strip-path reports. Every
target passed (``make signoff`` rc=0). This is run 27 of Layout Runs of
mws_top.

The final DEF and the final netlist equal those of run 23 byte for byte,
and the hand-off ``MANIFEST`` names commit d1b8006.

2. Sign-off, Release Bars
=========================

.. code-block:: text

   signoff run signoff/mws_top.toml -D flow=build/flow -j 8 --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mws_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the locked limits beside the clone, the lock check ran and passed: no
locked file missing or changed, no pending row off the locked list, and the
locked limits included. The record check compared the 17 figures of
``runs/signoff.csv`` (run 23) and found each equal. Of all the run's
figures only the rtl check's simulation time differs from run 23's (27.4
against 30.8 s).

3. Against the README
=====================

The release build's figures are compared with the README's target table
(run 23) line by line in the following table.

===========================  =============================  =============================
Figure                       Release build                  README, run 23
===========================  =============================  =============================
Sign-off verdict             SIGNOFF PASS, 29 checks        SIGNOFF PASS, 28 checks
Lock check                   3 of 3 items                   3 of 3 items
Record check                 19 of 19 items equal           written by --record
Setup, worst, SS             +11.5 ps                       +11.5 ps
Hold, worst, FF              +14.4 ps                       +14.4 ps
Port skew, core_clk, SS      22.7 ps                        22.7 ps
Static IR drop, VSS, VDD     0.55%, 0.43%                   0.55%, 0.43%
Sign-off power, TT           116.6 mW                       116.6 mW
Coverage, lines, branches    99.3%, 98.5%                   99.3%, 98.5%
Mutants caught               29 of 30, 19 of 20             29 of 30, 19 of 20
Four-state reset             0 unknown, 412 cycles          0 unknown, 412 cycles
Power, full load, cells      57.688 mW                      57.69 mW
Half load share              55.7%                          55.7%
Idle share                   3.9%                           3.9%
SRAM estimate at idle        2.449 mW                       2.45 mW
SRAM estimate, half load     54.8% of full                  54.8% of full
Gated flops                  99.5%                          99.5%
SLVT share                   0.2%                           0.2%
Utilization                  61.6%                          61.6%
Aspect                       5.00                           5.00
Leakage at SS, cells         0.773 mW                       0.773 mW
Scan shift, final netlist    16 of 16                       16 of 16
Equivalence                  EQUIVALENT, 36 s               EQUIVALENT, 40 s
Floorplan check              7 of 7                         7 of 7
Hand-off read-back           every view passes              every view passes
Clock arrivals, core_clk SS  529.8 ps mean, 44.1 ps spread  529.8 ps mean, 44.1 ps spread
===========================  =============================  =============================

Every figure equals the README's but the equivalence check's time. The
sign-off run of run 23 counted 28 checks, because its record check only
wrote the figures and was not applicable; the release run's 29 hold the
record check as well.
