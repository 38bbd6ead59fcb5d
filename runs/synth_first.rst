.. ===========================================================================
.. synth_first.rst  first full synthesis against the size estimate
.. ===========================================================================

==================================
First Full Synthesis of mws_top
==================================

1. Run
======

The complete top, with every unit present and LANES = 4, was synthesized by
``make synth`` at the SS corner (0.63 V, 100 C) under the functional
constraints, and carried through ``make place``. Registers were kept as the
RTL writes them and the clock gates as instantiated. The netlist has 92,484
standard cells and 19 SRAMs. Of the cells, 16,695 are flip-flops and 109
are clock gates.

The plan estimates 80,000 placed cells, of which about 8,000 are clock
tree, hold buffers and scan. The synthesized netlist therefore compares with
72,000 cells, as the following table shows.

==============================  ==========  ==========  ==========
Figure                          Estimate    Synthesis   Difference
==============================  ==========  ==========  ==========
Standard cells                  72,000      92,484      +28%
Standard cell area (LEF sizes)  12,000 um2  13,369 um2  +11%
SRAM area                       26,032 um2  26,039 um2  0%
==============================  ==========  ==========  ==========

2. Cells by Unit
================

The flat netlist carries no unit boundaries, so the cells were counted in a
second build that kept each unit as a module. That build has 91,887 cells,
within 1% of the flat one. The counts are compared with the plan's unit
sizes in the following table.

====================  ========  ===========  ==========  ==========
Unit                  Plan      Synthesis    Flip-flops  Difference
====================  ========  ===========  ==========  ==========
mws_regs              3,000     513          146         -2,487
mws_event_stretch     50        38           10          -12
mws_match_intake      1,000     990          242         -10
mws_solver            28,000    31,979       4,687       +3,979
mws_line_buffer (2)   10,000    9,776        4,540       -224
mws_warp_addr         6,000     10,011       1,911       +4,011
mws_sampler (2)       20,000    31,120       2,940       +11,120
mws_blend             4,000     7,379        2,213       +3,379
mws_top               0         81           6           +81
Total                 72,050    91,887       16,695      +19,837
====================  ========  ===========  ==========  ==========

The two samplers hold more than half of the excess. The warp address unit
came out 67% and the blend 84% over their estimates, while the register
file came out at a sixth of its estimate.

3. Decision
===========

The planned size is corrected to about 92,000 synthesized cells and about
103,000 placed cells before the clock tree. LANES stays 4, because the level
fits the machine (one flat ASAP7 level of up to about 110,000 synthesized
cells) and a lower lane count would miss the band time. Cell area is 11%
over the plan, so the 62% utilization gives a core of 564.30 x 112.86 um,
close to the planned 557 x 111 um.

4. Placement
============

The same netlist was placed by ``make place``. Every DFFHQN became the SDFH
of the same drive and threshold, and the input and output ports got buffers.
Setup was timed at SS with 5% derates, the specification's uncertainty and
ideal clocks. The figures of synthesis and placement are listed in the
following table.

==============================  ==============  ==============
Figure                          Synthesis       Placement
==============================  ==============  ==============
Standard cells                  92,484          102,763
Taps and endcaps                0               8,627
SLVT share of cells             4.0%            0.6%
Utilization                     61.9%           65.7%
Setup WNS, core_clk             -2 ps estimate  +13.5 ps
Setup TNS                       not timed       0
==============================  ==============  ==============

The first placements used one timing repair before legalization, the
repair's default price of area and all three thresholds. On netlists of
earlier versions of the RTL they ended between -13.5 and -48.5 ps. The
worst paths ran into the low products of the solver's product slots, where
each operand bit fans out to the partial products, and from the line-buffer
windows into the samplers' tap_cross registers. Legalization moved some
cells by up to 36 um in the full channels, and in one trial a full adder
moved so drove a 13 fF wire with 240 ps of delay (-221 ps).

Four changes followed. A second timing repair runs on the legal placement.
The repair may spend more area for period, and closes the ends within
reach when the worst one is missed. Synthesis keeps 5% more delay between
registers than the constraints give. Last, the placement repairs may not
use SLVT. With all three thresholds the share of SLVT after repair was
fragile: 43% of the cells on one earlier netlist, over the specification's
32%, and 10% or 25% on another, depending only on how scan_en was
buffered. Each step was placed from two netlists of the present RTL, built
without and with the synthesis margin, with the results in the following
table.

==================================================  ==========  ==========  ======
Placement                                           WNS         TNS         SLVT
==================================================  ==========  ==========  ======
No synthesis margin, one repair                     -15.2 ps    -48.2 ps    12.7%
No synthesis margin, two repairs                    +16.6 ps    0           12.9%
No synthesis margin, two repairs, repair settings   +18.8 ps    0           13.2%
5% synthesis margin, two repairs, repair settings   +14.6 ps    0           9.9%
As above, without SLVT in placement (the flow)      +13.5 ps    0           0.6%
==================================================  ==========  ==========  ======

Each row is one run, and the same steps have moved by up to 90 ps between
versions of the RTL, so the rows after the second do not rank finely. The
flow keeps the settings that held timing on every netlist tried, and gives
up about 1 ps here for an SLVT share that no longer depends on the run. That
share is reported by every placement in ``place_threshold.txt``.

5. Not Checked
==============

The netlist has not been proved equal to the RTL, and no hold, clock tree or
fast corner timing exists yet. The scan chains are not stitched, so the SI
pins of the scan flops are open. The SRAM timing rests on their typical
views with a 10% derate, so all SRAM paths are estimates. The early
sign-off run on the placed DEF passed its constraint and tap checks.
