=======================================================================
Run 023: a skew round in the repair stage, on run 022's routed database
=======================================================================

Run 023 ran the repair stage with a new skew round (`flow/useful_skew.tcl`,
called from `flow/eco.tcl` after the hold buffer round) on run 022's
routed database (`9_route.odb` and `9_route.spef` of release 1.3 at
commit b791c0e), at the flow's fixed thread count of 12, in a clone of the
head with the change applied, beside run 022's sign-off run, on 30
December 2026. It then ran the final stage and wrote the clock-leaf table
from the final database. No GDS, views or sign-off run were made from it.
The stages before the repair stage are those of commit b791c0e, so a
rebuild of the commit that adds the round repeats run 022 up to the routed
database and this run's repair stage after it.

1 Cause
=======

After run 022's hold buffer round, the worst endpoints were reg-to-reg,
and the worst of them, `u_tracker/spine_open`, ended its data rounds at
-34.8 ps. The clock round delays whole leaf nets toward the latest
register, in whole buffers, so a register can stay early within its leaf:
`spine_open` was clocked at 340.0 ps at SS (mean of early and late arrival)
against a mean of 353.9 ps and a launch at 401.7 ps (with the 5% derate),
while the paths that it launches had 572.5 ps of setup slack
(`flow/useful_skew.tcl`'s report, FLW-0202). It is a port register, which
sign-off keeps within 47.05 ps of the mean.

2 The round
===========

Each register that ends a path under the setup margin (10 ps) gets a
BUFx2 of its own ahead of its clock pin, split off its leaf net, where the
paths that it launches keep at least the endpoint's slack after the
buffer's delay (the clock round's delay unit at SS, 28.8 ps), its data pin
keeps the hold buffer round's limit (10.7 ps) after the unit at FF, and a
port register stays 7 ps inside the window. The round makes up to two
passes, and its new clock nets are routed and extracted before the data
rounds.

A probe of the same procedure on run 022's databases, with estimates in
place of routing for the new nets (`flow/useful_skew.tcl` run outside
the flow), gave -3.8 ps after the data rounds' database with two buffers
on `spine_open`, and hold -0.3 ps; routing and extraction then read less,
as below.

3 Result
========

The repair stage's own timing, with both corners loaded (FLW-0091,
FLW-0096, and the stage's timing report):

================================ ============== ============== ==========
Point                            Run 022        Run 023        Endpoints
                                 (b791c0e)      (skew round)   under 0
================================ ============== ============== ==========
after the hold buffer round      -51.5 ps       -51.5 ps
after the skew round             not run        -18.8 ps
                                                (TNS -25.4 ps)
after data round 1               -44.1 ps       -16.5 ps
after data round 2 (the result)  -34.8 ps       -19.2 ps       1
                                 (TNS -36.2 ps) (TNS -19.2 ps)
hold, SS and FF                  +5.7, +5.8 ps  +5.9, +5.8 ps
port registers about the mean    -14.2/+24.1 ps -13.9/+24.3 ps 0 over
at SS                                                          47.05 ps
================================ ============== ============== ==========

The round put 12 buffers in over two passes: two on `spine_open`, two on
each of `u_tracker/ack_status[4]` and `[6]`, and one on each of
`flush_req_ready`, `ack_status[3]`, two `expire` registers of tracker group
5 and two link 3 return port registers. `flush_req_ready` was refused a
second one by the port window. The data rounds then added 83 cells and
resized 13 (run 022: 80 and 33).

The one endpoint left is `spine_open`, on the same path from
`u_tracker/restore_context[4]`, now captured at 350.8 ps (with the
derate) against a launch at 401.7 ps. The path still holds the 21.9 fF
net of `u_tracker/g_group[1].u_group/_4691_` (an AO21x2 whose stage and
load take 151 ps), which neither data round rebuffered; their setup repair
sees no wire on a net that it changes (EST-0027, run 021). A third buffer
on `spine_open` is refused by its hold (29.4 ps before the second). The
second data round read 2.7 ps worse than the first.

The final stage ran on the result, and `flow/clock_leaves.py` wrote the
clock-leaf table from it (3,854 rows, 82 spare flops by 47 clock and gate
pairs). As first written, 14 rows named a skew buffer's net as the nearest
leaf of a spare flop, since `spine_open` and a group 5 register lay
nearest; a spare flop joined there would take that register's deliberate
delay. The table writer now leaves the nets of skew buffers out, and the
table has 836 leaf nets; 14 rows differ from run 022's: each names
another register as the nearest sink, on the same leaf net but for one row,
whose new sink lies on another leaf of the same clock gate. That table is
committed in `doc/spares/` with the round, so that a rebuild of the
commit that adds it can pass the rebuilt check; no sign-off run has
compared it yet. The spare map is the spare stage's, unchanged.

4 Not done
==========

* No GDS, views or sign-off run were made from run 023, so hold at TT, the
  port skew at sign-off and sign-off's own setup figure are not known.
* The net `_4691_` on `spine_open`'s path was not repaired.
