.. ===========================================================================
.. plan.rst  specification of the mesh-warp seam stitcher
.. ===========================================================================

=====================================
Lisboa-MWS Mesh-Warp Seam Stitcher
=====================================

1. Design
=========

Lisboa-MWS stitches the two seams of a dual-lens 360-degree camera. One
instance serves both seams in turn. For each seam it stores up to 256 feature
matches, solves a displacement mesh of 5 x 61 vertices over the 512 x 3840
overlap band, and then warps and feather-blends the band from the two views at
four output pixels a cycle. The block is hardened in ASAP7 as one flat level,
``mws_top``, with 19 SRAM macros and about 103,000 synthesized cells (the plan
estimated 80,000 placed cells). core_clk runs
at 1.35 GHz at the SS corner (0.63 V, 100 C).

A frame runs as follows. The seam 0 match list arrives and is stored, the
solver solves seam 0, and the seam 0 band streams through the warp. Seam 1
follows in the same way. The seam 1 intake and solve may run before or during
the seam 0 band, because they use another match list and another solution
memory. The block idles for the rest of the frame.

The band geometry used throughout this document is given in the following
table.

================  ===========================================
Quantity          Value
================  ===========================================
Band              512 columns (x) by 3840 rows (y)
Cell              128 columns by 64 rows
Vertex grid       5 columns (i = 0..4) by 61 rows (j = 0..60)
Vertex (i, j) at  x = 128 i, y = 64 j
Pixel             Y, Cb, Cr, 10 bits each (4:4:4)
Beat              4 pixels, 128 words per band row
Band              491,520 beats
================  ===========================================

2. Units
========

The block is divided into the units listed in the following table. Each is
one module in its own file. The sizes are the plan's estimates in placed
cells.

===================  ========  ===============================================================================  ==========
Unit                 Clock     Function                                                                         Cells
===================  ========  ===============================================================================  ==========
mws_regs             cfg_clk   AXI4-Lite slave, registers, interrupt                                            3,000
mws_event_stretch    core_clk  holds each core event for two cycles for the cfg_clk side                        50
mws_match_intake     core_clk  match port, match lists, seam sequencing, run control                            1,000
mws_solver           core_clk  spread, reciprocal, 48 Jacobi sweeps, outlier pass, re-solve, copy               28,000
mws_line_buffer (2)  core_clk  pixel port, write queue, six SRAMs, three fetch windows and filters 20,000 each
mws_warp_addr        core_clk  band control, lane displacements, sample positions, fetch plan 6,000
mws_sampler (2)      core_clk  vertical step of the resampling of four lanes of one view                        6,000 each
mws_blend            core_clk  feather blend, output register and FIFO                                          4,000
mws_top              both      instances and wiring only
===================  ========  ===============================================================================  ==========

SRAMs, clock gates and reset synchronizers sit behind the wrappers
``mws_sram_256x128``, ``mws_sram_64x256``, ``mws_sram_256x64``,
``mws_clock_gate`` and ``mws_reset_sync``. The clock tree, hold buffers and
scan add about 8,000 cells.

The warp is built for four lanes, one beat of output a cycle, which is the
rate that the throughput target needs. The lane count is fixed at 4 in this
implementation. The plan allowed 2 to 6 lanes as a sizing parameter. Other
lane counts are not built, because a lane above 4 adds no throughput and a
lane below 4 misses the band time (655,360 cycles at 3 lanes).

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The block has two clocks, both entering as ports on the west edge. They are
listed in the following table.

========  =========  =============================================================  ===============================
Clock     Period     Source                                                         Contents
========  =========  =============================================================  ===============================
core_clk  740.7 ps   chip clock generator                                           datapaths, SRAMs, stream ports
cfg_clk   1481.4 ps  core_clk divided by 2 outside the block, rising edges aligned  AXI4-Lite slave, registers, irq
========  =========  =============================================================  ===============================

The two clocks are synchronous. Both are created on their ports with aligned
waveforms, and every path between them is timed, so no synchronizer is used
between them. A core_clk event that the cfg_clk side must see is held for two
core_clk cycles by mws_event_stretch, so exactly one cfg_clk edge samples it.
A cfg_clk pulse lasts two core_clk cycles, and its receiver acts on its rising
edge only.

3.2 Resets
----------

Each domain has its own active-low reset, core_rst_n and cfg_rst_n. Each
passes through an ``mws_reset_sync`` in its own domain. Both assertion and
release are synchronized, through two flops, so a reset never changes a port's
handshake between clock edges. The synchronizer gives two outputs, one cycle
apart. The early output clears every ready and valid output register at one
edge. The late output resets the rest of the domain's logic at the next edge.
No clock gate enable reads the late output directly, because it arrives from
the west end of the strip and the gates' clock pins are early in the tree.
Each gate that needs it takes a copy from a flop beside the gate, which
registers the early output on the free-running clock, and the solver and the
match intake register their whole unit enable. The copy equals the late output
cycle for cycle. A handshake completed at the edge where ready falls is
therefore completed into logic that is still running, and is lost only with
the rest of the state. Every flop other than the synchronizers has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. A reset
must be held low for at least four cycles of its clock.

A reset of one domain alone leaves the other running. Its effects on every
port and register are given in Lisboa-MWS Ports and Registers, section 5.

3.3 Modes
---------

The block has two modes. In ``func`` the clocks run at the periods above. In
``shift`` both clocks run at 5 ns (200 MHz), scan_mode and scan_en are held at
1, and 16 scan chains shift. scan_mode makes each reset synchronizer pass its
reset input straight through and holds every SRAM chip enable low. The bypass
is built from kit cells in ``mws_reset_sync``, an inverter each for the reset
and scan_mode and an AND-OR cell for each output, so that synthesis cannot
merge it into the logic that it drives and scan_mode = 0 blocks the raw reset
at the cell. In scan mode both outputs follow the reset input, so the copy of
the early output at each clock gate (section 3.2) lags the logic's reset by
one cycle. Logic behind a closed gate is then reset from the second edge of
the reset, which the four-cycle minimum covers. scan_en drives the test enable
of every clock gate. A chain never crosses from one clock to the other without
a lockup latch, and never starts or ends on the first stage of a reset
synchronizer. The chains are stitched by location over slabs of the strip
from west to east. Each starts and ends on a flop beside its scan ports at
the west edge, so the long wires out to its slab and back lie between two
flops, which have the whole period, and not behind a port budget. Each
scan_out is driven, through its port buffer, by an AND gate of its chain's
last flop and scan_mode, so that it is low in ``func``, as the RTL ties it,
and known after reset.

4. Data Formats
===============

4.1 Pixel beats
---------------

A pixel beat holds four pixels. Pixel k (0 to 3) is bits 30k+29 to 30k, with Y
in its bits 9:0, Cb in 19:10 and Cr in 29:20. Bits 127:120 are zero. Pixel k of
beat b of a band row is column 4b + k. tuser[0] marks the first beat of a band,
tuser[1] gives the band's seam, and tlast marks beat 127 of every band row.
The output port uses the same format.

4.2 Match beats
---------------

A match beat carries one feature match in the fields listed in the following
table. tuser[0] gives the seam and tlast marks the last match of the seam's
list.

=====  ============  =============================================
Bits   Field         Format
=====  ============  =============================================
8:0    column x      unsigned, 0 to 511
20:9   row y         unsigned; 3840 and above lie outside the band
32:21  disparity dx  signed, 8 fraction bits (1/256 pixel)
44:33  disparity dy  signed, 8 fraction bits
52:45  confidence c  unsigned, 0 to 255
63:53  reserved      zero
=====  ============  =============================================

5. Seam Sequencing
==================

5.1 Run control
---------------

After core_rst_n the block is halted. While halted, all three inputs accept
every beat and discard it, with no error, drop or count, so the neighbors
never stall on the block. A write of 1 to CTRL.START starts the block.
Software writes it in the idle gap between frames. From then on the match
intake takes the next match beat as the first of a seam 0 list, and each pixel
input discards beats, again with no error or count, until the first beat of a
band (tuser[0] = 1). That band is expected to be of seam 0, so a seam 1 band
there, on either view, is a band of the unexpected seam (section 5.2). A
core_clk reset returns the block to the halted state, and so does a band of the seam that is not expected
(section 5.2), so the three inputs always restart together at seam 0. START is
ignored until RUNNING reads 0. A START that finds solves still running or
requested from before a halt takes effect when the last of them ends, and a
core reset cancels it.

5.2 Seam states
---------------

Each seam has one state, kept in mws_match_intake. The states and their
transitions are listed in the following table.

=======  =================================================  =================================================
State    Meaning                                            Left when
=======  =================================================  =================================================
IDLE     no solution waits for a band                       first match beat of the seam is taken: INTAKE
INTAKE   match list being stored                            tlast beat taken: SOLVING
SOLVING  waiting for or in the solver                       solver done: READY
READY    solution stored, band not started                  band starts: WARPING
WARPING  band being warped from the seam's solution memory  last output beat of the band sent: IDLE
=======  =================================================  =================================================

The match intake expects the lists in the order seam 0, seam 1, seam 0 and so
on. It takes a list's beats only while that seam is IDLE or INTAKE, so a new
list waits until the band that uses the seam's present solution has been
warped. The solver therefore never reads or writes a solution memory while
the warp uses it, and the copy into the solution memory never waits. A match
beat whose tuser[0] differs from the expected seam is stored as the expected
seam's and flagged as a protocol error.

The warp expects the bands in the same alternating order, and every seam
sends one list every frame. A seam without matches is sent as one beat of
confidence zero with tlast set, and is solved from the prior alone.

A band of the seam that is not expected, on either view, shows that the
block has lost step with the frames: a band was lost, sent twice or sent
out of order. This holds for the first band after START as for any other,
so a seam 0 band lost in the frame in which the block starts is seen at
the seam 1 band that follows. The order of the bands alone can't tell a late band from an
early band of the next frame, so the block does not guess. It raises
BAND_SKIPPED and halts (section 5.1): RUNNING is cleared, both seams return
to IDLE, MATCH_SEAM and BAND_SEAM return to seam 0, and the list being taken
and the beats in both rings are discarded. The warp looks at a new band only
once the band before it has been sent, so a halt never cuts a band short. A
solve that is running or requested at the halt ends normally: it stores the
solution, which becomes the seam's prior, and sets SOLVE_DONE, OUTLIER_COUNT
and SOLVE_CYCLES, but the seam stays IDLE and no band is warped from it. All
three inputs then discard every beat until software writes START in the next
frame gap, and the block is in step again from the frame after it.

The lists carry no frame number either, so a list that is lost or sent
twice is not detected. The intake then takes the next list as the expected
seam's and flags each of its beats as a protocol error, as above, and
the block stays out of step until software restarts it with a core reset.
Likewise a frame whose two bands are both lost leaves each later band
warped with the solution of the frame before it, with no flag.

5.3 Match intake
----------------

Each stored match is written to the seam's match list at the next free entry.
A match whose row is 3840 or more, or that would be the 257th stored of its
list, is dropped, counted in DROP_COUNT and raises MATCH_DROPPED. The tlast
beat is stored or dropped by the same rules, and ends the list in either case.
A list whose matches were all dropped is solved as an empty seam.

6. Solver
=========

6.1 Overview
------------

The solver takes the seams in the order in which their lists ended. It copies
SMOOTH (ls), PRIOR (lt) and THRESHOLD from the cfg_clk registers at the start
of each solve and uses only the copies until the solve ends, so a register
write or a cfg_clk reset during a solve takes effect at the next solve. lt is
used as 1 where the register holds 0. The solve runs these steps.

1. Clear the accumulators, then spread every stored match (section 6.2).
2. Reciprocal pass: compute K, Cx and Cy for every vertex (section 6.3).
3. 48 Jacobi sweeps from the prior (section 6.4).
4. Residual pass: mark every match whose residual exceeds the threshold (6.5).
5. Clear and spread again with the unmarked matches, reciprocal pass, and 48
   sweeps from the prior.
6. Copy the result into the seam's solution memory and set the seam's
   prior-valid flag.

The prior p of a vertex is the seam's solution memory while its prior-valid
flag is set, and zero otherwise. core_rst_n clears both flags. All arithmetic
is integer. ">>" is an arithmetic shift right (floor division by a power of
two), and every rounding named "half up" adds half of the divisor before the
shift.

6.2 Spread
----------

A match at (x, y) lies in cell cx = x >> 7, cy = y >> 6, at fx = x & 127 and
fy = y & 63. Its bilinear weights, which sum to 8192, are:

- w00 = (128 - fx)(64 - fy) on vertex (cx, cy)
- w10 = fx (64 - fy) on vertex (cx + 1, cy)
- w01 = (128 - fx) fy on vertex (cx, cy + 1)
- w11 = fx fy on vertex (cx + 1, cy + 1)

Each weight is scaled by the confidence and rounded half up to
a = (c w + 4096) >> 13, between 0 and 255. Each vertex accumulates

- A += a
- Bx += (a dx + 8) >> 4
- By += (a dy + 8) >> 4

so B counts disparity in 1/16 pixel. At most 256 matches reach a vertex, so A
stays below 65,281 and abs(B) below 2^23: both fit the 24-bit state.

6.3 Reciprocal pass
-------------------

Vertex (i, j) has N neighbors in the grid: 2 at a corner, 3 on an edge and 4
inside. With D = A + ls N + lt (at most 392,955) the pass computes

- K = floor(ls 2^17 / D), unsigned, below 2^16
- Ex = Bx 2^12 - A px, and Ey likewise (1/65536 pixel times weight)
- Cx = sign(Ex) floor(abs(Ex) / (16 D)), and Cy likewise, in 1/4096 pixel

K, Cx and Cy are 17-bit fields. abs(C) stays below 2^16 because the clamp of
section 6.4 keeps every disparity and prior within 8 pixels. K is rounded down,
so K N stays below 1 and the sweeps cannot grow. The sweep equation of 6.4 is
the Jacobi update d = (B + ls S + lt p) / D rewritten about the prior. A
vertex without matches has C = 0, so a uniform prior passes through every
sweep unchanged, whatever the rounding of K.

6.4 Sweeps
----------

The iterate d is a 24-bit signed value in 1/65536 pixel for each component.
Sweep 0 is the prior. Sweep k (1 to 48) computes every vertex from sweep k-1
only:

- S = sum of d over the vertex's neighbors (sweep k-1)
- T = S - N p
- U = (K T + 2^16) >> 17
- d = clamp(p + 16 C + U, -524288, 524032)

The clamp keeps d within the disparity range of the matches, -8 to 2047/256
pixel. The two components are computed alike with their own C and the shared K.

6.5 Residual pass
-----------------

The residual pass interpolates the first pass's result at each stored match
with the unscaled weights of section 6.2,
s = (w00 d00 + w10 d10 + w01 d01 + w11 d11 + 4096) >> 13 for each component,
and forms r = abs(sx - 256 dx) + abs(sy - 256 dy). A match with r > 256
THRESHOLD is an outlier and takes no part in the second spread. OUTLIER_COUNT
gives the number of outliers of the last solve of each seam.

6.6 Memories and cycle budget
-----------------------------

The solver uses five 64 x 256 SRAMs. Each word holds one vertex row, vertex i
in bits 48i+47 to 48i. The layouts are listed in the following table.

===============  ================================================================
Memory           Vertex field (48 bits, or 51 for coefficients)
===============  ================================================================
ping             spread: Bx (23:0), By (47:24); sweeps: dx (23:0), dy (47:24)
pong             spread: A (23:0); sweeps: dx (23:0), dy (47:24)
coefficients     K (16:0), Cx (33:17), Cy (50:34), vertex i at bits 51i+50 to 51i
solution seam 0  dx (23:0), dy (47:24); the warp's mesh and the next prior
solution seam 1  as seam 0
===============  ================================================================

A sweep reads one row of the previous iterate, the prior and the coefficients
each cycle and writes one row of the new iterate, so ping and pong alternate
as source and destination. The solve time from the last match beat to solver
done must not exceed 40,000 cycles. The planned budget for 256 matches is
given in the following table.

==================================  ===============  ======  ======
Step                                Cycles per pass  Passes  Cycles
==================================  ===============  ======  ======
clear accumulators                  61               2       122
spread (two row updates a match)    6 x 256          2       3,072
reciprocal (three dividers a row)   61 x 5 x 18      2       10,980
sweeps (61 rows plus 9 of latency)  48 x 70          2       6,720
residual pass                       2 x 256          1       512
copy to solution memory             61               1       61
Total                                                        21,467
==================================  ===============  ======  ======

7. Warp
=======

7.1 Displacement
----------------

For output pixel (x, y), with cx = x >> 7, fx = x & 127, cy = y >> 6 and
fy = y & 63, the warp forms for each component

  Q = w00 d(cx, cy) + w10 d(cx+1, cy) + w01 d(cx, cy+1) + w11 d(cx+1, cy+1)

with the weights of section 6.2 and d from the seam's solution memory. The
half displacements in 1/64 pixel are hA = (Q + 2^23) >> 24 for view A and
hB = (2^23 - Q) >> 24 for view B, each clamped to -256 to 255. The clamp
keeps every tap within four rows and four columns of its output pixel. Q is
linear in x inside a cell, so the hardware forms it by adding a per-cell
step along the row, which gives exactly the same value.

7.2 Sampling
------------

View A is sampled at X = 64 x + hAx, Y = 64 y + hAy, and view B at
X = 64 x + hBx, Y = 64 y + hBy, both in 1/64 pixel. With ix = X >> 6, ax = X & 63,
iy = Y >> 6 and ay = Y & 63, each channel of the sample is

  v = ((64 - ax)(64 - ay) P(ix, iy) + ax (64 - ay) P(ix+1, iy)
       + (64 - ax) ay P(ix, iy+1) + ax ay P(ix+1, iy+1) + 2048) >> 12

where a tap outside the band takes the nearest edge pixel: its column is
clamped to 0 to 511 and its row to 0 to 3839.

7.3 Blend
---------

Output column x has the weight w = 2x + 1. Each channel of the output pixel is
((1024 - w) vA + w vB + 512) >> 10, computed as vA + ((w (vB - vA) + 512) >> 10).

8. Line Buffers
===============

Each view has a ring of 12 band rows in six 256 x 128 SRAMs. Band row L goes
to slot L mod 12 (3840 is a multiple of 12). The six macros form three pairs,
and slot s is stored in pair s mod 3, its even words in the first macro of the
pair and its odd words in the second. Word b of slot s lies at address
64 (s div 3) + (b >> 1) of macro b & 1 of pair s mod 3. Any three adjacent rows
lie in three different pairs.

Output row y reads rows y - 4 to y + 4 and output beat b reads words b - 1 to
b + 1. Nine rows are read, one is written and two are slack, which fills the
12 slots. Counting rows across bands, input row G may be written once output
row G - 7 has started, and output row y starts once input row y + 4 of both
views (or the band's last row) is complete.

A band allows 480 stall cycles in all, so the warp never waits for a word.
Fetch addresses run 16 beats ahead of the samplers. For each view, three row
fetch windows, one per pair, hold words b - 1 to b + 1 of their rows while
beat b is sampled, and each fetches word b + 2 every cycle. The vertical
sample position moves at most a quarter row a beat, so a window is free for at
least three beats between the last use of row r and the first use of row
r + 3, and fetches the new row's words in that gap. In the last two beats of a
row each window fetches words 0 and 1 of the row it holds at the start of the
next. Incoming pixels pass through a write queue of eight words (the port
register counts as one), which writes whichever of its two oldest words falls
in the macro that its pair's read leaves free. A pair therefore serves one read
and one write every cycle, and the ring runs at full rate for every
displacement in range. Only m_pix_tready can stop the warp.

The band time, from the first to the last output beat plus one, must not
exceed 492,000 cycles at full input and output rate.

9. Power
========

Every pipeline stage register bank sits behind its own clock gate, whose
enable is the previous stage's registered valid, so the enable settles early
in the cycle. Each unit also has a unit clock gate, enabled from flops while
the unit has work, ahead of its stage gates. The warp advances on a registered
credit from the output FIFO, so a stall from m_pix_tready also reaches the
gates from flops. A credit returns 13 cycles after its beat is issued, so the
FIFO holds 14 beats, 13 for full rate and one spare. A gated input register
holds the multiplier inputs still, so no separate isolation logic sits at the
head of a stage. At least 92% of flops are gated, and the idle clock reaches
only the gates, the port registers and the control state. SRAM chip enables
are asserted only for real accesses.

The SRAM views charge their clock energy on every clock edge, accessed or
not, so each of the 19 SRAMs is clocked through a clock gate of its own,
placed beside the macro and enabled by the macro's chip enable. The gate
takes the scan mode as its test enable. Every chip enable is formed from
flops of its unit through a few gates: the solver's vertex memories from its
phase and step registers, the match lists from the intake's store and the
solver's list access, and the line buffers from the write and fetch request
registers. The warp's read of a solution memory is the only access that
came from another unit, and the solver registers that request before the
memory. The first vertex of the row then goes to the warp from the memory's
output without a register, so the latency of section 11 is unchanged. No
SRAM needed the fallback of a gate on its unit's activity. An assertion in
each wrapper fails on a clock edge at the macro without its chip enable in
functional mode.

The equality-bit FIFO of Energy Reduction in Queues and Stacks by Adaptive
Bitwidth Compression (sections 2 and 3) was weighed on the blend's output
FIFO and on the line buffers' write queues, with one 10-bit component to a
field, each field behind a clock gate of its own and an equality bit stored
per field. It is not used. Pixel components rarely repeat from one beat to
the next (0.9% of the blend's fields and none of the write queues' fields
in the half-load window), so the scheme saves almost nothing, while its
reference registers, equality bits and field gates raised standard-cell
power at half load by 0.76 mW (2.2%) on the blend alone and by 3.96 mW
(11.8%) on the write queues alone. The write queues alone also took the
final layout to 63.1% utilization, outside the outline. The figures are
given in the record Power Recovery in mws_top.

Data cells are LVT and RVT. The repairs may not use SLVT, which they
otherwise spread over 9% to 43% of the cells. After the routed repairs, the
cells of paths still within 10 ps of a setup miss at SS take the SLVT master
of the same footprint, so no cell moves and no wire changes; registers and
clock gates keep their masters, since the clock leaves were balanced with
them, and a swap that leaves a path short of the hold margin is taken back
(``flow/threshold_swap.tcl``). Together with the clock cells (section 13)
this keeps the SLVT share a few percent.

The three loads are defined on the testbench's activity. Full load is a band
at one beat a cycle on all three streams. Half load is valid every other cycle
on all streams. Idle is clocks running with no traffic. Each is standard-cell
power at the typical corner over a window of the band. Idle must be at most
15% and half load at most 60% of full load.

10. Floorplan
=============

The block is a strip between the dewarp engine to the north and the NoC
bridge to the south. The core is sized from the area that the final layout
reaches, not from the synthesized cells, because the clock trees, timing
repair and the ECO add about a third to them: run 16, the first routed
layout of the frozen RTL, synthesized 14,585 um2 of standard cells and
ended with 19,430 um2 (taps included, fillers and decoupling cells not),
and its core, sized from the synthesized area, stood at 69.4% in the final
layout. The final cell area of 19,430 um2 is the figure that sizes the
core, stated here once; the floorplan script holds it and reads the macro
area (26,039 um2) from the netlist. At 62%, cells and macros need a core
of 73,337 um2, which in whole rows and sites at 5:1 is 606.15 x 121.23 um
(449 rows), and with the 1.08 um margin a die of 608.31 x 123.39 um, or
75,059 um2 (the plan estimated 12,000 um2 of cells and 557 x 111 um).

The macros stand upright, because their pins lie on one vertical edge in M4,
and form one row along the strip. The regions from west to east are listed in
the following table.

=======  =======  =============================================================================
Region   Width    Contents
=======  =======  =============================================================================
Control  41 um    register file, reset synchronizers, scan entry, west pins
Solver   167 um   five grid SRAMs and two match SRAMs in four stacks, solver logic between them
View A   161 um   three line-buffer pairs, each facing a logic channel, and the view A sampler
Warp     75.6 um  displacement and address unit, blend and output FIFO, south output pins
View B   161 um   three line-buffer pairs and the view B sampler, as view A
=======  =======  =============================================================================

The widths follow the density map of run 16's final layout (run record
Closure in the Outline of mws_top). There the solver held 72% of its free
row area in cells, the warp 63%, view A 61%, the control region 51% and
view B 47%; the placement density map showed the solver's logic spilling
into the control region and the east end of view B empty. Each region's
width is set so that its free row area, in the taller core, holds the cell
area of run 16 at one density for all regions (47%), with the two views,
equal in logic, given the mean of the two: the solver grows by 18 um and
the warp by 14 um, and the control region and the views by about 1 um each.
The solver stays west of view A and the warp between the views, so the
solution bus from the solver to the warp grows by about 19 um.

The match pins lie on the north edge above the solver, the view A and view B
pins above their line buffers, and the output pins on the south edge below the
warp. Each pair's read data is registered in its channel, because the 218 ps
access leaves no time to cross the strip in the same cycle. The SRAMs block M1
to M4 over three quarters of the strip's height, so a bus along the strip
crosses them on M6 alone. Each pair therefore filters its own row in its
channel and sends 192 bits to the sampler instead of its 360-bit window. The
filter registers each lane's two taps in one stage and forms
(64 - ax) P0 + ax P1 in the next, because the tap choice and the sum do not
fit one cycle together. The sampler only chooses and combines the top and
bottom rows, so only four 30-bit samples a view travel to the warp region. The
solution rows reach the warp one vertex a cycle over a 48-bit bus for the same
reason (run record Global Route of mws_top). The clock enters on the west edge and runs
500 um along the strip, so the tree is a trunk along the strip with the port
registers balanced to the mean arrival. Signals and the block's power grid use
M1 to M7, the supply pins are M7 straps, and M8 and M9 are left to the chip.
The block is one flat level, so its own timing is its flat timing.

11. Unit Interfaces
===================

The signals between the units are listed in the following table. All are
core_clk signals unless named otherwise, and every pulse lasts one cycle.

=======================================  =====================  ====================================================================
Signal                                   From, to               Meaning
=======================================  =====================  ====================================================================
cfg_smooth[15:0], cfg_prior[15:0],       regs, solver           register values (cfg_clk flops, timed paths)
cfg_threshold[15:0]
cfg_start                                regs, match_intake     CTRL.START, high for one cfg_clk cycle
cfg_drop_clear                           regs, match_intake     DROP_COUNT write, high for one cfg_clk cycle
running                                  match_intake, all      the block has been started
seam_state_ready[1:0]                    match_intake, warp     seam is READY
solve_request, solve_seam                match_intake, solver   a list has ended; solver takes requests in order
solve_done, solve_done_seam              solver, match_intake   solution stored (pulse)
band_start, band_skip, band_done,        warp, match_intake     band of band_seam started, band of the other seam found (halt), band sent
band_seam
band_arrived_a/b, band_seam_a/b,         line_buffer, warp      first beat of the next band taken and its seam; rows for the next fetch
row_ready_a/b                                                   row written
sol_read, sol_seam, sol_row[5:0]         warp, solver           read one vertex row of a seam's solution memory
sol_rdata[47:0]                          solver, warp           vertex i of the row, 2 + i cycles after sol_read (i = 0 to 4)
sample_valid, sample_position_a/b[67:0]  warp, line_buffer,     lane k in bits 17k+16 to 17k: offset (2:0), ax (8:3), ay (14:9) and
                                         sampler                pair of the top row (16:15)
filtered_row_a/b[575:0]                  line_buffer, sampler   (64 - ax) P0 + ax P1 of pair p for lane k and channel c (16 bits at
                                                                192p+48k+16c), five cycles after sample_valid
ev_* (solve_done, band_done, match       units, event_stretch,  events for IRQ_STATUS; stretched to two core_clk cycles
_dropped, protocol_error, band_skipped)  regs
core_in_reset                            reset_sync, regs       core logic held in reset (STATUS and CORE_RESET)
=======================================  =====================  ====================================================================

The warp reads a solution row at most once every five cycles, because the
solver sends a row one vertex a cycle from a register of its own. Each pair of
a line buffer filters its own row horizontally in an ``mws_row_filter`` beside
its window, and the sampler only chooses the top and bottom rows of each lane
and interpolates between them. A sum of weight zero is never read, so a tap or
row that was not fetched has no effect.

The match lists are inside mws_match_intake, which the solver reads and marks
through a port of its own (list_read, list_write, list_seam, list_index[7:0],
list_wdata[63:0], and list_rdata[63:0] two cycles after list_read). A list
word holds the match's tdata bits 52:0, and the solver sets bit 63 of an
outlier in the residual pass, so the second spread skips it. list_count[8:0]
gives the number of matches stored in the seam's last list. The solution
memories are inside mws_solver. The solver touches a seam's solution memory
only while that seam is SOLVING, or after a halt until its solve ends, and the
warp only while the seam is WARPING. A halt stops the warp, and RUNNING stays
low until every solve has ended, so sol_read needs no arbitration.

12. Metal-Only Changes
======================

12.1 Revision byte
------------------

ID bits 7:0 give the layout's revision (Ports and Registers, section 3.1).
Each bit owns a tie-high and a tie-low cell in ``mws_revision``, and the
bit's net is joined to one of them. Both nets are kept through synthesis, so
the read logic takes the bit from the net and no constant is folded into it.
The 16 cells are dont_touch in layout. A new revision moves a bit's loads
from one tie net to the other, which changes metal and vias only.

12.2 Spare cells
----------------

Spare cells are placed in the base layers after the first global placement,
so that a later fix can be made in metal. Their area is 2% of the standard
cells of the final layout, taken as the 19,430 um2 that sizes the core
(section 10), or 389 um2 in 184 units of 2.11 um2. They add 0.5 points to
the utilization of the same core. The core is cut into a lattice of 15 x 3
tiles of 40.4 um, and each tile that holds logic gets a group at the centre
of its logic, with one unit at least and the rest shared by the tiles'
logic area, so that every placed cell lies within about 50 um of a group.
A group holds whole units, and one unit is listed in the following table.

======================  =====  =============================================
Cell                    Count  Use in an ECO
======================  =====  =============================================
INVx1                   2      inversion, select decode
BUFx2                   1      drive and delay
NAND2x1, NOR2x1         2, 2   two-input logic
AND2x2, OR2x2           1, 1   two-input logic without inversion
AOI21x1, OAI21x1        1, 1   set and clear terms
AOI22x1, OAI22x1        1, 1   two-term logic
XOR2x1, XNOR2x1         1, 1   compares and parity
AO22x1                  1      2-to-1 select with an inverter (the kit has no
                               multiplexer cell)
TIEHIx1, TIELOx1        1, 1   new constants
DFFHQNx1                1      new state
TIELOx1                 1      ties every input of the unit
======================  =====  =============================================

All cells are RVT, for leakage. Every input, the flop's D and clock pins
included, is tied low by the unit's own tie cell, and every output is open.
The gates and tie cells are dont_touch, so that repair, the flow's timing
ECO and fill keep them. The spare flop has no scan and no reset, like the
block's own registers, which reset synchronously through logic, and is not
dont_touch, because the clock tree builder stops on a dont_touch flop. It is
not a scan flop, so the chains leave it out. An ECO that uses a spare flop
joins its clock pin to the nearest leaf net of the register's clock and
gives it its reset through spare gates.

12.3 Metal-only ECO
-------------------

A metal-only ECO starts from the base's final layout, the DEF that sign-off
reads and the layout database beside it, and leaves the base's own build as
it is. The released RTL and scripts stay unchanged. The change is a patch to
the RTL and the testbench in ``eco/``, which make applies to a copy. The
patched RTL is synthesized by the base's synthesis script, and a script
compares that netlist with the base's final netlist. Both are cut at the
names that they share (ports, register outputs, the outputs of the cells
that the RTL places, and macro outputs). A register that is new, or whose
next state differs, has its cone taken from the new netlist, mapped onto the
spare kinds, and connected to the nearest free spares. A revision change
moves the bit's loads between its tie nets. Base cells keep their places and
none is removed, so logic that the change leaves dead stays with its output
unread. Only the changed nets are routed, and every other wire, the clock
trunks among them, is held as it was. Equivalence with the new netlist
proves the connections, and the ECO has its own sign-off configuration
with the same limits and a frozen comparison against the base's final DEF
that keeps its base layers, placement, pins, pin order, outline and clock
tree, except for the spare flops that the ECO clocks.

13. Clock Distribution
======================

13.1 Structure
--------------

core_clk enters on the west edge at y = 90.7 um and must reach 19,015
flops and 19 SRAMs along the 606 um strip, through two gating levels: a
unit gate per unit and bank gates below it. 93% of the flops sit behind two
gates, 6% behind one and 72 behind none. On release 1.2's final layout the
stock tree reached the registers 536.7 ps after the pin at SS, and the
stage-by-stage breakdown (``make clock-breakdown``, run record Clock
Distribution of mws_top) put 85% of that in cells and 15% in wire, over
16.2 cells a path: eight cells before the unit gate, four between the two
gates and three below them. The distribution is therefore built to cut
cell delay and the levels above the gates, in the following parts.

===========  ==================================================================
Part         Form
===========  ==================================================================
Trunk        three BUFx24 repeaters on M6 from the pin east to the last tap
Taps         a BUFx16f at each region's centre on the trunk, one per region
Trees        the tree builder's tree below each tap, with the gates in it
Gates        each clock gate at the centre of its sinks before the trees
SRAM gates   beside the macro's pin, hung on the nearest register leaf net
Pads         chains of BUFx4 that delay early branches, balanced at SS
cfg_clk      a line of the trunk's rule and repeater, east and back, then pads
===========  ==================================================================

Every clock cell is SLVT. At SS a loaded SLVT buffer is 16% faster than
the LVT one (BUFx16f at 46 fF: 32.4 against 38.4 ps), and the clock holds
about 2,100 of the block's 100,000 cells, so the SLVT share stays far below
the specification's 32%.

13.2 Trunk
----------

The trunk runs on M6, the horizontal layer between the grid's M7 straps,
at minimum width and twice the minimum spacing. A wider wire gains
nothing: the kit's rules forbid an M6 width that is an even multiple of
32 nm, and the extraction rules hold one width a layer, so a 160 nm trunk
extracted with the same 11.9 ohm/um as a 32 nm one. With that resistance r,
an extracted capacitance c of about 0.12 fF/um and a repeater delay t of
about 25 ps at SS, the repeater step that gives the least delay per micron
is sqrt(2t / rc), or 188 um, so repeaters stand at most 190 um apart: at
1.0, 176.2 and 351.5 um for the last tap at 526.7 um. The trunk, its taps
and the pin's net are dont_touch, so the tree builder grows a tree below
each tap and repair leaves them.

13.3 Balance
------------

A balance point is a gate that drives registers alone, a leaf buffer of
registers that no such gate covers, or a tap. Each point's registers are
timed at SS, as the mean of their early and late arrival, and the chain of
pads in front of the point is set to the count that brings them nearest
the target, growing or shrinking. A pad is about 20 ps, and the last pad of
a chain may be a BUFx5 or BUFx6f, 3.3 or 9.0 ps faster, which halves the
step. Within each region every point comes up to the region's mean plus
8 ps, and points later than that stay. The taps then come to the latest tap
that has no pads left to give up.

The clock tree stage balances on placement estimates. The layout's
routed stage balances the points and taps again on extracted wires, and a
second round the taps alone, since the first round's pads and reroutes
move them by some picoseconds. Only the changed nets are routed again.

13.4 cfg_clk
------------

cfg_clk's 151 registers sit by its pin, a few cells below it. Its mean
arrival must be within 15 ps of core_clk's at SS and at FF, and a chain of
cells can't do that: core_clk's wire delay is nearly the same at FF as at
SS while its cell delay falls to 62%, so a cell chain that matches one
corner misses the other by a quarter of the cell share. cfg_clk therefore
runs through a line of the trunk's rule and repeater, out east and back
over two legs of 185 um, whose wire delay stands in for core_clk's wire
share, and pads at the end of the line make up the cell share at SS.
Each leg's length follows from the share to be matched, about 75 ps of
wire at SS on core_clk's registers less the few ps of cfg_clk's own tree.

13.5 Targets
------------

The clock targets are checked on the final layout by ``make clock-report``
and are listed in the following table. The port-register skew stays within
the locked limits of the sign-off command's clocks check.

============================================  ==================
Target                                        Limit
============================================  ==================
core_clk mean register arrival at SS          at most 450 ps
core_clk spread of register arrivals at SS    at most 51.4 ps
cfg_clk mean arrival against core_clk's, SS   within 15 ps
cfg_clk mean arrival against core_clk's, FF   within 15 ps
============================================  ==================
