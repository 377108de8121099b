============================================================
Run 008 views: timing models with the block's own figures
============================================================

The views below were made from run 008's final database (`final.odb`,
`final.def`, `final.v` and `final.gds` of run 008, unchanged). No flow stage
ran. The models written by `write_timing_model` alone had missed 77 of the
100 figures of `make views-compare` on this database. The timing models now
carry the block's own figures, and the comparison passes.

1 Cause and fix
===============

`write_timing_model` sets the SDC's derates aside (5% on cells and nets,
10% on the SRAMs) and writes one clock-to-output arc, the late one, which
the chip also takes as the early one. On run 008's database its models
asked 22 to 36 ps less setup and hold than the block needs at the core
clock inputs at SS, and 12 to 23 ps less at FF. The early clock-to-output
of `apb_ready` was 114 ps late at SS.

The views session now times every port of the flat block under the whole
functional SDC after `write_timing_model`, and `flow/timing_model.py` writes
a late and an early model of each corner from both. The checks take the
block's figures, and the clock-to-output tables are scaled to the block's
late and early figures at the SDC's load. The comparison reads the early
model with `read_liberty -min`. The integration notes, section 8, give the
method and how the chip reads the models.

2 Runs
======

Both targets ran with four threads a session, the corners side by side
(`make -j3` for the views, `make -j4` for the comparison), with
`final.odb`, `final.def`, `final.v` and `final.gds` held back with `-o` so
that make did not rebuild the database. The run times were as follows.

=============================== ========== ===================================
Target                          Time       Sessions
=============================== ========== ===================================
`make views`                    6 min 18 s GDS and netlist copies, abstract,
                                           SS and FF (extraction, model and
                                           1,914 figures a corner)
`make views-compare`            1 min 35 s flat and model at SS and FF, table
`make views-compare-bad`        6 s        model writer and LEF check on the
                                           damaged copies
=============================== ========== ===================================

3 Comparison with the block
===========================

`make views-compare` ended in `compare_views: PASS` with no miss. The worst
figure of each kind is given below, before (models of `write_timing_model`
alone) and after (ps, positive where the model asks less of the chip than
the block needs).

============= ===== ============= ============= ============= =============
Figure        Clock SS before     SS after      FF before     FF after
============= ===== ============= ============= ============= =============
setup         clk   34.5          -13.7         22.8          -11.6
setup         pclk  14.2          -4.1          6.2           -2.8
hold          clk   35.7          -25.0         17.8          -11.4
hold          pclk  9.1           2.0           5.8           0.7
late output   clk   13.4          -46.5         4.1           -22.7
late output   pclk  8.5           -14.4         3.4           -6.8
early output  clk   29.1          -34.7         19.4          -24.8
early output  pclk  114.4         -10.4         61.0          -6.7
============= ===== ============= ============= ============= =============

Misses over the 5 ps tolerance went from 48 at SS and 29 at FF to none.
The one figure left on the block's optimistic side is the hold check of
`apb_sel` (2.0 ps at SS, 0.7 ps at FF), whose cause was not traced. A few
lines of the table follow.

.. code-block:: text

   Port                 Figure       Clock SS block SS model SS diff FF block FF model FF diff
   link0_record_valid   setup        clk   50.8     64.5     +13.7   9.3      21.0     +11.7
   link0_record_valid   hold         clk   204.2    231.8    +27.6   170.8    183.3    +12.5
   flush_req_ready      output_early clk   596.1    555.3    -40.8   346.3    318.7    -27.6
   apb_ready            output_early pclk  171.7    155.7    -16.0   95.4     85.4     -10.0
   apb_sel              hold         pclk  -50.6    -52.6    -2.0    -20.0    -20.7    -0.7

`make views-compare-bad` gave the model writer the SS figures without the
setup check of `link1_record_valid`, and the LEF with that pin moved 70 um
east. Both failed with their own verdicts.

.. code-block:: text

   timing_model: miss: link1_record_valid setup against clk: arc without a block figure
   timing_model: FAIL 1 misses, no model written
   compare_views: miss: pin link1_record_valid is M5 (135.280 0.000 135.304 0.192) in the LEF, M5 (65.280 0.000 65.304 0.192) in the floorplan
   compare_views: miss: link2 overlaps or precedes link1 on the south edge
   compare_views: FAIL 2 misses

4 Not checked
=============

Only the 25 sampled ports were compared, and only at the SDC's 6 fF load.
The other ports' arcs come from the same measurement but were not timed in
a model session. The models were read by no chip-level session other than
the comparison's wrapper, and the lead above assumes a BUFx4 on the clock
pins as the block's SDC puts there. The clock tree paths of the models
are still nominal, and no shift-mode model exists.
