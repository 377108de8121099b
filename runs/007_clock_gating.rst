=============================================
Run 007: clock gating for the idle power cap
=============================================

1 Cause and fix
===============

Run 006 measured the standard-cell power of the workload's idle window at
22.4% of the load window's, against the 15% cap. Its idle power run
(`signoff run signoff/pfe.toml -D window=idle --only power`) showed 2,219
flip-flops still clocked with no traffic: 2.85 mW in their clock pins and
2.08 mW in the leaf buffers that drive them, of 6.58 mW. Standard-cell
leakage was 0.51 mW; the 2.7 mW leakage figure that run 006's record gave
includes the macros.

Changes in the RTL:

* 21 clock gates, 45 in all (plan section 4.2): the crossbars' operation
  registers, each read-request queue's counts and pointers, the counter
  totals, the crossing's access and reply words, the candidate picks of each
  context group and five gates over the tracker's own registers. Each enable
  is a superset of the load conditions of the registers behind it, from
  flip-flops, with its argument next to the gate.
* The placement of that version (ideal clocks) missed setup by 75 ps from
  the tracker's expiry context out to the eight context groups and back to
  the timeout event (run 006: -25.8 ps on the same path), by 71 ps from
  `link0_read_ready` into the new queue gate enable, and by 56 ps from the
  tracker's spine register through the crossbar grant into an ingress FIFO.
  The pending reads of an expiry are now registered in each group and
  counted one cycle later, the queue gate enable uses the occupied count
  before a transfer, and the crossbar grant reads a waiting operation only
  from the holding register (a proof that it is always there is in the RTL).

Changes in the flow:

* The global route stage repairs slew and capacitance with 25% margins, and
  again after its timing repair, since detailed routing raised slews by up to
  21% over the global route estimate in run 006.
* A step that moved port registers far from their mean clock arrival to a
  nearby leaf net was tried in the clock tree stage and taken out before this
  run finished (section 5). The clock tree and detailed route stages report
  the port registers' spread.

2 How the run was made
======================

`make signoff` was started from a clean clone of the repository at the
commit that holds the RTL above, with an empty build folder. It was stopped
in global routing, when the clock tree report showed what the port register
moves had done, and started again as `make signoff SIGNOFF_FLAGS=--record` on
the commit that takes them out. Make kept synthesis, floorplan, power grid,
scan replacement, placement and stitching, whose inputs that commit does not
change, and ran the clock tree stage and everything after it again.

3 Flow results
==============

The figures below are the flow's own reports (`build/flow/stages/*.rpt`,
SS corner with 5% derate and 30 ps setup uncertainty), before sign-off.

============================================ ============= =============
Figure                                       Run 006       Run 007
============================================ ============= =============
cell area after synthesis                    14,732 um2    14,715 um2
clock gates                                  24            45
placement setup WNS, ideal clocks            -25.8 ps      -32.4 ps
clock tree setup WNS, placement parasitics   +0.3 ps       -21.6 ps
global route setup WNS (45 ps margin)        +8.7 ps       +3.8 ps
routed setup WNS, extracted                  --            -7.3 ps
routed setup TNS, extracted                  --            -9.7 ps
routed hold WNS at FF, extracted             --            +4.9 ps
port registers about their mean, routed      --            -39.8/+28.1 ps
pins over the slew limit, routed             7             6
routing violations                           0             0
cells after routing                          129,888       131,737
SLVT share of logic cells, routed            22.4%         23.0%
============================================ ============= =============

At placement the worst path ran from the tracker's expiry context register
out to the groups and into the new per-group registers (-32.4 ps on 11
endpoints, against -75 ps before they were added). After the clock tree the
worst paths were input ports into registers behind the new gates
(`link0_record_data` into the ingress port register, `link0_read_ready` into
a return queue count), because a gate's own subtree is short and clocks its
registers before the mean of the tree, which the port delays count from. The
repair at global route added 57 buffers and resized 516 cells (355 to a
faster Vt) for setup, inserted 525 hold buffers, and ended at +3.8 ps against
its 45 ps margin. Detailed routing ended with no violation.

4 Sign-off
==========

The whole sign-off run (`signoff run signoff/pfe.toml --record -j 6`, about
55 minutes) passed 24 checks and ended in SIGNOFF FAIL. It wrote
`runs/signoff.csv`. Its misses are listed below.

=============== ================================================ ===============================
Check           Finding                                          Cause
=============== ================================================ ===============================
slack           setup SS -7.3 ps on 1 of 32,765 endpoints        tracker expiry context out to
                                                                 the groups and into the new
                                                                 per-group register
clocks          port skew 59.3 ps at SS against 47.05 ps, 175    no skew target for the port
                of 463 port registers over; worst                registers in the tree; gated
                `g_ingress[3]` `port_data[29]` at 391.7 ps       registers on short subtrees of
                against a mean of 332.4 ps                       their own
electrical      6 pins over the 320 ps slew limit, worst         no electrical repair after
                `g_crossbar[0]` `_2880_/A1` at 338.7 ps          detailed routing
ir              VSS 2.83% (19.8 mV) against 2.5%, at             power grid unchanged for the
                `clkbuf_leaf_8_clk` in the first south row pair  larger tree (run 006: 2.34%)
=============== ================================================ ===============================

The worst setup path, from the sign-off run's `timing/func/SS/setup.rpt`
(times in ns; clock tree lines left out):

.. code-block:: text

   0.3813 ^ u_tracker/expire_context_q[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.4478 v u_tracker/expire_context_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   0.5238 v u_tracker/_05547_/Y (BUFx4_ASAP7_75t_L)           fanout 16
   0.5899 ^ u_tracker/_05549_/Y (INVx4_ASAP7_75t_SL)
   0.6529 ^ u_tracker/wire515/Y (BUFx16f_ASAP7_75t_R)
   0.7482 ^ u_tracker/load_slew514/Y (BUFx16f_ASAP7_75t_R)
   0.8309 ^ u_tracker/g_group[3].u_group/_4550_/Y (AND4x1_ASAP7_75t_SL)
   ...      five gates of the group's expiry decode and pending select
   1.1713 ^ u_tracker/g_group[3].u_group/_4580_/Y (INVx1_ASAP7_75t_SL)  21.7 fF, 237 ps slew
   1.2579 ^ u_tracker/_09645_/Y (AND2x2_ASAP7_75t_R)
   1.2580 ^ u_tracker/group_expire_pending_q[14]$_SDFF_PP0_/D
   1.2507   data required time (capture clock through the engine gate)
  -0.0073   slack (VIOLATED)

The new register was placed beside the tracker's OR rather than in its
group, so the group's last gate, an INVx1, drives the long wire back.

Hold (+4.9 ps at FF, +13.0 ps at SS), equivalence, LVS, DRC (no judged
violation, 48,037 stock markers), routing (0 violations, 827 mm of wire),
crossings, the RTL comparison, the gate-level runs of the final netlist,
power, macros, corners, parasitics, the SDC checks and coverage (99.8% of
lines, 99.3% of branches) passed. The mutant check caught 27 of 30 and 15 of
20. The load window's power was 85.36 mW, 56.04 mW of it in the macros
(run 006: 85.44 mW). The clock tree's latency was 332 ps, its skew 101 ps
and its slew 50.4 ps.

The bench of this run is that of the run's commit, ten runs. The `gates`
run, the scoreboard fix and `errors` seed 4 came in the next commit, whose
twelve runs passed in a CI run with the same mutant and coverage figures.

The project's own scripts then ran on the same final files, as the last
steps of `make signoff`:

================== ===========================================================
Check              Result
================== ===========================================================
scan shift         PASS, 8 chains, 15,735 flip-flops (7 `clk` chains of 2,235
                   or 2,236, one `pclk` chain of 88)
check_xstate       PASS, no unknown sample of 16 control outputs over 2,452
                   `clk` and 231 `pclk` cycles after reset release
check_idle_power   PASS, 3.380 mW idle over 29.326 mW load, 11.5% against 15%
check_slvt         PASS, 23.0% of 131,737 logic cells against 28%
check_lookup       PASS, 7 cycles on every bank against 8
================== ===========================================================

The idle window's standard-cell power fell from 6.58 mW in run 006 to 3.38
mW: the clock network from 3.21 mW to 2.02 mW, the sequential cells from
2.90 mW to 0.89 mW. The load window's standard-cell power stayed at 29.3 mW.
`make signoff` ended with a failing status because the sign-off run failed.

5 Port register moves
=====================

A step in the clock tree stage moved the clock pin of each port register
more than 20 ps after or 35 ps before the mean arrival to a leaf net of the
same clock root within 40 um. Tried on run 006's tree with placement
parasitics, it took the spread about the mean from -58.8/+64.0 ps to
-43.2/+48.6 ps. On this version's tree it moved 151 clock pins and took the
spread from -38.2/+29.9 ps to -34.3/+43.3 ps, and the clock tree stage then
missed setup by 30 ps from `link0_record_data` into the ingress port
registers and hold by 47 ps at FF on their scan inputs, because the moves
added load to the chosen leaf nets that the estimate left out. The step was
taken out; a version with a cap of two moved registers per leaf and an undo
of any pass that made the worst distance larger left run 006's late cluster
at +60 ps (tried on run 006's tree only), so it was not used either.

The flow's own spread report (`report_port_skew`, the latest arrival at each
clock pin) gave -39.8/+28.1 ps about a mean of 393.8 ps after routing,
within the window, while sign-off measured 59.3 ps about 332.4 ps. The two
do not measure the same quantity, so the flow's report does not predict the
check; that is open.

6 Not checked
=============

No ECO stage ran on the routed database. The idle-gate probe of the bench
work (every clock-gate enable low after 64 idle cycles) ran outside the
repository only. The power of the gated clock tree in the load window was
not split into its parts.
