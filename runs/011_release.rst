===============================================================
Runs 010 and 011: run 008's misses at their causes, release 1.0
===============================================================

Run 008 ended in SIGNOFF FAIL with three misses, each within 5 ps of its
limit: setup at SS -4.6 ps on three input port endpoints, port skew 48.3 ps
at FF against 47.05 ps, and a clock-pin slew of 64.5 ps at TT against 60
ps on six pins. The RTL is that of run 007, unchanged and frozen, and the
outline is the frozen one. Run 010 took the flow changes below through
`make signoff SIGNOFF_FLAGS=--record` from a clean clone with an empty
build folder; the machine it ran on was shut down during its sign-off run,
which never ended. Run 011 repeats it, with the same flow and the views,
from a clean clone of the following commit with an empty build folder. Run
011 is the run of release 1.0.

1 Causes and fixes
==================

1.1 Port skew at FF: a long wire of the free registers' tree
------------------------------------------------------------

Run 008's latest port registers, the link 3 return port registers, hung on
a leaf buffer at the end of `clknet_2_2_0_clk_regs`, a net two levels below
the free registers' root. Its buffer stood at (175.8, 59.9) um and drove
seven leaf buffers along the south edge from x = 155.8 to 246.0 um, up to
128 um away, 64 fF in all; its routed wire ran 236 um on M4 to M6. A
report of the path at FF on run 008's final database (the repair stage's
extraction) gave 84.0 ps of wire delay from that buffer's output to the
leaf, with a slew of 250.9 ps at the leaf's input. A wire's delay does not
shrink at the fast corner as a buffer's does, so the leaf, balanced at SS,
stood 25.8 ps after the mean at SS and 48.3 ps after it at FF.

The clock tree stage now splits every tree net whose sinks lie more than
45 um from its driver: far sinks that lie close together get a BUFx12f
repeater at their centre, and a wire to one far sink or repeater longer
than 90 um gets repeaters along it (`repeat_long_nets` in
`flow/clock_balance.tcl`, plan section 7.4). On run 008's placement this
split 26 nets with 24 repeaters, and the port registers' spread at FF with
placement parasitics fell from +32.3 to +16.9 ps (SS: +21.1 to +20.2 ps).
Global routing now reports the spread too.

1.2 Clock-pin slew at TT: a leaf routed on M2 and M3
----------------------------------------------------

The six pins over 60 ps at TT in run 008 were registers of one leaf of the
tracker's spine gate, `clknet_4_12_0_u_tracker/spine_clk`: ten registers
and a dummy load, 40 um across, beside the context SRAM. Its routed wire
was 94 um long, 57 um of it on M2 and M3: the global router keeps only
clock nets without register loads on the clock layers (M4 and above), so
leaf nets take the signal layers, and of the routed tree's 30.7 mm, 19.4 mm
lay on M2 and M3. The net read 69.8 ps at SS with the repair stage's
extraction, while the placement estimate and the global route estimate of
the same net both stayed under 50 ps, so the miss cannot be seen before
detailed routing.

The repair stage now begins with a round that splits every leaf whose
registers' clock-pin slew exceeds 60 ps at SS with extracted parasitics: a
clone of its driver, fed from the same net, takes the half of the sinks
farther from the driver (`split_slow_leaves`). The clone stays at the
level of the tree of the buffer it copies, and the clock round that
follows measures it routed and extracted.

1.3 Setup at SS on input port paths
-----------------------------------

Run 008's repair stage ran one data round, which the flow's extraction put
at -1.8 ps after its nets were routed again; sign-off read -4.6 ps on the
same endpoints. The port delays count from the late arrival at one
register's clock pin, which `at_mean_arrival` picks nearest the mean; the
flow picks it once, when the repair stage reads the SDC before the clock
round, over both corners, while sign-off picks it on the final tree at SS.
On run 008's routed database, after the clock round, the flow's pin stood
0.5 ps off the SS mean (FLW-0098), so most of the 2.8 ps lie in sign-off's
own extraction. The data round now aims 10 ps above zero plus that
offset, and repeats, up to three times, until the flow's setup reaches
3 ps plus the offset.

1.4 Repair stage robustness
---------------------------

Before this run, the repair stage script of commit e0c2bc4 (the leaf
round, the reference-pin offset with a 6 ps margin, and up to three data
rounds) ran on run 008's routed database as a trial, with four threads, in
a build folder of its own. Its leaf round
split the same tracker leaf (69.5 ps at SS), and its clock round put 196
delay buffers in toward 397.3 ps, after which the port registers lay from
-18.9 to +44.7 ps about the mean at FF. Its first data round (6.5 ps
margin) ended at -26.2 ps once its nets were routed again, its second at
-17.4 ps, and the third stopped in `repair_design` with RSZ-0074 (a net
whose global route reached one of its four pins), before it had changed a
cell. The stage now runs electrical repair in the first data round alone,
ends the data rounds with the database of the round before when a round
stops with an error, and runs two data rounds at most, since each costs a
detailed routing pass of about 17 minutes. That trial reached no final
database and no sign-off.

2 How the runs were made
========================

Run 010: a clean clone of commit 74c1a4a, with an empty build folder,
started `make signoff SIGNOFF_FLAGS=--record` on 26 December at 00:26 UTC
with the flow's fixed thread count (8). At 01:08, while the run was in
global routing, the clone was advanced to commit 16b2a24, which changed
only the repair stage script (section 1.4) and `signoff/pending`; no
earlier stage reads either file, and make started the repair stage on the
new script, so every stage ran on the file contents of 16b2a24. The pending
rows of run 008's misses were taken out in that commit because sign-off
fails a row under which nothing fails. Its sign-off run began at 02:37 UTC
and had written its timing reports (setup at SS +2.5 ps; hold +11.0 ps at
SS, +7.7 ps at TT and +4.9 ps at FF) when the machine was shut down, before
any verdict of the sign-off run or of the project's own scripts. Nothing of
run 010 after the flow's reports is counted here.

Run 011: a clean clone of commit 58bf9ed, with an empty build folder and
on a new machine, started `make signoff SIGNOFF_FLAGS=--record` on 26
December at 03:41 UTC with the same thread count. Commit 58bf9ed differs
from 16b2a24 in the README, the integration notes and a make target of its
own (`make clock-insertion`), none of which a stage of `make signoff`
reads. The flow reached the final database and the views at 06:55, and
the sign-off run ended at 08:38 in SIGNOFF PASS; the project's own scripts
followed (section 4).

3 Flow results
==============

The figures below are the flow's own reports (`build/flow/stages/*.rpt` and
the stage logs), at the SS corner with 5% derate and 30 ps setup
uncertainty, before sign-off. Run 011 gave the same figure as run 010 in
every row below (its placement, tree, global route, detailed route and
repair stage reports and FLW lines were read against run 010's figures), so
one column serves both: the flow repeats exactly at its thread count.

============================================ ============= =============
Figure                                       Run 008       Runs 010, 011
============================================ ============= =============
placement setup WNS, ideal clocks            -55.5 ps      -55.5 ps
repeaters on long tree nets                  --            24 on 26 nets
delay buffers in the clock tree stage        202           330
registers' arrival at SS after balancing,    345.4 to      340.2 to
placement parasitics                         399.2 ps      419.3 ps
port registers about the mean at FF,         -8.4/+32.3 ps -6.2/+16.9 ps
placement parasitics
clock tree setup WNS, placement parasitics   +0.4 ps       +0.5 ps
clock tree hold WNS at SS and FF             +15.3, +13.8  +30.9, +12.9
                                             ps            ps
global route setup WNS (45 ps margin)        +2.8 ps       -7.7 ps
global route overflow                        0             0
port registers about the mean at SS and FF,  --            +36.2, +31.9
global route parasitics                                    ps
routed setup WNS, extracted                  -17.5 ps      -1.6 ps
routed hold WNS at FF, extracted             +1.3 ps       0.0 ps
port registers about the mean at SS,         -16.4/+48.0   -16.0/+36.9
routed                                       ps            ps
port registers about the mean at FF,         -11.1/+58.6   -9.1/+33.5
routed                                       ps (125 over) ps (0 over)
routing violations                           0             0
============================================ ============= =============

The repeaters leave the latest registers later at placement (419.3 ps
against a target of 381.3 ps), behind the repeaters that the balancing,
which only adds delay, cannot match; the repair stage brings the rest up
to them. The one routed setup miss was a tracker endpoint (expiry context
into a group's `expire_index`, -1.6 ps). The repair stage's figures
follow (the flow's own extraction).

============================================ =================================
Figure, repair stage                         Runs 010, 011
============================================ =================================
leaves split (clock-pin slew over 60 ps at   1, the tracker's spine leaf of
SS)                                          section 1.2, at 66.2 ps; 5 of
                                             its 11 sinks to `clkleaf_0`
delay buffers, clock round                   147, toward the latest register
                                             (401.4 ps at SS)
port registers about the mean at SS          -16.0/+36.9 ps before,
                                             -10.9/+17.9 ps after
port registers about the mean at FF          -9.1/+33.5 ps before,
                                             -8.4/+18.7 ps after
setup and hold WNS after the clock round     -22.2 ps, -11.7 ps
reference pin's offset from the SS mean      4.8 ps (setup margin 14.8 ps,
                                             goal 7.8 ps)
data round 1                                 76 cells added, 24 resized
setup WNS after data round 1                 +8.9 ps, so no second round
hold WNS after data round 1 at SS and FF     +11.0, +4.9 ps
pins over the slew or capacitance limit      0
routing violations after each round          0
routed wire                                  836,155 um
============================================ =================================

4 Sign-off of run 011
=====================

The whole sign-off run (`signoff run signoff/pfe.toml --record -j 6`, 98
minutes, beside the views comparison and the clock insertion runs for 5
minutes of it) ended in **SIGNOFF PASS** for pfe: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record were not applicable
(nothing frozen, no antenna rules in the kit, no rebuilt view listed, no
hardened block, no fault listed, and the record written rather than
compared). It wrote `runs/signoff.csv`. The figures of run 008's misses
are given below against run 008.

=============================== ============================ ============================
Figure                          Run 008                      Run 011
=============================== ============================ ============================
setup at SS                     -4.6 ps on 3 endpoints       +2.5 ps, `link3_record_valid`
                                                             into `g_ingress[3]`
                                                             `transfer_count[3]`
hold at SS, TT, FF              +5.1, --, +5.0 ps            +11.0, +7.7, +4.9 ps
port skew at SS, TT, FF         25.8, 39.9, 48.3 ps (12 of   17.9, 18.6, 18.7 ps (0 of
                                463 over at FF)              463 over)
clock-pin slew at TT            64.5 ps on 6 pins over 60    46.8 ps, 0 over
clock tree mean latency, skew   375.6 ps, 71.9 ps            375.8 ps, 58.1 ps
at SS
static drop VDD, VSS            1.37%, 1.30%                 1.37% (9.61 mV), 1.30% (9.13
                                                             mV), at the context macro
power, load window at TT        85.60 mW (56.04 in macros)   85.65 mW (56.04 in macros)
pins over slew or capacitance   0                            0
limit
routed wire, router violations  838,482 um, 0                836,156 um, 0
=============================== ============================ ============================

The flow's port-skew report predicted the check again: after the repair
stage it gave +17.9 ps at SS and +18.7 ps at FF, and sign-off measured 17.9
ps at SS and 18.7 ps at FF, with no port register over. The flow's setup
after the repair stage was +8.9 ps; sign-off read +2.5 ps on the same input
port endpoint, 6.4 ps less, inside the 14.8 ps margin that the data round
aimed at (section 1.3). Hold matched the flow's +11.0 ps at SS and +4.9 ps
at FF.

Every other check passed: equivalence, the RTL comparison, LVS, DRC (no
judged violation; 47,294 stock markers in 19 rules that stock blocks break
too, on the 89 of the die's 442 windows that the command drew), routing,
crossings, the gate-level runs, power, macros, corners, parasitics, the SDC
checks, placement, grid, the goals (die area 41,697.504 um2 against
41,697.6), coverage (100% of lines, 99.5% of branches) and the bench (the
lookup took 7 cycles on every bank; the throughput run measured 3.39
records a cycle and 8.0 cycles a FLUSH). The mutant check caught 27 of 30
over all modules and 15 of 20 in control logic, with the survivors that the
verification plan, section 7, lists. The command's own notes, which stand
as limits: equivalence and the RTL comparison compare with `scan_en` = 0
only, and 504 of the RTL comparison's 48,678 points rest on 20,000 random
cycles; LVS traces metal and vias to the cells' pins, as the kit has no LVS
deck; paths, power and drop that touch the SRAMs are estimates on their
typical-only views; glitch power is left out.

The static drop map of run 011 is `011_ir_map.png` (made by
`flow/ir_map.py` from the sign-off run's voltages, as `make signoff` draws
it; VDD above VSS, north up, the worst pin of each 2 um bin from dark blue
at no drop to red at 2.5%). The worst point of both rails is at the context
macro's supply pins, as in run 008. The routed layout is
`011_routed_layout.png` (M2 blue, M3 cyan, M4 green, M5 yellow, M6
orange, M7 red, supply straps on M8 and M9 grey).

The project's own scripts then ran on the same final files, as the last
steps of `make signoff`:

================== ===========================================================
Check              Result
================== ===========================================================
scan shift         PASS, 8 chains, 15,735 flip-flops
check_xstate       PASS, no unknown sample of 16 control outputs over 2,452
                   `clk` and 231 `pclk` cycles after reset release
check_idle_power   PASS, 3.531 mW idle over 29.610 mW load, 11.9% against 15%
                   (run 008: 11.6%)
check_slvt         PASS, 23.0% of 131,669 logic cells against 28%
check_lookup       PASS, 7 cycles on every bank against 8
check_idle_gates   PASS, every enable of the 45 clock gates low 64 idle
                   cycles after 17 FLUSHes and 68 reads
================== ===========================================================

`make signoff` ended with status 0 at 09:03 UTC, 5 h 22 min after it
started (peak memory 26.5 GB). The idle window of `check_idle_power` is
9,748 to 11,630 ns of the workload run and the load window 3,415 to 8,790
ns, the windows that the bench prints.

5 Views of run 011
==================

`make signoff` built the views from run 011's final database in its own
sessions, one corner a session: the GDS, the final netlist, the SDC of each
mode, the abstract LEF, and a late and an early timing model and a SPEF at
SS and at FF (`timing_model: PASS 621 checks and 168 clock-to-output arcs
from 1914 figures` at each corner). `make views-compare` then ran once in
the same clone, with two jobs, while the sign-off run went on, and ended in
`compare_views: PASS` with no miss. The model's lead over the block is
given below (ps, positive where the model asks more of the chip than the
block needs, over the 25 compared ports of every interface).

============= ===== ============== ============== ============================
Figure        Clock SS             FF             Run 008's views (SS, FF)
============= ===== ============== ============== ============================
setup         clk   13.9 to 20.3   11.8 to 14.5   13.7 to 16.9, 11.6 to 12.9
setup         pclk  4.4 to 15.0    2.9 to 7.5     4.1 to 15.8, 2.8 to 7.9
hold          clk   22.9 to 28.2   10.4 to 12.9   25.0 to 27.6, 11.4 to 12.6
hold          pclk  -1.3 to 7.5    -0.4 to 3.6    -2.0 to 7.8, -0.7 to 3.8
late output   clk   46.6 to 64.8   22.4 to 33.5   46.5 to 64.0, 22.7 to 33.1
late output   pclk  13.6 to 20.4   6.5 to 10.4    14.4 to 20.5, 6.8 to 10.5
early output  clk   36.6 to 48.4   25.2 to 31.6   34.7 to 49.2, 24.8 to 33.8
early output  pclk  10.3 to 16.5   6.6 to 10.3    10.4 to 16.0, 6.7 to 10.0
============= ===== ============== ============== ============================

The hold check of `apb_sel` is again the one figure on the block's
optimistic side (1.3 ps at SS, 0.4 ps at FF), inside the comparison's 5 ps.
The LEF's pins lie on the floorplan's edges and layers in link order (links
0 to 3 along the south edge on M5 at a 0.816 um pitch, link 3 ending at x =
255.900 um; FLUSH ports and the clocks on the north edge on M5; APB, its
clocks and scan on the east edge on M4). M1 to M9 are obstructed over x
1.08 to 257.392 um, and VDD and VSS have 12 pins each on M9, 1.6 um wide at
a 21.6 um pitch. The GDS, netlist and both SDCs equal their sources, and
each SPEF holds the 129,952 routed nets.

No port arc starts or ends at an SRAM pin, so no port figure of the models
rests on the SRAMs' typical-only views. The model's minimum clock tree path
(214.3 ps at SS, 137.5 ps at FF) lies near the SRAM clock pins' earliest
arrival (236.9 and 142.8 ps), behind the clock gates, so it rests on those
views and is an estimate.

The clock arrival measured by `make clock-insertion` and by the comparison
on run 011's final database is given below (ps, with the SPEF of the
corner and the 5% derates).

======= ================== ========== ======== ========
Corner  Sinks              Earliest   Mean     Latest
======= ================== ========== ======== ========
SS      15,647 registers   311.6      375.8    425.5
SS      45 clock gates     192.0      268.8    349.5
SS      18 macro clocks    236.9      308.7    365.2
SS      88 `pclk` regs     56.9       64.7     74.1
FF      15,647 registers   184.8      220.8    256.9
FF      45 clock gates     114.2      158.7    205.5
FF      18 macro clocks    142.8      183.3    220.6
FF      88 `pclk` regs     33.6       38.2     44.4
======= ================== ========== ======== ========

An excerpt of the repair stage's clock report (`eco_clock.rpt`,
`report_clock_latency` with 5% derate, macros included, and both corners
loaded, so that its minimum is the FF corner's earliest sink, the context
macro's read clock, and its maximum the SS corner's latest register) and of
the port-register spread (FLW-0071, about the mean arrival of all the clock's
registers):

.. code-block:: text

   Clock clk
   rise -> rise
       min     max
       0.0     0.0 source latency
     142.8         network latency u_tracker/u_context_macro/u_macro/rclk
             425.5 network latency g_crossbar[0].u_crossbar/bank_op_start[41]$_DFFE_PP_/CLK
   ---------------
     142.8   425.5 latency
   routed, after the repair, slow: 464 port registers about the clock's mean
     arrival of 375.8 ps, from -10.9 to +17.9 ps, 0 over 47.05 ps
   routed, after the repair, fast: 464 port registers about the clock's mean
     arrival of 220.8 ps, from -8.4 to +18.7 ps, 0 over 47.05 ps

6 Not checked and open
======================

* Run 010's sign-off never ended (section 2), so none of its verdicts is
  counted; run 011 repeated its flow with the same figures.
* DRC ran the kit's deck on 89 of the die's 442 windows, the ones that the
  sign-off command drew for this run. LVS traced metal and vias to the
  cells' pins (the kit has no LVS deck), with the SRAMs as black boxes.
* Equivalence and the RTL comparison compared with `scan_en` = 0 only, and
  504 of the RTL comparison's 48,678 points rest on 20,000 random cycles
  rather than a proof.
* Paths, power and drop that touch the SRAMs rest on their typical-only
  views; power leaves out glitches.
* The setup margin at SS is 2.5 ps, on the input port path that the repair
  stage's reference-pin offset (section 1.3) concerns; the flow read 6.4 ps
  more on it than sign-off did.
* The mutant check's survivors (10, 15, 16, 100, 101, 102, 108 and 110) are
  those that the verification plan, section 7, explains; 10, 16 and 110 are
  seen by `check_idle_gates`.
* `make views-compare` compared the models at the SDC's 6 fF load and in
  functional mode only.
