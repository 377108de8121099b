================================
Masterton-PFE release 1.0.1 note
================================

Release 1.0.1 hands the Masterton-PFE block to chip integration with
constraints that load in any timer. The RTL, the flow and the database are
those of release 1.0. It is the build of run 012: `make signoff` from a
clean clone of commit 8df5d81 with an empty build folder, on 26 December
2026, as recorded in `runs/012_release_1.0.1.rst`. Later commits change
only the README, the documents and the run records, which no stage of
`make signoff` reads.

1 What changed
==============

Release 1.0 delivered `pfe_func.sdc` and `pfe_shift.sdc` as plain copies of
the project's constraints. Those source the sign-off command's clock
arrival procedures from this machine's install and resolve each port
budget's reference pin when they are read, so no other timer could load
them. Release 1.0.1 replaces them in the views with one standalone SDC file
for each mode and corner:

====================== ==================================================
File                   Serves
====================== ==================================================
`pfe_func_slow.sdc`    functional mode, SS 0.63 V 100 C
`pfe_func_fast.sdc`    functional mode, FF 0.77 V 0 C
`pfe_shift_slow.sdc`   scan shift mode, SS
`pfe_shift_fast.sdc`   scan shift mode, FF
====================== ==================================================

`make views` writes them (`flow/standalone_sdc.tcl`) at the end of an
openroad session that reads the final database, the corner's SPEF and the
project's SDC as sign-off reads them. They hold the clocks, uncertainty,
derates with the SRAM derates, case analysis, driving cells and loads,
every port delay with the register clock pin that sign-off resolves named
by `-reference_pin`, and every exception under its written reason; no
`source`, no procedure and no path. The reference pin differs between SS
and FF, hence one file per corner (integration notes, section 6.1). The
files in `constraints/` stay as sign-off reads them.

`make check-sdc`, which `make signoff` now runs, times the block on the
views' netlist and each corner's SPEF in both modes twice, in openroad with
the project's SDC and in a plain OpenSTA session with the standalone file,
and fails unless setup and hold WNS and TNS and the worst slack of each port
group agree within 0.1 ps. `make check-sdc-bad` is seen to fail on the func
SS file with the north inputs moved by 20 ps; CI runs both on the placed
database.

`make signoff` now builds the views' sessions side by side and runs the
checks that read only the views (the SDC check, scan shift, four-state
simulation) beside the sign-off run. No stage before the views changed.

2 State
=======

The block is signed off. Run 012's sign-off run ended in SIGNOFF PASS for
pfe, with 29 checks passed and five not applicable (frozen, antenna,
rebuilt, levels and faults, each with the command's own reason). Its
record check matched all 30 figures of `runs/signoff.csv`, which run 011
wrote, and its final database and netlist are bit for bit those of run
011. The project's own scripts passed: `check_sdc` (96 figures agree within
0.1 ps in both modes at SS and FF) and its bad input, the scan shift
simulation of all eight chains, `check_xstate`, `check_idle_power`,
`check_slvt`, `check_lookup` and `check_idle_gates`. No row stands in
`signoff/pending`. The figures of release 1.0's note, section 3, stand
unchanged.

3 Known limits
==============

The limits of release 1.0 stand (its note, section 4, and the README). In
addition:

* Each standalone file serves one corner; no typical-corner file is written,
  as no typical view is.
* The block was timed with run-time copies of the kit's sequential Liberty
  files in which the clock gates' CLK to GCLK arcs have no `when`
  condition, since OpenSTA passes no clock through a gate whose `SE` is held
  at 1 under that condition. A chip timer that reads the kit's files as they
  stand times fewer registers in shift mode (integration notes, section
  6.1).
* The check compares the standalone files with the project's SDC in the
  project's own sessions; whether another vendor's timer reads them alike
  was not run, since no other timer is on this machine.
