==============================================
Run 003: a pipeline's macros in one street
==============================================

1 Cause
=======

Run 002b, the first placement with the RTL fixes of run 002 and with setup
repair after detailed placement, gave WNS -276.6 ps. Its picture, coloured by
unit (`002_placed_units.png`), showed every summary pipeline crowded into the
north half of the die and the tracker spread over the south streets. With
four banks a pipeline owns two macros, and the floorplan had put them in one
column, one in the north row and one in the south row, so each pipeline sat
between rows about 100 um apart and pulled its logic north.

2 Fix
=====

A pipeline's two macros now face each other across one street in one row:
banks 0 and 1 take the inner street of each half (south and north) and banks
2 and 3 the outer one. The same netlist was placed again.

3 Result
========

The pipelines now fill their own streets next to their macros, the tracker
fills the spine, and the crossbars sit at the street mouths
(`003_placed_units.png`).

======================================= ============= =============
Figure (SS, placement parasitics)       Run 002b      Run 003
======================================= ============= =============
WNS                                     -276.6 ps     -218.5 ps
TNS                                     -559.9 ns     -373.5 ns
hold WNS at FF, before the tree         -13.2 ps      -9.3 ps
starting utilization                    53.3%         53.3%
======================================= ============= =============

The worst paths left are listed below.

======= ============================================ ==============================
Slack   Path                                         Note
======= ============================================ ==============================
-218.5  ingress FIFO count to bank queue entries     FIFO head select, crossbar
                                                     and queue fold in one cycle
-131.8  tracker timeout epoch to the expiry pick     128-way pick in one cycle
-116.9  crossbar `spine_ready` to the return path's  allocation and reservation
        reservation counts                           chained through the tracker
-98.8   ingress FIFO count to another ingress FIFO   crossbar ready back into the
                                                     FIFO pop
======= ============================================ ==============================

4 Not checked
=============

Timing is before the clock tree, with ideal clocks. Scan chains are not
stitched.
