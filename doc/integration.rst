.. ===========================================================================
.. integration.rst  notes for the chip integrator
.. ===========================================================================

==================================
Lisboa-MWS Integration Notes
==================================

1. Block
========

``mws_top`` is one flat hardened level in ASAP7. It sits in a strip between
the dewarp engine to the north and the NoC bridge to the south. Its ports are
specified in Lisboa-MWS Ports and Registers, section 1, and its function in
the specification, Lisboa-MWS Mesh-Warp Seam Stitcher.
Signals and the block's power grid use M1 to M7. M8 and M9 are left free for
the chip's straps, and the block's supply pins are its M7 straps (VDD and
VSS).

2. Views
========

The hand-off views are built from a clean checkout by ``make final views``.
They are listed in the following table.

=======  ===================================================  ==============================================
View     File                                                 Note
=======  ===================================================  ==============================================
GDS      ``build/flow/final/mws_top.gds``                     SRAMs as black boxes (LEF abstracts only)
LEF      ``build/flow/final/mws_top.lef``                     abstract, M1 to M7 obstructed over the die
Netlist  ``build/flow/final/mws_top.v``                       scan stitched, without fill and taps
SPEF     ``build/flow/final/mws_top.spef``                    extracted at the nominal RC
Liberty  ``build/flow/final/mws_top_{ss,tt,ff}.lib``          mode ``func``, one corner each
SDC      ``sdc/mws_top_func.sdc``, ``sdc/mws_top_shift.sdc``  by mode
=======  ===================================================  ==============================================

The Liberty views are written from the routed database and its SPEF. Their
corners are listed in the following table.

==================  =====================  ======  ===========  ==========
File                Standard-cell library  Supply  Temperature  SRAM view
==================  =====================  ======  ===========  ==========
``mws_top_ss.lib``  SS                     0.63 V  100 C        typical
``mws_top_tt.lib``  TT                     0.70 V  25 C         typical
``mws_top_ff.lib``  FF                     0.77 V  0 C          typical
==================  =====================  ======  ===========  ==========

Each view is written in a session with only its own corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output.
The constraints of mode ``func`` are read without their input driving cell,
so that the chip's own drivers are not counted twice. The SRAMs have a
typical timing view only, which stands in at all three corners, so every arc
through an SRAM and every figure that rests on one is an estimate.

3. Clocks and Resets
====================

core_clk (740.7 ps) and cfg_clk (1481.4 ps) must come from one source, with
cfg_clk divided by two outside the block and their rising edges aligned at
the block's pins. Every path between them is timed inside the block, so
their pin arrivals must be matched within the hold margin of the block's
crossing paths. The block's clock trees are balanced so that both clocks
reach their registers at the same mean insertion delay at the SS corner.

Both resets are active low and may be asserted and released at any time.
Each is synchronized inside the block in assertion and release, so a reset
takes effect at the third edge of its clock and must be held for at least
four cycles. After core_rst_n, software must write CTRL.START in the idle
gap between frames before the block takes data (specification, section 5.1).

4. Software Sequence
====================

The sequence after power-up is as follows.

1. Release cfg_rst_n and core_rst_n.
2. Write SMOOTH, PRIOR, THRESHOLD and IRQ_ENABLE.
3. In the idle gap between frames, write 1 to CTRL.START.
4. Serve SOLVE_DONE and BAND_DONE as needed, and read the counters and
   error flags after each frame.

After a core_rst_n alone, CORE_RESET is set in IRQ_STATUS, and step 3 must be
repeated.

5. Test
=======

scan_mode and scan_en are held at 0 in functional mode. In mode ``shift``
both clocks run at 200 MHz, scan_mode and scan_en are held at 1, and 16
chains of 1,199 or 1,200 flops shift from scan_in[i] to scan_out[i].
Each scan_out is gated by scan_mode and stays low in functional mode. The
chains invert between flops, because the ASAP7 scan flop has only an
inverted output. scan_mode makes each reset synchronizer pass its reset port
straight through and holds every SRAM chip enable low. Logic behind a closed
clock gate then resets from the second edge of the reset, so the four-cycle
minimum applies in scan mode too.
