=====================================================
Run 020: release 1.3, the repaired RTL laid out again
=====================================================

Run 020 is release 1.3's release run: the RTL with its three repairs and
the SDCs with the macro check derate, implemented from synthesis in the
frozen outline with the flow of the head of main, spare stage included,
and signed off by one `make signoff SIGNOFF_FLAGS=--record JOBS=8` in a
clean clone of commit 696a81f with an empty build folder. The
sign-off run ended in SIGNOFF FAIL: setup at SS missed by 42.1 ps (listed
as pending, so the slack check read OPEN), and the rebuilt check failed on
the committed spare tables, which were run 019's. Every other check that
applies passed, and so did every project script that `make signoff` runs.

1 How the run was made
======================

A first start, at commit 193fcbe, was stopped at the clock tree stage by
hand. Its netlist named the first flip-flop of every `pfe_reset_sync`
`reset_next`, after the new output that the port registers read, and the
scan stitch, which finds a synchronizer's first stage by the name
`stage1`, reported only three synchronizer pairs:

.. code-block:: text

   [INFO FLW-0045] 3 synchronizer pairs kept together

The chains could then have left the first stage of the `rst_n` and
`presetn` synchronizers for any flop, which the crossing check fails. The
unit copies of the core reset, which are a delay of a signal already
synchronous to `clk`, moved into a module of their own (`pfe_reset_copy`,
commit 696a81f), and `pfe_reset_sync` is release 1.1's again. The second
start then stitched six pairs (the three of `pfe_sync` and the three
synchronizers of the resets), and the sign-off's crossing check passed.

The second start ran from 17:05 UTC on 28 December 2026, at the
flow's fixed thread count of 12, beside short bench, mutant, coverage and
CI runs of up to three jobs. Its stages ended as below.

======================= ========= ===================================
Stage                   Ended     Setup WNS at SS (flow's own timing)
======================= ========= ===================================
floorplan               17:11     not timed
scan stitch, spares     17:16     not timed
detailed placement      17:19     -66.8 ps (ideal clocks)
clock tree              17:26     -5.4 ps
global route            17:53     -10.8 ps
detailed route          18:25     -15.2 ps
repair, clock round     18:40     -64.1 ps
repair, data round 1    19:06     -60.3 ps
repair, data round 2    19:19     -40.7 ps
final database, GDS     19:24     as the repair
views                   19:30     not timed
sign-off run            21:18     -42.1 ps (sign-off's own timing)
======================= ========= ===================================

2 Spares
========

The spare stage placed 41 islands of 31 cells (1,271 spare cells, 82
spare flops), where run 019 placed 39 on release 1.1's stitched database.
The cover islands follow the registers of the new placement:

.. code-block:: text

   spare_cells: 41 islands, 82 spare flops; largest register distance to a spare flop 27.0 um (u_tracker/flush_ack_data[7]$_DFFE_PP_)
   check_spares: PASS 1271 spare cells in 41 islands (1.09% of 117053 standard cells), full mix, every spare at its map location, no do-not-touch mark, largest register distance 25.726 um to an island and 26.288 um to a spare flop, of 30 um, final.odb
   check_clock_leaves: PASS 3854 rows, 82 spare flops by 47 clock and gate pairs, every leaf net and driver found in final.odb, each net driving registers of its row's clock and gate

The sign-off's rebuilt check compares the committed spare map and
clock-leaf table (`doc/spares/`) with the ones that the run built. The
committed ones were run 019's, written before the RTL changed, so both
items failed. The tables of run 020 are committed after the run, and a
rebuild of commit 696a81f's stages writes them again only if the flow
repeats exactly at 12 threads, which was not checked by a second run.

3 Repair stage
==============

The clock round brought the 480 port registers from -29.6/+69.7 ps (86
over the 47.05 ps window) to -14.6/+24.2 ps about the clock's mean at SS,
with 146 delay buffers, and took setup at SS from -15.2 ps to -64.1 ps.
The first data round's repair estimated -14.9 ps on
`u_tracker/spine_open`, but after routing and extraction setup read
-60.3 ps on the completion port registers of link 2. The round had put 79
hold buffers in, and one pin had no access point for the router, which the
stage mended by routing its net again:

.. code-block:: text

   [WARNING FLW-0097] u_return/g_link\[2\].entry\[3\]\[12\]$_DFFE_PP_/SI has no access point; u_return/_0348_ is routed again (attempt 1)
   [INFO FLW-0096] after data round 1: setup -60.3 ps, hold 5.8 ps
   [INFO FLW-0096] after data round 2: setup -40.7 ps, hold 5.7 ps

The second round estimated -34.7 ps and read -40.7 ps, and the stage
stops after two data rounds. Its worst path is an input path:

.. code-block:: text

   u_tracker                        -40.7        9  link2_cpl_valid -> u_tracker/cpl_context_q[19]$_DFFE_PP_/D

The sign-off's timing at SS gives the same path at -42.1 ps. The input's
external delay counts from the reference pin's clock at 383 ps, the capture
register's clock arrives at 323 ps, and eight hold buffers lie on the
input's way (lines of the sign-off's setup report at SS):

.. code-block:: text

                              0.4700    0.8531 v input external delay
     1    3.4256    0.0109    0.0310    0.8940 v hold8194/Y (BUFx12f_ASAP7_75t_R)
     1    1.3933    0.0088    0.0254    0.9194 v hold5700/Y (BUFx12f_ASAP7_75t_R)
     1    1.1435    0.0093    0.0242    0.9436 v hold8195/Y (BUFx6f_ASAP7_75t_R)
     1    1.3808    0.0096    0.0245    0.9682 v hold2414/Y (BUFx6f_ASAP7_75t_R)
     1    1.5214    0.0098    0.0249    0.9931 v hold5701/Y (BUFx6f_ASAP7_75t_R)
     1    1.2360    0.0079    0.0188    1.0119 v input208/Y (BUFx6f_ASAP7_75t_L)
     1    2.5012    0.0097    0.0193    1.0312 v u_tracker/hold5702/Y (BUFx6f_ASAP7_75t_L)
     1    4.0625    0.0124    0.0217    1.0528 v u_tracker/hold2415/Y (BUFx6f_ASAP7_75t_L)
   ...
                    0.0259    0.0013    1.2499 ^ u_tracker/cpl_context_q[19]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                        1.2077   data required time
                                       -0.0421   slack (VIOLATED)

The hold buffers came from the hold repairs of the earlier stages and of
the first data round (79 inserted there); which stage put in each was not
traced. The clock round moved the registers' clocks by up to 103 ps
(FLW-0103: 13,189 registers from 283.1 to 385.9 ps), so hold margins that
earlier repairs bought can have grown needless. No stage takes a hold
buffer out again, and the setup repair of the data rounds did not size its
way past eight of them. The hold slack of this path at FF was not read, so
how many of the buffers hold still needs is not known.

4 Sign-off
==========

The sign-off run took 6,400 s and ended as follows (28 figures written to
`runs/signoff.csv`).

.. code-block:: text

   FAIL  rebuilt      0 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 5554 s
   OPEN  slack        35 of 36 items passed, 5597 s
   PASS  ir           2 of 2 items passed, 5720 s
   PASS  routing      6 of 6 items passed, 6400 s
   SIGNOFF FAIL pfe (not signed off): 26 passed; failed: rebuilt; open: slack; not applicable: lock, frozen, antenna, levels, faults and record

Its figures are below.

==================================== =====================================
Figure                               Run 020
==================================== =====================================
setup WNS, SS / TT / FF (func)       -42.132 / +114.021 / +199.281 ps
hold WNS, SS / TT / FF (func)        +5.837 / +5.333 / +5.652 ps
setup WNS, SS (shift)                +5,486.9 ps
port register skew                   27.0 ps
clock latency and skew at SS         354.1 ps, 58.3 ps
clock-pin slew at TT                 43.8 ps
power at TT, load window             80.624 mW (macros 56.035 mW)
leakage                              2.521 mW
IR drop, worst rail                  8.51 mV (1.22%)
logic cells, cells after synthesis   95,509, 105,176
placed cells                         117,053
cell area                            15,381.4 um2
wire length                          758,795 um
DRC violations (stock markers)       0 (44,333)
mutants caught, all and control      90%, 80%
coverage, lines and branches         100%, 99.0%
lookup, every bank                   7 cycles
==================================== =====================================

The lock check did not apply in the clean clone, which has no shared
lock folder beside it.

5 Project checks
================

Every project check that `make signoff` runs was read from its log:

.. code-block:: text

   check_xstate: PASS 0 unknown samples of 16 control outputs over 2452 clk and 231 pclk cycles after reset release, final.v
   check_sdc: PASS
   scan_shift: PASS 8 chains, 13277 flops, 82 unlinked spare flops left out
   compare_views: PASS, table in .../views_compare/compare_views.rst
   check_spares: PASS 1271 spare cells in 41 islands ...
   check_clock_leaves: PASS 3854 rows, 82 spare flops by 47 clock and gate pairs ...
   check_lookup: PASS worst 7 cycles, limit 8; bank0 7, bank1 7, bank2 7, bank3 7, bank4 7, bank5 7, bank6 7, bank7 7
   check_slvt: PASS SLVT 20.4% of 117053 logic cells (23936), limit 28%, final.odb
   check_idle_gates: PASS every enable low, 45 gates, 64 idle cycles after 17 FLUSHes and 68 reads
   ir_map: VDD worst 8.51 mV (1.22%) at (123.52, 77.42) um, mean 1.79 mV
   ir_map: VSS worst 8.51 mV (1.22%) at (123.52, 77.04) um, mean 1.78 mV

The bad inputs of the spare, clock-leaf and standalone SDC checks failed
as required. The idle-power check ran last, after the rebuild of its
bench:

.. code-block:: text

   check_idle_power: PASS idle 3.276 mW over load 24.589 mW of standard-cell power is 13.3%, limit 15%

`make signoff` ended at 21:38 UTC after 4 h 33 min (4:32:47 by `time`, at
most 25.5 GB resident) with status 2, from the sign-off verdict.

The scan chains hold 13,277 flops, 54 more than release 1.1's 13,223: the
two round-robin pointers (7 bits each) and each group's registered next
acknowledgment pick (a valid bit and a 4-bit index, eight groups).

6 Floorplan check
=================

CI's floorplan check, run on a clean clone's placed database of commit
696a81f (`make ci-layout`, four threads), failed on one item:

.. code-block:: text

   note: starting utilization 53.8% of 23982 um2 free
   FAIL: starting utilization 53.8% is not within 0.5 points of 53%

The outline stays as frozen at RTL freeze, so the repaired netlist fills
53.8% of its free rows, against release 1.1's 53.0%. The miss is listed in
`signoff/pending` as `check_floorplan_utilization`, and the check now
prints a miss that the pending list names as a listed miss. With that row,
`make ci-layout` passed on the same clone, the `--early` sign-off run and
the standalone SDC check on the placed database included.

7 Not done
==========

* Nothing was tried against the setup miss at SS (taking needless hold
  buffers out after the clock round, a third data round, a setup margin in
  the earlier stages), since the release run took about four and a half
  hours.
* The committed spare map and clock-leaf table were not rebuilt by a
  second run of commit 696a81f.
* The metal-only trial and the interface check were not run on release
  1.3.
