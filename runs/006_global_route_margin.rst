=============================================
Run 006: setup margin at global route
=============================================

1 Cause and fix
===============

In run 005 the repair at global route ended at +0.7 ps of setup, and
extraction after detailed routing took 43 ps of that back (-42.4 ps on 39
endpoints). An ECO on the routed database did not run to its end (run 005,
section 5). Run 006 keeps the netlist, placement and clock tree of run 005
and repeats global routing with a setup margin of 45 ps in its repair
(`GROUTE_SETUP_MARGIN`), then detailed routing, filler and the GDS.

2 Result
========

The repair at global route resized 405 cells (299 of them to a faster Vt),
added 42 buffers and swapped 10 pins, and ended at +34.8 ps against the 45
ps margin, with no overflow. Detailed routing took 36 minutes and four
optimization passes to 0 violations. The figures of both runs are compared
below.

======================================= ============= =============
Figure                                  Run 005       Run 006
======================================= ============= =============
setup WNS at SS, global route estimate  +0.7 ps       +8.7 ps
setup WNS at SS, sign-off               -42.4 ps      -2.0 ps
setup TNS at SS, sign-off               -0.446 ns     -0.002 ns
endpoints that miss setup               39            1
hold WNS at FF, sign-off                +3.7 ps       +4.5 ps
port register skew, sign-off            47.0 ps       48.6 ps
static IR drop                          2.32%         2.34%
pins over the slew limit                7             7
cells after routing                     129,851       129,888
SLVT share of logic cells               22.3%         22.4%
wire                                    822 mm        822 mm
======================================= ============= =============

The one path that still misses runs from the tracker's expiry context
register to its timeout event register (-2.0 ps). The seven slew misses are
the same tracker pins as in run 005, now at up to 348.9 ps against 320 ps.

3 Sign-off
==========

The whole sign-off run of run 006 (`signoff run signoff/pfe.toml --record`,
59 minutes at `-j 6`) passed 25 checks and ended in SIGNOFF FAIL. Its misses
are listed below. It wrote `runs/signoff.csv` for the record check, whose
only failure was the pending row left from run 005.

=============== ================================================ ===============================
Check           Finding                                          Cause
=============== ================================================ ===============================
slack           setup SS -2.0 ps on 1 of 32,640 endpoints        tracker expiry context to its
                                                                 timeout event register
clocks          port skew 48.6 ps against 47.05 ps, 21 of 462    the tree clocks the return
                port registers over                              path's link 0 port register at
                                                                 380.6 ps against a mean of 332
electrical      7 pins over the 320 ps slew limit, worst         no electrical repair after
                `u_tracker/_07047_/A` at 348.9 ps                detailed routing
=============== ================================================ ===============================

The gate-level runs of the final netlist, power, IR (2.34%), crossings,
DRC (no judged violation on 89 windows, 47,514 stock markers), LVS,
equivalence, the RTL comparison, routing, macros, corners and parasitics
all passed. The mutant check caught 29 of 30 and 15 of 20.

The project's own scripts on the same final files: the scan shift
simulation passed all eight chains (15,683 flip-flops), the four-state
simulation found no unknown control output, SLVT was 22.4% of 129,888
logic cells and every bank's lookup took 7 cycles. The idle-to-load ratio
failed at 22.4% (6.58 mW over 29.41 mW), as in run 005, because leakage
(2.7 mW) and the clock network (3.2 mW) dominate the idle figure.

4 Not checked
=============

The port skew miss appeared only in this run, because the reroute moved
the link 0 port register's clock arrival. The tree was not rebuilt. The
ECO stage of run 005 was not tried again.
