====================================================================
Run 021: the repair stage again on run 020's routed database
====================================================================

Run 021 ran the repair stage of the head's flow (`flow/eco.tcl`) on run
020's routed database (`9_route.odb` and `9_route.spef`, release 1.3 at
commit 696a81f), at the flow's fixed thread count of 12, in a clone whose
build folder held hard links to run 020's stage files, on 29 December
2026. The stages before the repair stage are unchanged since run 020, so a
rebuild of the head repeats run 020 up to the routed database and this
run's repair stage after it. It also measured three attempts on the
starting utilization. No sign-off run was made on its result.

1 Setup at SS
=============

Run 020 ended at -42.1 ps at sign-off (-40.7 ps in the repair stage) on
the input path from `link2_cpl_valid` to `u_tracker/cpl_context_q[19]`,
through eight hold buffers that earlier hold repairs had left on it. Its
clock round had taken setup at SS from -15.2 to -64.1 ps. The attempts,
in the order made:

1. A hold buffer round after the clock round (`flow/hold_buffers.tcl`):
   each hold buffer on a path under the 10 ps setup margin is taken out,
   worst first, and put back if the hold slack of a pin it drove falls
   under the hold margin plus 5 ps (10.7 ps). Taken out with
   `remove_buffers`, the stage stopped after three buffers with GRT-0703
   (a merged global route that misses a pin); with database edits, it took
   out 10 of 38 candidates and put none back, and the next step stopped on
   a segmentation fault, since the round's list of locked cells still held
   the destroyed buffers. With both mended, the round took out 10 buffers
   (9 nets routed again). Routed and extracted, setup at SS went from
   -64.1 to -51.5 ps (TNS from -700.1 to -143.4 ps); after the first
   data round only two endpoints missed, both reg-to-reg, and the worst
   path was
   `u_tracker/restore_context[4]` to `u_tracker/spine_open`, launched at
   401.7 ps and captured at 315.9 ps (with the 5% derates) by the clock
   round's tree. At the end of the second data round it read -34.8 ps and
   `u_tracker/flush_req_ready` -1.3 ps (TNS -36.2 ps).
2. A third data round. The first data round's setup repair estimated
   -18.9 ps at `spine_open` after 27 resizes; routed and extracted, it read
   -44.1 ps, with the same cells on the path but one. The second round
   read -34.8 ps. The third stopped the stage with a segmentation fault in
   the repair's buffer removal move
   (`Resizer::estimateSlewsAfterBufferRemoval`).
3. Estimates for the nets that a data round changes. The repair warned
   EST-0027 (no estimated parasitics, wire load models): with only the
   extracted parasitics read, a net that it changed had no wire, which is
   why the first round's -18.9 ps came out at -44.1 ps (the net from
   `g_group[1].u_group/_4691_` carries 21.5 fF). Estimates from the global
   routes (`estimate_parasitics -global_routing`, then the extracted
   parasitics read again) stopped the first data round with RSZ-0074 (a
   global route that reached 1 of a net's 10 pins), as in run 008.
   Estimates from the placement, with the extracted parasitics read again
   over them, and the repair's buffer removal move left out
   (`-skip_buffer_removal`): the first data round read -27.0 ps routed
   (its estimate +5.3 ps) but left hold at -0.8 ps, and the second round
   stopped the stage in its incremental global route with GRT-0116
   (congestion), which `finish_round` does not catch.

With no time left in the session for another repair run (about 75 minutes
each), the head keeps the configuration that ran through: the hold buffer
round and two data rounds without estimates, as in attempt 2 up to its
second round. On run 020's routed database it ends at setup -34.8 ps and
hold +5.7 ps (FLW-0096), against run 020's -40.7 and +5.7 ps. The
estimate and buffer-removal changes of attempt 3 are not in the head.
Setup at SS stays listed in `signoff/pending` with this figure.

The figures are the repair stage's own timing (FLW-0096 and its final
report), with both corners loaded.

2 Starting utilization
======================

The synthesized netlist has 12,905.2 um2 of standard cells, 53.8% of the
23,982.5 um2 of free rows in the frozen outline; the band is 52.5% to
53.5%. Three attempts, each on the netlist of the head's RTL:

====================================================== =========== ===========
Attempt                                                Cells       Utilization
====================================================== =========== ===========
ABC's area script (`ABC_AREA = 1`), floorplan stage    13,570.6    56.6%
                                                       um2
ORFS's stock floorplan repair: `repair_timing -setup`  12,905.2    53.8%
with unbuffer, sizeup, swap and vt_swap                um2
ORFS's `REMOVE_ABC_BUFFERS`: `remove_buffers` on the   12,131.3    50.6%
synthesized netlist                                    um2
====================================================== =========== ===========

The stock floorplan repair changes nothing, since the netlist meets setup
by 39.9 ps before placement, without wires. Removing ABC's 9,635 buffers
(774 um2) overshoots the band by 1.9 points and leaves setup at -5.9 ns
before placement (-1.45 ns after `repair_design` resized the drivers, at
12,136.8 um2). `flow/utilization_probe.tcl` measures the second and third
(`PROBE_MODE=unbuffer`, `remove`, `rebuffer`); make and CI do not run it.
The cause stays that of run 020: the repairs make the RTL synthesize to
95,509 logic cells against release 1.1's 94,060, in an outline frozen
with release 1.1's RTL.

3 Not done
==========

* No sign-off run was made on run 021's repaired database, and no GDS or
  views were written from it; the figures above are the repair stage's.
  The final stage ran on attempt 2's second-round database (as the head's
  repair stage writes it), and `flow/clock_leaves.py` wrote a clock-leaf
  table from it equal to the committed one (3,854 rows); the spare map is
  the spare stage's, which the repair stage does not change.
* Why the placement estimates brought congestion into the second round's
  global route was not traced.
* The clock round's skew on reg-to-reg paths (the delay buffers come in
  whole units of 28.8 ps, so a leaf can stay up to a unit early) was not
  addressed.
* The starting utilization was not brought into the band.
