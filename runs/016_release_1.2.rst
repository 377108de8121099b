=====================================================
Run 016: release 1.2, first release run
=====================================================

Run 016 is the first release run of release 1.2, in a clean clone with an
empty build folder. Its sign-off run gave SIGNOFF PASS (section 4). The
session stopped `make signoff` during the project's checks after the
sign-off run, so the idle-power check had not ended; the make command
gives no status.

1 How the run was made
======================

A clean clone of commit 083a163 (release 1.1's RTL, constraints and flow
scripts as run 014 had them) built release 1.1's repaired routed database
with `make build/flow/stages/10_eco.odb` at the fixed thread count of 12,
from 10:18 to 13:02 UTC on 27 December (2 h 44 min, beside development
runs of the spare stage). Its SHA-256 is run 014's:

.. code-block:: text

   5187090a6a5448175c671b71528b31f0175a1f598f9e6528814e58473481246a  build/flow/stages/10_eco.odb

The clone was then moved to commit 113b179, whose changes since 083a163
touch only the spare and metal-only stages, the committed spare map,
`signoff/pending` and run records, none of them an input of release 1.1's
stages, and `make signoff SIGNOFF_FLAGS=--record` started at 13:04. Make
found release 1.1's stages made and began with the spare stage. The run is
therefore not one `make signoff` from an empty folder, as the release's
target asks; the base database's identity is shown by its checksum.

2 Spare stage
=============

The stage ran from 13:04 to 14:10 (66 minutes). Its rule check of release
1.1's database listed 624 violations, the same as in run 015. The attempts
gave the same figures as run 015's development stage (its record, section
8), and the stage's database (`11_spare.odb`) and the final database are
bit for bit those of that stage:

======== ============================ ========= ===================
Attempt  New violations in the check  Blockages Sites refused
======== ============================ ========= ===================
1        37                           20        17
2        20                           9         11
3        3                            3         0
4        0                            (passed)
======== ============================ ========= ===================

.. code-block:: text

   figure                         before        after     change
   slow_setup_wns_ps               1.089        1.084     -0.005
   slow_hold_wns_ps               11.851       11.849     -0.002
   fast_setup_wns_ps             209.436      209.433     -0.003
   fast_hold_wns_ps                7.122        7.123      0.001
   spare_report: PASS every worst slack within 0.1 ps

The islands hold 1,037 cells: 35 islands of gates and 22 spare flops, with
every register within 25.7 um of an island's gates. The spare map and the
clock-leaf table equal the committed ones. Filler, final and GDS ended at
14:11, and the views at 14:19. The layout picture, with the islands framed,
is `runs/016_spare_layout.png`.

3 Checks beside the sign-off run
================================

================== ===========================================================
Check              Result
================== ===========================================================
`check_sdc`        PASS, 96 figures; its bad input (north inputs moved by 20
                   ps) failed as required
scan shift         PASS, 8 chains, 13,223 flip-flops, 22 unlinked spare flops
                   of the spare map left out of the count
`check_xstate`     PASS, 0 unknown samples of 16 control outputs
`views-compare`    PASS
`check_spares`     FAIL, 27 islands short of a spare flop (listed in
                   `signoff/pending`); largest register distance 25.7 um
`check-spares-bad` failed as required on the map without island `core1`
                   (largest register distance 46.081 um)
================== ===========================================================

4 Sign-off run
==============

The sign-off run of `signoff/pfe_spare.toml` started at 14:20 and ended at
16:02 with SIGNOFF PASS; its `--record` wrote release 1.2's figures to
`runs/signoff.csv` (rows `pfe_spare`).

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 427 s
   PASS  lvs          7 of 7 items passed, 542 s
   PASS  equiv        6 of 6 items passed, 1421 s
   PASS  bench        16 of 16 items passed, 3814 s
   PASS  slack        36 of 36 items passed, 4899 s
   PASS  corners      11 of 11 items passed, 4899 s
   PASS  drc          3 of 3 items passed, 5510 s
   PASS  ir           2 of 2 items passed, 5555 s
   PASS  routing      6 of 6 items passed, 5859 s
   PASS  mutants      2 of 2 items passed, 5903 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pfe_spare: 30 passed; not applicable: antenna, levels, faults, record

Its figures include setup slack +1.084 ps and hold slack +7.123 ps (the
worst over the corners), 80.652 mW, 7 lookup cycles on every bank, 3.323
records a cycle and a die of 37,884 um2. The project's checks after it:
the drop map (VDD 8.55 mV, 1.22%; VSS 8.54 mV, 1.22%), `check_lookup`
(7 cycles on every bank), `check_slvt` (20.8% of 114,626 logic cells) and
`check_idle_gates` (45 gates) passed; `check_idle_power` had not ended at
the stop, and `check_spares` failed as listed in section 3, so the release
targets are not all met.
