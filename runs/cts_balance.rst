.. ===========================================================================
.. cts_balance.rst  clock trees of both clocks and the SRAM clock pins
.. ===========================================================================

=====================================
Clock Tree Balance of mws_top
=====================================

1. First Tree
=============

The first clock tree stage (``make cts``, 2026-12-22) built both trees from
the west edge with BUFx4, BUFx8 and BUFx12 of the LVT library, a skew bound
of 25 ps and clock wires estimated on M5. The SRAM clock pins were taken
off before the tree and each was joined to the register leaf net of its own
clock whose buffer stood nearest. The tree builder reported the following
lines.

.. code-block:: text

   [INFO CTS-0901]  Latency 567.3 - 588.4 ps, skew 21.1 ps, largest slew at a register 45.1 ps
   [INFO CTS-0901]  Latency 154.9 - 157.5 ps, skew 2.6 ps, largest slew at a register 20.9 ps
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 265.5 ps before its last register.

The tree of core_clk spans the strip and passes two levels of clock gates,
and the tree of cfg_clk spans only the control region, so cfg_clk reached
its registers about 420 ps before core_clk at SS. Every path between the
two clocks is timed, and setup repair stopped at -108.9 ps on the paths from
core_clk into ``u_regs.irq`` and ``u_regs.s_axil_rdata``. The hold side of
the same paths would have needed about 420 ps of delay cells each.

The SRAM clock pins fared no better. Up to four line-buffer SRAMs landed on
one leaf net, whose slew rose to 414 ps, and the SRAM clock arrivals spread
from 208 ps to 843 ps against registers near 575 ps.

2. Fix
======

Three changes followed, and the stage was stopped before its repair ended.

* Each SRAM gets a BUFx8 of its own beside its clock pin, fed from the net
  that feeds the nearest register leaf buffer of its clock. The SRAM then
  sits at the registers' level of the tree, and no leaf carries SRAM pins.
* cfg_clk is delayed at its root by a chain of BUFx4, the tree's own kind
  of cell, until its mean register arrival at SS meets that of core_clk.
  The chain scales with the tree across corners, where a delay cell would
  not.
* BUFx16f and BUFx24 are allowed in the tree, with a BUFx24 root and 100 um
  between trunk buffers, which took about 60 ps off the latency of
  core_clk on the same placement.

3. Result
=========

The stage was run again on the placement with the scan chains stitched.
The figures before and after are given in the following table. Both are
at SS with placement wire estimates, and the hold figures count the
15 ps margin that the repair keeps.

======================================  ===============  ===============
Figure                                  First tree       Balanced trees
======================================  ===============  ===============
core_clk mean register arrival, SS      571.1 ps         565.3 ps
cfg_clk mean register arrival, SS       152.4 ps         564.5 ps
core_clk mean register arrival, FF      347.3 ps         347.3 ps
cfg_clk mean register arrival, FF       89.0 ps          329.9 ps
cfg_clk delay buffers                   0                16
SRAM clock arrivals, SS                 208 to 843 ps    at leaf level
Setup WNS after repair                  -108.9 ps        +5.5 ps
Hold WNS after repair                   not reached      +15.0 ps
Cell area                               not reached      43,642 um2
======================================  ===============  ===============

The port registers, which the input and output budgets count from, lay
within 17.2 ps of their clock's mean arrival at SS and 8.4 ps at FF,
against 30 ps allowed. The two clocks stay 20 ps
apart at FF, because the chain and the tree do not scale alike there.

4. Not Checked
==============

The delay of the cfg_clk chain was matched on placement estimates at SS
only. The stage ran once with repair_design after the hold repair, which
resized hold cells and left -33.0 ps of hold on SRAM write data, so
repair_design now runs ahead of the hold repair.
