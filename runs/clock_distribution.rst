.. ===========================================================================
.. clock_distribution.rst  record of the designed clock distribution
.. ===========================================================================

===================================
Clock Distribution of mws_top
===================================

1. Breakdown of Release 1.2's Tree (run 34)
===========================================

Run 34 rebuilt release 1.2's layout from commit 073f00b, whose layout
inputs are those of the release commit bb4fb79, in 10 minutes at 4 and 8
threads. Its final slack (+17.6 ps setup, +13.8 ps hold) and its clock
report equal run 28's: core_clk reaches its registers at a mean of
536.7 ps at SS and 338.8 ps at FF, with a spread of 51.4 ps at SS, and
cfg_clk 52.1 ps after it at SS and 4.3 ps at FF. The pin table was written
from this layout (Integration Notes, section 2).

``make clock-breakdown`` walks each register's clock path from the pin and
splits its arrival into stages: the trunk up to the first cell that every
path of the register's region passes, the tree before the unit gate, the
unit gate, the tree between the gates, the bank gate, the tree below it
and the leaf. The means over all 19,015 registers, in ps of wire and of
cells, are given in the following table.

=============  ==============  ==============
Stage          SS wire/cells   FF wire/cells
=============  ==============  ==============
Trunk          40.0 / 127.4    35.5 / 74.0
Before gate    20.5 / 99.7     20.4 / 59.2
Unit gate      2.8 / 24.3      2.7 / 13.3
Between gates  8.0 / 96.1      8.1 / 55.0
Bank gate      1.4 / 22.9      1.4 / 12.4
Below gates    3.8 / 54.0      3.9 / 30.6
Leaf           3.5 / 32.3      3.8 / 18.6
Total          80.0 / 456.7    75.8 / 263.1
=============  ==============  ==============

Cells carry 85% of the insertion delay at SS, over 16.2 cells a path: the
stock tree's top is eight cells deep before the unit gates, four of them
shared by every region and most of fanout one to three. The wire from the
pin to the east end is 15% of the delay. The design therefore goes after
the cells first: fewer levels above the gates, and faster clock cells.

2. Designs
==========

The designs tried are listed in the following table. Runs 35 and 37 to 39
were judged on placement estimates after the tree, the others routed and
extracted. Spread and the cfg_clk offset are at SS unless marked.

===  =================================================================  ==============  ==============  =================
Run  Design                                                             core_clk SS     Spread          cfg_clk offset
===  =================================================================  ==============  ==============  =================
34   Release 1.2: stock tree from the pin, LVT, cfg_clk chain of BUFx4  536.7 ps        51.4 ps         +52.1, FF +4.3 ps
35   Trunk of 160 nm on M6, taps, a tree on each tap and gated net      586 ps, est.    not balanced    not built
36   Trunk, own two-level cluster trees on every gated net, pads        537.2 ps        186.0 ps        not built
37   Trunk, gates as stars from a strong buffer, builder below, pads    604.0 ps, est.  not measured    not built
38   Stock tree, SLVT clock cells                                       517.8 ps, est.  22 ps, tree's   not built
39   Trunk and taps kept, builder from the taps, SLVT                   429.2 ps, est.  277 ps, tree's  not built
40   Run 39 with the taps padded to the latest on estimates             442.8 ps        92.1 ps         chain, +81.9 ps
41   Run 40 with gate points padded, a routed balance, cfg_clk line     421.0 ps        63.6 ps         -9.1, FF -2.5 ps
42   Run 41 with targets 8 ps over the mean, chain steps timed          434.0 ps        54.9 ps         -3.9, FF +0.6 ps
43   Run 42 with a second routed round on the taps, trimmed last pads   433.9 ps        50.5 ps         +8.3, FF +8.4 ps
44   Run 43's scripts on the release 1.3 netlist                        408.1 ps        100.5 ps        +4.8, FF +8.6 ps
45   Run 44 with every register leaf a balance point, latches counted   410.7 ps        35.3 ps         +5.6, FF +8.4 ps
===  =================================================================  ==============  ==============  =================

The issue with a designed trunk alone showed at once. The trunk of run 35,
160 nm wide for a fifth of the resistance, extracted in run 36 at
11.9 ohm/um, the same as a 32 nm wire, because the kit's extraction rules
hold one width a layer; the kit's deck also forbids an M6 width that is an
even multiple of 32 nm. The trunk is therefore minimum width at double
spacing. In run 35 the tree builder, given each tap and each gated net,
built three to five levels below every gate and left the regions 200 ps
apart. Runs 36 and 37 replaced its trees below the gates with shallower
ones of their own, and both lost more to long star nets and to the pads
that balanced them than they saved in levels: one gate's registers in two
groups 90 um apart put 249 ps of slew on its net.

Run 38 showed the other lever: the stock tree with SLVT clock cells came
out 44 ps earlier on estimates. Run 39 kept the trunk and taps dont_touch
and let the builder grow its own tree below each tap, gates included,
where it balances the gated branches itself: every region came out early,
the latest at 484 ps on estimates, but 277 ps apart. From run 40 on, the
balance is a script of pad chains (plan, section 13.3). Run 40 padded the
taps alone, on estimates, and the routed wires moved them 44 ps apart.
Run 41 added the routed balance and the cfg_clk line, and run 42 timed
each standing chain to set its step. Run 43's second routed round on the
taps brought the spread to 50.5 ps, just under the limit.

Run 44 took run 43's scripts to the release 1.3 netlist and missed the
spread by 49 ps. One scan lockup latch, which the report counts with the
flops, came out at 325.2 ps, and inside the control region the trees of
the solver's largest gates spread over 30 ps, which padding a whole gate
can't take up. Run 45 makes every buffer or gate that drives registers
alone a balance point, so the spread inside each gate's tree is taken up
at its leaves, and counts the latches with the flops. Its 929 pads are
BUFx4, with BUFx5 or BUFx6f last where that comes nearer the target.

3. Result (run 45)
==================

Run 45 is the layout of the release 1.3 candidate, built in ``build/``
from the netlist with revision 0x03 and the pins from the table. Its
figures against run 34 are given in the following table, from ``make
clock-report``, ``make clock-breakdown``, the final timing and the DEF.

==================================  =====================  =====================
Figure                              Run 34 (release 1.2)   Run 45
==================================  =====================  =====================
core_clk mean arrival, SS           536.7 ps               410.7 ps
core_clk mean arrival, FF           338.8 ps               281.6 ps
core_clk spread, SS                 51.4 ps                35.3 ps
core_clk spread, FF                 38.0 ps                57.3 ps
Wire / cells of the SS arrival      80.0 / 456.7 ps        79.0 / 331.7 ps
Cells a path                        16.2                   12.8
cfg_clk against core_clk, SS        +52.1 ps               +5.6 ps
cfg_clk against core_clk, FF        +4.3 ps                +8.4 ps
Clock cells (area)                  1,960 (404.0 um2)      2,347 (393.8 um2)
Of them pads                        17 (cfg_clk chain)     929
Clock wire                          57,464 um              56,796 um
Clock wire on M6                    15,250 um              16,298 um
M6 wire, all nets                   266,381 um             265,055 um
Wire, all nets                      1,111,967 um           1,101,952 um
Router violations                   0                      0
Setup slack at SS, flow             +17.6 ps               +4.7 ps
Hold slack at FF, flow              +13.8 ps               +11.5 ps
==================================  =====================  =====================

The sign-off command's slack, electrical and clocks checks on run 45 ran
ahead of the whole sign-off and passed: setup +4.5 ps and hold +11.4 ps,
every port register within its limit. The clock cells are fewer than
before once the pads are left aside: the builder's trees below the taps
hold 1,388 buffers where the stock tree held 1,924, and the pads and the
SLVT cells' smaller area keep the clock's cell area below release 1.2's.
The spread at FF is wider than at SS, because the pads balance at SS and
their share of a path is larger at FF; no target covers it, and the hold
figures above include it.

Setup slack fell from +17.6 to +4.7 ps. The worst path now runs from
m_pix_tready to the blend's read slot, the registered-ready path of the
output port (review finding DR-5), whose capture register arrives 59.5 ps
before the register that the port budget counts from. Its stage-by-stage
breakdown puts the savings where section 1 found the cells: 97 ps fewer
in the trunk and the tree above the unit gates and 33 ps fewer between the
gates, while below the bank gates the SLVT cells' gain went into the pads
that balance the leaves (96.7 ps against 93.6).

The sign-off run on this layout (run 46, with ``--record``) gave SIGNOFF
PASS with 28 checks in 68 minutes at ``SIGNOFF_JOBS=8`` beside other
work. Of the own checks that ``make signoff`` runs after it, the power,
four-state and scan simulations of the netlist first failed, for want of a
model of the SLVT clock gate; with the model added they passed: power
59.213 mW at full load, half 56.1% and idle 4.5% of it, SRAM estimate at
idle 2.449 mW and at half load 54.8%, no unknown control output in 412
cycles, and all 16 chains flushed. The clock network drew 15.874, 9.881
and 1.841 mW at full, half and idle load, against release 1.2's 14.669,
9.207 and 1.448 mW. The gated share is 98.6%, SLVT 2.1% of the cells,
and the cells' leakage at SS 1.249 mW, against 0.778 mW, of which the
clock's rose from about 0.09 to 0.571 mW.

The trunk and the cfg_clk line are drawn in ``runs/clock_trunk.png``, by
``make clock-picture`` from run 45's final DEF and reduced to 1,600 pixels
with ImageMagick: the trunk from the west pin above the SRAM row to the
view B tap, and the line's two legs beside its west part.

.. image:: clock_trunk.png
   :width: 700
   :alt: core_clk trunk and cfg_clk line of run 45

4. Trial Metal-Only ECO on the Candidate (run 47)
=================================================

``make signoff`` then built the trial metal-only ECO on run 45, with its
revision moved to 0x04. The derivation used 27 spare cells of group g02,
the flop ``spare_g02_dff_0`` among them on the cfg_clk leaf
``clknet_leaf_5_clock_cfg_line_net_2``, and the timing pass found no hold
path under its 10 ps margin through an ECO cell, so no hold chain was
added; the router left no violation. The ECO's sign-off run with
``--record`` took 63 minutes and passed 28 checks, and failed the frozen
check, as given in the following table.

=======================  ==================================================
Figure                   Run 47
=======================  ==================================================
Frozen                   base layers, pins, pin order and outline: 0
                         changes; placement and clock tree: 1 change each,
                         ``spare_g02_dff_0`` removed, which the except list
                         did not name
cells_added, removed     1 and 1, the spare flop under its two names
cells_moved, resized     0 and 0
nets_rerouted            67, the clock leaf
                         ``clknet_leaf_5_clock_cfg_line_net_2`` among them
Setup, worst, SS         +5.4 ps (base +4.5 ps)
Hold, worst              +11.4 ps (base +11.4 ps)
=======================  ==================================================

The configuration's except list named release 1.2's flop,
``spare_g02_dff_1``, and the derivation on the new base chose
``spare_g02_dff_0``, so the frozen check failed on the stale name alone.
The list now names the flop that the derivation chose, and the frozen
check alone, run again on the same layout with that list (``signoff run
signoff/mws_top_eco.toml --only frozen``), passed all 7 items in 5
minutes. The whole ECO sign-off was not run again, so the trial on the
1.3 candidate has no SIGNOFF PASS yet.

5. Not Checked Here
====================

The breakdowns of runs 35 to 39 rest on placement estimates, which price
long clock wires up to 15% above extraction. The pads' delay is an
estimate of 20 ps until a chain stands and is timed. Runs 35 to 44 were
not signed off.
