=====================================================================
Run 022: release 1.3 with the hold buffer round, from a clean clone
=====================================================================

Run 022 is release 1.3's release run of commit b791c0e: the RTL with its
three repairs, the SDCs with the macro check derate, and the repair stage
with the hold buffer round, implemented from synthesis in the frozen
outline and signed off by one `make signoff SIGNOFF_FLAGS=--record
JOBS=8` in a clean clone with an empty build folder, at the flow's fixed
thread count of 12, on 30 December 2026. The machine was a new one of the
same kind (15 cores, 48 GB). The sign-off run ended in SIGNOFF OPEN: 27 checks passed, the
rebuilt check among them, and the slack check read OPEN on its one miss,
setup at SS (-34.8 ps), which stands in the pending list. Every project
script that `make signoff` runs passed, and `make signoff` ended at 05:12
UTC with status 0, 4 h 01 min after its start.

1 How the run was made
======================

The run started at 01:11 UTC. Beside it ran the probes of sections 3 and
4 on one to four threads. Its stages ended as below.

======================= ========= ===================================
Stage                   Ended     Setup WNS at SS (flow's own timing)
======================= ========= ===================================
floorplan               01:16     not timed
scan stitch, spares     01:20     not timed
detailed placement      01:23     -66.8 ps (ideal clocks)
clock tree              01:30     -5.4 ps
global route            01:51     -10.8 ps
detailed route          02:16     -15.2 ps
repair, clock round     02:30     -64.1 ps
repair, hold buffers    02:44     -51.5 ps
repair, data round 1    02:55     -44.1 ps
repair, data round 2    03:05     -34.8 ps
final database, GDS     03:09     as the repair
views                   03:15     not timed
sign-off run            04:50     -34.8 ps (sign-off's own timing)
======================= ========= ===================================

Every stage up to the detailed route gave run 020's figures (the floorplan
stage's FLW-0015: 53.8% of 23,982.5 um2; the clock tree stage's
FLW-0103 lines; the stage timing reports), and the repair stage gave run
021's (FLW-0181: 10 of 38 hold buffers taken out; FLW-0096: -44.1 and
-34.8 ps; hold +5.7 ps). The flow thus repeated at 12 threads on another
machine of the kind.

2 Sign-off
==========

The sign-off run took 5,691 s and ended as follows (28 figures written to
`runs/signoff.csv`).

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 5106 s
   OPEN  slack        35 of 36 items passed, 4968 s
   PASS  ir           2 of 2 items passed, 5594 s
   PASS  routing      6 of 6 items passed, 5691 s
   SIGNOFF OPEN pfe (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check passed: the spare map and the clock-leaf table that the
run wrote equal the ones committed at b791c0e, which run 021 had written
from the same repair stage on run 020's routed database. Its figures are
below.

==================================== =====================================
Figure                               Run 022
==================================== =====================================
setup WNS, SS / TT / FF (func)       -34.821 / +147.862 / +224.745 ps
hold WNS, SS / TT / FF (func)        +5.701 / +6.128 / +5.755 ps
setup WNS, SS (shift)                +5,494.2 ps
port register skew, SS / TT / FF     24.1 / 25.9 / 27.0 ps (479 registers)
clock latency and skew at SS         354.1 ps, 58.1 ps
clock-pin slew at TT                 43.8 ps
power at TT, load window             80.615 mW (macros 56.035 mW)
leakage                              2.521 mW
IR drop, worst rail                  8.51 mV (1.22%)
logic cells, cells after synthesis   95,509, 105,176
placed cells                         117,030
cell area                            15,377.1 um2
wire length                          758,618 um
DRC violations (stock markers)       0 (44,278)
mutants caught, all and control      90%, 80%
coverage, lines and branches         100%, 99.0%
lookup, every bank                   7 cycles
==================================== =====================================

The lock check did not apply in the clean clone, which has no shared lock
folder beside it. The RTL comparison rests 526 of its 41,304 points on
20,000 random cycles rather than a proof. Survivor 101 of the mutant check (the
crossbar's `spine_held_kind != OP_LOOKUP` stuck at 0) is among the
survivors again.

3 Setup at SS
=============

Two endpoints miss, both reg-to-reg inside the flush tracker and both at
port registers: `u_tracker/spine_open` by 34.8 ps, from
`u_tracker/restore_context[4]`, and `u_tracker/flush_req_ready` by 1.3 ps
(TNS -36.2 ps, equal to the repair stage's). The input path of run 020
meets setup after the hold buffer round. The capture clock of
`spine_open` comes through the ungated register tree and arrives at 315.6
ps, the launch through the tracker's engine gate at 402.0 ps (lines of
sign-off's setup report at SS):

.. code-block:: text

                    0.0234    0.0020    0.4020 ^ u_tracker/restore_context[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1   21.4572    0.0969    0.0528    0.9055 v u_tracker/g_group[1].u_group/_4691_/Y (AO21x2_ASAP7_75t_SL)
     1    4.4583    0.0481    0.0985    1.0040 v u_tracker/_06917_/Y (OR4x1_ASAP7_75t_SL)
                    0.0202    0.0000    1.2415 v u_tracker/spine_open$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)
    15    9.6018    0.0166    0.0204    1.2557 ^ clkbuf_leaf_11_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                    0.0168    0.0009    1.2566 ^ u_tracker/spine_open$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0348   slack (VIOLATED)

The clock tree stage and the repair stage's clock round each put one
delay buffer ahead of `spine_open`'s leaf (`clkdelay_36`, `clkdelay_201`),
which left the register 13.9 ps before the clock's mean at SS, while the paths that it launches have 572 ps of
setup slack. The data path holds the 21.4 fF net of `_4691_`, which the
data rounds did not rebuffer. Run 023 (`runs/023_skew_round.rst`) measures
the next commit's skew round on this run's routed database.

4 Starting utilization
======================

The synthesized netlist is run 020's: 12,905.2 um2 of standard cells in
the 23,982.5 um2 of free rows, 53.8% (FLW-0015 of the floorplan stage);
the band is 52.5% to 53.5%, or 12,591 to 12,831 um2. Four more attempts
were measured on this run's synthesized netlist with
`flow/utilization_probe.tcl` (one thread each, outside make and CI), each
aimed at the 74 um2 between 53.8% and 53.5%:

========================================================== ============ =========== ==========================
Attempt (`PROBE_MODE`)                                     Cells        Utilization Setup WNS at SS, no wires
========================================================== ============ =========== ==========================
the netlist as synthesized                                 12,905.2 um2 53.81%      +39.9 ps
power recovery, which sizes cells down where slack allows  12,883.6 um2 53.72%      +20.7 ps
(`repair_timing -recover_power 100`; `recover`)
ABC's buffers replaced by gain-based buffering             13,658.5 um2 56.95%      0.0 ps
(`gain`: remove_buffers, repair_design -pre_placement
-buffer_gain 4, then repair_timing -setup)
only ABC's buffers with at least 150 ps of setup slack     12,148.7 um2 50.66%      -152.7 ps
taken out (9,540 of 9,635), then `repair_design` and
`repair_timing -setup` (`slack`)
synthesis with the platform's fractional-drive cells       10,851.3 um2 45.25%      +86.3 ps after the
(`*xp*`) allowed, HB delay cells and fillers still barred,                          stock floorplan repair
then the stock floorplan repair (`unbuffer`)                                        (-383.2 ps before)
========================================================== ============ =========== ==========================

Power recovery resized 9,576 cells (RSZ-0141) and took out only 21.6 um2,
under a third of what the band needs. Gain-based buffering of the unbuffered netlist gave the same result
at a gain of 4 and of 12, and uses 2,957 more buffers than ABC. Taking out
ABC's buffers by their own slack takes out nearly all of them, since
without wires 9,540 of 9,635 have 150 ps or more, and the nets that they
split then drive whole fanout trees: setup fell to -5.9 ns, and the
stock repairs brought it back only to -152.7 ps. The fractional-drive
cells, which the platform bars to ease routing congestion, take 16% of the
area away and put the block 7.3 points under the band, with setup met at
the floorplan after 34 resizes. None of the four brings the netlist into
the band with setup met, and none is in the flow. The cause stays that of
runs 020 and 021: the repaired RTL synthesizes to 95,509 logic cells
against release 1.1's 94,060, in the outline frozen with release 1.1's
RTL. The miss stays listed in `signoff/pending` with 53.8%.

`flow/utilization_probe.tcl` measures the first three as `PROBE_MODE`
`recover`, `gain` (`PROBE_GAIN`) and `slack` (`PROBE_SLACK`); the fourth
is synthesis with `DONT_USE_CELLS` set to `*x1p*_ASAP7* HB*_ASAP7*
FILLER*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL`, then the probe's
`unbuffer` mode on its netlist.

5 Project checks
================

Every project check that `make signoff` runs was read from its log:

.. code-block:: text

   check_xstate: PASS 0 unknown samples of 16 control outputs over 2452 clk and 231 pclk cycles after reset release, final.v
   check_sdc: PASS
   scan_shift: PASS 8 chains, 13277 flops, 82 unlinked spare flops left out
   compare_views: PASS, table in .../views_compare/compare_views.rst
   check_spares: PASS 1271 spare cells in 41 islands (1.09% of 117030 standard cells), full mix, every spare at its map location, no do-not-touch mark, largest register distance 25.726 um to an island and 26.288 um to a spare flop, of 30 um, final.odb
   check_clock_leaves: PASS 3854 rows, 82 spare flops by 47 clock and gate pairs, every leaf net and driver found in final.odb, each net driving registers of its row's clock and gate
   check_lookup: PASS worst 7 cycles, limit 8; bank0 7, bank1 7, bank2 7, bank3 7, bank4 7, bank5 7, bank6 7, bank7 7
   check_slvt: PASS SLVT 20.5% of 117030 logic cells (23940), limit 28%, final.odb
   check_idle_gates: PASS every enable low, 45 gates, 64 idle cycles after 17 FLUSHes and 68 reads
   ir_map: VDD worst 8.51 mV (1.22%) at (123.52, 77.42) um, mean 1.79 mV
   ir_map: VSS worst 8.51 mV (1.22%) at (123.52, 77.04) um, mean 1.78 mV
   check_idle_power: PASS idle 3.274 mW over load 24.580 mW of standard-cell power is 13.3%, limit 15%

The bad inputs of the spare, clock-leaf and standalone SDC checks failed
as required (`check_sdc` named the north inputs' setup and hold). The
clock insertion of the final database was measured outside `make signoff`
with `flow/clock_insertion.tcl`, one corner a session (integration notes,
section 4). The layout picture (`runs/022_spare_layout.png`) was drawn by
`flow/spare_image.py` from the run's GDS, and the drop map
(`runs/022_ir_map.png`) by the run's `make ir-map`.

6 Not done
==========

* The starting utilization stays outside its band (section 4).
* Setup at SS stays missed; the skew round of run 023 is not in this run.
* The metal-only trial and the interface check against release 1.1 were
  not run on release 1.3.

