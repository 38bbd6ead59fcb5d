.. ===========================================================================
.. release_1.0.rst  release build and sign-off of mws_top
.. ===========================================================================

==========================================
Release 1.0 Build and Sign-off of mws_top
==========================================

1. Build
========

A fresh clone of commit 1212c6c, with ``build/`` empty and not linked, ran
``make signoff SIGNOFF_FLAGS=--release`` on 2026-12-22, from 22:27 to 00:00
(93 minutes, Makefile thread counts). It synthesized, placed, routed and
finished the layout, wrote the views, and then ran with ``-k`` the whole
sign-off run held to the release bars, the own checks, the leakage report,
the scan shift simulation, the four-state check of the final netlist, the
equivalence check, the floorplan check, the hand-off folder and its
read-back, and the clock-tree and strip-path reports. Every target passed
(``make signoff rc=0``). The one whole sign-off run of this build was the
release run; no second run was made on it.

The final DEF and the final netlist equal those of run 18 (commit 95dc97b)
byte for byte. The GDS differs: the merge of commit 1ca988b leaves out the
placement blockages.

2. Sign-off, Release Bars
=========================

.. code-block:: text

   signoff run signoff/mws_top.toml -D flow=build/flow -j 4 --release
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mws_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood outside the project's own folder, so the command found no
locked limits to compare there, and took lock as not applicable. The lock
check passed in run 18's sign-off and passes again on commit efc74d7 in the
project folder (``signoff run signoff/mws_top.toml --only lock``: 2 of 2
items). The record check compared 17 figures with ``runs/signoff.csv``
(run 18) and found each equal. Of all the run's figures, only two differ
from run 18's: the rtl check's simulation time (22.0 against 23.7 s) and
the DRC deck's stock markers (106,510 against 106,396), which follow the
GDS without the blockage shapes; DRC violations beyond the stock markers
stay at 0.

3. Own Checks and Reports
=========================

Against the README's target table (run 18), line by line:

============================  ======================  ======================
Figure                        Release build           README, run 18
============================  ======================  ======================
Four-state reset              0 unknown, 412 cycles   0 unknown, 412 cycles
Power, full load              59.788 mW               59.79 mW
Half load share               56.2%                   56.2%
Idle share                    3.9%                    3.9%
Gated flops                   99.5%                   99.5%
SLVT share                    0.3%, then 0.2%         0.2%
Utilization                   58.7%, then 62.2%       62.2%
Aspect                        5.00                    5.00
Leakage at SS, cells          0.806 mW                0.806 mW
Scan shift, final netlist     16 of 16                16 of 16
Equivalence                   EQUIVALENT, 29 s        EQUIVALENT, 31 s
Floorplan check               7 of 7                  7 of 7
Hand-off read-back            every view passes       every view passes
Clock arrivals, core_clk SS   505.9 ps mean, 58.2     505.9 ps mean, 58.2
                              ps spread               ps spread
============================  ======================  ======================

The gating and threshold checks of the build read the placed layout, not
the final one: from an empty build, their default layout was taken before
the final stage existed and exported to the check run. The placed layout
gave 58.7% utilization and 0.3% SLVT. Commit efc74d7 names the final
database in ``make signoff``; ``make signoff SIGNOFF_CHECKS=own-checks`` on
the same build then read ``build/flow/final/mws_top.odb`` and gave 62.2%
and 0.2%, with every other figure as before. CI runs the own checks in a
make call of their own after the final stage, so it read the final layout
throughout.

4. Hand-off Folder
==================

The ``MANIFEST`` of the build names commit 1212c6c and the final database
with sha256 5e4c18cd...7eff9, the same as run 18's build. Every read-back
of the folder passed: the abstract and the three models around a
one-instance wrapper at SS, TT and FF, the abstract against the database
(outline, 612 signal pins, VDD and VSS as 56 M7 straps each, M1 to M7
blocked but at the pins, nothing on M8 and M9), and each mode's constraints
on the final netlist with no unmatched object and no unconstrained endpoint.
