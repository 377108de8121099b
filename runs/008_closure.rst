=======================================================
Run 008: closure of run 007's misses in the frozen outline
=======================================================

Run 007 ended in SIGNOFF FAIL with four misses: setup at SS -7.3 ps on one
endpoint, port skew 59.3 ps against 47.05 ps, six pins over the slew limit
and a static VSS drop of 2.83%. The RTL is that of run 007, unchanged. This
run takes the flow changes below through `make signoff` from a clean clone
with an empty build folder, at the outline frozen with the RTL.

1 Causes and fixes
==================

1.1 Outline
-----------

The outline proposed in run 007 (die 255.664 x 162.000 um) came from an
estimate of the rows left free by the macros and halos that was 285 um2
short of what the floorplan measures, so it gave 53.6% instead of 53%. The
frozen core is one street step wider, 255.232 x 159.840 um (die 257.392 x
162.000 um, 41,697.504 um2), which gives 53.0% of the 27,755 um2 of free
rows that the floorplan measures (plan section 7.1). The floorplan stage
stops if the frozen width and height do not fall on the street and row
grids, and the floorplan check holds them and the starting utilization
within 0.5 points of 53%; CI sees the check fail against an outline one
street step narrower.

1.2 Setup endpoint
------------------

Run 007's one failing endpoint was the per-group register of the reads
pending at an expiry (`group_expire_pending_q`), which the placer put beside
the tracker's OR rather than in its group, so that the group's last gate,
an INVx1, drove 21.7 fF of wire back to it. The detailed placement stage
now moves each of the 32 registers, and the cells between it and its
group's decode, onto the nearest group cell of its fan-in before
legalization (FLW-0025), so that the long wire is driven from the register.
At placement, with ideal clocks, the worst of these endpoints read -26.0 ps
(the expiry context's fan-out to the eight groups, before the repair of the
clock tree stage); after detailed routing, with extracted parasitics, it
read +23.5 ps (`u_tracker/group_expire_pending_q[1]`).

1.3 Clock tree
--------------

The arrivals of run 007's routed tree (a script of the flow's, on its
routed database and extraction) ranged from 256 to 392 ps at SS. The mean
arrival of each clock gate's registers ranged from 310 to 376 ps, and the
620 free registers, which hold most of the port registers, averaged 364 ps
against a mean of 332 ps over all registers. The gates stood beside their
enable logic, up to 62 um from the centre of their registers. The clock
tree stage now places each gate at the centre of its registers, builds the
tree, and balances the leaves with BUFx2 delay buffers up to the arrival
that a tenth of the registers exceed (plan section 7.4). With placement
parasitics this took the registers from 304.5 to 401.0 ps before the
balancing to 345.4 to 399.2 ps after it, with 202 delay buffers of 28.1 ps.

The flow's port-skew report now measures what sign-off measures: the mean
of the early and the late arrival at each port register's clock pin,
against the mean over all the clock's registers, at each corner. Run 007's
report measured the latest arrival about the port registers' own mean, and
did not predict the check. On run 007's routed database the new report gives
+59.3 ps with 175 of 464 over at SS and +55.8 ps with 146 over at FF, which
are sign-off's figures for that run.

After detailed routing the port registers lay from -16.4 to +48.0 ps about
the mean at SS and from -11.1 to +58.6 ps at FF (125 over). The latest
leaf, `clkbuf_leaf_26_clk_regs` with the link 3 return port registers,
hangs at the end of a long wire of the free registers' tree, whose delay
(about 100 ps from its driver at both corners) does not shrink at FF as
the cells' delays do. The repair stage therefore balances the routed tree
once more, with extracted parasitics, up to the latest register. An
estimate on the routed database, which adds the measured delay of the
buffers (28.4 ps at SS, 15.6 ps at FF) to each register's arrival, gave
-11/+38 ps at FF with that target against -12/+57 ps with the 90th
percentile; the 90th percentile, tried on the first clone (section 2), came
out at -11.8/+58.2 ps after rerouting and extraction, within 1 ps of its
estimate.

1.4 Static IR drop
------------------

Run 007's worst VSS drop, 19.8 mV at a clock leaf buffer at (194.94, 3.24)
um, sat on the rail at the top of the south edge channel, on the line where
the macros' placement halo starts. The drop map (`008_ir_map.png` shows
this run; run 007's map showed the same line under every macro row) and the
grid showed the cause: the core grid's M5 stripes stopped at the SRAM
grids' halo, and pdngen left out any M2 to M5 via that would cross it, so
that rail had no via over the width of a macro row and drew its current
along 0.018 um M1 and M2 rails from the streets, up to 30 um away. The
SRAM grids' halo is now half the placement halo north and south, and the
stripes reach past that rail (plan section 7.3). The M9 straps, the block's
supply pins, are 1.6 um wide over the whole height of the core, twelve for
each rail, and are what a chip grid straps onto.

1.5 Electrical and the repair stage
-----------------------------------

A repair stage on the routed database (`flow/eco.tcl`, `make eco`) now runs
between detailed routing and the final database, in two rounds, each
legalizing only new and resized cells, routing the changed nets again
incrementally and extracting again: the clock balancing of section 1.3,
then electrical repair, setup repair (6 ps margin) and hold repair (5 ps
margin). Its changes are written to `eco_changes.txt`.

1.6 CI
------

The bench, the mutant run, the coverage run and the flow part of CI now run
side by side with pinned thread counts (4, 4, 3 and the flow's 8), rather
than the function checks one after the other. A first dry run (commit
305ce81) took 20 minutes and failed in the floorplan check, whose core
width came from the database's core area, which ends on the last whole
site (255.204 um); the check now takes the core from the die less its
margins. A dry run of commit de9c2e9 from a clean clone with an empty HOME
then passed in 24 minutes (run 007's: 48), the mutant check being the
longest part at 1,450 s, against an aim of 20 minutes.

2 How the runs were made
========================

Two clean clones of the repository ran `make signoff
SIGNOFF_FLAGS=--record`, each with an empty build folder. The flow is
deterministic at its fixed thread count (8), so they gave the same
databases through detailed routing, which the stage reports confirm.

* The first clone (commit 7baa949) ran as a look-ahead. Its routed database
  gave the estimates of section 1.3 and showed that the flow's old port-skew
  report did not measure sign-off's quantity. Its repair stage ran with the
  90th-percentile target and one data round, and it was stopped before its
  final database.
* Run 008 (commit d49df74) ran the flow through detailed routing. Its repair
  stage was started with the latest-register target and 2 and 3 ps margins,
  stopped after 11 s, and started again, with make keeping every earlier
  stage, on the repair script of commit 305ce81 (one SS clock round, one
  data round with 6 and 5 ps margins). The whole sign-off run, the scan
  shift simulation and the project's own checks followed.
* Run 009 took run 008's build folder through detailed routing (copied,
  with make's timestamps) and ran the repair stage of commit e83c1ab, which
  added a second clock round at FF and repeated the data round. Its first
  data round stopped on DRT-1231; it was resumed from the database after
  the FF clock round with the access-point retry of commit 78e1a47, and
  stopped when the router had stayed at 65 violations for 20 iterations.
  It reached no final database and no sign-off (section 5).

3 Flow results
==============

The figures below are the flow's own reports (`build/flow/stages/*.rpt` and
the stage logs), at the SS corner with 5% derate and 30 ps setup
uncertainty, before sign-off. Runs 008 and 009 share every stage up to
detailed routing.

============================================ ============= =============
Figure                                       Run 007       Runs 008/009
============================================ ============= =============
die                                          255.664 x     257.392 x
                                             162.000 um    162.000 um
starting utilization of the free rows        53.6%         53.0%
placement setup WNS, ideal clocks            -32.4 ps      -55.5 ps
clock tree setup WNS, placement parasitics   -21.6 ps      +0.4 ps
clock tree hold WNS at SS and FF             --            +15.3, +13.8 ps
global route setup WNS (45 ps margin)        +3.8 ps       +2.8 ps
global route overflow                        0             0
routed setup WNS, extracted                  -7.3 ps       -17.5 ps
routed hold WNS at FF, extracted             +4.9 ps       +1.3 ps
routing violations                           0             0
delay buffers in the clock tree stage        --            202
============================================ ============= =============

The routed setup misses were five tracker endpoints from the completion
context into a group's `live` flags (-17.5 ps), which the repair stage
takes. The repair stage's figures for run 008 follow (the flow's own
extraction).

============================================ =================================
Figure, repair stage of run 008              Value
============================================ =================================
delay buffers, clock round                   174, toward the latest register
                                             (398.0 ps at SS)
port registers about the mean at SS          -16.4/+48.0 ps before,
                                             -15.1/+25.8 ps after
port registers about the mean at FF          -11.1/+58.6 ps (125 over) before,
                                             -12.2/+48.3 ps (12 over) after
setup WNS after the clock round              -13.1 ps (hold -6.3 ps)
data round                                   97 cells added, 13 resized
setup WNS after the data round               -1.8 ps on one endpoint
hold WNS after the data round at SS and FF   +5.1, +5.0 ps
pins over the slew or capacitance limit      0
routing violations after each round          0
cells after routing                          132,349
============================================ =================================

4 Sign-off of run 008
=====================

The whole sign-off run (`signoff run signoff/pfe.toml --record -j 6`, 63
minutes beside the other runs) passed 24 checks and ended in SIGNOFF FAIL.
It wrote `runs/signoff.csv`. Two of its four failing or open checks fail
only because a pending row names a miss that is gone:

=============== ================================================ ===============================
Check           Finding                                          Cause
=============== ================================================ ===============================
ir              VDD 1.37% (9.61 mV), VSS 1.30% (9.13 mV), both   met; the pending row from run
                at the context macro; fails only on the stale    007 was left for the run
                pending row
electrical      no pin over a slew or capacitance limit; fails   met by the repair stage; the
                only on the stale pending row                    row was left for the run
slack           setup SS -4.6 ps on 3 of 32,765 endpoints,       input port path; the repair
                `link3_record_valid` into `g_ingress[3]`         stage's data round ended at
                `transfer_count[3]`                              -1.8 ps in the flow's own
                                                                 extraction, and one round
                                                                 was all it ran
clocks          port skew at FF 48.3 ps against 47.05 ps, 12 of  link 3 return port registers
                463 port registers over, worst                   at the end of a long wire
                `u_return/g_link[3].port_entry[8]` at 271.9 ps   (section 1.3); the flow's
                against a mean of 223.6 ps                       report gave +48.3 ps and 12
                                                                 over, the same figures
clocks          clock-pin slew at TT 64.5 ps against 60 ps on 6  a leaf of the tracker's spine
                of 15,735 pins, worst `u_tracker`                gate (`clkbuf_4_13_0`, 14
                `alloc_context_q[2]`                             sinks); not yet traced
=============== ================================================ ===============================

Port skew passed at SS (and at TT); hold passed at +5.0 ps at FF and +5.1
ps at SS. The clock tree's mean latency at SS was 375.6 ps (run 007: 332.4)
and its skew 71.9 ps (run 007: 100.7); the clock slew figure was 64.5 ps.
Equivalence, LVS, DRC (no judged violation, 46,915 stock markers), routing
(0 violations, 838 mm of wire), crossings, the RTL comparison, the
gate-level runs, power (85.60 mW in the load window, 56.04 mW of it in the
macros), macros, corners, parasitics, the SDC checks, placement, grid, the
goals (die area 41,697.504 um2 against 41,697.6) and coverage (99.8% of
lines, 99.3% of branches) passed. The mutant check caught 27 of 30 and 15
of 20. The bench was that of commit d49df74 (the twelve runs before the
bench work that followed it); the lookup took 7 cycles on every bank and
the throughput run measured 3.39 records a cycle and 8.0 cycles a FLUSH.

The flow's port-skew report predicted the check: after the repair stage it
gave -15.1/+25.8 ps at SS and -12.2/+48.3 ps with 12 over at FF; sign-off
measured 48.3 ps with 12 over at FF, and passed SS.

The static drop map of run 008 is `008_ir_map.png` (made by
`flow/ir_map.py` from the sign-off run's `ir/VDD.voltage.csv` and
`ir/VSS.voltage.csv`; VDD above VSS, north up, the worst pin of each 2 um
bin from dark blue at no drop to red at 2.5%). The lines along the macro
rows' halo edges that run 007's map showed are gone, and the worst point on
both rails is now at the context macro's supply pins, under 1.4%.

The routed layout is `008_routed_layout.png` (M2 blue, M3 cyan, M4 green,
M5 yellow, M6 orange, M7 red, supply straps on M8 and M9 grey).

An excerpt of the repair stage's clock report (`eco_clock.rpt`,
`report_clock_latency` with 5% derate, macros included; both corners were
loaded, so its minimum is the FF corner's context macro clock and its
maximum an SS register, as found when run 011's report was read) and of its
port-register spread (FLW-0071, mean of early and late arrival):

.. code-block:: text

   Clock clk
       min     max
     143.9         network latency u_tracker/u_context_macro/u_macro/rclk
             433.5 network latency u_tracker/alloc_context_q[2]$_DFFE_PP_/CLK
   routed, after the repair, slow: 464 port registers about the clock's mean
     arrival of 375.6 ps, from -15.1 to +25.8 ps, 0 over 47.05 ps
   routed, after the repair, fast: 464 port registers about the clock's mean
     arrival of 223.6 ps, from -12.2 to +48.3 ps, 12 over 47.05 ps

The project's own scripts then ran on the same final files, as the last
steps of `make signoff`:

================== ===========================================================
Check              Result
================== ===========================================================
scan shift         PASS, 8 chains, 15,735 flip-flops
check_xstate       PASS, no unknown sample of 16 control outputs over 2,452
                   `clk` and 231 `pclk` cycles after reset release
check_idle_power   PASS, 3.437 mW idle over 29.567 mW load, 11.6% against 15%
                   (run 007: 11.5%)
check_slvt         PASS, 22.9% of 132,349 logic cells against 28%
check_lookup       PASS, 7 cycles on every bank against 8
================== ===========================================================

`make signoff` ended with a failing status because the sign-off run failed.

5 Run 009: a second clock round at FF, taken out
================================================

Run 008's port skew missed only at FF, on registers at the end of a long
wire. Run 009 added a second clock round to the repair stage, run when a
port register lies more than 40 ps from the mean: at FF, every leaf more
than one buffer (15.2 ps at FF) earlier than 25 ps before the latest port
register got delay buffers. The margin of 25 ps was chosen from an estimate
on run 008's database after its clock round: -9/+33 ps at FF and -35/+17 ps
at SS, against -46 ps at SS for 20 ps and +38 ps at FF for 30 ps.

The round inserted 231 buffers and, routed again and extracted, put the
port registers within -33.7/+14.9 ps of the mean at SS and -9.1/+35.8 ps
at FF, none over. But the buffers, 15 ps each at FF and 28 ps at SS, moved
leaves apart at SS: setup fell to -53.9 ps and hold to -27.3 ps. The data
round's repair reached +2.0 ps of setup and +5.0 ps of hold in its own
estimate, changing 313 cells, and its routing stopped on DRT-1231 (a scan
input of `g_crossbar[1]` `bank_op_start[0]` without an access point).
Resumed with that net routed again, the router stayed at 65 violations
(shorts and spacing on M2 and M3) from its 7th to its 60th iteration, and
the run was stopped. The FF round is taken out of the repair stage; the
access-point retry and the repeated data round stay, and neither has run
through a whole sign-off yet.

The cause of the FF miss is in the clock tree stage: a tree buffer that
drives a leaf buffer 100 ps of wire away (`clkbuf_2_2_0_clk_regs` to
`clkbuf_leaf_26_clk_regs` in run 008's routed tree). A repeater on such
wires, placed by the tree stage before the leaves are balanced, is the next
step.

6 Not checked and open
======================

* Run 008 missed setup by 4.6 ps on three endpoints, port skew at FF by 1.3
  ps and the clock-pin slew at TT by 4.5 ps on six pins (section 4). The
  clock slew miss was not traced beyond its leaf.
* The repair stage at the current commit (a repeated data round and the
  access-point retry) has not run through a whole sign-off.
* The flow's port-skew report was shown to predict the check on runs 007
  and 008 (both corners, within 0.1 ps).
* The idle clock-gate check (`check_idle_gates`) came with the bench work
  after run 008's commit and did not run in it; it passes on the unchanged
  RTL in CI.
* The hand-off views built from run 008's database fail their comparison
  with the block (section 7); no release has been made.

7 Views of run 008's database
=============================

`make views views-compare` ran once on run 008's final files (`final.odb`,
`final.def`, `final.v` and `final.gds`, copied into a clean clone of commit
f88a796 with make told to take them as built), with eight threads, in
about eight minutes. It built the GDS, netlist, both modes' SDC, the
abstract LEF, and a timing model and SPEF at SS and at FF. The comparison
ended in FAIL with 77 misses, the same kind as on run 007's database
(`007_views.rst`):

* Setup and hold at the core-clock inputs are 22 to 36 ps optimistic in the
  model at SS and 12 to 23 ps at FF, since `write_timing_model` sets the
  SDC's derates aside.
* The early clock-to-output is taken from the single late arc: 9 to 29 ps
  optimistic on the core-clock outputs, and up to 114 ps on `apb_ready`.
* The LEF's 483 signal pins lie on the floorplan's edges and layers, with
  links 0 to 3 in order along the south edge of the frozen die (link 3 ends
  at x = 255.900 um). M1 to M9 are obstructed over x 1.08 to 257.392 um.
  VDD and VSS each have 12 pins on M9, 1.6 um wide at a 21.6 um pitch.
* The GDS, the netlist and both SDCs equal their sources.
* No port arc starts or ends at an SRAM pin. The model's clock tree paths
  (216.8 to 379.7 ps at SS) sit beside the SRAMs' clock pins (238.8 to 377.6
  ps), which rest on the SRAMs' typical-only views.

The views are therefore not yet fit for chip timing; the integration notes
tell the chip to time the block flat until the model carries the derates
and an early clock-to-output arc.
