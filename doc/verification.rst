.. ===========================================================================
.. verification.rst  test plan, stimulus and expected results
.. ===========================================================================

==================================
Lisboa-MWS Verification Plan
==================================

1. Approach
===========

The block is checked against a bit-exact reference model
(``model/mws_model.py``) written from the specification. The model produces
the match lists and the expected results of every test case into
``tests/cases/``. The self-checking testbench (``tb/mws_tb.sv``) is written
from the specification alone. It drives the ports, generates the pixel
streams from the formula of section 2, and compares the output with the
model's results. It runs in Verilator and in the four-state simulator, and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

2. Pixel Stimulus
=================

Input pixels are not stored. Both the model and the testbench compute them
with 32-bit unsigned arithmetic (every product and sum taken modulo 2^32). For
frame f, seam s, view v (0 for A, 1 for B), column x and row y of the band:

====  ===========================================================================
Term  Definition
====  ===========================================================================
base  101 (4 f + 2 s + v)
k     x + 512 y
h     (k 2654435761) >> 24
Y     ((5 x + 3 y + base) xor (h and 31)) and 1023
Cb    (2 x + 512 + 37 base - y) and 1023
Cr    (((k xor (k >> 7)) 40503) >> 16) and 1023
====  ===========================================================================

The pixel word is Y + 1024 Cb + 1048576 Cr. Frames are counted from 0 at the
start of each test run.

3. File Formats
===============

Each case is a folder under ``tests/cases/``. Every file starts with a
comment line naming its generator, and holds one hexadecimal value a line,
readable by ``$readmemh``. The files are listed in the following table.

=============  ====================================================================================
File           Contents
=============  ====================================================================================
matches.hex    every match beat in order, 17 digits: bit 65 tlast, bit 64 tuser[0], bits 63:0 tdata
rows.hex       one 8-digit hash for each output row, in output order (3840 a band)
regs.hex       SMOOTH, PRIOR and THRESHOLD, one a line
counts.hex     for each solve in order: MATCH_COUNT field, OUTLIER_COUNT field, 8 digits each
grids.hex      for each solve in order: 61 solution rows of 60 digits (debug only)
script.txt     the order of lists and bands of the case, for the reader
=============  ====================================================================================

The hash of an output row is computed over its 512 pixels in column order,
starting from zero: hash = (31 hash + pixel word) modulo 2^32.

4. Cases and Runs
=================

The bench runs are listed in the following table. Each names the review
finding (doc/design_review.rst) that it covers.

===================  ============================================================================  ==================
Run                  Content                                                                       Covers
===================  ============================================================================  ==================
workload             one frame, both seams, 256 matches each with outliers, both bands at full     DR-1, DR-2, DR-4
                     rate; prints FIGURE band_cycles and FIGURE solve_cycles
half                 a band at valid every other cycle on every stream                             power
idle                 clocks running, no traffic                                                    power
backpressure         random m_pix_tready, s_axil_bready and s_axil_rready; a long output stall    DR-5, DR-10
core_reset           core_rst_n between edges in mid-band; access right after release; next frame  DR-8
cfg_reset            SMOOTH write during a solve; cfg_rst_n during a solve; access after release   DR-7, DR-8
edges                displacements at both range ends; one full cell of matches; rows 3840 and     DR-4, DR-9, DR-11
                     4095 and a 257th match
sequence             an empty seam, a skipped band, a band arriving before its solve               DR-6, DR-12
===================  ============================================================================  ==================
