==============================
Masterton-PFE release 1.3 note
==============================

Release 1.3 is release 1.1's design with three repairs of the RTL and one
of the constraints, implemented once more from synthesis in the frozen
outline, with the spare islands of release 1.2's flow placed ahead of
detailed placement. Its ports, registers and timing budgets are those of
release 1.1. It is the build of run 020: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 696a81f with an empty
build folder, on 28 December 2026, at the fixed thread count of 12.
Release 1.3 is not signed off: the sign-off run ended in SIGNOFF FAIL on
setup at SS (-42.1 ps, listed as pending) and on the rebuilt check of the
committed spare tables. Release 1.1 stays the signed-off release.

1 What changed
==============

The repairs are listed below. Each has a test in the repairs testbench
(`tb/pfe_repairs_tb.sv`, Masterton-PFE verification plan, section 2.2),
which fails on release 1.1's RTL and passes on release 1.3's.

========================================== ==========================================================
Repair                                     Design
========================================== ==========================================================
restore and acknowledgment order           Both engines serve the contexts in round-robin order,
                                           from the last context served, in place of the lowest
                                           context first, which starved FLUSHes in high contexts
                                           while the low ones were freed and refilled (interface
                                           specification, section 6.3).
core ports at a core reset                 The registers behind every core `ready` and `valid`
                                           output clear at the fourth `clk` edge after `rst_n`
                                           falls, the edge at which their unit enters reset, so
                                           that no port transfers in the unit's first reset cycle
                                           (section 9.1). Each unit's reset copy is a
                                           `pfe_reset_copy` that also gives the reset of the next
                                           cycle.
read bit at a link disable                 A request that transfers in the first cycle with the
                                           link enable low is reported in `read<N>` (sections 3.3
                                           and 7.6).
macro check derate                         The SDCs of both modes derate the SRAMs' setup and hold
                                           checks by 10% (`-cell_check 1.10`), as they derate the
                                           access arcs.
========================================== ==========================================================

The flow is that of the head of release 1.2: the spare stage on the
stitched database, then legalization, the clock tree, routing, the repair
stage, the final stage and the views, and `make signoff` runs the sign-off
command and every project script. The outline, pins, supply grid and
floorplan scripts are release 1.1's.

2 Figures
=========

Run 020's sign-off run passed 26 checks, failed the rebuilt check, and
read OPEN on slack, whose one miss (setup at SS) stands in the pending
list; six checks did not apply (lock, frozen, antenna, levels, faults and
record). The main figures are given below against release 1.1 (run 014).

================================== =================== ===================
Figure                             Release 1.1         Release 1.3
================================== =================== ===================
logic cells after synthesis        94,060              95,509
cells after synthesis              103,433             105,176
flip-flops (scan chains)           13,223              13,277
placed cells                       113,589             117,053, 1,271 of
                                                       them spares
starting utilization               53.0%               53.8%
die                                247.024 x 153.360   247.024 x 153.360
                                   um                  um
setup WNS at SS / TT / FF          +1.1 / +140.6 /     -42.1 / +114.0 /
                                   +209.4 ps           +199.3 ps
hold WNS at SS / TT / FF           +11.9 / +9.2 /      +5.8 / +5.3 /
                                   +7.1 ps             +5.7 ps
port register skew                 19.0 ps             27.0 ps
clock-pin slew at TT               35.8 ps             43.8 ps
static IR drop, VDD / VSS          1.22% / 1.22%       1.22% / 1.22%
power at TT, load window           80.65 mW            80.62 mW
leakage                            2.52 mW             2.52 mW
idle-to-load, standard cells       13.6%               13.3%
SLVT share                         21.0%               20.4%
lookup, every bank                 7 cycles            7 cycles
records per cycle                  3.323               3.323
wire length                        737,016 um          758,795 um
================================== =================== ===================

The setup miss at SS is on the input path from `link2_cpl_valid` to the
completion port register `u_tracker/cpl_context_q[19]`, which passes eight
hold buffers (run 020's record, section 3).

3 Rebuilding a release
======================

Each release is rebuilt by `make signoff` from a clean checkout
of its commit with an empty build folder, at that commit's fixed thread
count, as listed below.

======= ============= ============ ===== ===============
Release Commit        Thread count Run   Sign-off
======= ============= ============ ===== ===============
1.0     58bf9ed       8            011   PASS
1.0.1   8df5d81       8            012   PASS
1.1     515fcdd       12           014   PASS
1.3     696a81f       12           020   FAIL
======= ============= ============ ===== ===============

Release 1.2 (the spare islands on release 1.1's RTL) was never signed off.
Its last development build is run 019, and commit b9de0a9 builds it.

4 Known limits
==============

The limits of release 1.1 stand (its note, section 3, and the README). In
addition:

* Setup at SS misses by 42.1 ps (listed in `signoff/pending`).
* The starting utilization in the frozen outline is 53.8%, outside the
  floorplan check's 0.5 points of 53% (listed in `signoff/pending`). Three
  attempts missed (run 021's record, section 2).
* The committed spare map and clock-leaf table are run 020's, committed
  after the run, whose rebuilt check compared run 019's.
* The repairs testbench was not an extra bench of run 020's sign-off
  settings, so its mutant and coverage checks did not count it. The head's
  settings add it.
* The head's repair stage adds a hold buffer round to run 020's. On run
  020's routed database it ended at setup -34.8 ps and hold +5.7 ps at its
  own timing (run 021); no sign-off run has been made with it.
* The metal-only trial and the interface check against release 1.1 were
  not run on release 1.3.
