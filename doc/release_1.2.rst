==============================
Masterton-PFE release 1.2 note
==============================

Release 1.2 adds spare cells to the layout of release 1.1, so that a later
functional fix can be made in the metal and via layers alone. Its RTL,
synthesized netlist, outline, pins, placement, clock tree and wiring are
those of release 1.1, and the locked testbench is the same. It is the build
of run [FIG:release_run]: `make signoff` from a clean clone of commit
[FIG:release_commit] with an empty build folder, on [FIG:release_dates], as
recorded in run [FIG:release_run]'s record.

1 What changed
==============

The spare stage (`flow/spare.mk`) is an ECO on release 1.1's repaired
routed database before filler, which `make signoff` first rebuilds with
release 1.1's RTL and scripts. It places islands of 31 spare cells in the
free rows without moving or removing any cell, ties every spare input to
its island's tie-low cell, and routes only the tie nets, in a scratch
session with every other net held, whose wiring is then spliced back. It
stops when a setup or hold WNS at SS or FF moves by more than 0.1 ps.
Filler, the final stage and the views then run as before, in the stage's
folder. The islands, the cell mix and the way a fix uses a spare are given
in the integration notes, section 12. The spare map and the clock-leaf
table are committed in `doc/spares/`.

Release 1.2 is signed off with `signoff/pfe_spare.toml`, which includes the
locked limits and the settings that it shares with release 1.1
(`signoff/pfe_common.toml`). Its frozen table compares the final layout
with release 1.1's database and keeps ports, pins, pin order, outline,
placement, logic, the clock tree and the wiring on every routing and cut
layer. The except list names only the spare flops and the tie nets, with
their reason, and a goal bounds nets_rerouted at one tie net an island. Two
rebuilt entries hold the committed spare map and clock-leaf table equal to
the ones just built. `make signoff` now builds release 1.2, and runs the
spare check, its bad input and the views' comparison with the block beside
the sign-off run. The scan shift simulation leaves the unlinked spare flops
out of its count.

The metal-only stage (`flow/metal.mk`) applies a patch to the released
database and routes only the patch's nets, with every other net held. It
was tried once, in run [FIG:metal_trial_run], on a patch that splices a
spare inverter pair into a net at every island, and it is not part of the
release.

A directed bench now plays the case of design review finding R-1, which
had run only in the reviewer's own port schedules.

`make bench` now plays every case file, the release 1.1 bank queue cases
among them.

2 Figures
=========

Run [FIG:release_run]'s sign-off run ended in [FIG:release_verdict] for
pfe_spare, and the project's own scripts [FIG:own_checks_result]. The main
figures are given below against release 1.1 (run 014).

================================== =================== ===================================
Figure                             Release 1.1         Release 1.2
================================== =================== ===================================
spare cells added                  none                [FIG:spare_count] in
                                                       [FIG:island_count] islands
routed cells                       113,589             [FIG:routed_cells]
leakage at TT                      2.52 mW             [FIG:leakage]
standard-cell power, load / idle   24.616 / 3.357 mW   [FIG:load_power] / [FIG:idle_power]
idle-to-load ratio                 13.6%               [FIG:idle_ratio]
setup WNS at SS / TT / FF          +1.1 / +140.6 /     [FIG:setup_wns_ss] /
                                   +209.4 ps           [FIG:setup_wns_tt] /
                                                       [FIG:setup_wns_ff]
hold WNS at SS / TT / FF           +11.9 / +9.2 /      [FIG:hold_wns_ss] /
                                   +7.1 ps             [FIG:hold_wns_tt] /
                                                       [FIG:hold_wns_ff]
largest WNS change in the spare    not applicable      [FIG:spare_stage_wns_change]
stage, SS and FF
frozen cells added / removed /     not applicable      [FIG:cells_added] /
moved                                                  [FIG:cells_removed] /
                                                       [FIG:cells_moved]
frozen nets rerouted               not applicable      [FIG:nets_rerouted] of
                                                       [FIG:tie_net_count] tie nets
================================== =================== ===================================

The size check reads release 1.1's synthesized netlist, so its count of
94,060 logic cells does not change.

3 Rebuilding a release
======================

Each release is rebuilt by `make signoff` from a clean checkout of its
commit with an empty build folder, at that commit's fixed thread count, as
listed below.

======= ==================== ============ =================
Release Commit               Thread count Run
======= ==================== ============ =================
1.0     58bf9ed              8            011
1.0.1   8df5d81              8            012
1.1     515fcdd              12           014
1.2     [FIG:release_commit] 12           [FIG:release_run]
======= ==================== ============ =================

At the release 1.2 commit, `make signoff` builds release 1.1's repaired
routed database from the committed RTL and scripts before the spare stage,
so release 1.2 needs no database from elsewhere.

4 Known limits
==============

The limits of release 1.1 stand (its note, section 3, and the README). In
addition:

* The metal-only stage was tried once and is not released
  ([FIG:metal_trial_result]). A fix made with it needs a sign-off
  configuration of its own (integration notes, section 12.6).
* [FIG:open_items]
