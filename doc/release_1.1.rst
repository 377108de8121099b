==============================
Masterton-PFE release 1.1 note
==============================

Release 1.1 is an area recovery of the Masterton-PFE block. Its function,
ports, registers and timing budgets are those of release 1.0, and the
testbench is the same. It is the build of run 014: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 515fcdd with an empty
build folder, on 26 and 27 December 2026, as recorded in
run 014's record.

1 What changed
==============

The summary pipelines were rebuilt around smaller operations (plan,
section 6; Masterton-PFE microarchitecture, sections 4.2 to 4.6). A bank
queue entry holds one operation of one link, 58 bits instead of 88, the
queue holds three entries instead of four, the result buffer one outcome
instead of two, and the forward at distance 3 reads the write stage register
in place of a separate copy. A record folds into the youngest queue entry
only when that entry is of the same row and link, and records of the other
link of the row fold in the pipeline instead. The record ingress keeps the
next value of its transfer count in flip-flops, so that `link<N>_record_valid`
passes only a select on its way to the count. The flush tracker, crossbars,
return path and registers are unchanged.

The outline was derived again from the new netlist at 53% of the free rows
(plan, section 7.1), with the same edges, pin order, macro rows and supply
plan. The repair stage after routing now resolves the port budgets'
reference pin on the routed tree at SS in a session of its own, as the
sign-off timing does, so that its timing matches sign-off's.

2 Figures
=========

The block is signed off. Run 014's sign-off run ended in SIGNOFF PASS for
pfe, with 28 checks passed and six not applicable (frozen, antenna,
rebuilt, levels, faults and record), and the project's own scripts passed:
the standalone SDC check and its bad input, the scan shift simulation of
all eight chains, `check_xstate`, `check_idle_power`, `check_slvt`,
`check_lookup` and `check_idle_gates`. The main figures are given below
against release 1.0 (run 011).

================================== =================== ===================
Figure                             Release 1.0         Release 1.1
================================== =================== ===================
logic cells after synthesis        108,623             94,060
cells after synthesis              119,488             103,433
flip-flops                         15,735              13,223
routed cells                       131,669             113,589
die                                257.392 x 162.000   247.024 x 153.360
                                   um                  um
die area                           41,697.5 um2        37,883.6 um2
setup WNS at SS / TT / FF          +2.5 / +139.8 /     +1.1 / +140.6 /
                                   +214.9 ps           +209.4 ps
hold WNS at SS / TT / FF           +11.0 / +7.7 /      +11.9 / +9.2 /
                                   +4.9 ps             +7.1 ps
port register spread at SS         17.9 ps             19.0 ps
static IR drop, VDD / VSS          1.37% / 1.30%       1.22% / 1.22%
power at TT, load window           85.65 mW            80.65 mW
standard-cell power, load / idle   29.610 / 3.531 mW   24.616 / 3.357 mW
idle-to-load ratio                 11.9%               13.6%
SLVT share                         23.0%               21.0%
records per cycle                  3.39                3.323
lookup, every bank                 7 cycles            7 cycles
================================== =================== ===================

The flow's repair stage read +1.1 ps of setup at SS and +7.1 ps of hold at
FF, against sign-off's +1.089 and +7.122 ps (release 1.0: +8.9 ps in the
flow against +2.5 ps at sign-off).

3 Known limits
==============

The limits of release 1.0.1 stand (its note, section 3, and the README).
In addition:

* The setup margin at SS is 1.1 ps, on a path inside the flush tracker.
* The tracker is as released, 41,623 cells of the block.
* A stream of records to one queue takes one record a cycle in total,
  whichever links it comes on (interface specification, section 5), as in
  release 1.0, which the interface now states.
* Lookups to one pipeline issue at least four cycles apart, equal to the
  FLUSH port's limit of one every four cycles.
