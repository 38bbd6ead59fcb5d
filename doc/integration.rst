.. ===========================================================================
.. integration.rst  notes for the chip integrator
.. ===========================================================================

==================================
Lisboa-MWS Integration Notes
==================================

These notes give what a chip team needs to place and connect ``mws_top``.
Every figure comes from the final layout of run 23 (release 1.1, built
from commit 1cfe379; Layout Runs of mws_top) and its whole sign-off run,
unless a section names another source. The port list and the register map are specified in Lisboa-MWS
Ports and Registers, and the function in Lisboa-MWS Mesh-Warp Seam
Stitcher.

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
Utilization             61.6%, cells and SRAMs over the core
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
region of the strip. They are listed in the following table, with x along
the north and south edges and y along the west edge, from the die's origin.

==================================  =====  ======  =====  =========================
Interface                           Pins   Edge    Layer  Span
==================================  =====  ======  =====  =========================
s_match_* (match stream in)         68     north   M5     x 42.2 to 63.1 um
s_pix_a_* (view A pixels in)        133    north   M5     x 261.3 to 303.1 um
s_pix_b_* (view B pixels in)        133    north   M5     x 450.5 to 546.2 um
m_pix_* (pixels out)                133    south   M5     x 386.5 to 421.5 um
s_axil_* (register access)          106    west    M4     y 63.9 to 122.6 um
core_clk, cfg_clk                   2      west    M4     y 93.0, 96.7 um
core_rst_n, cfg_rst_n               2      west    M4     y 95.0, 96.1 um
irq                                 1      west    M4     y 99.0 um
scan_in, scan_out, scan_en,         34     west    M4     y 0.8 to 119.0 um
scan_mode
==================================  =====  ======  =====  =========================

The exact shapes are in the LEF abstract of the hand-off folder (section
11). The north pins face the dewarp engine's outputs and the south pins the
NoC bridge, as the floorplan of the specification places them.

3. Clocks
=========

core_clk (740.7 ps, 1.35 GHz) and cfg_clk (1481.4 ps) enter on the west
edge. cfg_clk must be core_clk divided by two outside the block, from the
same source, with the rising edges aligned at the block's pins. Every path
between the two is timed inside the block, so their pin arrivals must match
within the hold margin of the crossing paths, and no synchronizer stands
between them.

Both trees are built from the west edge, a trunk along the strip with the
port registers balanced to the mean arrival. ``make clock-report`` gives
their arrivals from the clock pins on the final layout, each the mean of the
early and late arrival, in the following table.

========  ======  ===========  ======  ===========  ======  ===========  ===========
Clock     Corner  Sinks        Least   Mean         Most    Spread       Port skew
========  ======  ===========  ======  ===========  ======  ===========  ===========
core_clk  SS      19,015 regs  514.0   529.8 ps     558.1   44.1 ps      22.7 ps
core_clk  SS      19 SRAMs     511.3   526.3 ps     540.3   29.0 ps
core_clk  FF      19,015 regs  323.1   333.5 ps     355.1   32.0 ps      11.6 ps
core_clk  FF      19 SRAMs     326.6   333.3 ps     344.3   17.8 ps
cfg_clk   SS      151 regs     570.0   581.1 ps     582.9   12.9 ps      1.1 ps
cfg_clk   FF      151 regs     333.1   339.7 ps     341.4   8.3 ps       1.2 ps
========  ======  ===========  ======  ===========  ======  ===========  ===========

Port skew is the sign-off clocks check's figure: the greatest distance of a
register on a port path from the mean arrival of its clock (at most 37.0 ps
for core_clk and 74.1 ps for cfg_clk). The sign-off command's mean
arrivals are 529.9 ps (core_clk) and 581.7 ps (cfg_clk) at SS and 333.5 and
339.8 ps at FF, within 0.6 ps of the table's. The chip's clock tree must deliver both clocks to the block's pins
aligned; the block's own insertion delay is inside its timing views.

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
and took the workload's power at TT (116.6 mW, of it 25.1 mW the SRAMs'
estimate from their Liberty power): the static drop was 0.43% on VDD and
0.55% on VSS, against 3% per rail. Release 1.0 drew 165.2 mW there, 106.5
mW of it in the SRAMs. The chip's own M8 and M9 grid and its
bumps add their drop on top.

6.2 Power at idle, half and full load
-------------------------------------

``make check-power`` simulates the final netlist in each load of the
specification (full: a band at one beat a cycle on all three streams;
half: valid every other cycle on all streams; idle: clocks running, no
traffic), reads the activity of a window of 4,096 core_clk cycles into the
routed layout with its parasitics, and reports the power at TT (0.70 V,
25 C). The following table gives release 1.0 (run 18, commit 95dc97b)
and release 1.1 (run 23, commit 1cfe379) side by side, in mW.

==============================  =======  =======  =======  =======  =======  =======
Group                           1.0      1.0      1.0      1.1      1.1      1.1
                                full     half     idle     full     half     idle
==============================  =======  =======  =======  =======  =======  =======
Sequential, internal            20.850   11.322   0.702    20.785   11.289   0.716
Sequential, switching           2.946    1.531    0.000    2.968    1.525    0.000
Combinational, internal         7.240    3.883    0.000    7.008    3.763    0.000
Combinational, switching        13.672   7.284    0.000    12.924   6.855    0.000
Clock network, internal         7.128    4.728    0.814    6.636    4.319    0.818
Clock network, switching        7.852    4.734    0.678    7.268    4.266    0.603
Leakage of the three groups     0.101    0.102    0.130    0.098    0.098    0.123
**Standard cells**              59.788   33.584   2.323    57.688   32.115   2.261
Share of full load              100%     56.2%    3.9%     100%     55.7%    3.9%
SRAMs, internal                 69.240   69.160   25.422   22.582   11.275   0.000
SRAMs, switching                0.130    0.065    0.000    0.122    0.061    0.000
SRAMs, leakage                  2.449    2.449    2.449    2.449    2.449    2.449
**SRAMs, estimate**             71.819   71.674   27.871   25.153   13.785   2.449
**Total, estimate**             131.607  105.258  30.194   82.841   45.900   4.710
==============================  =======  =======  =======  =======  =======  =======

The own power check decides the two ratios on the standard cells alone
(targets 15% at idle and 60% at half load). The SRAMs' figures are
estimates from their typical Liberty power, which charges a fixed energy on
every clock edge whether or not the SRAM is enabled. In release 1.0 every
SRAM was clocked on every cycle of its clock, so its figure hardly changed
with the load. In release 1.1 each SRAM has a clock gate of its own,
enabled by its chip enable, so the SRAMs draw their leakage alone at idle
and 54.8% of their full-load figure at half load. ``make power-leakage`` reads the slow corner's libraries (0.63 V,
100 C) for the leakage alone: 0.773 mW for the standard cells of release
1.1 (0.222 sequential, 0.463 combinational, 0.088 clock network), about
eight times the figure at TT. The SRAMs have no slow view, so their 2.449
mW is the typical figure again.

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
their beats are discarded until START. After a core_rst_n alone, CORE_RESET is set in IRQ_STATUS, and step 3 must be
repeated.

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
``mws_top.v``           final netlist after the ECO, with scan, taps and fillers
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
comparison; on run 23's database it gave the following table. None of
these ports has a path through an SRAM.

=================  ===============  ===================  ==========  =========  ===============
Port               Interface        Arc                  Model (ps)  Flat (ps)  Difference (ps)
=================  ===============  ===================  ==========  =========  ===============
s_pix_a_tdata[0]   pixel inputs     setup                -200.7      -177.8     -22.9
s_pix_a_tdata[0]   pixel inputs     hold                 334.1       346.2      -12.2
s_pix_b_tvalid     pixel inputs     setup                -235.2      -215.6     -19.6
s_pix_b_tvalid     pixel inputs     hold                 379.0       393.8      -14.8
s_pix_a_tready     pixel inputs     clock to output max  745.1       793.7      -48.6
s_pix_a_tready     pixel inputs     clock to output min  697.4       671.7      +25.7
s_match_tdata[58]  matches          setup                -197.2      -180.1     -17.1
s_match_tdata[58]  matches          hold                 363.8       381.0      -17.3
s_match_tready     matches          clock to output max  752.8       800.5      -47.7
s_match_tready     matches          clock to output min  707.4       680.4      +27.0
m_pix_tready       output pixels    setup                -173.8      -148.9     -24.9
m_pix_tready       output pixels    hold                 414.8       427.0      -12.3
m_pix_tdata[0]     output pixels    clock to output max  702.0       758.4      -56.4
m_pix_tdata[0]     output pixels    clock to output min  650.2       633.6      +16.6
m_pix_tvalid       output pixels    clock to output max  743.1       803.2      -60.0
m_pix_tvalid       output pixels    clock to output min  682.4       665.3      +17.1
s_axil_awaddr[2]   register access  setup                -315.7      -285.4     -30.2
s_axil_awaddr[2]   register access  hold                 454.6       463.5      -9.0
s_axil_wdata[0]    register access  setup                -348.0      -317.5     -30.4
s_axil_wdata[0]    register access  hold                 480.6       489.4      -8.7
s_axil_rdata[0]    register access  clock to output max  759.9       809.1      -49.2
s_axil_rdata[0]    register access  clock to output min  721.5       693.9      +27.6
irq                interrupt        clock to output max  758.9       806.8      -47.9
irq                interrupt        clock to output min  724.4       695.8      +28.6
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
section 4). The model's late output arcs are therefore about 5% (45 to 60
ps) shorter and its early output arcs about 4% longer than the block's own
timing at SS, which is optimistic for both setup and hold at the receiving
end. **The chip must derate the model's clock-to-output arcs by 5% late and
early**, for example by a cell-delay derate on the block's instance, or
keep that margin at the block's outputs. It must not derate the model's
setup and hold arcs again, since they hold the block's derates already.

13. Known Weaknesses and Estimates
==================================

* The SRAMs have typical-only timing and power views. Every timing figure
  on a path through them, the SRAM power, the sign-off power and the IR drop
  are estimates.
* The timing models' clock-to-output arcs carry no derate, and the chip
  must apply 5% to them (section 12).
* The SS model gives cfg_clk a minimum period of 798.1 ps and core_clk
  one of 726.9 ps, each from the longest path between the clock's own
  registers with the block's derates and without the clock uncertainty.
  Release 1.0's notes gave cfg_clk 743.7 ps, the figure without derates;
  its SS model said 787.7 ps.
* The SDC read-back runs at SS only, on the simulation netlist, because taps
  and fillers have no timing view. The full netlist with taps and fillers is
  not read back by any tool, and the GDS is not read back by a make target.
* The port-arc comparison fails only where a port or arc is missing, not on
  the size of a difference.
* The LEF abstract's cut-outs at the pins and straps have not been tried in
  a chip-level route, since no chip top exists yet.
* The IR drop assumes each M7 strap fed over its whole length (section 6.1).

14. Metal-Only ECOs
===================

A functional change after release is made on the released layout, whose
base layers stay as they are. The change is written as a patch to the RTL
in ``eco/``, and ``make eco-synth`` synthesizes a patched copy of the
sources. ``make eco-derive`` compares that netlist with the released one
and writes the spare connections that make them equal, in
``build/eco/connections.tsv``. ``make eco-equiv`` applies the connections
to a copy of the released netlist and proves it equal to the patched RTL.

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
the released layout does. No cell is added, moved or removed. A spare flop
that takes a new register is renamed to the register's name in the
patched netlist, so that the sign-off register matching pairs it by name.
Logic that the change leaves without a load stays in place.
