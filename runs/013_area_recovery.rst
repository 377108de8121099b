==============================================
Run 013: release 1.1 area recovery and outline
==============================================

1 Purpose
=========

Release 1.0 synthesizes to 119,505 cells with its 17 macros (108,623 logic
cells in the size check, buffers and ties aside), where the sign-off limits
plan 100,000. This run measures where the cells of the released RTL are,
chooses the changes from that, synthesizes the changed RTL with the flow's
settings and derives the outline again at 53% of the free rows.

2 Cells of the released RTL by group
====================================

The released netlist is run 012's synthesis (`1_2_yosys.v`, hierarchical).
`flow/area_groups.py` assigns every combinational cell of one module to the
register group, submodule or output port whose inputs it feeds, and every
flip-flop to its group by name. A cell that feeds two or more groups is
counted once in its own row. The inverter behind each flip-flop (every ASAP7
flip-flop has an inverted output only) belongs to its flip-flop.

One summary pipeline (bank 0, half 0) holds the following. The SEC-DED
decoder (378 cells) and the four encoders (337) are submodules and are not
in the table.

============================= ====== ====== ======
Group                         Flops  Logic  Cells
============================= ====== ====== ======
bank queue                    357    2,345  2,702
shared by two or more groups  0      1,319  1,319
merge stage                   88     734    822
write stage                   133    491    624
correct stage                 148    448    596
result buffer                 42     408    450
read stage                    94     103    197
sweep and clock gate          11     38     49
pipeline module               873    5,886  6,759
============================= ====== ====== ======

The bank queue is 40% of the pipeline. Each of its four entries is 88 bits,
because it carries an interval for both links of the half, although an
operation from the crossbar names one link, and only a fold of the other
link's record into the youngest entry fills the second interval. The next
state of every entry selects among a shift, a hold, the new operation and
the union, and the union units are built for both links.

One context group of the tracker (16 contexts, group 0) holds the following.

============================= ====== ====== ======
Group                         Flops  Logic  Cells
============================= ====== ====== ======
shared by two or more groups  0      968    968
pending, owed, reported, sent 176    645    821
queue numbers                 176    364    540
status bits                   112    362    474
parity epochs and timeout     144    303    447
pickers                       16     374    390
same-queue compare            0      357    357
event lookups                 0      296    296
live flags                    33     116    149
clock gates                   0      12     12
context group                 657    3,797  4,454
============================= ====== ====== ======

The event decode is already made once per group, so it is part of the
shared row. The tracker module itself (5,787 cells) holds the
acknowledgment engine (2,597), the spine registers (863), the restore engine
(618), the timeout tick and expiry pick (546), the FLUSH port and allocation
(391), the completion ports (249) and the event registers (214).

3 Changes
=========

Eight pipelines hold 60,794 cells and the tracker 41,555. The state of a
context is read or written by the same-queue compare, the pickers and the
events in every cycle, and the only field that could move to the context
macro is the status (474 cells of a group, 3,792 in all), which would need a
write queue that the acknowledgment waits on (design review, findings AR-2
to AR-5). The changes are therefore made in the pipelines, and the tracker
is left as released.

1. A bank queue entry holds one operation of one link: an update with its
   link and pages, or a lookup with its range, context and forced links. The
   entry is 58 bits. A fold into the youngest entry needs the same row and
   the same link, so one union unit remains.
2. The queue holds three entries instead of four. Folding at issue keeps a
   stream of records to one row moving at one a cycle, so the depth serves
   only the cycles in which the head waits for a write-back or a held
   lookup. Two entries were tried first and gave 3,600 cells fewer, but the
   review showed `record_ready` falling where release 1.0 kept it high
   (finding R-1), and three entries remove that case.
3. The result buffer holds one outcome, and a lookup issues only while no
   other lookup is in the read or correct stage or the result register.
   Lookups of one pipeline are then at least four cycles apart, against one
   lookup in 32 cycles for each pipeline at the stated load.
4. The forward at distance 3 takes the data bits of the write stage register.
   The separate copy only differed from them under the ECC test hook, and
   the hook never acts on a write that a forward at distance 3 squashes.

Changes 1 to 4 are written in the Masterton-PFE microarchitecture
(sections 4.2 to 4.6), and their review is in the Masterton-PFE design
review (section 4).

The released RTL's thinnest setup path at sign-off is also changed while the
RTL is open. It runs from the `link3_record_valid` input through the
transfer and the 4-bit increment of `transfer_count` (run 012, SS, sign-off
`setup.rpt`):

.. code-block:: text

   Startpoint: link3_record_valid (input port clocked by clk)
   Endpoint: g_ingress[3].u_ingress/transfer_count[3]$_SDFF_PP0_
                     0.4700    0.8748 v input external delay
      1    0.9474    0.0157    0.0021    0.8769 v link3_record_valid (in)
      1    1.2258    0.0138    0.0322    0.9091 v hold9132/Y (BUFx2_ASAP7_75t_R)
      4    7.5111    0.0288    0.0399    0.9489 v input301/Y (BUFx4_ASAP7_75t_L)
      2    8.1435    0.0295    0.0438    0.9927 v g_ingress[3].u_ingress/hold9133/Y (BUFx4f_ASAP7_75t_R)
      7   14.5807    0.0380    0.0409    1.0336 v g_ingress[3].u_ingress/_1338_/Y (AND2x6_ASAP7_75t_L)
      2    2.1553    0.0304    0.0380    1.0716 ^ g_ingress[3].u_ingress/_1339_/Y (NAND2x2_ASAP7_75t_R)
      1    4.2896    0.0228    0.0364    1.1080 ^ g_ingress[3].u_ingress/wire7510/Y (BUFx4f_ASAP7_75t_R)
      3    5.6787    0.0293    0.0327    1.1406 ^ g_ingress[3].u_ingress/wire7509/Y (BUFx3_ASAP7_75t_L)
      2    1.6051    0.0214    0.0258    1.1664 ^ g_ingress[3].u_ingress/_1340_/Y (OR3x1_ASAP7_75t_SL)
      1    0.7378    0.0157    0.0564    1.2228 v g_ingress[3].u_ingress/_2272_/Y (XNOR2x2_ASAP7_75t_R)
      1    0.6839    0.0153    0.0200    1.2428 v g_ingress[3].u_ingress/_2273_/Y (AND2x2_ASAP7_75t_SL)
                                        1.2428   data arrival time
                                        0.0025   slack (MET)

After the two hold buffers that the input needs at FF, the transfer passes
the increment's carry logic (NAND2, OR3, XNOR2) and two wire buffers. The
count now keeps its next value in flip-flops as well, and a transfer loads
one into the other, so the input passes a select and the reset gate only.
This costs 4 flip-flops for each link. The routed figure of that path is in
the release run's record.

4 Synthesis of the changed RTL
==============================

The changed RTL was synthesized with the flow's settings (ORFS synthesis,
`flow/config.mk`) in a scratch build. Cells and flip-flops by unit, with
each unit's submodules, are given below.

========================== ========= ========= ========== ==========
Unit                       Cells 1.0 Cells 1.1 Flops 1.0  Flops 1.1
========================== ========= ========= ========== ==========
summary pipelines (8)      60,794    44,615    6,992      4,464
flush tracker              41,555    41,623    5,959      5,959
record ingress (4)         5,564     5,624     996        1,012
crossbars (2)              5,148     5,148     668        668
return path                4,553     4,553     780        780
registers and crossing     1,852     1,848     332        332
top and resets             39        39        8          8
whole block, with macros   119,505   103,450   15,735     13,223
========================== ========= ========= ========== ==========

Buffers and ties are 9,373 of the cells, so the size check's figure is
94,060 logic cells (release 1.0: 108,623). The standard-cell area after
synthesis is 12,720.4 um2 (release 1.0: 14,715 um2). The same synthesis with
a two-entry queue gave 99,568 cells, 90,588 logic cells and 12,231.4 um2. The tracker's count moves
by 68 cells with no change to its RTL, which is the spread of the mapping
between runs.

With the two-entry queue, the pipeline of bank 0, half 0 held the following
(4,446 cells against 6,759). The third entry adds about 480 cells to it.

============================= ====== ====== ======
Group                         Flops  Logic  Cells
============================= ====== ====== ======
shared by two or more groups  0      1,293  1,293
bank queue                    120    746    866
merge stage                   88     623    711
correct stage                 118    426    544
write stage                   77     442    519
result register               21     304    325
read stage                    64     74     138
sweep and clock gate          11     39     50
pipeline module               499    3,947  4,446
============================= ====== ====== ======

Quick syntheses of the pipeline alone (same settings) gave 7,574 cells for
the released RTL, 6,263 with change 1 and 4, 5,729 with a three-entry queue,
5,279 with two entries and 5,045 with the one-entry result register as
well.

5 Bench
=======

The testbench is the locked one of release 1.0, unchanged. `signoff run
--only lock,design,bench` on the three-entry RTL passed all 16 items (12
runs) in 1,382 s with the following figures.

=================================== ============ ============ ============
Figure                              Release 1.0  Two entries  Three entries
=================================== ============ ============ ============
records per cycle (throughput run)  3.39         3.189        3.323
cycles per FLUSH                    8            8            8
lookup cycles, every bank           7            7            7
=================================== ============ ============ ============

The `ordering` run's bursts of 64 records to one queue, from one link, from
two links of a half and from links of both halves at full rate, kept
`record_ready` high throughout, as before. On the two-entry RTL, `make
check-lookup`, `check-idle-gates` and their bad inputs passed as required,
`signoff run --only coverage` passed (3 of 3 items), and the four-state
simulation of the synthesized netlist (`check_xstate`) passed with no
unknown control output.

The review's finding R-2 added the cases `fold_by_link_near` and
`fold_by_link_far` (tests/cases/pipeline), played by the top-level bench as
an extra run (`+test=cases +case_dir=tests/cases/pipeline`), which the
mutant and coverage checks count. Both pass on the three-entry RTL
(`BENCH PASS`, 112 FLUSHes). With the fold's link condition taken out of
the RTL, `fold_by_link_near` fails with 18 check misses, for example:

.. code-block:: text

   CHECK FAILED cycle 10203 (9601023): FLUSH tag 25 queue 34 pages 30..30 (edge 10124, status 02) did not read link 0, which it must read
   BENCH FAIL

`fold_by_link_far`, whose third record arrives two or three cycles after the
second, passes on that RTL too, since the second has left the queue by then.
The twelve runs of the locked bench all pass on it (16 items), so only the
new case catches it.

The pipeline protocol model follows the new queue (three entries that hold
one link's pages, folding only into an entry of the same row and link, one
result). It explored 6,808,149 states in 221 s with no error, and with the
link condition removed it failed its idle-row invariant after 507,771
states.

6 Outline
=========

The floorplan stage was run on the three-entry netlist without a frozen
outline, and then with the core one street step wider (FLW-0011, FLW-0015):

.. code-block:: text

   [INFO FLW-0011] cells 12720.4 um2, macros and halos 12986.9 um2, core 243.136 x 151.200 um (1.61:1), street 27.216 um, spine 59.52 um
   [INFO FLW-0015] die 245.296 x 153.360 um, rows 23721.2 um2, taps 127.4 um2, utilization 53.6%
   [INFO FLW-0011] cells 12720.4 um2, macros and halos 12986.9 um2, core 244.864 x 151.200 um (1.62:1), street 27.648 um, spine 59.52 um
   [INFO FLW-0015] die 247.024 x 153.360 um, rows 23982.5 um2, taps 146.7 um2, utilization 53.0%

The estimated core lies 0.6 points above 53%, outside the floorplan check's
0.5, and the one a street step wider gives 53.0%. It is frozen: die 247.024
x 153.360 um, 37,883.6 um2, 3,813.9 um2 (9.1%) less than release 1.0's
41,697.5 um2. The edges, pin order, macro rows and supply plan are those of
release 1.0, and the scripts find them by query on the new outline. On the
two-entry netlist the same steps had given a core of 239.680 x 151.200 um at
52.7%. The CI layout run (`make ci-layout`: placement, the floorplan check
and its bad inputs, the flow's damage tests, `signoff run --early` and the
placed-database SDC check) passed on that outline and netlist.

7 Mutants and coverage
======================

`signoff run --only mutants` on the two-entry RTL, and again on the
three-entry RTL with the extra run of the pipeline cases, passed: 27 of 30
mutants caught in the whole design (90%, at least 85%) and 15 of 20 in the
control logic (75%, at least 70%), as in run 012. The survivors are the same
mutants as in run 012's sign-off, at shifted line numbers: three in the
whole design (a counter gate's enable, one pipeline's `sweep_done` in the
register block's AND, the acknowledgment engine's gate enable) and five in
the control logic (the write squash term of `store_next`, the reset value of
`write_store`, a held lookup's kind in the crossbar, the crossing's reset of
the acknowledge toggle, a context group's event decode for its clock gate).
None is new, so no test was added for a survivor. `signoff run --only
coverage` on the three-entry RTL with the extra run passed with 100% of
lines (1,205 of 1,205) and 99.5% of branches (399 of 401), the two left
being those of release 1.0 (verification plan, section 7).
