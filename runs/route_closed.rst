.. ===========================================================================
.. route_closed.rst  closed route, ECO stage and whole sign-off runs
.. ===========================================================================

=============================================
Closed Route and Whole Sign-off of mws_top
=============================================

1. Purpose
==========

These runs take the full-size mws_top through every stage to a GDS on a
route that closes, and judge it with the whole sign-off run in both modes,
so that every remaining miss is known. They follow the row filters of the
record Narrower Buses Along the Strip, where the detailed route still left
41 violations and setup on the global routes was -38.9 ps. Every flow run
below used the Makefile's thread counts: 4 up to placement and 8 from the
clock trees on.

2. Runs
=======

2.1 Run 11: ECO stage on a routed database
------------------------------------------

The flow gained a scripted ECO stage (``flow/eco.tcl``) between detailed
routing and the final stage. It extracts the routed wires, and only when
setup is below 15 ps, hold below 10 ps, or a slew, capacitance or fanout
limit is missed at SS, it repairs the limits, setup and hold, legalizes the
new and resized cells with every other cell locked, takes up the wires of
the nets whose pins or cells changed, and routes them again. Its trial on a
routed database of the RTL before DR-18 and DR-19 were fixed took setup from
-5.8 to +2.9 ps and hold from -35.5 to +13.6 ps, with no router violation
after the ECO route. Only those four figures of that trial were kept.

2.2 Run 12: full flow to the GDS
--------------------------------

Flow of commit 1e772f1 on the RTL of commit a1f0c67, ``make final gds`` from
an empty build folder, 5.5 minutes in all. Its figures were these.

==============================  ==================================
Stage                           Result
==============================  ==================================
Synthesis                       103,659 cells, 19,197 registers
Global route                    0 edges over capacity; setup +4.9 ps, hold +13.6 ps
Detailed route                  0 violations after the first call
Routed, extracted               setup +5.1 ps, hold +9.4 ps
ECO                             setup +5.1 ps (58 endpoints under the 15 ps margin
                                that repair could not lift), hold +14.7 ps
Final, extracted                setup +5.0 ps, hold +14.7 ps, 45,299 um2 (68%)
==============================  ==================================

A sign-off run of the timing and layout groups on this layout
(``--only slack,electrical,clocks,parasitics,corners,antenna,routing,placement,power,ir``,
32 minutes) passed slack with setup +9.7 ps and hold +14.4 ps, 4.7 ps
better than the flow's extraction, and passed placement, corners, power
and ir. It left electrical open:

.. code-block:: text

   fail slew/func/SS: 24 pins over; worst u_solver.u_gate_operand.u_icg/SE
        0.3413 ns (at most 0.32), u_solver.g_divide[3].u_gate_divide.u_icg/SE
        0.3377 ns (at most 0.32)

Every one of the 24 pins lies on one branch of scan_en in the solver,
driven by rebuffer1661. The ECO counted no miss, because the functional
case analysis holds scan_en constant, and a constant net shows no slew to
the flow's report, while the sign-off command judges the net anyway. The
routing, parasitics and clocks checks failed only on rows of
signoff/pending that no longer failed.

2.3 Run 13: ECO with the scan controls freed
--------------------------------------------

Commit 89f23b6 frees scan_en and scan_mode from the case analysis while the
ECO counts and repairs limits, as the placement stage already did. Rerun
from the routed database of run 12 (1.5 minutes to the GDS), the ECO saw
the same 24 misses and repaired them to 0, with setup +5.1 ps and hold
+14.7 ps after it, and the final layout gave setup +5.0 ps and hold
+14.7 ps.

The four-state reset check, run for the first time on a stitched netlist,
failed on this final netlist:

.. code-block:: text

   ERROR scan_out bit 0 is x at core_clk edge 26, cfg_clk edge 13
   reset_x: control outputs are unknown after reset (exit 1)

Each scan_out was driven from its chain's last flop through a buffer, and
that flop has no reset. Section 3 gives the whole sign-off run on this
layout.

2.4 Run 14: scan outputs gated by scan_mode
-------------------------------------------

Commit ba3bf23 replaces each scan output's port buffer with an AND gate of
the chain's end and scan_mode, so that scan_out is low in functional mode,
as the RTL ties it. The flow was rerun from placement on the RTL of commit
a1f0c67.

==============================  ==================================
Stage                           Result
==============================  ==================================
Global route                    0 edges over capacity; setup +10.5 ps, hold +11.3 ps
Detailed route                  0 violations after the first call
Routed, extracted               setup +1.7 ps, hold +10.7 ps, 53 slew, capacitance
                                or fanout misses
ECO                             setup +2.8 ps, hold +14.6 ps, 0 misses, 0 router
                                violations after one call
Port registers, SS              core_clk 15.3 ps and cfg_clk 3.0 ps off the mean arrival
==============================  ==================================

The four-state reset check passed on its final netlist (0 unknown samples
in 412 cycles), and the floorplan check passed every target on the final
DEF but utilization:

.. code-block:: text

   FAIL  floorplan.utilization  68.6% (19308 um2 of cells and 26039 um2 of
         macros over a core of 66148 um2)
         68.6% is outside 62 +- 5%

The placed layout stands at 65.6%. The clock trees, the timing repair and
the ECO add the difference.

2.5 Run 15: packed register arrays
----------------------------------

Section 3 found that the sign-off command could not read the RTL, and
commit 5e3d3c6 made the arrays behind it packed (section 3.2). Synthesis
then gave 99,974 cells against 103,659, with the same 19,197 registers,
because the read of a packed array maps to a smaller multiplexer. The core
follows the synthesized area and came out at 572.4 x 114.5 um. The flow ran
from an empty build folder in 8.5 minutes, once in a separate checkout and
once in the project's own, and both gave the same netlist and DEF byte for
byte.

==============================  ==================================
Stage                           Result
==============================  ==================================
Synthesis                       99,974 cells, 19,197 registers, 40,060 um2
                                with the macros
Floorplan                       core 572.4 x 114.5 um, utilization 62.4%
Placement                       utilization 65.8%, 16 chains of 1,199 or 1,200
                                flops, 2 lockup latches
Global route                    0 edges over capacity; setup +12.0 ps, hold +11.3 ps
Detailed route                  0 violations after the first call
Routed, extracted               setup +10.7 ps, hold +3.8 ps, 2 slew, capacitance
                                or fanout misses
ECO                             setup +12.4 ps, hold +13.6 ps, 0 misses, 0 router
                                violations after one call
Final, extracted                setup +12.4 ps, hold +13.6 ps, 45,271 um2,
                                utilization 69.1%
Port registers, SS              core_clk 19.1 ps and cfg_clk 2.4 ps off the mean arrival
==============================  ==================================

On this layout the four-state reset check passed on the final netlist, the
scan shift simulation flushed all 16 chains, the routed netlist was proved
equal to the RTL (31 s), and the floorplan check passed every target but
utilization (69.1%, listed in signoff/pending). The own checks gave the
figures of the verification plan, section 5.5.

2.6 Run 16: port buffers kept behind the scan output gates
----------------------------------------------------------

The whole sign-off run of run 15 (section 4) failed electrical, because the
AND gates of run 14 had replaced the scan outputs' port buffers:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13]
        and 11 more

Commit 4cfccc3 keeps each port buffer and puts the AND gate ahead of it.
The flow was rerun from placement (11 minutes), and its detailed route took
5.5 minutes to reach no violation, against 1 to 2 minutes in runs 12 to 15.

==============================  ==================================
Stage                           Result
==============================  ==================================
Global route                    0 edges over capacity; setup +5.8 ps, hold +13.3 ps
Detailed route                  0 violations
Routed, extracted               setup +10.0 ps, hold +7.7 ps, 2 slew, capacitance
                                or fanout misses
ECO                             setup +10.9 ps, hold +10.6 ps, 0 misses, 166 nets
                                routed again
Final, extracted                setup +11.0 ps, hold +10.6 ps, 45,469 um2
Port registers, SS              core_clk 16.6 ps and cfg_clk 2.0 ps off the mean arrival
==============================  ==================================

3. Whole Sign-off of Run 13
===========================

``signoff run signoff/mws_top.toml -j 4 --record`` read the layout of run
13 on 2026-12-22 and took 74 minutes. It ended with:

.. code-block:: text

   SIGNOFF FAIL mws_top (not signed off): 27 passed; failed: rtl; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

3.1 What passed
---------------

Every timing, layout and deck check passed in both modes at SS, TT and FF.
The main figures were these.

==========================  ===========================================================
Item                        Result
==========================  ===========================================================
setup/func/SS               +9.65 ps, s_match_tdata[0] to u_match_intake.beat_fields[0]
hold/func/FF                +14.4 ps, inside a row filter of line buffer A
setup/shift/SS              +1,905 ps
slew/func/SS                0 pins over, worst 278 ps on a clock gate's SE (320 allowed)
port_skew/func/SS           core_clk 12.8 ps of 37.0 allowed, cfg_clk 2.2 ps of 74.1
clock slew, TT              36.2 ps of 60 allowed
routing                     0 violations, opens or shorts on 148,560 signal nets
drc                         0 violations beyond the stock markers, 258 rules
lvs                         0 shorts, 0 opens, 0 n-wells without a tap
ir                          0.60% on VSS and 0.56% on VDD, 3% allowed
power                       163.5 mW, of which 106.5 mW is the SRAMs' estimate
coverage                    99.2% of lines, 98.5% of branches
mutants                     27 of 30 and 18 of 20 caught
gatesim                     16 of 16 items, bench runs on the synthesized and final netlists
==========================  ===========================================================

The SRAMs have typical-only timing views, so the paths through them and
their power are estimates.

3.2 The rtl check
-----------------

.. code-block:: text

   error run: read_slang: these cells are in no Liberty file and no
   [[macro]]: $mem_v2; read_verilog: yosys exited with 1:
   rtl/mws_solver.sv:441: ERROR: syntax error, unexpected TOK_ID

The command's reading of the RTL keeps nine unpacked register arrays as
memories that it cannot map: the blend unit's output FIFO and tag stages,
the line buffers' write queue and position delay, and the samplers'
position delay. Each element of these is written behind a clock gate of its
own, and the memory pass maps no memory with several write clocks. Its
fallback reader does not take SystemVerilog. Packed arrays keep the same
registers and logic, and with them a trial of the rtl check against the
final netlist of run 14 read the RTL, but failed on the address unit:

.. code-block:: text

   fail registers: 85 of 19705 registers' next states differ from the RTL:
        u_warp_addr.stage2_zero[0][0], u_warp_addr.stage2_zero[0][1], ...
   note: 303 registers of the RTL have no partner: u_warp_addr.stage3_half[1][70], ...

The view 1 halves of the address unit's stage 2 to 6 arrays took other
names in the command's reading than in the netlist. With those arrays
packed too, the trial passed: 63,338 compare points, of which 2,219 rest on
20,000 random cycles where the proof is incomplete. The bench passed 8 of 8
runs and the warp unit bench 10 of 10 on the new RTL.

4. Sign-off of Run 15, Stopped
==============================

The whole sign-off run of run 15 (``--record``, started on 2026-12-22 with
the testbench of commit 5e3d3c6) passed lock, size, design, structure,
placement, coverage, bench, crossings, lvs, grid, parasitics, slack,
corners, equiv and macros, and failed electrical on the 16 scan outputs of
section 2.6. It was stopped after 37 minutes, before its rtl, mutants,
gatesim, drc and power checks had ended, because the layout was to change
and the testbench had gained the checks of the verification plan, sections
4.4 and 4.5. Its figures were not recorded.

5. Whole Sign-off of Run 16
===========================

``signoff run signoff/mws_top.toml -j 4 --record`` read the layout of run
16 with the testbench of commit 01e31e1 on 2026-12-22 and took 77.5
minutes. It ended with:

.. code-block:: text

   SIGNOFF PASS mws_top: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, which the command writes with
``--record``. The main ones are given in the following table, beside those
of run 13.

==========================  ===============================  ===============================
Item                        Run 13                           Run 16
==========================  ===============================  ===============================
setup/func/SS               +9.65 ps                         +12.0 ps, s_match_tdata[58]
hold, worst corner          +14.4 ps (FF)                    +10.1 ps (FF)
setup/shift/SS              +1,905 ps                        +1,825 ps
slew/func/SS                worst 278 ps                     worst 303 ps, 0 pins over 320
port_skew/func/SS core_clk  12.8 ps                          17.9 ps, 37.0 allowed
routing                     0 violations                     0 violations, opens or shorts
drc, lvs                    pass                             pass, 258 rules
ir                          0.60%                            0.76% on VSS, 0.46% on VDD
power (estimate)            163.5 mW                         164.8 mW, 106.5 mW of it SRAMs
rtl                         error (section 3.2)              pass, 2,251 of 63,352 points
                                                             over random cycles
mutants                     27 of 30, 18 of 20               29 of 30, 20 of 20
gatesim                     16 of 16 items                   18 of 18 items
placed cells                136,092                          135,630
==========================  ===============================  ===============================

The one surviving mutant, an inverted bit of the warp's band setup count,
changes no output, cycle or enable (Verification Plan, section 4.6). The
utilization of the final layout, 69.4%, is the one miss left, and the
sign-off command does not measure it. It is listed in ``signoff/pending``.
