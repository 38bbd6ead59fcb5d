.. ===========================================================================
.. integration.rst  notes for the chip integrator
.. ===========================================================================

==================================
Lisboa-MWS Integration Notes
==================================

These notes give what a chip team needs to place and connect ``mws_top``.
Every figure comes from the final layout of run 28 (release 1.2; Layout Runs
of mws_top) and its whole sign-off run, unless a section names another
source. Release 1.2 differs from release 1.1 by a revision byte in ID that
is set in metal (ID reads 0x4D575302), by spare cells placed for later
metal-only changes (section 14) and by a metal-only ECO stage (section 15).
The port list and the register map are specified in Lisboa-MWS Ports and
Registers, and the function in Lisboa-MWS Mesh-Warp Seam Stitcher.

1. Outline
==========

``mws_top`` is one flat hardened level in ASAP7, a strip between the dewarp
engine to the north and the NoC bridge to the south. Its outline is given in
the following table. The origin is the die's lower-left corner, and the block
is placed in orientation N (its LEF has no symmetry).

======================  ======================================================
Item                    Value
======================  ======================================================
Die                     608.31 x 123.39 um, 75,059 um2, from (0, 0)
Core                    606.15 x 121.23 um from (1.08, 1.08), 449 rows of 0.27 um
Utilization             62.4%, cells and SRAMs over the core
Cells                   100,155 synthesized, 139,943 placed
Spare cells             3,680 in 184 units and 45 groups (section 14)
SRAMs                   19, upright in one row along the south half of the strip
Routing layers          M1 to M7 for signals and the block's grid
Left to the chip        M8 and M9, over the whole die
======================  ======================================================

The LEF abstract blocks M1 to M7 over the whole die, but for the pins and
the supply straps, which are cut out of their own layer's blockage with that
layer's spacing, so that the chip can land vias and wires on them.

2. Pins
=======

The signal pins lie on three edges, each interface above or below its
region of the strip. They are listed in the following table, with the pin
centres' x along the north and south edges and y along the west edge, from
the die's origin.

==================================  =====  ======  =====  =========================
Interface                           Pins   Edge    Layer  Span
==================================  =====  ======  =====  =========================
s_match_* (match stream in)         68     north   M5     x 42.2 to 61.0 um
s_pix_a_* (view A pixels in)        133    north   M5     x 226.5 to 254.8 um
s_pix_b_* (view B pixels in)        133    north   M5     x 473.9 to 552.5 um
m_pix_* (pixels out)                133    south   M5     x 386.4 to 426.1 um
s_axil_* (register access)          106    west    M4     y 60.9 to 122.6 um
core_clk, cfg_clk                   2      west    M4     y 90.7, 96.3 um
core_rst_n, cfg_rst_n               2      west    M4     y 94.1, 96.5 um
irq                                 1      west    M4     y 97.9 um
scan_in, scan_out, scan_en,         34     west    M4     y 0.8 to 119.0 um
scan_mode
==================================  =====  ======  =====  =========================

The exact shapes are in the LEF abstract of the hand-off folder (section
11). The north pins face the dewarp engine's outputs and the south pins the
NoC bridge, as the floorplan of the specification places them.

**The pins hold their release 1.2 positions from release 1.2 on.** The
floorplan places every pin from a table committed as source
(``flow/mws_top_pins.txt``), written once from release 1.2's final layout,
and ``make check-pins`` fails on any final layout whose pins differ from
it. ``make compare-views`` against release 1.2 finds every pin on the same
edge, layer, place and size, none slid. Against release 1.1 the pins of
release 1.2 had slid along their edges by up to 61.9 um on the north edge,
32.5 um on the south edge and 9.0 um on the west edge, so a chip that
placed release 1.1 must re-route its connections to the block once.

3. Clocks
=========

core_clk (740.7 ps, 1.35 GHz) and cfg_clk (1481.4 ps) enter on the west
edge. cfg_clk must be core_clk divided by two outside the block, from the
same source, with the rising edges aligned at the block's pins. Every path
between the two is timed inside the block as a single-cycle path, some one
gate long, and no synchronizer stands between them, so the chip must hold
the offset of the cfg_clk pin against the core_clk pin within the range of
the following table. The range comes from the least setup and hold slack
of the paths between the two clocks in sign-off run 58 on layout run 56, from
``make clock-offset`` on that run's parasitics, one corner a session. A
late cfg_clk pin takes its setup slack from the paths that cfg_clk launches
and its hold slack from those that it captures, and an early one the
reverse.

======  ==========================  ==========================  ================================================
Corner  cfg_clk late by at most     cfg_clk early by at most    Binding paths
======  ==========================  ==========================  ================================================
SS      142.2 ps                    80.9 ps                     late: hold, reset synchronizer to
                                                                core_in_reset_seen; early: hold,
                                                                cfg_drop_clear to the intake's copy
FF      53.0 ps                     47.2 ps                     late: hold, outlier count to s_axil_rdata;
                                                                early: hold, cfg_drop_clear to the intake's
                                                                copy
======  ==========================  ==========================  ================================================

The offset must therefore lie within 53.0 ps late and 47.2 ps early at
every corner. The figures carry the constraints' 5% derates and clock
uncertainties, and no margin beyond them.

core_clk runs from its pin on a trunk along the strip to a tap in each
region, and each region's tree grows from its tap; cfg_clk runs through a
line of the trunk's rule out and back before its own tree (Mesh-Warp Seam
Stitcher plan, section 13). ``make clock-report`` gives their arrivals from
the clock pins on the final layout of run 56, each the mean of the early
and late arrival, in the following table.

========  ======  ===========  ======  ===========  ======  ===========  ===========
Clock     Corner  Sinks        Least   Mean         Most    Spread       Port skew
========  ======  ===========  ======  ===========  ======  ===========  ===========
core_clk  SS      19,017 regs  401.8   420.1 ps     436.1   34.3 ps      14.6 ps
core_clk  SS      19 SRAMs     370.8   397.3 ps     431.8   61.1 ps
core_clk  FF      19,017 regs  258.4   288.5 ps     312.4   54.1 ps      26.0 ps
core_clk  FF      19 SRAMs     255.0   272.6 ps     291.2   36.3 ps
cfg_clk   SS      151 regs     414.8   423.1 ps     426.7   12.0 ps      4.7 ps
cfg_clk   FF      151 regs     287.7   293.4 ps     296.8   9.1 ps       3.6 ps
========  ======  ===========  ======  ===========  ======  ===========  ===========

Port skew is the sign-off clocks check's figure: the greatest distance of a
register on a port path from the mean arrival of its clock (at most 37.0 ps
for core_clk and 74.1 ps for cfg_clk), over 488 port registers of core_clk
and 83 of cfg_clk, in sign-off run 58. The sign-off command's mean
arrivals at SS, TT and FF are 420.2, 334.7 and 288.5 ps for core_clk and
423.4, 339.8 and 293.5 ps for cfg_clk. The 184 spare flops have their clock pins tied and are sinks
of neither tree (section 14). The chip's clock tree must deliver both
clocks to the block's pins aligned; the block's own insertion delay is
inside its timing views.

**The insertion delay moved against release 1.2, an interface change.**
The registers now receive core_clk about 117 ps earlier at SS, so every
clock arc of the timing models moved, and a chip that balanced its own
registers to release 1.2's arrival loses hold margin on the block's outputs
by as much as the outputs moved. The models' clock tree paths at the
smallest input transition, from ``make views`` on runs 34 and 56, are given
in the following table in ps, as least and most.

========  =========================  =========================
Corner    core_clk, 1.2 / run 56     cfg_clk, 1.2 / run 56
========  =========================  =========================
SS        480.6-566.0 / 352.1-434.2  565.2-593.5 / 398.9-421.6
TT        367.8-432.5 / 282.4-354.6  418.7-438.1 / 321.8-339.5
FF        303.9-361.1 / 244.9-312.4  332.3-347.1 / 279.3-294.5
========  =========================  =========================

``make compare-views`` against release 1.2 lists every moved arc by
corner, clock and timing type, and passes only while each move lies in
the range that ``doc/view_moves.txt`` states for it. On run 56 it fails:
the listing still gives the moves of run 45, and where a port table's load
axis changed, the comparison reads the two tables point by point (record
Loss of Step and the DROP_COUNT Read in mws_top, section 5).

4. Resets
=========

core_rst_n and cfg_rst_n are active low, asynchronous at the pins, and each
belongs to its own clock. Each passes a two-flop synchronizer in its own
domain, in assertion and in release, so a reset takes effect at the third
edge of its clock. Each must be held low for at least four cycles of its
clock, in functional and in scan mode.

The two may be released in either order. Releasing cfg_rst_n first lets
software program the registers while the core is still held. A reset of one domain alone leaves the other
running; its effect on each port and register is specified in Lisboa-MWS
Ports and Registers, section 5. After a core_rst_n alone, CORE_RESET is set
in IRQ_STATUS and software must start the block again (section 10).

The constraints bound each reset pin's wire to its synchronizer's first stage
to one cycle of its clock (``set_max_delay -ignore_clock_latency``) and take
no hold check on it.

5. Port Budgets and Neighbors
=============================

Every data port is timed against the mean clock arrival at the block's
registers. The budgets, the time that the block leaves to the logic
outside, are listed in the following table. An input budget is the latest
arrival after the clock edge at the registers that the block takes; an
output budget is the time that the receiving logic needs before the next
edge.

===============================================  ========  ============  =============
Ports                                            Clock     Input budget  Output budget
===============================================  ========  ============  =============
s_pix_a_*, s_pix_b_* (data, valid, last, user)   core_clk  300 ps
s_pix_a_tready, s_pix_b_tready                   core_clk                300 ps
s_match_* (data, valid, last, user)              core_clk  330 ps
s_match_tready                                   core_clk                300 ps
m_pix_tready                                     core_clk  300 ps
m_pix_* (data, valid, last, user)                core_clk                300 ps
s_axil_* inputs                                  cfg_clk   740 ps
s_axil_* outputs                                 cfg_clk                 740 ps
irq                                              cfg_clk                 600 ps
===============================================  ========  ============  =============

The minimum delays are zero on every port, so the outside logic must hold
each input for the block's hold need at its pin, which the timing model
gives. The block assumes inputs driven by a BUFx2_ASAP7_75t_L or stronger
and outputs loaded with at most 4 fF. The ready and valid outputs come from
flops; the ready input (m_pix_tready) and the valid inputs pass logic inside
the block before their first flop, within their budgets. The streams follow AXI4-Stream: the block never
withdraws a valid beat and takes a beat only with its ready high (Lisboa-MWS
Ports and Registers, section 2).

6. Power
========

6.1 Supply pins and straps
--------------------------

VDD and VSS are the block's M7 straps: 56 of each, 0.544 um wide, upright
at a pitch of 10.8 um, over the full height of the core. The LEF abstract
gives them as the supply pins. The block's grid runs M1 and M2 rails, M5
straps every 2.7 um, M6 straps every 5.4 um and the M7 straps, and a macro
grid on M5 over each SRAM. The chip is expected to cross the M7 straps with
its own M8 and M9 straps, and to connect them at every crossing.

The sign-off IR check fed each M7 strap at the supply over its whole length
and took the workload's power at TT (117.5 mW, of it 59.5 mW the SRAMs'
estimate): the static drop was 0.35% on VDD and 0.62% on VSS, against 3%
per rail. Release 1.0 drew 165.2 mW there, 106.5 mW of it in the SRAMs.
The chip's own M8 and M9 grid and its bumps add their drop on top.

6.2 Power at idle, half and full load
-------------------------------------

``make check-power`` simulates the final netlist in each load of the
specification (full: a band at one beat a cycle on all three streams;
half: valid every other cycle on all streams; idle: clocks running, no
traffic), reads the activity of a window of 4,096 core_clk cycles into the
routed layout with its parasitics, and reports the power at TT (0.70 V,
25 C). The following table gives release 1.1 (run 23, commit 1cfe379) and
release 1.2 (run 28) side by side, in mW. Release 1.0's figures stand in
Lisboa-MWS Releases, sections 2.2 and 3.3.

==============================  =======  =======  =======  =======  =======  =======
Group                           1.1      1.1      1.1      1.2      1.2      1.2
                                full     half     idle     full     half     idle
==============================  =======  =======  =======  =======  =======  =======
Sequential, internal            20.785   11.289   0.716    20.826   11.315   0.717
Sequential, switching           2.968    1.525    0.000    3.097    1.602    0.000
Combinational, internal         7.008    3.763    0.000    7.110    3.835    0.000
Combinational, switching        12.924   6.855    0.000    12.850   6.846    0.000
Clock network, internal         6.636    4.319    0.818    7.356    4.891    0.840
Clock network, switching        7.268    4.266    0.603    7.305    4.307    0.597
Leakage of the three groups     0.098    0.098    0.123    0.097    0.098    0.124
**Standard cells**              57.688   32.115   2.261    58.641   32.895   2.279
Share of full load              100%     55.7%    3.9%     100%     56.1%    3.9%
SRAMs, internal                 22.582   11.275   0.000    22.582   11.275   0.000
SRAMs, switching                0.122    0.061    0.000    0.129    0.064    0.000
SRAMs, leakage                  2.449    2.449    2.449    2.449    2.449    2.449
**SRAMs, estimate**             25.153   13.785   2.449    25.160   13.788   2.449
**Total, estimate**             82.841   45.900   4.710    83.801   46.683   4.728
==============================  =======  =======  =======  =======  =======  =======

The own power check decides the two ratios on the standard cells alone
(targets 15% at idle and 60% at half load). The SRAMs' figures are
estimates from their typical Liberty power, which charges a fixed energy on
every clock edge whether or not the SRAM is enabled. In release 1.0 every
SRAM was clocked on every cycle of its clock, so its figure hardly changed
with the load. Since release 1.1 each SRAM has a clock gate of its own,
enabled by its chip enable, so the SRAMs draw their leakage alone at idle
and 54.8% of their full-load figure at half load. ``make power-leakage``
reads the slow corner's libraries (0.63 V, 100 C) for the leakage alone:
0.778 mW for the standard cells of run 28 (0.224 sequential, 0.460
combinational, 0.094 clock network), about eight times the figure at TT.
The spare cells draw 0.0041 mW of it (section 14). The SRAMs have no slow
view, so their 2.449 mW is the typical figure again.

7. Keep-outs
============

The block keeps a 2 um halo free of cells around each SRAM, inside the
block. The chip needs no keep-out around the block beyond the usual spacing
of M1 to M7 to the die edge, and may route M8 and M9 anywhere over it.

8. Test
=======

scan_mode and scan_en are held at 0 in functional mode. In mode ``shift``
both clocks run at 200 MHz, scan_mode and scan_en are held at 1, and 16
chains of 1,197 or 1,198 flops shift from scan_in[i] to scan_out[i]. Each
chain starts and ends on a flop beside its ports at the west edge. Each
scan_out is gated by scan_mode and stays low in functional mode. The chains
invert between flops, because the ASAP7 scan flop has only an inverted
output. scan_mode makes each reset synchronizer pass its reset port straight
through, holds every SRAM chip enable low and opens every SRAM's clock
gate. Logic behind a closed clock
gate then resets from the second edge of the reset, so the four-cycle
minimum applies in scan mode too. ``make scan-sim`` flushes every chain of
the final netlist.

9. Timing Exceptions
====================

The constraints of mode ``func`` hold scan_mode and scan_en at 0, bound the
two reset pins as in section 4, and set no multicycle or false path between
registers. Mode ``shift`` holds both scan controls at 1, runs both clocks at
5 ns and bounds the reset pins in the same way.

10. Software Sequence
=====================

The sequence after power-up is as follows.

1. Release cfg_rst_n and core_rst_n.
2. Write SMOOTH, PRIOR, THRESHOLD and IRQ_ENABLE.
3. In the idle gap between frames, write 1 to CTRL.START.
4. Serve SOLVE_DONE and BAND_DONE as needed, and read the counters and
   error flags after each frame.

After core_rst_n the block is halted: the stream inputs' tready rise and
their beats are discarded until START. After a core_rst_n alone, CORE_RESET
is set in IRQ_STATUS, and step 3 must be repeated.

BAND_SKIPPED means that a band of the other seam arrived, because a band was
lost, sent twice or sent out of order. The first band after START counts
like any other, so a seam 0 band lost in the frame after START is reported
at its seam 1 band. The block has then halted as after a
core reset, but keeps its registers, counters and priors, and discards every
beat until START. Software clears the bit and repeats step 3 in the next
frame gap. The frame in which the loss was seen has no output from that
point on, and the frames after START are warped normally.

11. Hand-off Views
==================

``make handoff`` builds, into ``build/handoff/``, every view from the final
database of the flow (``build/flow/final/mws_top.odb``), and writes a
``MANIFEST`` with the commit, the database's checksum and each file's size
and checksum. ``make handoff-readback`` reads every view back. The views are
listed in the following table.

======================  ============================================================================
File                    View
======================  ============================================================================
``mws_top.gds``         layout with the cells' layouts merged; the SRAMs are empty cells, since the
                        kit has no layout for them
``mws_top.lef``         abstract: outline, pins on M4 and M5 as placed, M7 straps as VDD and VSS,
                        clock pins marked, M1 to M7 blocked but at the pins, M8 and M9 free
``mws_top.v``           final netlist after the flow's ECO stage, with scan, spare cells, taps and
                        fillers
``mws_top_sim.v``       the same without taps and fillers, for simulation
``mws_top_ss.lib``      timing model at SS, 0.63 V, 100 C, mode ``func``
``mws_top_tt.lib``      timing model at TT, 0.70 V, 25 C
``mws_top_ff.lib``      timing model at FF, 0.77 V, 0 C
``mws_top.spef``        parasitics of the final layout; ASAP7 has one set of extraction rules, so
                        sign-off extracts once and times SS, TT and FF on it
``mws_top_func.sdc``    constraints of mode ``func``, plain SDC that stands alone
``mws_top_shift.sdc``   constraints of mode ``shift``, likewise
======================  ============================================================================

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast model takes the slow
clock-to-output. The constraints are read without their input driving
cell, so that the chip's own drivers are not counted twice. The SRAMs have a
typical timing view only, which stands in at all three corners: each model
pin whose arcs pass an SRAM carries the attribute ``sram_estimate``, and each
model's header lists them. Only core_clk is so marked, because its minimum
period and pulse width cover the SRAMs' own clock checks; no data port has a
path to or from an SRAM.

The stand-alone constraints are written from the project's constraints on
the final database. Their port budgets count from one register clock pin
for each clock, written out with ``-reference_pin``: the register whose
arrival lies nearest the mean of its clock at SS, TT and FF (within 0.3 ps).
No line sources another file or names a path of the build machine.

The read-back runs in a fresh session for each view. The abstract and the
three models are linked around a one-instance wrapper and timed at each
corner, and compared with the database: outline, every pin's shapes and
direction, the clock and supply pins, the blocked and free layers, the
models' pins and their estimate marks. Each constraint file is read on the
simulation netlist with the parasitics, with no unmatched object and no
unconstrained endpoint; the two reset inputs and the endpoints that only
``set_max_delay`` bounds are accepted only with a timed path through the
bound. ``make handoff-readback-bad`` shows each read-back failing on a view
with a planted fault.

12. Timing Model Against Flat Timing
====================================

The SS model was compared with flat timing of the same ports: the final
netlist with its parasitics, the SS cell libraries and the functional
constraints of sign-off. The model was read at the flat run's slews at each
port and at the 4 fF output load. ``make handoff-readback`` writes the
comparison; on run 28's database it gave the following table. None of
these ports has a path through an SRAM.

=================  ===============  ===================  ==========  =========  ===============
Port               Interface        Arc                  Model (ps)  Flat (ps)  Difference (ps)
=================  ===============  ===================  ==========  =========  ===============
s_pix_a_tdata[0]   pixel inputs     setup                -259.8      -242.1     -17.7
s_pix_a_tdata[0]   pixel inputs     hold                 400.2       416.9      -16.7
s_pix_b_tvalid     pixel inputs     setup                -206.6      -188.3     -18.3
s_pix_b_tvalid     pixel inputs     hold                 382.1       398.1      -16.1
s_pix_a_tready     pixel inputs     clock to output max  765.3       813.9      -48.6
s_pix_a_tready     pixel inputs     clock to output min  719.5       692.0      +27.5
s_match_tdata[58]  matches          setup                -243.5      -226.7     -16.9
s_match_tdata[58]  matches          hold                 393.5       411.1      -17.6
s_match_tready     matches          clock to output max  777.4       826.4      -49.0
s_match_tready     matches          clock to output min  717.2       689.8      +27.4
m_pix_tready       output pixels    setup                -171.9      -154.5     -17.4
m_pix_tready       output pixels    hold                 408.9       426.1      -17.2
m_pix_tdata[0]     output pixels    clock to output max  715.6       773.7      -58.1
m_pix_tdata[0]     output pixels    clock to output min  662.7       645.8      +16.9
m_pix_tvalid       output pixels    clock to output max  746.7       806.6      -60.0
m_pix_tvalid       output pixels    clock to output min  693.4       675.2      +18.1
s_axil_awaddr[2]   register access  setup                -345.0      -315.5     -29.5
s_axil_awaddr[2]   register access  hold                 476.7       486.3      -9.6
s_axil_wdata[0]    register access  setup                -323.2      -293.5     -29.7
s_axil_wdata[0]    register access  hold                 462.6       472.0      -9.5
s_axil_rdata[0]    register access  clock to output max  742.1       781.6      -39.6
s_axil_rdata[0]    register access  clock to output min  713.9       680.8      +33.1
irq                interrupt        clock to output max  783.4       833.5      -50.0
irq                interrupt        clock to output min  740.0       711.1      +28.9
=================  ===============  ===================  ==========  =========  ===============

The setup and hold arcs of the model leave out the clock uncertainty, which
the chip sets on its own clocks, and the flat timing counts the BUFx2
driving cell of the constraints at every input. That cell delays core_clk by
about 10 ps, cfg_clk by about 2 ps and a data input by about 3 ps. The
model's setup figures are therefore lower by the setup uncertainty (22 ps on
core_clk, 30 ps on cfg_clk) less the clock driver and plus the data driver,
and its hold figures lower by the hold uncertainty of 8 ps plus the clock
driver and less the data driver.

The model writer carries the block's 5% timing derates into the setup,
hold, minimum-period and pulse-width arcs, but not into the clock-to-output
arcs. Models of run 18 written with no derate, with sign-off's derates and
with them doubled had the same clock-to-output arcs to the picosecond, while
their setup arcs moved with the derate (record Power Recovery in mws_top,
section 4). The model's late output arcs are therefore 5 to 8% (40 to 60
ps) shorter and its early output arcs 3 to 5% (17 to 33 ps) longer than the
block's own timing at SS, which is optimistic for both setup and hold at the
receiving end. The flat figures include the clock's driving cell of the
constraints (about 10 ps), which the chip times with its own driver, but
taken whole they set the margin. **The chip must derate the model's
clock-to-output arcs by 8% late and 5% early**, for example by a
cell-delay derate on the block's instance, or keep that margin at the
block's outputs. Release 1.1's notes asked for 5% late, which its own table
(m_pix_tvalid, 743.1 against 803.2 ps) showed to be 3% short. It must not derate the model's
setup and hold arcs again, since they hold the block's derates already.

13. Known Weaknesses and Estimates
==================================

* The SRAMs have typical-only timing and power views. Every timing figure
  on a path through them, the SRAM power, the sign-off power and the IR drop
  are estimates.
* The timing models' clock-to-output arcs carry no derate, and the chip
  must apply 8% late and 5% early to them (section 12).
* The SS model of run 28 gives cfg_clk a minimum period of 820.8 ps and
  core_clk one of 722.4 ps, each from the longest path between the clock's
  own registers with the block's derates and without the clock uncertainty.
  Release 1.0's notes gave cfg_clk 743.7 ps, the figure without derates;
  its SS model said 787.7 ps.
* The pins slid along their edges against release 1.1 (section 2), so the
  block's connections in a chip that placed release 1.1 must be routed
  again.
* The 184 spare flops have no clock gate, and the gated-flop check (``make
  check-gating``) counts them: 98.6% of the flops are behind a clock gate
  with them and 99.5% without, against the specification's 92%.
* The delay of a spare buffer in a hold chain (section 15.1) is an estimate
  of 10 ps. Only the timing of the final ECO layout and the ECO's sign-off
  run check it. The ECO stage has been tried on one trial change alone
  (record Spare Cells and a Trial Metal-Only ECO in mws_top, section 4).
* The SDC read-back runs at SS only, on the simulation netlist, because taps
  and fillers have no timing view. The full netlist with taps and fillers is
  not read back by any tool, and the GDS is not read back by a make target.
* The port-arc comparison fails only where a port or arc is missing, not on
  the size of a difference.
* The LEF abstract's cut-outs at the pins and straps have not been tried in
  a chip-level route, since no chip top exists yet.
* The IR drop assumes each M7 strap fed over its whole length (section 6.1).

14. Spare Cells
===============

14.1 Spare units
----------------

The block holds 184 spare units, 3,680 cells, in 45 groups. They are placed
in the base layers after the first global placement, so that a later
change can be made in metal and vias alone (section 15). The cells of one
unit are listed in the following table. All are ASAP7 RVT cells, whose
names end in ``_ASAP7_75t_R``.

==========  ==========  =====  ==============================================
Kind        Cell        Count  Use in an ECO
==========  ==========  =====  ==============================================
``inv``     INVx1       2      inversion, select decode
``buf``     BUFx2       1      drive, and delay in a hold chain
``nand2``   NAND2x1     2      two-input logic
``nor2``    NOR2x1      2      two-input logic
``and2``    AND2x2      1      two-input logic without inversion
``or2``     OR2x2       1      two-input logic without inversion
``aoi21``   AOI21x1     1      set and clear terms
``oai21``   OAI21x1     1      set and clear terms
``aoi22``   AOI22x1     1      two-term logic
``oai22``   OAI22x1     1      two-term logic
``xor2``    XOR2x1      1      compares and parity
``xnor2``   XNOR2x1     1      compares and parity
``ao22``    AO22x1      1      2-to-1 select with an inverter, since the kit
                               has no multiplexer cell
``tiehi``   TIEHIx1     1      new constant 1
``tielo``   TIELOx1     1      new constant 0
``dff``     DFFHQNx1    1      new state
``tieoff``  TIELOx1     1      ties every input of the unit
==========  ==========  =====  ==============================================

Each cell is named ``spare_gNN_KIND_K``, where NN is the group and K counts
the cells of that kind in the group from 0. The tie cell of unit U is
``spare_gNN_tieoff_U``, and its net ``spare_gNN_tieoff_U_net`` ties every
input of the unit, the flop's D and CLK included. Every output is open.
The gates, the tie cells and the tieoff nets carry dont_touch, so that
repair, the flow's ECO stage and fill keep them. The flops do not, because
the clock tree builder stops on a dont_touch flop. A spare flop has no
scan and no reset, and with its clock pin tied it belongs to no clock tree
and no scan chain. An ECO that uses it gives it a reset through spare
gates.

``make spare-cost`` gives their cost on run 28: 389.0 um2 of the 19,518.2
um2 of standard cells (1.99%), and a leakage of 0.0041 mW at SS (0.53% of
the cells') and 0.0004 mW at TT.

14.2 Spare groups
-----------------

The core is cut into a lattice of 15 x 3 tiles of 40.4 x 40.4 um. Each tile
that holds logic gets one group near the centre of its logic, with one unit
at least and the other units shared out by the tiles' logic area. The
groups are numbered by column from west to east and, within a column,
from south to north. Every placed cell lies within 48.3 um of a group's
centre. The following table gives each group's centre, units, cells and
area, taken from the flow's spare report of run 28 (written by
``flow/spares.tcl``).

=====  ========  ========  =====  =====  ===========
Group  x (um)    y (um)    Units  Cells  Area (um2)
=====  ========  ========  =====  =====  ===========
g00       27.19     30.11      4     80        8.46
g01       27.68     62.23      5    100       10.57
g02       22.76     93.83      5    100       10.57
g03       71.42     20.93      4     80        8.46
g04       70.61     62.77      4     80        8.46
g05       64.18    101.79      8    160       16.91
g06       80.22     14.85      1     20        2.11
g07       80.54     57.24      1     20        2.11
g08      101.44    108.41      5    100       10.57
g09      157.92     20.52      2     40        4.23
g10      157.49     62.91      2     40        4.23
g11      143.88    104.08      5    100       10.57
g12      166.24     21.60      1     20        2.11
g13      181.63     65.34      8    160       16.91
g14      177.04     96.53      5    100       10.57
g15      236.60     21.60      3     60        6.34
g16      230.82     60.75      2     40        4.23
g17      228.93    103.14      6    120       12.68
g18      283.80     19.71      1     20        2.11
g19      283.47     58.05      1     20        2.11
g20      263.87    104.49      8    160       16.91
g21      290.71     21.06      3     60        6.34
g22      290.60     61.02      3     60        6.34
g23      302.91    101.92      7    140       14.80
g24      343.20     21.06      3     60        6.34
g25      343.41     61.29      3     60        6.34
g26      344.65    100.03      7    140       14.80
g27      387.64     20.93      7    140       14.80
g28      387.48     61.02      6    120       12.68
g29      386.72     98.14      7    140       14.80
g30      425.98     21.46      9    180       19.03
g31      426.84     60.21      8    160       16.91
g32      425.55    101.39      9    180       19.03
g33      473.07     20.79      3     60        6.34
g34      473.34     61.56      3     60        6.34
g35      465.56    101.92      7    140       14.80
g36      522.10     20.79      2     40        4.23
g37      522.10     52.92      1     20        2.11
g38      505.57     98.82      3     60        6.34
g39      530.52     21.06      2     40        4.23
g40      530.20     50.76      1     20        2.11
g41      545.53    102.47      4     80        8.46
g42      579.93     21.33      3     60        6.34
g43      579.83     49.14      1     20        2.11
g44      570.32     90.99      1     20        2.11
=====  ========  ========  =====  =====  ===========

15. Metal-Only ECOs
===================

A functional change after release can be made on the released layout in
metal and vias alone, with the spare cells of section 14. The base layers,
the released RTL and the flow's scripts stay as they are, so that make
still rebuilds the base. The ECO stage has been tried on a trial change
(revision 0x03 and a new STATUS bit), recorded in Spare Cells and a Trial
Metal-Only ECO in mws_top. Release 1.2 holds no ECO.

The present layout needs no ECO, so the stage's scripts, patches, cases
and configuration stay in the tree outside the build and CI: the Makefile
no longer includes ``eco/eco.mk``. The steps and targets below run at
commit 742a53a, in a checkout of which ``make final`` and then the targets
of steps 5 to 7 rebuild the trial on the 1.3 candidate of run 45.

15.1 Steps
----------

A metal-only ECO on this block takes the following steps.

1. The change to the RTL, the reference model and the testbench is written
   as patches in ``eco/`` (for the trial ``eco/trial_rtl.patch`` and
   ``eco/trial_bench.patch``). Make copies ``rtl/``, ``tb/`` and ``model/``
   to ``build/eco/src`` and applies the patches there, without fuzz.
   ``eco/design.json`` describes the patched copy.
2. ``make eco-synth`` synthesizes the patched copy with the base's
   synthesis script and constraints into ``build/eco/synth/mws_top.v``.
3. ``make eco-derive`` compares the resynthesized netlist with the base's
   final netlist and DEF and writes the connections of the change to
   ``build/eco/connections.tsv``, with a report beside it. It moves the
   revision bits that differ (section 15.2). It then compares the next
   state of the registers of ``u_regs``, of every register that reads a
   new one and of every output port but scan_out, with both netlists cut at
   the names that they share. Each new register takes the free spare flop
   nearest its inputs, whose clock pin joins the nearest leaf net of the
   register's clock, and the flop is renamed to the register's name. Each
   new or changed cone is mapped onto the spare kinds and connected to the
   free spares nearest its register, within 60 um, which are those of the
   nearest groups. The patched base netlist is proved equal to the
   resynthesized one at every compared point, and the file is written only
   when every check of the derivation passes.
4. A timing pass builds the layout of ``connections.tsv`` in
   ``build/eco/timing`` as in step 5 and lists, at the slow and at the fast
   corner (``eco/eco_hold.tcl``), each hold path with less than 10 ps of
   slack and the first input pin on it of a cell that the ECO connects.
   ``eco/hold_fix.py`` puts a chain of free spare buffers, nearest first,
   between each such pin and its net, one buffer for each 10 ps that the
   worst slack lacks of the margin and one at least. It writes
   ``build/eco/connections_hold.tsv`` and fails on a path through no cell
   of the ECO or when too few buffers are free. The margin and the buffer's
   estimated delay are ``ECO_HOLD_MARGIN`` and ``ECO_HOLD_BUFFER`` in
   ``eco/eco.mk``.
5. ``make eco-final`` builds the ECO's layout from ``connections_hold.tsv``
   in ``build/eco``. ``eco/eco_patch.tcl`` applies the rows to the base's
   final database, fails if a cell was added, removed, moved or resized,
   and strips the wires of every net that gained or lost a pin.
   ``eco/eco_route.tcl`` routes those nets alone, with every other net held
   as special wiring, and fails on an unrouted net or a router violation.
   ``eco/eco_final.tcl`` writes the final database, DEF and netlist into
   ``build/eco/final``, and the flow's own scripts then extract the
   parasitics, time the layout, merge the GDS and draw the changed area.
6. ``make eco-views`` writes the LEF abstract and the three timing models
   of the ECO's layout.
7. ``make eco-signoff-run`` runs the sign-off command on
   ``signoff/mws_top_eco.toml`` into ``build/signoff/mws_top_eco``, with
   the base's limits and settings. Its ``[frozen]`` table starts from the
   base's final DEF (``build/flow/final/mws_top.def``) and keeps the base
   layers, placement, pins, pin order, outline and clock tree, and its own
   targets allow no cell moved and none resized. The except list names each
   spare flop that the ECO uses under both its names, with the reason, as
   the derivation on the base's final layout chose it. On release 1.2 the
   trial's flop was ``spare_g02_dff_1``, on the 1.3 candidate it is
   ``spare_g02_dff_0``, each listed with ``u_regs.error_seen$_SDFF_PP0_``,
   because it takes the register's name
   and joins a cfg_clk leaf, so that it reads as removed, added and a new
   clock sink though it stays in its place.

At that commit ``make signoff`` runs steps 5 to 7 after the base's own
checks. The make targets in the following table check the stage itself.

=====================  ==================================================================
Target                 Check
=====================  ==================================================================
``eco-equiv``          the connections applied to a copy of the base netlist are proved
                       equivalent to the patched RTL
``eco-derive-null``    with the base's own synthesized netlist as the new one, the
                       derivation finds no change and writes the header alone
``eco-derive-bad``     the derivation fails, and writes no connections, on a case that
                       lacks the revision cells, drops a base register and needs a gate
                       kind that no group holds
``eco-hold-bad``       the hold chains fail, and write no connections, on a hold path
                       through no cell of the ECO and on too few free buffers
``eco-frozen-bad``     the frozen check fails on placement and base layers on a copy of
                       the ECO's DEF with one filler and one logic cell shifted by a site
=====================  ==================================================================

15.2 Revision byte
------------------

Each of the eight REVISION bits of ID owns a tie-high and a tie-low cell,
``u_regs.u_revision.g_bit[N].u_high`` (TIEHIx1, output H) and
``u_regs.u_revision.g_bit[N].u_low`` (TIELOx1, output L), for N from 0 to
7, and the bit's loads hang on the net of one of them. Releases 1.0 and 1.1
read revision 0x01 and release 1.2 reads 0x02 (Lisboa-MWS Ports and
Registers, section 3.1), so in release 1.2 bit 1 hangs on its ``u_high``
and every other bit on its ``u_low``.

A new revision is written as a change of ``ID_REVISION`` in
``rtl/mws_regs.sv`` in the ECO's patch. The derivation requires the loads
of each bit on exactly one of its two tie nets in both netlists, and moves
the loads of each bit that differs to the net of the other tie cell, or to
a new net on that cell's output where it has none. The trial's 0x03 thus
moves the loads of bit 0 from ``u_low`` to ``u_high``.

15.3 Connections file
---------------------

The connections file is tab separated. Its first row is the header
``action  object  pin_or_name  net``, and every further row holds one of the
actions in the following table. Names are those of the released layout
database, with escaped brackets in instance and net names as the database
holds them.

==================  ===========================  =================================================
Action              Fields                       Effect
==================  ===========================  =================================================
net_create          NET                          a new net, not yet connected
pin_connect         INSTANCE PIN NET             the pin leaves its old net, if any, and joins NET
pin_disconnect      INSTANCE PIN                 the pin leaves its net
inst_rename         INSTANCE NEWNAME             the instance takes the register name of the RTL
==================  ===========================  =================================================

Rows are applied in order. A net is created before the first row that
uses it, and renames come last, so that every other row names instances as
the released layout does. The hold-chain rows (a new net and two
connections for each buffer, then the pin's move to the chain's end) come
before the renames too. No cell is added, moved or removed. A spare flop
that takes a new register is renamed to the register's name in the
patched netlist, so that the sign-off register matching pairs it by name.
Logic that the change leaves without a load stays in place.
