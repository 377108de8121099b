=====================================================
Run 018: metal-only trial on release 1.2
=====================================================

Run 018 is the metal-only stage's trial in a run of its own, on release
1.2's final database, after release 1.2's sign-off runs (runs 016 and
017). It is not part of the release. The stage now gives an island whose
new net breaks a rule on M1, V1 or M2 another sink in a new patch; its
routing check passed in the third attempt. The trial's first sign-off run
passed every check but the record check, which had no row for the trial
yet (section 4); run again with `--record`, it gave SIGNOFF PASS (section
5).

1 How the run was made
======================

The run used the development build of commit 5da2ac8 and later (the
metal-only stage's changes, section 2), whose spare stage, final database
and views are bit for bit those of run 016 (run 016's record, section 2),
at the flow's fixed thread count of 12. `make
build/flow/metal_trial/routed.odb` ran from 17:01 to 17:17 UTC on 27
December and `make metal-trial` from 17:30, both beside run 017's sign-off
run; the trial's candidates, taken from the release's SPEF and standalone
SDC files, were those of run 015, section 9. A first start of the stage,
at about 16:53, ended after its first attempt, since the stage then stopped on
any violation that it could not remedy (one on M2 at a tie net); it now
stops only when an attempt leaves nothing to change, and that violation
was gone in the second attempt (section 3).

2 What changed in the stage
===========================

In run 015 (section 9) the patch left three corner-spacing violations on
M2, at the new nets into the sinks of three tracker-group islands, where a
routing blockage does not help since the shapes are the pins' access vias.
The stage (`flow/metal_attempts.py`) now writes the patch itself
(`flow/metal_patch.py`), applies it and writes the held DEF, and where a
new violation on M1, V1 or M2 names an island's spliced net or the net into
its sink (trial_b), it lists that sink as refused and starts the next
attempt from a new patch, in which the island takes its next sink by the
same rule (nearest the island, at least 200 ps of setup and 30 ps of hold
slack at SS and FF). Blockages above M2 are added as before, and the
blockages are kept across patches. The stage stops after eight attempts,
or when an attempt leaves only violations with no remedy.

3 Attempts
==========

Each attempt took about five minutes: some 25 s for the patch, its
database and held DEF, 3 minutes of routing, 10 s of splicing and under 2
minutes of the rule check in four tiles. The check of the released database lists 624 violations.

======= ===== ============================= ========== ==================
Attempt Patch New violations in the check   Blockages  Sinks refused
======= ===== ============================= ========== ==================
1       1     26 (4 on M2)                  22         3 (tracker_group1,
                                                       2 and 3)
2       2     6 (1 on M2)                   5          1 (tracker_group1)
3       3     0 (624 in all, as the         (passed)
              released database)
======= ===== ============================= ========== ==================

The one new violation of attempt 1 on M2 that named a tie net
(`spare_bank1_half0_tie_low`), for which the stage has no remedy, was gone
in attempt 2, once other nets were routed again. The last patch has 35
islands and 140 nets (each island's spliced net, the two new nets of its
pair and its tie net); tracker_group1 took its third sink
(`u_tracker/_06284_/B`), tracker_group2 and tracker_group3 their second
(`u_tracker/_07800_/A1`, `u_tracker/_09845_/E`). The trial's sign-off
configuration, which the patch rule writes, was regenerated and committed
with it (`signoff/pfe_metal_trial.toml`).

.. code-block:: text

   metal_attempts: PASS attempt 3 (patch 3, 4 sinks refused): no violation in the router's check beyond the released database's

The final stage's constraint check passed with the tied spare clock pins
let through (`constraints clean but for 22 pins of 22 tied spare flops`),
and its bad input, a register without its clock, stopped it as required
(`spare_constraints_damage: PASS`). The layout picture, with the islands
framed and the patch's wires in red, widened to 0.6 um, is
`runs/018_metal_trial_layout.png` (`make metal-trial-image`).

4 Sign-off run
==============

`make metal-trial` checked that the committed configuration equals the
one just written and ran `signoff run signoff/pfe_metal_trial.toml`, from
about 17:33 to 19:05 UTC (5,475 s):

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 1055 s
   PASS  slack        36 of 36 items passed, 3834 s
   PASS  corners      11 of 11 items passed, 3834 s
   PASS  bench        16 of 16 items passed, 3842 s
   PASS  drc          3 of 3 items passed, 5091 s
   PASS  ir           2 of 2 items passed, 5250 s
   PASS  routing      6 of 6 items passed, 5290 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pfe_metal_trial: run once with --record, and commit it
   SIGNOFF FAIL pfe_metal_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check needs the configuration's own rows in
`runs/signoff.csv`, which only a run with `--record` writes, and
`make metal-trial` passed no flags to the command. It now passes
`SIGNOFF_FLAGS`, and `make metal-trial SIGNOFF_FLAGS=--record` ran the
trial's sign-off again (section 5).

=========================================== ==============================
Figure                                      Run 018 (release 1.2: run 017)
=========================================== ==============================
setup WNS, func, at SS / TT / FF            +1.012 / +139.293 / +209.254 ps
                                            (+1.084 / +139.972 / +209.687)
hold WNS, func, at SS / TT / FF             +11.853 / +9.152 / +7.094 ps
                                            (+11.849 / +9.150 / +7.123)
nets rerouted                               140 (goal: 140)
cells added, removed, moved, resized        0, 0, 0, 0
router violations, DRC violations           0, 0 (43,035 stock markers)
port-register skew, clock-pin slew at TT    19.1 ps, 35.8 ps
power at TT, load window                    80.656 mW (80.652)
wire length, vias                           739,101 um, 1,280,808
=========================================== ==============================

Setup WNS at SS fell by 0.072 ps and hold WNS at FF by 0.029 ps (section
5). The frozen check allowed changes on every layer from
M1 to M7 to the patch's nets alone (136 on M1, 140 on M2, 4 on M7).

5 Sign-off run with --record
============================

`make metal-trial SIGNOFF_FLAGS=--record` restreamed the trial's GDS, ran
the constraint check's bad input again and the trial's sign-off run from
about 19:07 to 20:42 UTC (5,739 s), beside no other run. It ended with
SIGNOFF PASS, and `make metal-trial` exited with status 0:

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 261 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  equiv        6 of 6 items passed, 1124 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  bench        16 of 16 items passed, 3250 s
   PASS  slack        36 of 36 items passed, 4512 s
   PASS  corners      11 of 11 items passed, 4512 s
   PASS  drc          3 of 3 items passed, 5430 s
   PASS  routing      6 of 6 items passed, 5529 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe_metal_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   metal-only stage's routing: PASS attempt 3 (patch 3, 4 sinks refused): no violation in the router's check beyond the released database's

Its figures equal those of the first sign-off run (section 4), and its
rows `pfe_metal_trial` are in `runs/signoff.csv`. The worst setup path at
SS is release 1.2's (`u_tracker` `report_context_q[12]` into
`timeout_event[6]`, +1.012 ps); none of its 38 cells, clock buffers
included, has a pin on a patch net (read from the trial's database), and
why its slack fell by 0.072 ps was not traced further.
