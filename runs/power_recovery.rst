.. ===========================================================================
.. power_recovery.rst  SRAM clock gates, stream FIFOs and review findings
.. ===========================================================================

============================
Power Recovery in mws_top
============================

1. SRAM Clock Gates
===================

1.1 Cause
---------

The power table of release 1.0 (run 18) gave the SRAMs an estimated
27.871 mW at idle, 71.674 mW at half load and 71.819 mW at full load,
against 2.323 mW of standard cells at idle. The SRAM views charge their
clock energy on every clock edge, and every SRAM was clocked from core_clk
or its unit clock on cycles with no access. Each of the 19 SRAMs now takes
its clock through a clock gate of its own beside the macro, enabled by its
chip enable, with the scan mode as test enable (commit 277b516). The
Lisboa-MWS Mesh-Warp Seam Stitcher specification, section 9, gives the
sources of the enables.

1.2 Solution memories
---------------------

The warp's read of a solution memory was the one access whose enable came
from another unit's port. The solver's unit bench drives that port from the
testbench, and the simulator applied the testbench's change before the
gated clock's edge reached the memory, so every read returned the row
before. A copy of the bench that drove the port 0.1 ns after the edge read
every row correctly, so the fault lay in the bench's timing, not in the
design. The locked bench stays as it is, and the solver registers the
request ahead of the memories instead. The first vertex of the row then
goes to the warp straight from the memory's output, and the read latency
of the specification, section 11, is unchanged. The unit bench passes 9 of
9 and the top-level bench 9 of 9.

1.3 Clock arrivals
------------------

The clock tree stage hangs each gate, with a BUFx12 to drive the macro's
25 fF clock pin, where a leaf buffer would stand. The gate and buffer take
about 57 ps at SS against 49.5 ps for the BUFx8 that clocked each SRAM in
release 1.0. The first build with this change (run 20) put the SRAMs 36 to
90 ps behind the registers' mean while the tree was built, and global
routing ended with one gcell edge over its capacity in front of the pong
memory's pins, among the hold buffers of the SRAM inputs. The stage now
moves a gate up the tree, a level at a time and twice at most, while its
SRAM is more than 25 ps behind the mean. In run 22, 19 gates moved once and
10 twice. The arrivals of each SRAM clock pin against the registers' mean
of core_clk at SS are compared in the following table, from ``make
sram-paths`` on the final layouts.

==================================  ====================  ====================
Figure at SS                        Release 1.0 (run 18)  Release 1.1 (run 23)
==================================  ====================  ====================
SRAM clock against the mean         +12.9 to +64.0 ps     -18.5 to +10.5 ps
Registers' spread of core_clk       58.2 ps               44.1 ps
Worst slack into a gate's enable    no gate               +53.9 ps (match list)
Worst slack into an SRAM's pins     +10.7 ps              +13.8 ps
Worst read of a line buffer SRAM    +237.4 ps             +255.7 ps
Worst read of any SRAM              +110.0 ps             +117.8 ps (solution)
==================================  ====================  ====================

The line buffers' reads feed the 2x2 window gather, which kept its margin.
The enables were also read after placement with ideal clocks (worst +137.4
ps) and after the tree (worst +46.9 ps, both on the match lists). Run 18
was read with its own flow's extraction and run 23 with the extraction
of section 3.

1.4 Power
---------

``make check-power`` on the final netlists with their routed parasitics,
at TT from the locked bench's activity, gives the following figures in mW.

==================  =======  =======  =======  =======  =======  =======
Figure              1.0      1.0      1.0      1.1      1.1      1.1
                    full     half     idle     full     half     idle
==================  =======  =======  =======  =======  =======  =======
Standard cells      59.788   33.584   2.323    57.688   32.115   2.261
Share of full load  100%     56.2%    3.9%     100%     55.7%    3.9%
SRAMs, estimate     71.819   71.674   27.871   25.153   13.785   2.449
Total, estimate     131.607  105.258  30.194   82.841   45.900   4.710
==================  =======  =======  =======  =======  =======  =======

The SRAM estimate at idle is now the SRAMs' leakage alone, 2.449 mW
against at most 3.0 mW, and at half load 54.8% of its full-load figure
against at most 60%. 99.5% of the flops are gated (19,070 of 19,164), and
the SLVT share is unchanged.

2. Equality-Bit Stream FIFO
===========================

The equality-bit FIFO of Energy Reduction in Queues and Stacks by Adaptive
Bitwidth Compression (sections 2 and 3) was built on release 1.0's RTL for
the blend's output FIFO (14 entries of 120 bits and a tag) and for the
line buffers' write queues (7 entries): 10-bit fields, each behind a clock
gate of its own, an equality bit stored per field, a reference register of
the last word written, and the word rebuilt on the read side. In the line
buffers each equality bit refers to the word pushed before it, so that the
queue can still write its second word ahead of its first. Every variant
passed the nine bench runs and was laid out to the final stage with no
router violation and no negative slack. ``make check-power`` then gave the
following standard-cell figures, in mW, on the same windows as release 1.0.

===================  =======  =======  =======  =========  ==========  ===========
Variant              Full     Half     Idle     Setup WNS  Cell area   Utilization
===================  =======  =======  =======  =========  ==========  ===========
Release 1.0          59.788   33.584   2.323    +6.4 ps    19,426 um2  62.2%
Both queues          64.749   37.785   2.256    +16.6 ps   19,890 um2  62.9%
Blend FIFO only      60.119   34.339   2.463    +1.6 ps    19,449 um2  62.3%
Write queues only    64.656   37.545   2.434    +8.5 ps    20,033 um2  63.1%
===================  =======  =======  =======  =========  ==========  ===========

Only 0.9% of the blend's fields and none of the write queues' fields
repeated the word before them in the half-load window, since the pixel
components change from one beat to the next. The reference registers,
equality bits and 407 field gates therefore cost more than they saved,
mostly in clock power. Neither queue keeps the scheme. The variant is kept
as ``runs/eqbit_fifo.patch`` against commit 928d298, and the setup figures
are the flow's own from before section 3.

3. Flow Timing Against Sign-off
===============================

Release 1.0's flow reported +6.4 ps of setup at SS and sign-off +15.1 ps.
The two lay on different endpoints. On the flow's worst endpoint
(``low_product[32]`` of a solver multiplier) sign-off was 9.9 ps better, as
the following table shows, in ps.

==========================  ============  ==========================  =========
Part of the path            Flow, run 18  Flow with sign-off's SPEF   Sign-off
==========================  ============  ==========================  =========
Launch clock latency        556.39        566.46                      566.56
Capture clock latency       470.90        478.46                      478.55
Clock pessimism removed     45.64         46.36                       46.40
Data path                   655.13        648.70                      643.31
Slack                       6.39          10.90                       16.31
==========================  ============  ==========================  =========

Derates, the SRAMs' 10%, the uncertainty and the slews agreed. The layout
tool's own extraction gave 6.9% more net capacitance than sign-off's with
the same rules (4.5 ps here), and its model of inputs that switch together
added 5.4 ps. The extraction also left hold at FF up to 8.5 ps better in the
flow than at sign-off, so the flow was the optimistic one there. The final
stage now extracts from the final DEF with OpenROAD and the platform's via
resistances, which gives sign-off's SPEF line for line, and reads the SPEF,
the constraints and the SPEF again, as sign-off does (commit 0d0c846). On
run 18's database this gave setup +10.9 ps and hold +12.8 ps, equal to
sign-off's hold. The joint-input model is left on, since it is only
pessimistic.

Both stages also read the constraints before any parasitics, so each port
budget took its reference register on bare wires, and input ports came out
about 6 ps better than at sign-off. Run 22 showed it: the ECO stage saw
+8.4 ps, while the final timing gave +0.6 ps on ``s_match_tlast``. The ECO
stage now reads the constraints again after its extraction. In run 23 it
found -8.4 ps on the match inputs and closed it, and the final timing gave
+9.8 ps.

4. Timing Models and Derates
============================

The SS model was written from run 18's database with no derate, with the
sign-off derates, and with them doubled, and read back at a 4 fF load. The
figures are given in the following table, in ps.

==================================  ============  ============  ============  ============
Arc at SS                           No derate     5% derate     Doubled       Flat timing
==================================  ============  ============  ============  ============
m_pix_tvalid, late clock to output  723.03        723.03        723.03        759.38
irq, late clock to output           740.39        740.39        740.39        777.41
s_pix_a_tdata[0] setup              -281.55       -248.79       -216.03       n/a
core_clk minimum period             682.41        734.31        787.81        n/a
==================================  ============  ============  ============  ============

The model writer carries the derates into the setup, hold, minimum-period
and pulse-width arcs but never into the clock-to-output arcs, which stay
about 4.8% short of the flat timing. The chip must therefore derate the
model's output arcs by 5% late and early, and not its setup and hold arcs,
which hold the block's derates already (Integration Notes, section 12).
The minimum period of cfg_clk in the released SS model is 787.7 ps, not
the 743.7 ps that the notes gave; that was the figure without derates.

5. Runs
=======

The runs of this record are given in the following table. Setup and hold
are the flow's own figures at SS and FF on the stage reached.

===  ==========================================  ===================  =========  =========  ========  =====
Run  Change                                      Stage reached        Setup      Hold       Overflow  DRC
===  ==========================================  ===================  =========  =========  ========  =====
20   gates at leaf level                         global route, stop   +16.4 ps   +15.0 ps   1         n/a
21   every gate one level up                     ECO                  +13.0 ps   +13.7 ps   0         0
22   gates moved by arrival                      final                +0.6 ps    +14.4 ps   0         0
23   ECO reads the constraints after extraction  final, sign-off      +9.8 ps    +14.4 ps   0         0
===  ==========================================  ===================  =========  =========  ========  =====

Run 20 gives the tree's figures, since global routing stopped on its
overflow. Run 21 gives the ECO stage's own figures, and runs 22 and 23
those of the final timing with the extraction of section 3.

6. Sign-off of Run 23
=====================

The whole sign-off run, ``make signoff-run SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` on the final layout of run 23 (2026-12-23, 61 minutes),
ended as follows, and wrote its figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1848 s
   PASS  clocks       16 of 16 items passed, 3175 s
   PASS  power        4 of 4 items passed, 3255 s
   PASS  ir           2 of 2 items passed, 3524 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mws_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are compared with release 1.0's run 18 in the following
table.

================================  ===========================  ===========================
Figure                            Run 18 (release 1.0)         Run 23 (release 1.1)
================================  ===========================  ===========================
Setup, worst, SS                  +15.1 ps, solver multiplier  +11.5 ps, s_match_tdata[63]
Hold, worst, FF                   +12.8 ps                     +14.4 ps, a row filter tap
Flow's final setup, SS            +6.4 ps                      +9.8 ps
Port-register skew, core_clk, SS  13.5 ps                      22.7 ps (37.0 allowed)
Synthesized cells                 99,955                       100,102
Wire length                       1,120,237 um                 1,103,030 um
Sign-off power, TT, workload      165.2 mW                     116.6 mW
Static IR drop, VSS and VDD       0.55% and 0.45%              0.55% and 0.43%
Mutants caught                    29 of 30, 20 of 20           29 of 30, 19 of 20
================================  ===========================  ===========================

The worst setup path now runs from the match stream's inputs, whose budget
counts from the mean clock arrival, to the intake's registers. The new
control-logic survivor is described in Lisboa-MWS Verification Plan,
section 4.6. The own checks passed on the same layout: power as in section
1.4, 99.5% of flops gated, SLVT 0.2% of cells, no unknown control output in
412 cycles after reset on the RTL and on the final netlist, 16 of 16 scan
chains flushed, the final netlist proved equal to the RTL, 7 of 7 floorplan
items (utilization 61.6%), and every hand-off view read back. The layout
pictures in ``runs/`` (``mws_top_layout.png``, ``mws_top_routing.png``) are
those of run 23.

7. Not Checked
==============

* The equality-bit variants were not run through sign-off, equivalence or
  the own checks other than the power check.
* The solver's unit bench passes only because the request is registered.
  A testbench that drives a port at the clock edge into a gated clock's
  enable can still lose an access in the simulator.
