============================
Run 014: release 1.1
============================

Run 014 is the release run of release 1.1: the area recovery of run 013
(three-entry bank queues of one-link entries, one result register, the
distance-3 forward from the write stage and the next transfer count in
flip-flops), the outline derived again from its netlist, and the repair
stage that resolves the port budgets' reference pin on the routed tree as
sign-off does.

1 How the run was made
======================

A clean clone of commit 515fcdd, with an empty build folder, started `make
signoff SIGNOFF_FLAGS=--record` on 26 December at 21:42 UTC. The flow's
fixed thread count is now 12 (8 up to run 012), to shorten the run. The
bench, mutant and coverage checks of the same RTL ran beside the flow for
its first 50 minutes. The flow reached the GDS at 00:00 UTC, 2 h 18 min
after the start (run 012: 2 h 37 min with 8 threads and 131,669 cells). The
sign-off run started at 00:09 and ended at 02:19 with SIGNOFF PASS (section
4). The drop map and the project's other checks followed it.

2 Repair stage against sign-off
===============================

Run 011's repair stage timed setup at +8.9 ps where sign-off read +2.5 ps on
the same database. A timing session of run 012's final database with both
corners loaded, the port delays counted from the stage's reference pin
(`u_return/g_link[3].occupied[0]`, 4.8 ps early), gave +8.918 ps, so the
whole gap lay in the reference pin. The pin's 4.8 ps of clock arrival,
derated, move the port paths by 6.4 ps. The extraction is sign-off's: the
database holds the kit's via resistances, and the stage's SPEF, the views'
SPEF and sign-off's have the same nets and the same total R and C. With
both corners loaded `at_mean_arrival` picks a third pin, so reading the SDC
again in the stage's own session cannot give sign-off's pin either.

The stage now writes the slow corner's standalone SDC on the clock round's
database in a session of its own (`flow/standalone_sdc.tcl`), clears its
port delays and reads that file, which names the pin resolved at SS on the
routed tree. Its setup goal is 0 ps, and the FF pin's offset from the slow
one is added to the hold margin and goal. In run 014 (eco.log):

.. code-block:: text

   [INFO FLW-0098] clk reference pin u_tracker/g_group[4].u_group/status[101]$_SDFF_PP0_/CLK at slow: 347.7 ps against the mean 347.7 ps, 0.0 ps apart
   [INFO FLW-0098] clk reference pin u_tracker/g_group[4].u_group/status[101]$_SDFF_PP0_/CLK at fast: 204.7 ps against the mean 206.7 ps, 2.1 ps apart
   [INFO FLW-0113] data rounds: setup margin 10.0 ps, repeated until setup reaches 0.0 ps
   [INFO FLW-0092] data1: 219 cells added, 11 resized, 0 removed; 452 nets to route again
   [INFO FLW-0096] after data round 1: setup 1.1 ps, hold 7.1 ps

The flow's and sign-off's figures are given below side by side (ps).

====================== ============ ============ ============
Stage                  Setup SS     Hold SS      Hold FF
====================== ============ ============ ============
clock tree (placement) +2.8         +27.0        +14.4
global route           +19.1        +27.2        +12.2
detailed route         +1.2         +22.2        +4.1
repair stage, final    +1.1         +11.9        +7.1
sign-off               +1.089       +11.851      +7.122
====================== ============ ============ ============

The repair stage's figures now predict sign-off's to 0.1 ps. On the final
database sign-off and the views resolve `status[87]` at SS, a neighbour of
the stage's `status[101]`, since the data round's wires move the mean by a
fraction of a picosecond. The worst setup path at SS is internal to the
tracker (`report_context_q[12]` into `timeout_event[6]`), so it is not
changed by the pin. The clock tree stage left 56 port registers over the
47.05 ps window at SS with placement parasitics (`u_return/g_link[1].port_valid`
at +53.7 ps), where run 012's had none. The repair stage's clock round (244
delay buffers, run 012: 147) brought them to -13.9 to +19.0 ps, none over.

3 The thinnest path of release 1.0
==================================

In run 012 `link3_record_valid` reached `g_ingress[3]` `transfer_count[3]`
with +2.5 ps through two hold buffers and the increment's carry logic (run
013, section 3). With the next count in flip-flops, the count passes one
gate after the transfer, and the input no longer needs hold buffers. A plain
OpenSTA session on run 014's views netlist, SPEF and standalone SDC at SS
gives the following (the step register's path is the worst from the port,
because the mapping merged the select into its increment):

.. code-block:: text

   Endpoint: g_ingress[3].u_ingress/transfer_count[3]$_SDFFE_PP0P_
        1    1.0822   16.0073    2.3329  846.8422 v link3_record_valid (in)
        7   18.1039   56.4160   43.7466  890.5887 v input301/Y (BUFx4_ASAP7_75t_L)
        9   12.9088  114.3777  110.5325 1001.1213 ^ g_ingress[3].u_ingress/_1360_/Y (NAND2x2_ASAP7_75t_R)
        1    0.7728   20.4714   65.2063 1066.3276 ^ g_ingress[3].u_ingress/_2299_/Y (OA211x2_ASAP7_75t_R)
        1    0.6211   11.0508   28.4975 1094.8251 ^ g_ingress[3].u_ingress/_2300_/Y (BUFx2_ASAP7_75t_R)
                                          110.5278   slack (MET)
   Endpoint: g_ingress[3].u_ingress/transfer_step[3]$_SDFFE_PP0P_
        9   12.9088  114.3777  110.5325 1001.1213 ^ g_ingress[3].u_ingress/_1360_/Y (NAND2x2_ASAP7_75t_R)
        3    2.4608   42.2239   61.8954 1063.0167 ^ g_ingress[3].u_ingress/_1364_/Y (OR3x1_ASAP7_75t_R)
        2    2.7036   20.7057   28.1588 1091.1755 ^ g_ingress[3].u_ingress/_1365_/Y (OR2x2_ASAP7_75t_SL)
        1    0.6449   12.2438   33.4857 1124.6611 v g_ingress[3].u_ingress/_2301_/Y (XNOR2x2_ASAP7_75t_SL)
        1    0.5673   15.4334   29.5655 1154.2266 v g_ingress[3].u_ingress/_2302_/Y (AND2x2_ASAP7_75t_R)
                                           55.5139   slack (MET)

The port's worst path now has +55.5 ps against +2.5 ps.

4 Sign-off
==========

The sign-off run ended in SIGNOFF PASS for pfe, with 28 checks passed and
six not applicable (frozen, antenna, rebuilt, levels, faults and record,
each with the command's own reason; `--record` wrote 28 figures to
`runs/signoff.csv` instead of comparing them). Its goals held: 3.323 records
a cycle (at least 2), 8 cycles a FLUSH (at most 8), lookup 7 cycles (at most
8), die area 37,884 um2 (at most 41,698) and 94,060 logic cells (at most
100,000). The main figures are given below.

===================================== ============================================
Figure                                Value
===================================== ============================================
setup WNS, func, SS / TT / FF         +1.089 / +140.6 / +209.4 ps
hold WNS, func, SS / TT / FF          +11.851 / +9.152 / +7.122 ps
port register spread, clk, SS/TT/FF   19.0 / 14.4 / 13.8 ps, 0 of 479 over 47.05 ps
clock-pin slew at TT                  35.8 ps (at most 60)
clock mean latency and skew at SS     347.7 ps, 52.0 ps
static IR drop, VDD / VSS             1.22% (8.55 mV) / 1.22% (8.54 mV)
power, workload load window, TT       80.65 mW (56.03 mW in the macros)
leakage                               2.52 mW
wire length, router violations        737,016 um, 0
DRC                                   0 violations; 42,895 stock markers in 18
                                      rules, on 80 of the die's 400 windows
mutants                               27 of 30, 15 of 20 in control logic
coverage                              100% of lines, 99.5% of branches
===================================== ============================================

Equivalence and the RTL comparison compare with `scan_en` = 0 only. 510 of
the RTL comparison's 41,142 points rest on 64 random runs of 20,000 cycles
rather than a proof.

5 Own checks
============

`check_sdc` passed (96 figures within 0.0000 ps, in both modes at SS and
FF) and `check-sdc-bad` failed as required on the north inputs moved by 20
ps. The scan shift simulation passed through all 8 chains (13,223
flip-flops). `check_xstate` passed, `check_lookup` gave 7 cycles on every
bank, `check_slvt` 21.0% of 113,589 logic cells and `check_idle_gates`
passed with 45 gates. `check_idle_power` passed: 3.357 mW idle over 24.616
mW load of standard-cell power, 13.6% against the 15% cap (run 012: 11.9%).
The load fell by 17% with the smaller pipelines and the idle figure by 5%,
so the ratio rose by 1.7 points. `make signoff` ended with status 0 at
02:44 UTC, 5 h 2 min after it started.

6 Release 1.0 against release 1.1
=================================

The table compares run 011 (release 1.0, whose figures run 012 repeats)
with run 014. Cells and flip-flops by unit are after synthesis (run 013,
section 4).

================================== =================== ===================
Figure                             Release 1.0         Release 1.1
================================== =================== ===================
cells after synthesis              119,488             103,433
logic cells (buffers, ties aside)  108,623             94,060
summary pipelines (8), cells       60,794              44,615
summary pipelines (8), flip-flops  6,992               4,464
flush tracker, cells / flip-flops  41,555 / 5,959      41,623 / 5,959
record ingress (4), cells / flops  5,564 / 996         5,624 / 1,012
crossbars, return path, registers  11,553 / 1,780      11,549 / 1,780
flip-flops, whole block            15,735              13,223
routed cells                       131,669             113,589
standard-cell area, routed         17,402 um2          15,002 um2
die area                           41,697.5 um2        37,883.6 um2
standard-cell power, load / idle   29.61 / 3.53 mW     24.62 / 3.36 mW
leakage                            2.61 mW             2.52 mW
setup WNS at SS                    +2.5 ps             +1.1 ps
hold WNS at SS / FF                +11.0 / +4.9 ps     +11.9 / +7.1 ps
lookup, every bank                 7 cycles            7 cycles
records per cycle                  3.39                3.323
================================== =================== ===================

The layout picture is `runs/014_routed_layout.png` and the drop map
`runs/014_ir_map.png`.

7 Not run or limited
====================

* The repair stage's data round was run once (the goal was met), so its
  second round and its failure path were not reached in this run.
* The views comparison (`make views-compare`) and `make clock-insertion`
  ran on run 014's views beside its sign-off run, at low priority; the
  integration notes give their figures.
* The setup margin at SS is 1.1 ps, thinner than release 1.0's 2.5 ps.
