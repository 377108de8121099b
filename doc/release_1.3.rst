==============================
Masterton-PFE release 1.3 note
==============================

Release 1.3 is release 1.1's design with three repairs of the RTL and one
of the constraints, implemented once more from synthesis in the frozen
outline, with the spare islands of release 1.2's flow placed ahead of
detailed placement. Its ports, registers and timing budgets are those of
release 1.1. It is the build of run 022: `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit b791c0e with an empty
build folder, on 30 December 2026, at the fixed thread count of 12.
Release 1.3 is not signed off: the sign-off run ended in SIGNOFF OPEN on
setup at SS (-34.8 ps, listed as pending), and the starting utilization
(53.8%) is outside its band and listed as pending. Release 1.1 stays the
signed-off release.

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

The flow is that of release 1.2 with a repair stage that adds a hold
buffer round after the clock round: the spare stage on the stitched
database, then legalization, the clock tree, routing, the repair stage,
the final stage and the views, and `make signoff` runs the sign-off
command and every project script. The outline, pins, supply grid and
floorplan scripts are release 1.1's.

2 Figures
=========

Run 022's sign-off run passed 27 checks, the rebuilt check among them, and
read OPEN on slack, whose one miss (setup at SS) stands in the pending
list; six checks did not apply (lock, frozen, antenna, levels, faults and
record). The main figures are given below against release 1.1 (run 014).

================================== =================== ===================
Figure                             Release 1.1         Release 1.3
================================== =================== ===================
logic cells after synthesis        94,060              95,509
cells after synthesis              103,433             105,176
flip-flops (scan chains)           13,223              13,277
placed cells                       113,589             117,030, 1,271 of
                                                       them spares
starting utilization               53.0%               53.8%
die                                247.024 x 153.360   247.024 x 153.360
                                   um                  um
setup WNS at SS / TT / FF          +1.1 / +140.6 /     -34.8 / +147.9 /
                                   +209.4 ps           +224.7 ps
hold WNS at SS / TT / FF           +11.9 / +9.2 /      +5.7 / +6.1 /
                                   +7.1 ps             +5.8 ps
port register skew                 19.0 ps             27.0 ps
clock-pin slew at TT               35.8 ps             43.8 ps
static IR drop, VDD / VSS          1.22% / 1.22%       1.22% / 1.22%
power at TT, load window           80.65 mW            80.62 mW
leakage                            2.52 mW             2.52 mW
idle-to-load, standard cells       13.6%               13.3%
SLVT share                         21.0%               20.5%
lookup, every bank                 7 cycles            7 cycles
records per cycle                  3.323               3.323
wire length                        737,016 um          758,618 um
================================== =================== ===================

The setup misses at SS are the reg-to-reg paths from
`u_tracker/restore_context[4]` to the port register `u_tracker/spine_open`
(-34.8 ps) and into `u_tracker/flush_req_ready` (-1.3 ps), whose capture
clocks the repair stage's clock round leaves early within their leaves
(run 022's record, section 3).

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
1.3     b791c0e       12           022   OPEN
======= ============= ============ ===== ===============

Release 1.2 (the spare islands on release 1.1's RTL) was never signed off.
Its last development build is run 019, and commit b9de0a9 builds it.

4 Known limits
==============

The limits of release 1.1 stand (its note, section 3, and the README). In
addition:

* Setup at SS misses by 34.8 ps (listed in `signoff/pending`).
* The starting utilization in the frozen outline is 53.8%, outside the
  floorplan check's 0.5 points of 53% (listed in `signoff/pending`). Seven
  attempts missed (run 021's record, section 2, and run 022's, section 4).
* The metal-only trial and the interface check against release 1.1 were
  not run on release 1.3.
* The head of main adds a skew round to the repair stage after b791c0e
  and the clock-leaf table that it gives; on run 022's routed database its
  repair stage ends at -19.2 ps (run 023), and it has not been signed off.
