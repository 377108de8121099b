=====================================================
Run 017: release 1.2, make signoff to its end
=====================================================

Run 017 is `make signoff SIGNOFF_FLAGS=--record` once more in run 016's
clone, whose build folder holds the stages that run 016 made. It ran to
its end: the sign-off run gave SIGNOFF PASS, every project script that
`make signoff` runs passed except the spare check, and the command exited
with status 2 on that one failure.

1 How the run was made
======================

Run 016's clone (its record, section 1) was moved from commit 113b179 to
commit 21f6c2d. The commits between them change the metal-only stage, the
trial's configuration, a target list of the spare stage's rule (the spare
stage's blockage file named as one of its outputs, which it already
wrote), the README, the documents and the run records; none is an input
of a stage or a check that `make signoff` runs, and `runs/signoff.csv`
was put back to its committed text first. `make signoff
SIGNOFF_FLAGS=--record` ran from 16:44:05 to 18:31:30 UTC on 27 December
(1 h 47 min), at the flow's fixed thread count of 12 and sign-off's 6
jobs, beside the development runs of the metal-only stage (run 018). Make
found release 1.1's stages, the spare stage, filler, final, GDS and views
made (run 016's files) and began with the checks beside the sign-off run.

Run 016 and run 017 together are therefore two make commands in one clone
after a third that built release 1.1's database (run 016, section 1), not
one `make signoff` from an empty folder as the release's target asks. A
whole run takes about six hours: 2 h 44 min to release 1.1's database, 66
minutes of spare stage, some 15 minutes of filler, final and views, and
1 h 47 min of sign-off and checks.

2 Checks beside the sign-off run
================================

================== ===========================================================
Check              Result
================== ===========================================================
`check_sdc`        PASS, 96 figures; its bad input (north inputs moved by 20
                   ps) failed as required
scan shift         PASS, 8 chains (1,876 or 1,877 flops on clk, 88 on pclk),
                   13,223 flip-flops, 22 unlinked spare flops left out
`check_xstate`     PASS, 0 unknown samples of 16 control outputs over 2,452
                   clk and 231 pclk cycles
`views-compare`    PASS
`check_spares`     FAIL, 27 functions short of the mix, all of them spare
                   flops (for example apb_core 0 of 2, bank0_half0 1 of 2)
`check-spares-bad` failed as required on the map without island `core1`
                   (30 spare cells not in the map, largest register distance
                   46.081 um)
================== ===========================================================

3 Sign-off run
==============

The sign-off run of `signoff/pfe_spare.toml` took 5,162 s and ended with
SIGNOFF PASS; `--record` wrote its 28 figures to `runs/signoff.csv`, where
they equal run 016's rows `pfe_spare` digit for digit, so the file did not
change.

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 1146 s
   PASS  bench        16 of 16 items passed, 3943 s
   PASS  gatesim      24 of 24 items passed, 4330 s
   PASS  slack        36 of 36 items passed, 4431 s
   PASS  corners      11 of 11 items passed, 4431 s
   PASS  drc          3 of 3 items passed, 4574 s
   PASS  mutants      2 of 2 items passed, 4780 s
   PASS  ir           2 of 2 items passed, 4880 s
   PASS  routing      6 of 6 items passed, 5162 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pfe_spare: 30 passed; not applicable: antenna, levels, faults, record

Figures from the run's report (`build/signoff/pfe_spare/report.json`):

=========================================== ==============================
Figure                                      Run 017
=========================================== ==============================
setup WNS, func, at SS / TT / FF            +1.084 / +139.972 / +209.687 ps
hold WNS, func, at SS / TT / FF             +11.849 / +9.150 / +7.123 ps
setup WNS, shift, at SS / TT / FF           +5,530.8 / +5,669.0 / +5,738.7 ps
clock latency (mean, SS) and skew           347.7 ps and 52.0 ps
port-register skew                          19.0 ps (limit 47.05 ps)
clock-pin slew at TT                        35.8 ps (limit 60 ps)
power at TT, load window                    80.652 mW (56.034 mW macros,
                                            2.518 mW leakage)
cells added, removed, moved, resized        1,002, 0, 0, 0 (frozen check)
nets rerouted                               35 (goal: 35)
placed standard cells                       114,626
wire length, vias                           738,595 um, 1,279,930
router violations, DRC violations           0, 0 (42,986 stock markers)
=========================================== ==============================

The frozen check counts 1,002 added cells, while the spare map and the
final database list 1,037 spare instances (the frozen check's own start
and final listings hold all 1,037: 140 NAND2, 140 NOR2, 105 AOI21, 105
OAI21, 70 XOR2, 70 XNOR2, 105 INVx1, 70 INVx4, 70 BUFx2, 70 BUFx4, 35
TIEHI, 35 TIELO, 22 SDFHx1). The difference is 35, one cell an island;
which kind the command leaves out of its count was not traced.

4 Checks after the sign-off run
===============================

.. code-block:: text

   ir_map: VDD worst 8.55 mV (1.22%) at (123.52, 77.42) um, mean 1.78 mV
   ir_map: VSS worst 8.54 mV (1.22%) at (123.52, 77.04) um, mean 1.78 mV
   check_idle_gates: PASS every enable low, 45 gates, 64 idle cycles after 17 FLUSHes and 68 reads
   check_lookup: PASS worst 7 cycles, limit 8; bank0 7, bank1 7, bank2 7, bank3 7, bank4 7, bank5 7, bank6 7, bank7 7
   check_slvt: PASS SLVT 20.8% of 114626 logic cells (23866), limit 28%, final.odb
   check_idle_power: PASS idle 3.357 mW over load 24.619 mW of standard-cell power is 13.6%, limit 15%

`make signoff` then exited with status 2, from the spare check alone
(`make[2]: *** [scripts/checks.mk:154: check-spares] Error 1`). The drop
map is run 016's picture, `runs/016_ir_map.png`, since the worst drop of
each rail is the same to 0.01 mV.

5 What the run leaves
=====================

Every target of release 1.1 is met on release 1.2 in this run (README,
table of release 1.1 against release 1.2). The release's own targets are
not all met: the spare check fails (22 of 70 spare flops, listed in
`signoff/pending`), and the run is not one `make signoff` from an empty
folder.
