.. ===========================================================================
.. route_global.rst  global route capacity and setup on the global routes
.. ===========================================================================

=====================================
Global Route of mws_top
=====================================

1. First Global Route
=====================

The first route stage (``make route``, 2026-12-22) ran on the balanced
clock trees with the stock reserve of 25% on every layer from M2 to M7.
The router ended with the following lines.

.. code-block:: text

   [INFO GRT-9010] 3102 gcell edges exceed the adjusted capacity by 3299 tracks; all have free tracks.
   M6              1025073        511875           49.94%             3 /  0 / 2749
   [INFO GRT-0018] Total wirelength: 1430900 um

Setup on the global routes read -368.2 ps against +5.5 ps on the placement
estimate. The worst paths ran from the view A line-buffer windows into
their fetch registers and the samplers' ``tap_cross`` registers, where
single-fanout AO32x1 gates drove 35 fF (about 190 um of wire) to a register
30 um away. The SRAMs block M1 to M4 over three quarters of the strip's
height, so traffic along the strip runs over them on M5 to M7 or through
the band of logic above them, and with a quarter of every layer held back
it took long detours, most of them through M6.

2. Layer Reserve
================

The reserve was then varied on the same clock tree database, with global
routing alone and no repair. The results are given in the following
table. The first four rows ran on the first clock tree database and the
rest on the second, whose hold cells differ.

=========================  ===============  =============  ============  ==============
Reserve M2 / M3 / M4-M7    Overflow tracks  Edges over     Wire          Setup WNS
=========================  ===============  =============  ============  ==============
0.25 / 0.25 / 0.25         3,299            3,102          1,430,900 um  -368.2 ps
0.20 / 0.20 / 0.05         20               20             1,361,929 um  -206.9 ps
0.10 / 0.10 / 0.10         91               91             1,357,759 um  -238.5 ps
0.15 / 0.15 / 0            0                0              1,366,187 um  -200.1 ps
0.15 / 0.15 / 0            21               21             1,369,043 um  -225.1 ps
0.10 / 0.10 / 0            9                9              1,367,347 um  -243.4 ps
0.05 / 0.10 / 0            1                1              1,367,304 um  -216.6 ps
0 / 0.10 / 0               0                0              1,366,398 um  -198.3 ps
=========================  ===============  =============  ============  ==============

The remaining overflow always lay on M2, so the flow keeps a reserve of
10% on M3 alone. Every setting left the router's own estimate that about
17% of the die is over what detailed routing can fill, against 1.5% with
the stock reserve, because the reserve no longer hides the demand.

3. Repair on the Global Routes
==============================

With the new reserve the route stage repairs setup and hold on the global
routes and routes the changed nets again. The stage stops unless setup
afterwards is at least -50 ps, since a detailed route takes about half an
hour. The repairs ended as the following table shows.

==============================================  ==============  ==============
Step                                            Setup WNS       Hold WNS
==============================================  ==============  ==============
Global routes, before repair                    -198.3 ps       -18.2 ps
After setup and hold repair, before new routes  -30.1 ps        +10.4 ps
After the changed nets are routed again         -232.9 ps       +15.0 ps
Second round, after new routes                  -155.2 ps       +10.1 ps
==============================================  ==============  ==============

Legalization moved no cell in these rounds. The loss comes from the nets
that the repair adds or changes, which it prices before they have routes.
Once routed in the full channels they run far longer, in one case an INVx1
driving 26.6 fF. A full global route in place of the incremental one gave
-182.1 ps, no better. The placement density in the channels beside the
SRAMs, not the router settings, limits setup here.

4. Decision
===========

The flow keeps the bar at -50 ps, so ``make route`` stops at the global
route. One trial run lowered the bar (``ROUTE_SETUP_BAR_PS=-200``) to
measure the detailed route and the extracted timing, which the route run
record gives.
