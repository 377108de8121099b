============================
Run 015: release 1.2 spare stage
============================

Run 015 is the development of release 1.2's spare stage (`flow/spare.mk`)
and of the metal-only stage (`flow/metal.mk`) on release 1.1's repaired
routed database. It is not a release run: it worked on a copy of run 014's
build folder, not on a clean clone, and its sign-off runs were partial or
stopped (section 5). The start database is run 014's bit for bit (SHA-256
`5187090a...246a` for both `10_eco.odb`), and the stage now stops on any
other start.

1 Before the stage
==================

The stage times release 1.1's database at SS and FF in a session a corner,
with its own extraction and with the standalone SDC resolved at that corner
on the routed tree. Its figures are sign-off's of run 014 to the last digit
(ps).

============ ========= ========= ==============
Corner       Setup     Hold      Sign-off, run 014
============ ========= ========= ==============
SS           +1.089    +11.851   +1.089, +11.851
FF           +209.436  +7.122    +209.4, +7.122
============ ========= ========= ==============

The reference pins are sign-off's (`u_tracker/g_group[4].u_group/status[87]`
at SS). Endpoint cells under 10 ps of slack numbered 4 at SS and 109 at FF
(hold), and the islands keep 5 um from them.

2 Islands and tie nets
======================

The first trial placed each cell at the nearest free site with one access
point a pin, at the plain M2 spacing. The router then left 45 violations on
the tie nets after six iterations, end-of-line rules and shorts against
held wires beside the pins:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
           srcs: net:g_bank\[0\].u_bank/g_half\[1\].u_pipe/_3683_ net:spare_bank0_half1_tie_low
           bbox = (174.5190, 50.3640) - (174.5410, 50.3820) on Layer M2

The trial now asks for two access points a pin with 36 nm of M2 clearance,
the end-of-line distance, and relaxes to one and then to the plain spacing
only where a cell finds no site. Violations that remain refuse the sites
within 2.5 um of them, and the islands are placed and routed again, up to
five attempts (`flow/spare_attempts.py`). A refusal of 1 um moved the same
violation to the next row.

With those changes the stage placed 34 islands (1,054 cells) and routed
their tie nets clean in the second attempt. Its timing moved by 0.032 ps at
most (FF setup), against the stop at 0.1 ps. The views and the project's
checks passed on that database: `check_spares` (largest register distance
24.9 um) and its bad input (45.2 um with one island removed), `check_sdc`
(96 figures), the views' comparison, and the scan shift simulation of the
eight chains with 68 unlinked spare flops left out. The frozen check passed
with logic kept (`nets_rerouted` 34, `cells_added` 1,020).

3 Shorts under the spare flops and XOR cells
============================================

The metal-only trial on that database (section 4) failed LVS with 63
shorts, each joining a held net and a tie net:

.. code-block:: text

   fail shorts: 63 shorts: g_bank[0].u_bank/g_half[0].u_pipe/_2512_ to g_bank[0].u_bank/g_half[0].u_pipe/_3163_ to
   g_bank[0].u_bank/g_half[0].u_pipe/_4128_ to spare_bank0_half0_tie_low, ... and 58 more

A scan of the spare database's own DEF found 51 tie-net shapes on held
wires, each a via's M2 pad. The cause lies in the cells, not the router:
`XOR2x1`, `XNOR2x1` and the scan flop `SDFHx1` join their pins on M2, and
the flop's pins and wiring cover five of a row's six M2 tracks. Placed under
a held M2 wire, such a cell shorts it with its own shapes, and the router,
which routes the tie net to the pin, reports nothing, since neither shape is
one it drew. Holding the wires as paths or as routing blockages instead of
special rectangles changed none of the 51.

The pin trial now keeps each cell's own M2 and V1 shapes clear of the
wiring above it. The gates still find sites, but a scan flop then fits in
139 places of the free rows, most of them in the north rows, where the
wiring is thin. Three placements of the spare flops were made:

=================================== ============================== =========================
Placement                           Result                         State
=================================== ============================== =========================
in the island, as the other cells   63 shorts in LVS               refused
nearest flop site, any distance     70 flops, up to 142.5 um away, not kept: tie nets across
                                    on their island's tie net      the die
nearest flop site within 30 um      23 flops for 35 islands        kept, listed as open
=================================== ============================== =========================

The kept placement gives 8 islands both spare flops, 7 one and 20 none. A spare flop
therefore stands where the routed block has room for it, and the spare map
gives its island and its distance from the island's gates. The two flops an
island of the plan and the review are not met, and the miss stands in
`signoff/pending` (`check_spares`).

4 Metal-only stage
==================

The trial patch (`flow/metal_patch.py`) takes in each island a sink pin
within 8 um with at least 200 ps of setup and 30 ps of hold slack at both
corners, and splices the island's two small inverters in series before it:
34 islands, 340 operations, 136 nets. Untimed pins (reset synchronizers,
infinite slack) are left alone. The stage (`flow/metal_eco.py`,
`flow/spare_route.tcl`, `flow/spare_splice.py`, `flow/metal_final.tcl`)
routed the 136 nets with no violation, its constraint check at load let
the 68 tied spare clock pins through
(`constraints clean but for 68 pins of 68 tied spare flops`), and its
damaged copy (a scan flop without its clock) stops it
(`tests/cases/spare_constraints_damage.tcl`). Its sign-off run passed lock,
design, size, structure, placement, frozen (26 of 26 items, base layers
kept) and crossings, and failed LVS with the shorts of section 3. It was
then stopped. The trial is run again on the release database.

5 Last spare stage
==================

With the cell shapes kept clear and the flops placed within reach, the
stage placed 35 islands of gates and 23 spare flops (1,038 cells) and routed
the 35 tie nets in its first attempt. Its timing before and after (ps):

================= ========== ========== ========
Figure            Before     After      Change
================= ========== ========== ========
setup WNS, SS     +1.089     +1.083     -0.006
hold WNS, SS      +11.851    +11.843    -0.008
setup WNS, FF     +209.436   +209.459   +0.023
hold WNS, FF      +7.122     +7.123     +0.001
================= ========== ========== ========

`check_spares` found every register within 25.7 um of an island's gates
and failed on the 27 islands short of a spare flop; its bad input failed at
46.1 um without island `core1`. A scan of the database's DEF found no tie
net shape on another net's shapes.

6 Sign-off of the last spare database
=====================================

A partial sign-off run (`--only lock,structure,frozen,placement,grid,
routing,lvs,rebuilt`) passed lock, rebuilt (the committed spare map and
clock-leaf table), placement, structure, grid, frozen (26 of 26 items, with
`cells_added` 1,003, `cells_moved` 0, `cells_removed` 0 and
`nets_rerouted` 35) and LVS (7 of 7 items). The routing check failed:

.. code-block:: text

   FAIL  routing      5 of 9 items passed, 1140 s
           fail rules/Corner_Spacing/M3: 20 in .../routing/violations.txt: clknet_leaf_22_u_tracker/g_group[5].u_group/gated_clk
           and spare_tracker_group5_tie_low at 45.603 78.126 um, ...

The 37 violations (corner spacing 3 on M2 and 20 on M3, end-of-line
keep-out 12 and end-of-line spacing 2 on M2) each join a tie net and a held
net. The scratch router, which reported none, does not hold those rules
against special wires. A first trial with the held wires as routing
blockages did report an end-of-line keep-out against them (section 3), so
that form, or a check of the spliced database that drives the retries, is
the next step. The item stands in `signoff/pending`.

The metal-only trial was run again on this database: 35 islands, 350
operations, 140 nets routed with no router violation, and its constraint
check let the 23 tied spare clock pins through. Its partial sign-off run
(`--only lock,structure,frozen,lvs,routing,goals`) passed lock, structure,
frozen with base layers kept (26 of 26 items, `cells_added`,
`cells_moved` and `cells_removed` 0, `nets_rerouted` 140 against the
goal's 140) and LVS (7 of 7). Routing failed with 54 violations, the 37 of
the spare database among them and 6 on the trial's new nets, of the same
kinds. Equivalence, DRC and timing were not run on the trial. The goals
check also reported the bench and size figures that a partial run does
not measure.

7 What was not run
==================

No whole sign-off run of release 1.2 was made in this run. The release run
(`make signoff SIGNOFF_FLAGS=--record` from a clean clone) is run 016.

8 Rule check of the spliced tie nets
====================================

In a later session the spare stage gained a check of the spliced database
(`flow/spare_drc.py`): the router's own rule check (`drt::check_drc`) over
the die in four overlapping tiles, one session a tile, where every net is a
regular routed net again. The check lists 624 shapes on release 1.1's own
database, which sign-off passed (most name a single net), so the stage
checks the base the same way and counts only the violations that the base
does not have. On the last database of section 5 it counted 37: the same
37 that sign-off's routing check had listed (section 6), kind by kind
(corner spacing 3 on M2 and 20 on M3, end-of-line keep-out 12 and
end-of-line spacing 2 on M2).

A first form of the retries held a routing blockage over each violation,
0.03 um wider on each side. Of the 37, the next attempt moved 19 of the 20
on M3 and one of the 17 on M2; the other 16 came back at the same
coordinates. On M2 the tie net's shape there is a pin's access via, whose
place the router chooses before it routes, so the stage now refuses the
sites within 2.5 um of a violation on M1, V1 or M2 (or of one that comes
back beside a blockage) and moves the cell, and holds a blockage over the
others. The stage then ran on run 014's database:

======== ============================ ========= ===================
Attempt  New violations in the check  Blockages Sites refused
======== ============================ ========= ===================
1        37                           20        17
2        20                           9         11
3        3 (corner spacing, M3)       3         0
4        0                            (passed)
======== ============================ ========= ===================

The islands then hold 1,037 cells with 22 spare flops (one fewer than
section 5), and the timing moved by at most 0.005 ps (ps):

================= ========== ========== ========
Figure            Before     After      Change
================= ========== ========== ========
setup WNS, SS     +1.089     +1.084     -0.005
hold WNS, SS      +11.851    +11.849    -0.002
setup WNS, FF     +209.436   +209.433   -0.003
hold WNS, FF      +7.122     +7.123     +0.001
================= ========== ========== ========

A partial sign-off run of that database (`--only lock,structure,frozen,
placement,grid,routing,lvs,rebuilt`, with the filler and final stages made
on it) passed all eight checks:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  frozen       26 of 26 items passed, 315 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  routing      6 of 6 items passed, 732 s
   SIGNOFF PARTIAL pfe_spare (not signed off): 8 passed; not run: design, bench, ...

Each attempt takes about 11 minutes: 2.5 for the islands, 4.5 for the
scratch route and 4 for the check. The check's first attempt is its bad
input: it failed there on the 37 violations that sign-off found. The
metal-only stage routes, splices and checks its patch nets the same way
(`flow/metal_attempts.py`), with blockages only, since its cells are placed
already.

9 Metal-only trial with the rule check
======================================

The metal-only stage now routes, splices and checks its patch nets as the
spare stage does (`flow/metal_attempts.py`). It was tried on the spare
database of section 8, which is bit for bit run 016's, with the patch that
`flow/metal_patch.py` wrote on it: 35 islands, 350 operations, 140 nets
(each island's spliced net, the inverter pair's two new nets and its tie
net, whose pins the patch changes). The rule check of the released
database (with filler) listed the same 624 violations as release 1.1's.

A first try held a blockage over every new violation, M2 included. Its
first attempt left 42 violations, most of them where the rerouted tie nets
met the shapes that the spare stage had already held blockages for, and
the router of its second attempt reported a spacing violation between an
M2 blockage and the trial net it barred from its pin. The stage now starts
from the spare stage's 32 blockages and holds new ones above M2 only:

======== ============================ ========= ==========================
Attempt  New violations in the check  Blockages Left (M1, V1, M2)
======== ============================ ========= ==========================
1        26                           22        4
2        6                            3         3
3        3                            0         3 (the stage stops there)
======== ============================ ========= ==========================

The three left are corner spacing on M2 between the second inverter's
output net (`spare_tracker_group1_trial_b`, `..._group2_...`,
`..._group3_...`) and a held net. The constraint check at the final load
let the 22 tied spare clock pins through. A partial sign-off run of the
trial (`--only lock,structure,frozen,lvs,routing,equiv`) passed lock,
structure, equivalence (6 of 6), frozen with base layers kept (26 of 26)
and LVS (7 of 7), and failed routing on the same three violations, at the
coordinates that the stage's check gave:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 667 s
           fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: spare_tracker_group1_trial_b and
           u_tracker/_01693_ at 155.142 106.245 um, spare_tracker_group2_trial_b and u_tracker/net6751 at
           52.913 90.009 um, spare_tracker_group3_trial_b and u_tracker/live[49] at 188.844 98.991 um

DRC on the trial's streamed GDS (`--only drc`, 80 of the die's 400
windows) failed on one of them:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1515 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (52.91, 90.01) in pfe

The patch's cells cannot move, so a next step is to let the trial patch
take another net in an island whose trial net has such a violation.
Timing and the rest of the trial's sign-off were not run.

