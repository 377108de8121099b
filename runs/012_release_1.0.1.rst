===========================================================
Run 012: standalone constraints in the views, release 1.0.1
===========================================================

Release 1.0 handed over the project's SDC files as plain copies. They
source the sign-off command's clock arrival procedures and resolve each
port budget's reference pin when they are read, so no timer without this
machine's install could load them. Run 012 is release 1.0's RTL, flow and
database with standalone SDC files in the views and a check of the
project's own that times them against the project's SDC. It is the run of
release 1.0.1.

1 Cause and fix
===============

The budgets in `constraints/pfe_func.sdc` and `constraints/pfe_shift.sdc`
count from the mean register clock arrival: `at_mean_arrival` picks the
register clock pin nearest that mean at the loaded corner and returns it
as a `-reference_pin`. The views now carry, for each mode and corner, the
constraints as the timer held them after reading the project's file, in a
plain SDC (`flow/standalone_sdc.tcl`, run by `make views`). The writer wraps
each constraint command for the session, records its arguments as they
arrive (objects by their full names, the chosen reference pin, numbers that
variables held) and the line of the project's file that made the call, and
writes the commands in that order under the file's own comment lines. It
stops on a line of the project's file that starts with a command it does
not record.

The first version, on run 011's database, gave reference pins that matched
sign-off's in functional mode and missed them in shift mode (SS
`u_return/g_link[3].port_entry[8]$_DFFE_PP_/CLK` and FF
`u_registers/inject_bank[2]$_SDFFE_PP0P_/CLK`, where sign-off's constraints
report names the functional pins), with hold at FF +6.9 ps against
sign-off's +4.9 ps. The cause is the kit's clock gate. Its CLK to GCLK arc
carries `when : "(ENA) + (!ENA * SE)"`, and with `SE` held at 1 OpenSTA
passes no clock through the gate, so the gated registers fell out of the
clock's registers and out of the mean. The writer and the check now read
run-time copies of the kit's sequential Liberty files without that
condition on the GCLK timing arcs (`flow/icg_liberty.py`, 10 arcs a file),
and the shift files then named the same pins as sign-off.

2 How the run was made
======================

A clean clone of commit 8df5d81, with an empty build folder, started `make
signoff` (without `--record`) on 26 December at 14:42 UTC with the flow's
fixed thread count (8). `make signoff` now builds the views' sessions side
by side and runs the standalone SDC check, its bad input, the scan shift
simulation and the four-state simulation beside the sign-off run; the
drop map and the other project checks follow it. No stage before the views
changed since release 1.0.

The flow reached the final database at 17:19 UTC, 2 h 37 min after the
start (run 011: 2 h 58 min), and its reports, the routed database, the
final database and the netlist are bit for bit those of run 011. The GDS
differs only in its date records (section 5). The views followed by 17:28,
and the sign-off run ended at 19:08 (section 4). `make signoff` ended with
status 0 at 19:34 UTC, 4 h 52 min after it started (run 011: 5 h 22 min).

3 Standalone SDC check
======================

`make check-sdc` timed the block on the views' netlist and each corner's
SPEF, in both modes, once in openroad with the project's SDC as sign-off
reads it and once in a plain OpenSTA session (`sta`) with the standalone
file. The tolerance is 0.1 ps. The worst figures are given below (ps); the
whole table of 96 figures is `build/flow/stages/sdc_check/check_sdc.rst`.

============ ============ ========== ========== ========== ====================
Mode, corner Setup WNS    Hold WNS   Setup TNS  Hold TNS   Largest difference
============ ============ ========== ========== ========== ====================
func, SS     +2.5403      +10.9598   0          0          0.0000
func, FF     +214.8995    +4.9067    0          0          0.0000
shift, SS    +5,497.3919  +10.9598   0          0          0.0000
shift, FF    +5,734.2180  +4.9067    0          0          0.0000
============ ============ ========== ========== ========== ====================

Both sessions gave each of the 96 figures to the fourth decimal, and
`check_sdc: PASS`. The worst input slacks in functional mode at SS were
+2.5 ps for the south group (`link3_record_valid`), +58.4 ps for the north
group, and at FF the worst hold +13.0 ps (south), +13.0 ps (north), +14.2 ps
(APB) and +13.5 ps (scan). The same check on run 011's database, made
while this run was being prepared, gave the same table, and run 012's four
standalone files are byte for byte those written from run 011's database.

The figures also equal sign-off's own slack of run 012 at the same modes
and corners (`report.json`): setup at SS +2.54 ps in functional and
+5,497.392 ps in shift mode, at FF +214.9 and +5,734.218 ps; hold +10.96 ps
at SS and +4.907 ps at FF in both modes.

`make check-sdc-bad` moved the north group's input delays in
`pfe_func_slow.sdc` by 20 ps (`tests/cases/sdc_damage.py`: `-max 380` to
400, `-min 0` to 20) and the check failed with its own verdict:

::

    check_sdc: miss: func_slow north_in_setup: project 58.3907 ps, standalone 38.3907 ps
    check_sdc: miss: func_slow north_in_hold: project 64.4804 ps, standalone 84.4804 ps
    check_sdc: FAIL

Each file names its corner in its banner, counts its port delays from the
pins below and holds the project's 39 (func) or 31 (shift) constraint
commands after its `set_units` and `set_operating_conditions` lines.

========= ===== ================================================================
Corner    Clock Reference pin, in both modes
========= ===== ================================================================
SS        clk   `u_tracker/g_group[7].u_group/status[83]$_SDFF_PP0_/CLK`
SS        pclk  `u_cdc/held_wdata[30]$_DFFE_PP_/CLK`
FF        clk   `u_tracker/g_group[3].u_group/queue[151]$_DFFE_PP_/CLK`
FF        pclk  `u_cdc/held_wdata[30]$_DFFE_PP_/CLK`
========= ===== ================================================================

These are the pins that sign-off's constraints report of run 012
(`build/signoff/pfe/timing/MODE/CORNER/effective.sdc`) names at SS and FF
in both modes.

4 Sign-off of run 012
=====================

The sign-off run (`signoff run signoff/pfe.toml -j 6`, 17:28 to 19:08
UTC, beside the SDC check, the scan shift simulation and the four-state
simulation for its first 17 minutes) ended in **SIGNOFF PASS** for pfe: 29
checks passed, and frozen, antenna, rebuilt, levels and faults were not
applicable, each with the command's own reason. The record check compared
the run with `runs/signoff.csv`, written by run 011, and passed on all 30
figures. Of the report's 133 figures, every one equals run 011's except the
RTL simulation's run time. Setup at SS is +2.5 ps (`link3_record_valid`
into `g_ingress[3]` `transfer_count[3]`), hold +11.0 ps at SS, +7.7 ps at
TT and +4.9 ps at FF, port skew 18.7 ps at FF, clock-pin slew 46.8 ps at
TT, and the clock tree's mean latency at SS 375.8 ps with 58.1 ps of skew.

The project's own scripts ran on the same files:

================== ===========================================================
Check              Result
================== ===========================================================
check_sdc          PASS, 96 figures agree within 0.1 ps (section 3)
check_sdc, bad     FAIL as it must, naming the north inputs' setup and hold
input
scan shift         PASS, 8 chains, 15,735 flip-flops
check_xstate       PASS, no unknown sample of 16 control outputs over 2,452
                   `clk` and 231 `pclk` cycles after reset release
check_idle_power   PASS, 3.531 mW idle over 29.610 mW load, 11.9% against 15%
check_slvt         PASS, 23.0% of 131,669 logic cells against 28%
check_lookup       PASS, 7 cycles on every bank against 8
check_idle_gates   PASS, every enable of the 45 clock gates low 64 idle
                   cycles after 17 FLUSHes and 68 reads
================== ===========================================================

5 Views of run 012
==================

`make signoff` built the views from run 012's final database, the two
corners' sessions side by side (17:19 to 17:28 UTC), then the four
standalone SDC files. Every view that release 1.0 also delivers was
compared byte for byte with run 011's: the LEF, the netlist and the four
Liberty models are identical, and the SPEF files and the GDS differ only
in their date (the SPEF's `*DATE` line; the GDS's 246 BGNLIB and BGNSTR
date records, with every other record equal). `make views-compare` was
therefore not run again; run 011's record, section 5, holds its table.
The views are listed below.

====================== ======================================== ==========
File                   Contents                                 Against
                                                                run 011
====================== ======================================== ==========
`pfe.gds`              layout                                   dates only
`pfe.v`                final netlist                            identical
`pfe.lef`              abstract                                 identical
`pfe_slow.lib`,        late and early timing models at SS       identical
`pfe_slow_early.lib`
`pfe_fast.lib`,        late and early timing models at FF       identical
`pfe_fast_early.lib`
`pfe_slow.spef`,       parasitics at SS and FF                  dates only
`pfe_fast.spef`
`pfe_func_slow.sdc`,   standalone constraints, functional mode  new
`pfe_func_fast.sdc`
`pfe_shift_slow.sdc`,  standalone constraints, shift mode       new
`pfe_shift_fast.sdc`
====================== ======================================== ==========

6 CI
====

A dry run of `.ci/run` from a clean clone of commit 8df5d81, with an empty
HOME, at low priority beside run 012's flow, ended with status 0 in 25 min
50 s (14:44:58 to 15:10:48 UTC). Its new step, `make check-sdc-ci` on the
placed database with estimated parasitics and an ideal clock, took 2
minutes: 24 figures agreed (setup WNS -131.3 ps and hold WNS -9.0 ps there,
before the tree, in both sessions), and the bad input failed naming the
north inputs' setup (164.5 against 144.5 ps) and hold (65.0 against 85.0
ps). The aim is 20 minutes.

7 Unchecked and open
====================

* The standalone files were read by OpenSTA only; no other timer is on
  this machine.
* Each file serves one corner; no typical-corner file is written, as no
  typical view is.
* A chip timer that reads the kit's sequential Liberty as it stands times
  fewer registers in shift mode (section 1).
* The check's text rules (no `source`, procedure, sign-off procedure or
  path of this machine) have no bad input in the make targets; they were
  seen to fail once by hand on a copy of `pfe_func_slow.sdc` with a
  `source /opt/signoff/sdc.tcl` line and a procedure added (four misses
  named, `check_sdc: FAIL`), and on a missing figures file.
