.. ===========================================================================
.. release_1.2.rst  release 1.2 build and sign-off of mws_top
.. ===========================================================================

==========================================
Release 1.2 Build and Sign-off of mws_top
==========================================

1. Build
========

A fresh clone of commit bb4fb79, with ``build/`` empty and not linked and
the locked limits beside it, where the lock check finds them, ran ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on 2026-12-23, from
17:48 to 20:19 (151 minutes, with two CI trials beside it for 82 of
them). It synthesized, placed, routed and finished the layout, wrote the
views, and then ran with ``-k`` the whole sign-off run held to the release
bars, the own checks, the leakage report, the scan shift simulation, the
four-state check of the final netlist, the equivalence check, the
floorplan check, the hand-off folder and its read-back, the clock-tree and
strip-path reports and the spare report. It then built the trial
metal-only ECO on that final layout (patched sources, synthesis,
derivation, timing pass, hold chains, layout, views) and ran the trial's
whole sign-off run, also held to the release bars. Every target passed (``make signoff`` rc=0). This is run 33
of Layout Runs of mws_top.

The final DEF and the final netlist equal those of run 28 byte for byte,
the model-against-flat-timing table equals run 28's, and the hand-off
``MANIFEST`` names commit bb4fb79. The trial ECO built in the clone from that layout has the same hold
connections and final DEF as runs 31 and 32, byte for byte.

2. Sign-off of the Base, Release Bars
=====================================

.. code-block:: text

   signoff run signoff/mws_top.toml -D flow=build/flow -j 8 --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mws_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check ran and passed: no locked file missing or changed and the
locked limits included. The record check compared the 17 figures of
``runs/signoff.csv`` for mws_top (run 28) and found each equal. Of all the
run's figures only the rtl check's simulation time differs from run 28's
(28.1 against 21.9 s).

3. Sign-off of the Trial ECO, Release Bars
==========================================

.. code-block:: text

   signoff run signoff/mws_top_eco.toml -j 8 --out build/signoff/mws_top_eco --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 530 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mws_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The trial's sign-off run took 62 minutes, from 19:17, after the base's
checks and the ECO's build (5 minutes). The frozen check kept base layers,
placement, pins, pin order, outline and clock tree with 0 changes, the
except list matching the spare flop's two names. The record check found
the trial's 17 figures equal to run 32's in ``runs/signoff.csv``: setup
+18.2 ps SS, hold +13.8 ps FF, power 117.53 mW. cells_added and
cells_removed are 1, cells_moved and cells_resized 0, nets_rerouted 61.
Only the rtl check's simulation time differs from run 32's (25.5 against
23.3 s).

4. Against the README
=====================

The release build's figures are compared with the README's target table
and ECO table (run 28, and runs 31 and 32 for the trial) line by line in
the following table.

===========================  =============================  =============================
Figure                       Release build                  README
===========================  =============================  =============================
Sign-off verdict, base       SIGNOFF PASS, 29 checks        SIGNOFF PASS, 28 checks
Lock and record checks       2 of 2, 19 of 19 items         written by --record
Setup, worst, SS             +17.6 ps                       +17.6 ps
Hold, worst, FF, TT, SS      +13.8, +22.1, +38.8 ps         +13.8, +22.1, +38.8 ps
Port skew, core_clk, SS      12.2 ps                        12.2 ps
Static IR drop, VSS, VDD     0.62%, 0.35%                   0.62%, 0.35%
Sign-off power, TT           117.5 mW                       117.5 mW
Standard cells               100,155 synthesized, 139,943   100,155 synthesized, 139,943
                             placed                         placed
Coverage, lines, branches    99.3%, 98.5%                   99.3%, 98.5%
Mutants caught               29 of 30, 19 of 20             29 of 30, 19 of 20
Four-state reset             0 unknown, 412 cycles          0 unknown, 412 cycles
Power, full load, cells      58.641 mW                      58.64 mW
Half load share              56.1%                          56.1%
Idle share                   3.9%                           3.9%
SRAM estimate at idle        2.449 mW                       2.45 mW
SRAM estimate, half load     54.8% of full                  54.8% of full
Gated flops                  98.6%                          98.6%
SLVT share                   0.2%                           0.2%
Utilization                  62.4%                          62.4%
Aspect                       5.00                           5.00
Leakage at SS, cells         0.778 mW                       0.778 mW
Spare cells                  3,680, 389.0 um2 (1.99%),      3,680, 389.0 um2 (1.99%),
                             0.0041 mW at SS                0.0041 mW at SS
Scan shift, final netlist    16 of 16                       16 of 16
Equivalence                  EQUIVALENT, 31 s               EQUIVALENT, 23 s
Floorplan check              7 of 7                         7 of 7
Hand-off read-back           every view passes              every view passes
Clock arrivals, core_clk SS  536.7 ps mean, 51.4 ps spread  536.7 ps mean, 51.4 ps spread
Trial ECO verdict            SIGNOFF PASS, 30 checks        SIGNOFF PASS, 29 checks
Trial ECO, setup, hold       +18.2 ps SS, +13.8 ps FF       +18.2 ps SS, +13.8 ps FF
Trial ECO, frozen figures    1 added, 1 removed, 0 moved,   1 added, 1 removed, 0 moved,
                             0 resized, 61 nets rerouted    0 resized, 61 nets rerouted
===========================  =============================  =============================

Every figure equals the README's but the equivalence check's time; the
clock arrivals are those of the Integration Notes, section 3. The
sign-off run of run 28 counted 28 checks, because its record check only
wrote the figures and was not applicable; the release run's 29 hold the
record check as well; the trial's 30 hold it too, which run 32 only
wrote.
