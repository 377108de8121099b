==================================================
Run 007 views: hand-off views and their comparison
==================================================

Draft. The views and the comparison below were made from run 007's final
database (`final.odb`, `final.def` and `final.v` of run 007, unchanged). No
flow stage ran, and the figures will be made again from the release run.

1 Views
=======

`make views` was run on that database with four threads. It streamed the GDS
from the final DEF, wrote the abstract LEF in a session of its own, and in
one session a corner extracted the parasitics, wrote the SPEF and the timing
model at SS and at FF. The netlist and both modes' SDC were copied. The run
times were as follows.

=============================== ========== =============================
Target                          Time       Sessions
=============================== ========== =============================
`make views`                    4 min 48 s GDS, abstract, SS, FF
timing sessions of the compare  3 min 8 s  flat and model at SS and FF
`make views-compare`            5 s        LEF, copies and table
`make views-compare-bad`        3 s        LEF check on the damaged copy
=============================== ========== =============================

Both models hold 312 setup, 309 hold and 168 clock-to-output arcs, and a
minimum and maximum clock tree path for each clock. No typical model was
written, since the chip is timed at SS and FF only.

2 Comparison with the block
===========================

`make views-compare` timed 25 ports of the link 0, FLUSH, APB and scan
interfaces in the flat block (with the corner's SPEF) and in the model
inside a wrapper, both under the committed functional SDC. The figures are
in the frame of a Liberty arc, against the clock edge at the block's clock
pin, with the SDC's uncertainty and derates: setup is the latest input
arrival that meets setup before the capturing edge, hold the earliest input
change that meets hold, and the outputs the late and early arrival at the
pin with 6 fF. The difference is the model's figure less the block's. No
port path starts or ends at an SRAM pin (Macro column), so none rests on the
SRAMs' typical-only views. The table below is that of the run (ps).

==================== ============ ===== ======== ======== ======= ======== ======== ======= =====
Port                 Figure       Clock SS block SS model SS diff FF block FF model FF diff Macro
==================== ============ ===== ======== ======== ======= ======== ======== ======= =====
link0_record_valid   setup        clk   85.6     49.8     -35.8   25.1     2.4      -22.7   no
link0_record_valid   hold         clk   197.2    165.8    -31.4   167.0    152.7    -14.3   no
link0_record_data[0] setup        clk   28.4     -5.8     -34.2   -39.6    -63.5    -23.9   no
link0_record_data[0] hold         clk   156.0    123.0    -33.0   149.2    133.9    -15.3   no
link0_record_ready   output_late  clk   637.1    630.7    -6.4    387.9    389.8    +1.9    no
link0_record_ready   output_early clk   537.5    565.9    +28.4   330.3    351.9    +21.6   no
link0_read_valid     output_late  clk   662.7    653.7    -9.0    379.5    378.1    -1.4    no
link0_read_valid     output_early clk   559.0    579.1    +20.1   326.9    340.6    +13.7   no
link0_read_data[0]   output_late  clk   580.2    571.8    -8.4    359.3    359.6    +0.3    no
link0_read_data[0]   output_early clk   491.9    513.6    +21.7   308.4    325.4    +17.0   no
link0_read_ready     setup        clk   99.0     61.0     -38.0   41.0     17.6     -23.4   no
link0_read_ready     hold         clk   219.8    194.5    -25.3   161.4    150.7    -10.7   no
link0_cpl_valid      setup        clk   62.7     25.1     -37.6   -14.6    -40.3    -25.7   no
link0_cpl_valid      hold         clk   245.5    223.5    -22.0   164.8    155.9    -8.9    no
link0_cpl_data[0]    setup        clk   57.5     20.7     -36.8   -24.4    -49.6    -25.2   no
link0_cpl_data[0]    hold         clk   123.9    91.3     -32.6   135.5    120.1    -15.4   no
link0_cpl_ready      output_late  clk   609.8    603.0    -6.8    358.2    359.7    +1.5    no
link0_cpl_ready      output_early clk   517.2    532.4    +15.2   308.7    321.8    +13.1   no
flush_req_valid      setup        clk   139.6    102.2    -37.4   48.5     22.5     -26.0   no
flush_req_valid      hold         clk   206.8    177.4    -29.4   162.2    149.5    -12.7   no
flush_req_data[0]    setup        clk   -53.7    -78.9    -25.2   -47.8    -67.0    -19.2   no
flush_req_data[0]    hold         clk   209.1    181.7    -27.4   151.2    140.1    -11.1   no
flush_req_ready      output_late  clk   696.7    690.3    -6.4    404.7    406.6    +1.9    no
flush_req_ready      output_early clk   585.9    620.7    +34.8   342.7    366.6    +23.9   no
flush_ack_valid      output_late  clk   588.5    579.2    -9.3    344.4    343.5    -0.9    no
flush_ack_valid      output_early clk   495.3    517.4    +22.1   295.3    310.6    +15.3   no
flush_ack_data[0]    output_late  clk   584.8    578.4    -6.4    337.2    339.0    +1.8    no
flush_ack_data[0]    output_early clk   497.0    513.9    +16.9   292.4    306.1    +13.7   no
flush_ack_ready      setup        clk   18.1     -17.8    -35.9   -10.5    -32.9    -22.4   no
flush_ack_ready      hold         clk   216.9    193.1    -23.8   157.9    146.2    -11.7   no
apb_sel              setup        pclk  180.5    167.7    -12.8   111.9    104.8    -7.1    no
apb_sel              hold         pclk  -43.4    -52.9    -9.5    -15.7    -20.7    -5.0    no
apb_addr[0]          setup        pclk  90.9     81.6     -9.3    56.4     51.6     -4.8    no
apb_addr[0]          hold         pclk  -5.2     -12.1    -6.9    9.2      5.8      -3.4    no
apb_wdata[0]         setup        pclk  89.1     80.6     -8.5    55.9     51.3     -4.6    no
apb_wdata[0]         hold         pclk  -4.1     -11.6    -7.5    9.5      6.0      -3.5    no
apb_rdata[0]         output_late  pclk  188.6    181.6    -7.0    103.7    101.1    -2.6    no
apb_rdata[0]         output_early pclk  158.7    163.9    +5.2    87.7     90.7     +3.0    no
apb_ready            output_late  pclk  329.5    321.7    -7.8    177.6    174.4    -3.2    no
apb_ready            output_early pclk  172.5    284.3    +111.8  95.4     155.9    +60.5   no
apb_slverr           output_late  pclk  195.3    187.4    -7.9    107.5    104.1    -3.4    no
apb_slverr           output_early pclk  165.1    168.7    +3.6    91.6     93.6     +2.0    no
scan_in[0]           setup        clk   -106.5   -134.9   -28.4   -70.2    -88.0    -17.8   no
scan_in[0]           hold         clk   243.7    227.5    -16.2   163.5    156.3    -7.2    no
scan_out[0]          output_late  clk   566.0    564.7    -1.3    325.2    327.7    +2.5    no
scan_out[0]          output_early clk   488.0    510.7    +22.7   282.1    296.0    +13.9   no
scan_in[7]           setup        pclk  84.1     76.3     -7.8    49.8     45.3     -4.5    no
scan_in[7]           hold         pclk  2.9      -5.4     -8.3    15.8     12.3     -3.5    no
scan_out[7]          output_late  pclk  235.4    228.7    -6.7    126.6    124.2    -2.4    no
scan_out[7]          output_early pclk  201.0    204.5    +3.5    109.6    111.9    +2.3    no
==================== ============ ===== ======== ======== ======= ======== ======== ======= =====

The LEF's 483 signal pins were held to the database's pin shapes and to the
edges, layers and order that the floorplan gives them. All matched, and
no group overlaps the one before it on its edge. The groups are listed
below.

========== ===== ===== ==== ================== ========== ==============
Group      Edge  Layer Pins Span (um)          Pitch (um) Edge and layer
========== ===== ===== ==== ================== ========== ==============
link0      south M5    78   1.500 to 64.044    0.768      yes
link1      south M5    78   64.860 to 127.404  0.768      yes
link2      south M5    78   128.220 to 190.812 0.768      yes
link3      south M5    78   191.628 to 254.172 0.768      yes
flush_req  north M5    50   98.748 to 126.972  0.576      yes
clocks     north M5    2    127.548 to 128.124 0.576      yes
flush_ack  north M5    18   128.700 to 138.492 0.576      yes
apb        east  M4    81   114.252 to 61.836  0.624      yes
apb_clocks east  M4    2    61.164 to 60.540   0.624      yes
scan       east  M4    18   59.868 to 48.732   0.624      yes
========== ===== ===== ==== ================== ========== ==============

The LEF closes M1 to M9 with one rectangle each, x 1.080 to 255.664 um over
the whole height (99.6% of the die), and has 12 VDD and 12 VSS pins on M9,
1.6 um wide at a 21.6 um pitch. The copied GDS, netlist and SDC equal their
sources, and each SPEF holds all 130,034 routed nets.

3 What did not match
====================

75 of the 100 timing figures show the model optimistic by more than the
5 ps that the comparison allows, and `make views-compare` ends in
`compare_views: FAIL 75 misses`. The miss stands in `signoff/pending`. Two
causes account for most of it.

* `write_timing_model` sets the SDC's derates aside, so the scalar setup and
  hold checks miss 5% of the clock latency and of the input path. The core
  clock inputs lose 16 to 38 ps at SS and 7 to 26 ps at FF, the APB inputs
  7 to 13 ps at SS.
* Each output has one clock-to-output arc, written from the late path, which
  the chip also takes as the early one. The early figure is 15 to 35 ps late
  on the core clock ports at SS and 112 ps late on `apb_ready`, whose
  shortest path is far shorter than its longest.

The late clock-to-output is 1 to 9 ps early at SS. The model's arcs were
computed with an ideal edge at the clock pin (the SDC copy has no driving
cell), while the block is timed with a BUFx4 on it.

`make views-compare-bad` moved `link1_record_valid` 70 um east in a copy of
the LEF. The comparison failed with its own verdict and two more misses:

.. code-block:: text

   compare_views: miss: pin link1_record_valid is M5 (134.848 0.000 134.872 0.192) in the LEF, M5 (64.848 0.000 64.872 0.192) in the floorplan
   compare_views: miss: link2 overlaps or precedes link1 on the south edge
   compare_views: FAIL 77 misses

4 Not checked
=============

The models were not read by a chip-level session other than the wrapper,
and no shift-mode model exists. The GDS was not checked against the LEF
beyond its being the stream of the final DEF. Run 007's die is 255.664 um
wide, narrower than the frozen outline of 257.392 um, so the LEF will
change with the release run.
