.. ===========================================================================
.. route_narrow_buses.rst  narrower buses along the strip
.. ===========================================================================

=====================================
Narrower Buses Along the Strip
=====================================

1. Cause
========

The Trial Detailed Route of mws_top left 1,931 violations,
1,618 of them on M6 over the line-buffer SRAMs, and setup at -157 ps on
paths from the line-buffer windows into the samplers. The SRAMs block M1
to M4 over three quarters of the strip's height, so a bus along the strip
crosses them on M6 alone. Two buses carried most of that traffic. Each line
buffer sent its three windows, 1,080 bits, to one sampler, although its
pairs stand about 50 um apart. The solver sent a whole vertex row, 240 bits,
across the view A region to the warp address unit, which reads one row every
64 output rows.

2. Fix
======

Each pair now filters its own row in its channel (``mws_row_filter``). For
every lane it chooses the two taps and forms (64 - ax) P0 + ax P1 exactly,
so it sends 192 bits instead of 360, and the sampler only chooses and
combines the top and bottom rows. The solution row reaches the warp one
vertex a cycle over a 48-bit bus. The function is unchanged: the bench's
eight runs pass on the RTL and on the design as synthesis reads it, with
band_cycles still 491,520.

3. Result
=========

The same flow ran on the changed RTL in a build folder of its own, with 4
threads. The figures before and after are given in the following table.

==========================================  ======================  ======================
Figure                                      Before                  After
==========================================  ======================  ======================
Synthesized cells                           92,503                  103,397
Flip-flops                                  16,695                  17,402
Cell area, LEF sizes                        13,369 um2              14,573 um2
Core                                        564.30 x 112.86 um      572.40 x 114.48 um
Placed setup WNS                            +10.1 ps                +8.4 ps
Setup after the clock tree                  +5.5 ps                 -28.8 ps
Global route, before repair, setup / hold   -198.3 / -18.2 ps       -176.0 / -9.5 ps
Global route overflow                       0                       0
Die over detailed-route capacity            17.4%                   11.9%
Setup / hold after repair on global routes  -155.2 / +10.1 ps       -38.9 / +13.7 ps
Router violations after detailed route      1,931                   41 (35 on M6)
==========================================  ======================  ======================

The route now passes the setup bar of -50 ps and enters detailed routing,
and the violations fall from 1,931 to 41. They lie near x = 74 um and
142 um, over the solution memory of seam 0, where the router reports wires
across the SRAM. The worst setup path after the tree runs from a reset
synchronizer to the unit clock gate of the view B line buffer.

4. Not Checked
==============

Timing on the detailed routes was not read, because the route stage stops
on the remaining violations before it writes its database. The filters cost
about 11,000 cells, since each of the three pairs filters all four lanes
although a lane uses two of them. No whole sign-off run has been made on
this layout yet.
