==============================
Masterton-PFE release 1.2 note
==============================

Release 1.2 adds spare cells to the layout of release 1.1, so that a later
functional fix can be made in the metal and via layers alone. Its RTL,
synthesized netlist, outline, pins, placement, clock tree and wiring are
those of release 1.1, and the locked testbench is the same. Release 1.2 is
not signed off: its sign-off run passes (SIGNOFF PASS, runs 016 and 017),
and every project script that `make signoff` runs passes but the spare
check, which fails on the spare flops (section 4). The figures below are
those of run 017, which ran `make signoff` to its end.

1 What changed
==============

The spare stage (`flow/spare.mk`) is an ECO on release 1.1's repaired
routed database before filler, which `make signoff` first rebuilds with
release 1.1's RTL and scripts, and which must equal run 014's bit for bit.
It places islands of spare gates in the free rows without moving or
removing any cell, ties every spare input to its island's tie-low cell, and
routes only the tie nets, in a scratch session with every other net held as
special wires, whose wiring is then spliced back. It stops when a setup or
hold WNS at SS or FF moves by more than 0.1 ps. Filler, the final stage and
the views then run as before, in the stage's folder. The islands, the cell
mix and the way a fix uses a spare are given in the integration notes,
section 12. The spare map and the clock-leaf table are committed in
`doc/spares/`.

Release 1.2 is signed off with `signoff/pfe_spare.toml`, which includes the
locked limits and the settings that it shares with release 1.1
(`signoff/pfe_common.toml`). Its frozen table compares the final layout
with release 1.1's database and keeps ports, pins, pin order, outline,
placement, logic, the clock tree and the wiring on every routing and cut
layer. The except list names only the spare flops and the tie nets, with
their reason, and a goal holds nets_rerouted to one tie net an island. Two
rebuilt entries hold the committed spare map and clock-leaf table equal to
the ones just built. `make signoff` now builds release 1.2, and runs the
spare check, its bad input and the views' comparison with the block beside
the sign-off run. The scan shift simulation leaves the unlinked spare flops
out of its count.

The metal-only stage (`flow/metal.mk`) applies a patch to the released
database and routes only the patch's nets, with every other net held. Its
trial splices a spare inverter pair into a net at every island. It is not
part of the release.

A directed bench (`tb/pfe_record_ready_tb.sv`) plays the case of design
review finding R-1, which had run only in the reviewer's own port
schedules, and `make bench` plays every bench, the release 1.1 bank queue
cases and that bench among them.

2 Figures of run 017
====================

Run 017 ran `make signoff SIGNOFF_FLAGS=--record` to its end in run 016's
clone, in which run 016 had rebuilt release 1.1's database bit for bit and
made the spare, filler, final and view stages. Its sign-off figures equal
run 016's. Release 1.1's figures are run 014's.

================================== =================== ===================================
Figure                             Release 1.1         Release 1.2 (run 017)
================================== =================== ===================================
spare cells added                  none                1,037 in 35 islands
spare flops                        none                22 (two an island planned)
setup WNS at SS / TT / FF          +1.089 / +140.6 /   +1.084 / +140.0 / +209.7 ps
                                   +209.4 ps
hold WNS at SS / TT / FF           +11.9 / +9.2 /      +11.849 / +9.150 / +7.123 ps
                                   +7.122 ps
power at TT, load (leakage)        80.649 mW (2.52)    80.652 mW (2.518)
idle-to-load, standard cells       13.6%               13.6% (3.357 over 24.619 mW)
SLVT share                         21.0%               20.8% of 114,626 cells
IR drop, VDD and VSS               1.22%, 1.22%        1.22%, 1.22%
lookup, every bank                 7 cycles            7 cycles
tie nets routed                    not applicable      35, with every other net held
================================== =================== ===================================

The size check reads release 1.1's synthesized netlist, so its count of
94,060 logic cells does not change.

3 Rebuilding a release
======================

Each release is rebuilt by `make signoff` from a clean checkout of its
commit with an empty build folder, at that commit's fixed thread count, as
listed below. At a release 1.2 commit, `make signoff` builds release 1.1's
repaired routed database from the committed RTL and scripts before the
spare stage, so release 1.2 needs no database from elsewhere.

======= ============= ============ =====
Release Commit        Thread count Run
======= ============= ============ =====
1.0     58bf9ed       8            011
1.0.1   8df5d81       8            012
1.1     515fcdd       12           014
======= ============= ============ =====

4 Known limits
==============

The limits of release 1.1 stand (its note, section 3, and the README). In
addition:

* A scan flop covers five of a row's six M2 tracks with its own pins and
  wiring, so under release 1.1's wiring it fits in only 139 places of the
  free rows, most of them in the north rows. 22 spare flops stand within
  30 um of their islands, against the two an island of the plan, and the
  spare check fails on the islands without them (`signoff/pending`).
* The scratch router does not check corner spacing and end-of-line rules
  against held special wires; the stage's own rule check of the spliced
  database (run 015, section 8) stands in for it and drives the retries,
  at about 11 minutes an attempt.
* No run of release 1.2 is one `make signoff` from an empty folder: run
  016 built release 1.1's database with its own make command, then made
  the spare, filler, final and view stages and the sign-off run, and run
  017 ran `make signoff` to its end in the same clone. A whole run takes
  about six hours.
* The metal-only trial (run 018) is not part of the release. Its routing
  check passed once three islands had taken another sink, and its
  sign-off run with `--record` gave SIGNOFF PASS (140 nets rerouted,
  setup +1.012 ps, hold +7.094 ps).
