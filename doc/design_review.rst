.. ===========================================================================
.. design_review.rst  review findings and their cover
.. ===========================================================================

================================
Lisboa-MWS Design Review Record
================================

1. Findings
===========

Each finding below is a case that fails on the plan as it stood, with its
severity, the fix now in the specification and the test or run that covers
it. Runs are those of Lisboa-MWS Verification Plan, section 4. DR-1 to DR-13
come from the first review, and DR-14 to DR-17 from a second reading of the
same plan. DR-18 to DR-20 come from the review of the later change that
filters each row in its line-buffer pair and sends the solution one vertex a
cycle. DR-21 to DR-23 come from the review of release 1.0, DR-24 to DR-28 from
the review of the plan for metal-only changes (plan, section 12), and DR-29
to DR-33 from the review of the plan for release 1.3, with pins held and a
designed clock distribution (plan, section 13). DR-34 to DR-43 come from the
review of the rule that halts the block on a band of the unexpected seam
(plan, section 5.2), with the DROP_COUNT read beside its clear.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Fetch windows that stall a cycle at each change of row set add one
       cycle a row, 495,360 cycles a band against 492,000.
     - Serious
     - Each window holds words b-1 to b+1, fetches b+2 every cycle, loads a
       new row in the free beats before its first use and preloads the next
       row's first words (plan, section 8).
     - workload: band_cycles, assertion that m_pix_tvalid never drops at
       full rate
   * - DR-2
     - An in-order write queue loses a cycle whenever a read skips or
       doubles a word, fills, and drops tready (about 499,000 cycles).
     - Serious
     - The queue writes whichever of its two oldest words falls in the
       macro that the read leaves free (plan, section 8).
     - workload: assertion that both pixel tready stay high; edges: a pause
       of view B in mid-band
   * - DR-3
     - Sizing to the 80,000-cell estimate could choose 3 lanes (655,360
       cycles a band) or an idle fifth lane.
     - Serious
     - Four lanes are built; the first synthesis corrects the size estimate
       instead (plan, section 2).
     - first synthesis record in runs/
   * - DR-4
     - 24-bit coefficients need 360 bits a row against a 256-bit word.
     - Serious
     - K, Cx and Cy are 17-bit fields, 255 bits a row (plan, sections 6.3
       and 6.6).
     - workload; edges (a vertex with no weight); sequence (256
       full-confidence matches on one vertex)
   * - DR-5
     - Registered ready inputs lose or repeat a beat when ready changes.
     - Serious
     - m_pix_tready, s_axil_bready and s_axil_rready drive their output
       registers' load enables (interface, section 1).
     - backpressure: protocol checkers and beat counts
   * - DR-6
     - A seam with no matches never ends its list and hangs the block.
     - Serious
     - An empty seam is one beat of confidence zero with tlast (plan,
       section 5.2).
     - edges: seam 1 empty
   * - DR-7
     - A write of ls between the reciprocal pass and the sweeps makes a
       vertex without matches grow about 1.9 times a sweep.
     - Serious
     - ls, lt and the threshold are copied at the start of a solve (plan,
       section 6.1).
     - cfg_reset: SMOOTH written and cfg_rst_n asserted during solves
   * - DR-8
     - A core reset in mid-band accepts a beat in reset and then
       deadlocks on the rest of the old band.
     - Serious
     - Ready and valid fall at a clock edge before the logic resets; after
       a core reset the block discards all input until START (plan,
       sections 3.2 and 5.1; superseded in part by DR-15 and DR-16).
     - core_reset
   * - DR-9
     - The largest displacement rounds to exactly four pixels and reads a
       row or word outside the window.
     - Minor
     - The rounded half displacement is clamped to 4 - 1/64 pixel (plan,
       section 7.1).
     - edges: disparities at both ends of the range
   * - DR-10
     - A queue at seven words with a beat in the port register takes one
       beat too many.
     - Minor
     - The port register counts as a queue entry and tready follows the
       occupancy after the edge (interface, section 1).
     - backpressure: long output stall with beat counts
   * - DR-11
     - Rows 4,032 to 4,095 wrap onto vertex row 0.
     - Minor
     - Matches outside the band or beyond the 256th are dropped and
       counted (plan, section 5.3).
     - edges: rows 3840 and 4095, a 257th match
   * - DR-12
     - A copy that waits for the previous band of its seam waits forever
       when that band is skipped.
     - Minor
     - The copy never waits (DR-17), and a band of the unexpected seam
       halts the block until START (plan, section 5.2).
     - sequence: frame without its seam 0 band
   * - DR-13
     - 30,000 cells in the 60 um warp region is 68% local density, and the
       region widths overran the outline.
     - Minor
     - Each sampler sits beside its windows; the widths sum to the outline
       (plan, section 10).
     - first placement: density map and layout picture
   * - DR-14
     - With R rounded to 17 bits, a seam without matches and a uniform
       prior grows about 0.5% a sweep (ls = 200, lt = 4), and the growth
       compounds frame after frame through the prior.
     - Serious
     - The sweep is rewritten about the prior, d = p + C + K (S - N p) with
       C = (B - A p) / D, and K is rounded down, so a uniform prior is kept
       exactly (plan, sections 6.3 and 6.4).
     - model self-check (uniform prior through a solve); edges (empty seam)
   * - DR-15
     - After a core reset in mid-band, the pixel inputs resume at the next
       band while the matches of that band's seam were already consumed,
       and the two views can resume at different bands.
     - Serious
     - After a core reset all three inputs discard until CTRL.START, written
       between frames, and then start together at seam 0 (plan, section
       5.1).
     - core_reset
   * - DR-16
     - An asynchronously asserted reset pulls ready and valid between clock
       edges, inside the neighbors' setup window.
     - Serious
     - Assertion is synchronized too; ready and valid fall at one edge and
       the logic behind them is reset at the next (plan, section 3.2).
     - core_reset and cfg_reset: reset asserted between edges, handshakes
       counted
   * - DR-17
     - A solve during its own seam's band reads the solution memory that
       the warp reads, and its copy can replace the mesh of a band that has
       not started.
     - Serious
     - A seam's next match list is held by tready until the band using its
       present solution has been warped (plan, section 5.2).
     - workload: list offered during its seam's band
   * - DR-18
     - After repair on global routes the worst setup path, -38.9 ps, lies
       inside a row filter, from select[0][1][2] to row[30] of view A pair
       0. Its one stage holds the 8:1 tap choice, six weight multiplexers
       and a seven-operand 16-bit sum, 660 ps of logic at SS after the clock
       tree (select[3][2][0] to row[189] of the same filter), where
       the former tap stage alone had 5.5 ps to spare after the clock tree.
     - Serious
     - Split the filter into a tap stage and a sum stage. The sums then
       arrive five cycles after sample_valid, the sampler's position delay
       grows to five stages, and the output FIFO needs one more slot for
       the longer credit loop.
     - all eight bench runs bit-exact, workload band_cycles 491,520; warp
       unit bench at full rate and under backpressure; synthesis netlist
       with the tap and sum registers of every filter; setup met at
       sign-off on the routed layouts of runs 13 and 16 (Layout Runs of
       mws_top).
   * - DR-19
     - The late core reset runs from its synchronizer at the west end to
       the unit clock gate of the view B line buffer and misses setup by
       28.8 ps after the clock tree, because the gate's clock arrives
       336 ps before the synchronizer's. The path fails only since this
       change.
     - Serious
     - Each unit registers the early reset output beside its unit clock
       gate and uses that copy in the gate enable. The copy follows the
       late output cycle for cycle, so the order of plan section 3.2 is
       kept, and the path across the strip ends at a flop on the leaf
       clock.
     - core_reset, cfg_reset and idle (reset bypass in scan mode);
       four-state reset check on RTL and on the synthesized netlist;
       synthesis netlist with the eight gate reset flops; setup met at
       sign-off on the routed layouts of runs 13 and 16 (Layout Runs of
       mws_top).
   * - DR-20
     - Plan sections 1 and 10 still size the block at about 80,000 cells
       and 12,000 um2 (557 x 111 um), while the unit table now sums to
       about 102,000 with the clock tree and the change measures 103,397
       cells, 14,573 um2 and a 572.40 x 114.48 um core. The run record
       gives the filters about 11,000 cells, which is the net growth, but
       synthesis puts 26% of 103,699 cells (about 27,000) in the six row
       filters.
     - Minor
     - Restate sections 1 and 10 from the measured area, (14,573 +
       26,032) / 0.62 = 65,500 um2 or 572 x 114.5 um at 5:1, and give the
       filter cost as measured.
     - floorplan check (core size and aspect)
   * - DR-21
     - The flow's final timing and the sign-off command differ by 8.7 ps
       on run 18's worst path, and the flow is the optimistic one for hold
       at FF, by up to 8.5 ps. On the same endpoint sign-off is 9.9 ps
       better for setup: 4.5 ps come from the layout tool's own
       extraction, which gives 6.9% more net capacitance than sign-off's
       extraction with the same rules, and 5.4 ps from the layout tool's
       model of gate inputs that switch together. The flow also read the
       constraints before the parasitics, so each port budget took its
       reference register on bare wires, and input ports came out about
       6 ps better than at sign-off.
     - Minor
     - The final stage extracts its parasitics as sign-off does and reads
       the SPEF, the constraints and the SPEF again, as sign-off does. The
       ECO stage reads the constraints again after its extraction. The
       joint-input model is kept, since it is only pessimistic.
     - run 18's database timed again with the change (hold equal to
       sign-off's, setup within 0.9 ps on near-critical endpoints); run 20
       flow against sign-off (Power Recovery in mws_top).
   * - DR-22
     - Reads of next_enable and queue_data in the line buffer and of
       fifo_data and fifo_tag in the blend can pass the end of their 3, 7
       and 14 entries by their index widths, where the netlist gives any
       value.
     - Minor
     - Assertions on the indices in both units show that no index passes
       its last entry.
     - all nine bench runs; check-assertions-bad raises each assertion on
       an index counted past its end.
   * - DR-23
     - The timing models' clock-to-output arcs carry no derate, about 5%
       optimistic against flat timing.
     - Minor
     - The model writer carries the derates into the setup, hold, minimum
       period and pulse-width arcs, but never into clock-to-output or
       clock-tree arcs, with or without them. The Integration Notes keep
       the weakness and the cell derate that the chip must apply to the
       block's output arcs only: 8% late and 5% early since release 1.2,
       whose comparison showed the 5% late of earlier notes 3% short.
     - models at SS written with no, single and double derates compared
       arc by arc (Power Recovery in mws_top).
   * - DR-24
     - The frozen comparison on the base's final DEF keeps no wire layers,
       so a router that also moves untouched nets or clock trunks passes
       it, and a DEF read in another folder can lose its vias.
     - Major
     - The ECO routes the changed nets with every other net held as
       special wiring and copies back only their wires. The ECO's
       targets bar moved and resized cells. The GDS is merged with
       explicit LEF paths, and sign-off's DRC and LVS judge it.
     - run 31: 61 changed nets routed, nets_rerouted 61, frozen 7 of 7
       with 0 changes, 0 moved or resized cells; make eco-frozen-bad fails
       on a moved inverter and filler.
   * - DR-25
     - A misreading shared by the trial's RTL and bench patches passes
       every check, since bench, gate-level runs and the rtl check all
       judge the patched sources.
     - Major
     - The bench patch is written from the trial's specification without
       the RTL patch, checks each rule of ERROR_SEEN, and fails on the
       base RTL exactly at the ID and ERROR_SEEN checks.
     - trial bench 9/9 and register unit bench on the trial RTL; on the
       base RTL only those checks fail.
   * - DR-26
     - Connections proved by equivalence say nothing of timing, and a
       frozen layout takes no repair: a new flop on a late cfg_clk leaf
       behind one spare gate misses hold. A revision move compared after
       the cones would rebuild a whole read bit.
     - Major
     - Revision moves are applied before the cones are compared, each
       input joins the nearest copy of its net, and a null ECO derives
       nothing. A timing pass of the ECO lists hold paths through its
       cells at each corner, and spare buffer chains mend them ahead of
       the final layout.
     - run 29 (hold -7.5 ps), run 31 (two chained spare buffers, hold
       +13.8 ps at sign-off); make eco-equiv, eco-derive-null,
       eco-derive-bad, eco-hold-bad.
   * - DR-27
     - Inside make signoff, a failing base run would stop make before the
       trial, and two sign-off runs side by side exceed the memory.
     - Major
     - make signoff runs the trial after the base's checks whatever their
       verdict, one run at a time, under its own configuration name.
     - run 33, the release build: base SIGNOFF PASS, then the trial's
       build and SIGNOFF PASS in the same make signoff.
   * - DR-28
     - Spare flops without clock, scan or gate count as ungated flops and
       could hide a loss of gating, and the used one joins no chain.
     - Minor
     - The gated share is given with and without the 184 spare flops; the
       chain check counts scan flops only; the used spare flop is listed
       as outside the chains.
     - run 28: 98.6% with the spares, 99.5% without; floorplan check 7/7.
   * - DR-29
     - A delay chain of cells can't balance cfg_clk at SS and FF at once:
       on run 28 cfg_clk is 52.1 ps after core_clk at SS and 4.3 ps at FF,
       one BUFx4 of the chain is 25.8 ps at SS and 15.1 ps at FF, and no
       chain length comes within 15 ps at both.
     - Major
     - cfg_clk runs through a line of the trunk's wire rule and repeater,
       east and back over two legs of 185 um, for core_clk's wire share,
       and pads make up the cell share at SS, on estimates and again on
       extracted wires.
     - runs 41 to 43 and 45: make clock-report, both corners;
       make clock-report-bad.
   * - DR-30
     - A trunk with taps and trees built per net leaves gated branches
       unbalanced (84 ps of skew on 72 gates in the sign-off command's
       notes), so the spread would pass 51.4 ps and port registers the
       port skew limit.
     - Major
     - Each region's tree is grown by the tree builder from its tap with
       the gates in it, and a scripted step pads every leaf and gate that
       drives registers alone up to its region's mean, then the taps to
       each other, on estimates and twice on extracted wires.
     - runs 35 to 43 and 45 (run record Clock Distribution of mws_top);
       make clock-report spread; the sign-off command's clocks check.
   * - DR-31
     - A lower insertion delay moves every clock arc of the views by about
       90 ps, which a chip balanced to release 1.2 would meet as lost hold
       on m_pix_* at FF, and the view comparison failed only on a missing
       port or arc.
     - Major
     - The comparison reports each arc's move and fails past 5 ps unless
       the release lists the move; the Integration Notes and release notes
       give the insertion delay of 1.3 against 1.2 at SS, TT and FF.
     - make compare-views against release 1.2 with the listed moves; make
       compare-views-bad.
   * - DR-32
     - The kit's M7 runs north-south and carries 112 grid straps, so a
       trunk along the strip can't be on M7; M6 holds most router
       violations of the narrow-bus run.
     - Minor
     - The trunk runs on M6 at minimum width and double spacing (the
       kit's rules forbid a double width on M6), with drops on the
       vertical layers, and the record compares M6 wire and router
       violations with run 28.
     - run 45: router violations 0, M6 wire in the run record.
   * - DR-33
     - Release 1.2's final DEF is a build product, and a rerun of the pin
       table's writer in a 1.3 checkout would read 1.3's own DEF, placed
       from the table, and could never find an error.
     - Minor
     - The table is committed as source with release 1.2's commit and run
       in its header and its writer named as run once; a script compares
       any final DEF's pins with it and fails on a difference.
     - make check-pins on run 34 (release 1.2's layout) and on every final
       layout in CI; make check-pins-bad.
   * - DR-34
     - View B loses its seam 0 band while view A is whole: view A's seam is
       the only one compared with the expected seam, so every later band
       pairs two frames and raises only PROTOCOL_ERROR.
     - Serious
     - The seam of each view's band is compared with the expected seam, and
       a wrong seam on either view halts the block; the PROTOCOL_ERROR for
       a view B seam that differs from view A's is gone.
     - edges: a view B band lost; warp unit bench, lost_b and skip runs.
   * - DR-35
     - A match list that is lost or sent twice shifts every later list to
       the other seam, each beat flagged as a protocol error, and the
       block never halts.
     - Serious
     - None in this change. The lists carry no frame number; the plan
       states the limit, and software restarts the block with a core
       reset on protocol errors of the match port.
     - None; open.
   * - DR-36
     - A frame whose two bands are both lost leaves every later band
       warped with the solution of the frame before, with no flag.
     - Serious
     - None in this change; the plan states the limit, since bands and
       lists carry no frame number.
     - None; open.
   * - DR-37
     - START written from the BAND_SKIPPED handler while a solve runs takes
       effect mid-frame, and the three inputs then find their next list or
       band at different points of the frame.
     - Moderate
     - START must be written in the frame gap (Integration Notes, Software
       Sequence), where every solve has ended, so it takes effect at once.
     - workload: START written while a solve from before the halt runs;
       solver unit bench, halt runs.
   * - DR-38
     - A halted seam is IDLE while its solve still runs, the plan said that
       the solver touches a solution memory only while its seam is
       SOLVING, and START waited for "that solve" alone.
     - Moderate
     - RUNNING stays low until every solve requested before the halt has
       ended; the plan states that such a solve stores its solution and
       sets its events while the seam stays IDLE.
     - solver unit bench, halt with one solve running and one requested.
   * - DR-39
     - The cycle of the halt was given only by implication, a list whose
       tlast falls in the window was said to be abandoned though its solve
       runs, and a halt could seem to cut the band being warped.
     - Moderate
     - Ports and Registers, section 4, counts the window from the later of
       the wrong band's first beat and the last output beat of the band
       before, gives its three cycles, and states that such a list is
       solved; the plan states that a halt never cuts a band short.
     - sequence: match beats taken 2, 3 and more cycles after the band
       that halts the block.
   * - DR-40
     - A read one cycle after a clearing DROP_COUNT write was not covered
       by section 4, and the clear's timing was not given.
     - Moderate
     - Section 4 gives the outcome for a read presented with or after the
       clearing write; mws_regs holds a read while the clear is on its way
       to the core.
     - edges: reads in the cycle of the write and one cycle after it, and
       a drop swept across the clear; regs unit bench.
   * - DR-41
     - START held for a solve that a core reset then abandons, and START
       in the cycle of a halt, had no stated outcome.
     - Minor
     - The plan states that a core reset cancels a held START and that
       START is ignored until RUNNING reads 0.
     - None; stated from the RTL.
   * - DR-42
     - The halt's side effects on the counters and events, and on beats
       discarded while halted, were not stated.
     - Minor
     - The plan states them (section 5.2), and that discarded beats raise
       no error, drop or count (section 5.1).
     - solver unit bench, halt runs: beats discarded with no event.
   * - DR-43
     - The unit interface table had no row for the line buffers' band and
       row status, which the halt depends on.
     - Minor
     - Rows added (plan, section 11).
     - None needed.
