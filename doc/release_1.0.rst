==============================
Masterton-PFE release 1.0 note
==============================

Release 1.0 hands the Masterton-PFE block to chip integration. It is the
build of run 011: `make signoff SIGNOFF_FLAGS=--record` from a clean clone
of commit 58bf9ed with an empty build folder, on 26 December 2026, as
recorded in `runs/011_release.rst`. Later commits change only the README,
the documents and the run records, which no stage of `make signoff` reads.

1 What is delivered
===================

`make views` builds the hand-off views from the final database into
`build/flow/stages/views/`: the GDS, the final netlist, the SDC of each mode
(`func`, `shift`), the abstract LEF, a late and an early Liberty timing
model and a SPEF at SS and at FF. How the chip uses them, with the pin map,
supplies, clocks, resets, port budgets, scan and keep-outs, is in the
Masterton-PFE integration notes.

2 State
=======

The block is signed off. Run 011's sign-off run ended in SIGNOFF PASS for
pfe, with 28 checks passed and six not applicable (frozen, antenna,
rebuilt, levels, faults and record, each with the command's own reason),
and the project's own scripts that `make signoff` runs after it passed: the
scan shift simulation of all eight chains, `check_xstate`,
`check_idle_power`, `check_slvt`, `check_lookup` and `check_idle_gates`.
No row stands in `signoff/pending`. The RTL is that of run 007 and the
outline the frozen one (die 257.392 x 162.000 um). The views passed `make
views-compare` against the flat block with no miss.

3 Figures of run 011
====================

================================ ==================================== ==========================
Target                           Run 011                              Limit
================================ ==================================== ==========================
setup at SS                      +2.5 ps                              0, with 5% derate and 30
                                                                      ps uncertainty
hold at SS, TT, FF               +11.0, +7.7, +4.9 ps                 0, with 8 ps uncertainty
port register skew at SS, TT, FF 17.9, 18.6, 18.7 ps, none over       47.05 ps
clock-pin slew at TT             46.8 ps                              60 ps
static IR drop, VDD and VSS      1.37% and 1.30%                      2.5%
idle-to-load standard-cell power 11.9% (3.531 over 29.610 mW)         15%
SLVT share of logic cells        23.0% of 131,669                     28%
FLUSH lookup                     7 cycles on every bank               8 cycles
records per cycle, cycles per    3.39, 8.0                            at least 2.0, at most 8.0
FLUSH
die area                         41,697.504 um2                       41,697.6 um2
================================ ==================================== ==========================

The clock tree's mean latency at SS is 375.8 ps (FF 220.8 ps), with 58.1
ps of skew at SS. The load window's power is 85.65 mW at TT, 56.04 mW of it
in the macros. The routed block has 131,669 cells on 836 mm of wire.

4 Known limits
==============

* The SRAMs have typical-only timing views, so every path, power and drop
  figure that touches them is an estimate; power leaves out glitches.
* DRC ran the kit's deck on 89 of the die's 442 windows, which the sign-off
  command draws; LVS traces metal and vias to the cells' pins, since the kit
  has no LVS deck; the SRAMs have no layout, and the chip's GDS needs their
  layouts from elsewhere.
* Equivalence and the RTL comparison compare with `scan_en` = 0 only; 504 of
  the RTL comparison's 48,678 points rest on 20,000 random cycles.
* The static drop is the block's own, fed over its 12 supply pins on M9;
  the chip's drop comes on top (integration notes, section 3).
* The timing models were compared with the flat block at the SDC's 6 fF load
  only, and hold functional mode only (integration notes, section 8).
* The mutant check's survivors, the bench's limits (a read reported after its
  timeout is reached only at `TIMEOUT` 8; a FLUSH held in its port register
  for causes that the interface does not name) and the cell count over the
  first plan are listed in the README, under what is open.
