.. ===========================================================================
.. interface.rst  ports, registers and their rules
.. ===========================================================================

==================================
Lisboa-MWS Ports and Registers
==================================

1. Ports
========

The block's ports are listed by interface in the following table. Input and
output delays are budgets of the surrounding logic in mode ``func``, counted
from the mean clock arrival at the block's registers.

===============  ===========================================================  =====  ========  ===========  ============
Interface        Ports                                                        Side   Clock     Input delay  Output delay
===============  ===========================================================  =====  ========  ===========  ============
View A pixels    s_pix_a_tvalid, _tready, _tdata[127:0], _tlast, _tuser[1:0]  north  core_clk  300 ps       300 ps
View B pixels    s_pix_b_tvalid, _tready, _tdata[127:0], _tlast, _tuser[1:0]  north  core_clk  300 ps       300 ps
Matches          s_match_tvalid, _tready, _tdata[63:0], _tlast, _tuser[0:0]   north  core_clk  330 ps       300 ps
Output pixels    m_pix_tvalid, _tready, _tdata[127:0], _tlast, _tuser[1:0]    south  core_clk  300 ps       300 ps
Register access  s_axil_aw*, _w*, _b*, _ar*, _r* (AXI4-Lite)                  west   cfg_clk   740 ps       740 ps
Interrupt        irq                                                          west   cfg_clk                600 ps
Clocks           core_clk, cfg_clk                                            west
Resets           core_rst_n, cfg_rst_n (active low, asynchronous)             west
Scan             scan_mode, scan_en, scan_in[15:0], scan_out[15:0]            west   both
===============  ===========================================================  =====  ========  ===========  ============

The AXI4-Lite port has a 12-bit address and 32-bit data. Its signals are
s_axil_awvalid, s_axil_awready, s_axil_awaddr[11:0], s_axil_wvalid,
s_axil_wready, s_axil_wdata[31:0], s_axil_wstrb[3:0], s_axil_bvalid,
s_axil_bready, s_axil_bresp[1:0], s_axil_arvalid, s_axil_arready,
s_axil_araddr[11:0], s_axil_rvalid, s_axil_rready, s_axil_rdata[31:0] and
s_axil_rresp[1:0]. The protection signals are not used.

Every input is registered at the port, except the three ready inputs
(m_pix_tready, s_axil_bready and s_axil_rready). Each of these drives the load
enable of the output register that it controls, because the handshake is
decided at the same edge. Every ready and valid output is driven from a flop.
The port register counts as an entry of the queue behind it, and tready is
computed from the occupancy after the edge, so a full queue never takes an
extra beat. The inputs are driven by an LVT BUFx2 and the outputs see 4 fF.

The scan ports serve only mode ``shift``. scan_out is tied low in the RTL.
After scan insertion each scan_out[i] is the AND of its chain's last flop
and scan_mode, driven through a port buffer, so it stays low in functional
mode, and in mode ``shift`` it shows the chain.

2. Stream Rules
===============

2.1 Pixel inputs
----------------

Each pixel input counts its beats: 128 a row and 3840 rows a band. The first
beat of a band must have tuser[0] = 1 and tuser[1] set to the band's seam, and
the beat that ends each row must have tlast = 1. tuser[0] and tlast are not
used to find band and row ends, which come from the count. A first beat
without tuser[0], a tlast missing on beat 127 or set on another beat, a
tuser[0] inside a band or nonzero bits 127:120 raises PROTOCOL_ERROR, and the
beats are used as counted. After START each input discards beats, with no
error or count, up to its first beat with tuser[0] = 1, which starts its
first band. Seam 0 is expected there. A band of either view whose seam is
not the one expected, the first band after START included, raises
BAND_SKIPPED and halts the block (plan, section 5.2).

At full rate both pixel inputs keep tready high through a band. An input
stops only when its view's ring is full, which happens when the output is
stalled by m_pix_tready or a band waits for its solve.

2.2 Match input
---------------

Match beats are taken as described in the specification (Lisboa-MWS
Mesh-Warp Seam Stitcher, sections 5.2 and 5.3). After the tlast beat of a list, tready stays low for at
least one cycle, and rises again when the next seam is IDLE. Nonzero reserved
bits 63:53, or a tuser[0] that differs from the expected seam, raise
PROTOCOL_ERROR. The beat is still taken as the expected seam's.

2.3 Output
----------

The output carries each band in order, 128 beats a row, with tuser[0] on the
band's first beat, tuser[1] set to the band's seam on every beat of the band,
and tlast on beat 127 of each row. tdata bits 127:120 are zero. m_pix_tvalid
stays high once a beat is offered until m_pix_tready takes it, and tdata does
not change meanwhile.

3. Registers
============

The registers are listed in the following table. Offsets are byte addresses
of 32-bit words. Bits not listed read as zero and ignore writes. An address
with bits 1:0 set, or one not listed, reads as zero and ignores writes. Every
access returns OKAY. wstrb selects the bytes that a write changes. RO fields
hold values kept in the core_clk domain.

======  =============  ======  ==========  ===============================================================
Offset  Name           Access  Reset       Fields
======  =============  ======  ==========  ===============================================================
0x000   ID             RO      see 3.1     bits 31:8 0x4D5753 for the block, bits 7:0 REVISION
0x004   CTRL           WO      0           bit 0 START: write 1 to leave the halted state; reads 0
0x008   STATUS         RO      see 3.2     bit 0 RUNNING, bit 1 SOLVER_BUSY, bit 2 BAND_ACTIVE, bits 5:4
                                           SOLUTION_READY (seam 1, seam 0), bits 7:6 PRIOR_VALID, bit 8
                                           MATCH_SEAM, bit 9 BAND_SEAM, bit 10 CORE_IN_RESET
0x00C   IRQ_STATUS     RW1C    0           bit 0 SOLVE_DONE, bit 1 BAND_DONE, bit 2 MATCH_DROPPED, bit 3
                                           PROTOCOL_ERROR, bit 4 BAND_SKIPPED, bit 5 CORE_RESET
0x010   IRQ_ENABLE     RW      0           one enable for each IRQ_STATUS bit
0x014   SMOOTH         RW      0x0100      bits 15:0 smoothness weight ls
0x018   PRIOR          RW      0x0010      bits 15:0 prior weight lt (0 acts as 1)
0x01C   THRESHOLD      RW      0x0200      bits 15:0 residual threshold, 1/256 pixel
0x020   MATCH_COUNT    RO      0           bits 8:0 matches stored in the last seam 0 list, 24:16 seam 1
0x024   OUTLIER_COUNT  RO      0           bits 8:0 outliers of the last seam 0 solve, 24:16 seam 1
0x028   DROP_COUNT     RW      0           bits 15:0 matches dropped at intake, saturating; a write with
                                           wstrb[0] or wstrb[1] set clears
0x02C   SOLVE_CYCLES   RO      0           bits 15:0 cycles from the last match beat to solver done, last
                                           solve, saturating
======  =============  ======  ==========  ===============================================================

3.1 ID
------

ID reads 0x4D5753 in bits 31:8 and the layout's revision in bits 7:0. Each
REVISION bit is taken from a tie cell of its own in the base layers, so that
a new revision changes metal only. The values of the releases are listed in
the following table.

=======  ========  ==========
Release  REVISION  ID
=======  ========  ==========
1.0      0x01      0x4D575301
1.1      0x01      0x4D575301
1.2      0x02      0x4D575302
1.3      0x03      0x4D575303
=======  ========  ==========

3.2 STATUS
----------

RUNNING is set by START, and cleared by core_rst_n and by the halt that raises
BAND_SKIPPED. SOLVER_BUSY is high while the solver works on a seam.
BAND_ACTIVE is high while a band is warped. SOLUTION_READY is high for a seam
in state READY. PRIOR_VALID is high for a seam that has been solved since the
last core_rst_n. MATCH_SEAM is the seam of the list being taken or, between
lists, of the next one, and BAND_SEAM the seam of the band being warped or,
between bands, of the next one expected. CORE_IN_RESET is high while the
core_clk logic is held in reset. While it is high the other STATUS fields read
as zero.

3.3 Interrupt
-------------

irq is high while any IRQ_STATUS bit is set together with its IRQ_ENABLE bit,
and is driven from a flop. The events are listed in the following table. Each
bit is set at a cfg_clk edge. Its latency counts core_clk edges from the edge
of the handshake or step named, and of the two values the bit takes the one
that falls on a cfg_clk edge.

==============  ==========================================================  ===========================================
Bit             Set when                                                    Latency in core_clk edges
==============  ==========================================================  ===========================================
SOLVE_DONE      a seam's solve ends and its solution is stored              2 or 3 after SOLVER_BUSY falls
BAND_DONE       the last output beat of a band is taken by m_pix_tready     3 or 4 after that beat's handshake
MATCH_DROPPED   a match is dropped at intake (plan, section 5.3)            3 or 4 after the beat's handshake
PROTOCOL_ERROR  any protocol error of sections 2.1 and 2.2                  match beat: 3 or 4 after its handshake;
                                                                            pixel beat: 3 or 4 after the beat enters
                                                                            its view's write queue, which is the edge
                                                                            after its handshake, later while the
                                                                            queue is full
BAND_SKIPPED    a band of the other seam arrives and the block halts        4 or 5 after the point from which section
                (plan, section 5.2)                                         4 counts the halt
CORE_RESET      a core reset begins while the cfg_clk logic runs            the first cfg_clk edge at which
                                                                            CORE_IN_RESET is 1
==============  ==========================================================  ===========================================

CORE_RESET is set only by a core reset that begins while the cfg_clk logic
runs. cfg_rst_n clears it like every IRQ_STATUS bit, so after a cfg_rst_n
software finds a halted block from STATUS.RUNNING.

4. Concurrent Requests
======================

Where two requests meet on one register or resource, the outcome is as listed
in the following table.

=============================================================  =================================================================
Case                                                           Outcome
=============================================================  =================================================================
AXI4-Lite read and write presented in the same cycle           the write is performed first; the read returns the written
                                                               register's value after it. A write's effect on STATUS shows in
                                                               reads presented after the write response, except a START that
                                                               waits for solves after a halt
Write of 1 to an IRQ_STATUS bit in the cycle its event occurs  the bit stays set
DROP_COUNT write in the cycle a match is dropped               the count becomes 1
SMOOTH, PRIOR or THRESHOLD written during a solve              the solve keeps the values copied at its start
SMOOTH, PRIOR or THRESHOLD written near the end of a list      the solve copies them at the third core_clk edge after its
                                                               list's tlast handshake, or at the edge after SOLVER_BUSY falls
                                                               where the solver is still busy then. A write whose bvalid
                                                               rises before that edge counts for this solve, a later one for
                                                               the next. Software can't see the edge, so a write between the
                                                               tlast beat and the copy may take effect at either solve
START written while running                                    ignored
START written after a halt while earlier solves run            RUNNING rises when the last of them ends
Match list for a seam whose band is READY or WARPING           held by tready until that band has been warped
Band that arrives before its seam's solve ends                 held in the ring, with tready low once the ring is full
Both seams solved before the seam 0 band arrives               both solutions wait; the bands are taken in order
Band for the seam other than the expected one                  BAND_SKIPPED, and the block halts until START (plan, section 5.2).
                                                               A seam 1 band as the first band after START is one of them
Band of the other seam and a match beat within a few cycles    the block halts in either order. Count from the later of the
                                                               handshake of the band's first beat on the view that shows the
                                                               wrong seam and that of the last output beat of the band before,
                                                               or from the first alone where no band has been warped since
                                                               START.
                                                               A match beat taken by the third core_clk cycle after it is taken
                                                               into its list, which the halt then abandons: the beat's drop and
                                                               error flags stand, and a list whose tlast beat is so taken is
                                                               still solved. A beat taken from the fourth cycle on is discarded.
                                                               BAND_SKIPPED is never set before BAND_DONE of the band before.
DROP_COUNT read presented with or after a clearing write       returns the count after the clear
=============================================================  =================================================================

5. Resets
=========

The effect of each reset on the ports and registers is given in the
following table. A reset must be held low for at least four cycles of its
clock. Both are synchronized in assertion and release. Every ready and valid
output of the domain falls at the third edge of its clock after the reset
falls, and the logic behind it is reset from the fourth. On release, the ready
outputs may rise at the third edge after the reset rises, and the logic runs
from the fourth, so the first handshake that can complete is at the fourth
edge.

=====================================  ===================================================================================  =============================================
Item                                   core_rst_n alone                                                                     cfg_rst_n alone
=====================================  ===================================================================================  =============================================
s_pix_a_tready, s_pix_b_tready,        low from the third edge after the fall to the third after the rise; then unaffected
s_match_tready                         high, with beats discarded until START
m_pix_tvalid                           low from the third edge after the fall; beats in flight are lost unaffected
Match lists, rings, solver state       cleared; both seams IDLE, both prior-valid flags cleared unaffected
Solve in progress                      abandoned                                                                            completes with the values copied at its start
s_axil_awready, wready, arready,       unaffected                                                                           low until release
bvalid, rvalid
irq                                    unaffected (CORE_RESET, section 3.3)                                                 low until an enabled event occurs
CTRL, IRQ_STATUS, IRQ_ENABLE, SMOOTH,  unaffected, except IRQ_STATUS.CORE_RESET                                             reset values
PRIOR, THRESHOLD
STATUS, MATCH_COUNT, OUTLIER_COUNT,    reset values                                                                         unaffected
DROP_COUNT, SOLVE_CYCLES
Core events during the reset           none                                                                                 lost
=====================================  ===================================================================================  =============================================

After core_rst_n is released the block is halted (plan, section 5.1), so a beat
offered on any core_clk input from the first cycle after release is accepted
once tready rises, and discarded. An AXI4-Lite access offered from the first
cycle after cfg_rst_n is released is accepted once its ready rises, and served
normally.
