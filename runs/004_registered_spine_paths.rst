===========================================================
Run 004: registered crossbar outputs and two-step picks
===========================================================

1 Changes
=========

The RTL changes since run 003 follow its worst paths.

* The ingress drives the crossbar from a registered FIFO head.
* The crossbar holds a registered operation for each bank, so the bank
  queue's fold starts from flops. The return path writes a read straight
  into an empty port register, which wins back the cycle, and the lookup
  stays at 7 cycles.
* The tracker's expiry, acknowledgment and free-context picks are made in
  two registered steps, within each group of 16 contexts and then across
  the groups.

2 Result
========

The netlist has 120,741 cells (14,764 um2 of standard cells). The outline
follows from it at 53% of the free area: core 255.232 x 159.840 um, die
257.392 x 162.000 um (41,698 um2), starting utilization 53.2%.

======================================= ============= =============
Figure (SS, placement parasitics)       Run 003       Run 004
======================================= ============= =============
WNS                                     -218.5 ps     -151.7 ps
TNS                                     -373.5 ns     -2.6 ns
failing endpoints                       about 3,500   56
hold WNS at FF, before the tree         -9.3 ps       -9.6 ps
SLVT share of placed cells              --            20.9%
======================================= ============= =============

The two groups that still fail are listed below.

======= ============================================ ==============================
Slack   Path                                         Cause
======= ============================================ ==============================
-151.7  tracker completion context register to the   the context number fans out to
        stray, error and parity-clear event          all eight groups and their
        registers (47 endpoints)                     state returns through an OR of
                                                     eight groups
-131.4  bank 1, half 1: bank queue head to the       the chip enable is decoded from
        macro chip enable (9 endpoints)              the head after issue; bank 1's
                                                     macro lies farthest from its
                                                     queue
======= ============================================ ==============================

The first path can be cut by registering the per-group answers before the
OR, at one cycle of completion latency. The second needs the read enable of
the two macros registered one cycle ahead from the queue state, or the
macro's inputs placed at the street mouth. Neither was made in this run.

3 Not checked
=============

Timing is before the clock tree, with ideal clocks. Scan chains are not
stitched.
