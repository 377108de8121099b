# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Routed layout of run 011](runs/011_routed_layout.png)

The picture is the routed layout of run 011, the run of release 1.0, whose
routed database run 012 (release 1.0.1) repeats bit for bit (M2
blue, M3 cyan, M4 green, M5 yellow, M6 orange, M7 red, supply straps on M8
and M9 grey). The 16 summary macros stand in a north and a south row, each
pipeline in the street between its two macros, and the flush tracker with
its context macro in the centre. `runs/005_placed_units.png` shows the
placement coloured by unit.

## Release 1.1 (being built)

The RTL and outline of release 1.1 are in this commit: an area recovery of
the summary pipelines to 94,060 logic cells after synthesis (103,450 cells
with buffers and ties, against 108,623 and 119,505 in release 1.0), in an
outline derived again at 53.0% of the free rows (die 247.024 x 153.360 um,
37,883.6 um2, 9.1% smaller). The locked testbench passes on it (3.323
records a cycle, lookup 7 cycles on every bank), with the mutant and
coverage checks (`runs/013_area_recovery.rst`). Its release run, run 014,
had reached sign-off when this was written. Its repair stage, which now
resolves the port budgets' reference pin as sign-off does, ended at +1.1 ps
of setup at SS and +7.1 ps of hold at FF. Until run 014's record is in
`runs/`, release 1.0.1 below is the signed-off release, and the target
table gives its figures.

## Release 1.0.1

Release 1.0.1 is **signed off**. Run 012 took release 1.0's RTL, flow and
frozen outline (die 257.392 x 162.000 um) through `make signoff` from a
clean clone of commit 8df5d81 with an empty build folder. Its sign-off run
ended in **SIGNOFF PASS** for pfe, with 28 checks passed and six not
applicable (frozen, antenna, rebuilt, levels, faults and record, each with
the command's own reason); its record check matched `runs/signoff.csv`, the
figures of run 011. Every one of the project's own scripts that `make
signoff` runs passed: the standalone SDC check (`check_sdc`, new in this
release) and its bad input, the scan shift simulation of all eight chains,
`check_xstate`, `check_idle_power`, `check_slvt`, `check_lookup` and
`check_idle_gates`. `signoff/pending` is empty. The routed database of run
012 is bit for bit that of run 011, since the flow repeats exactly at its
fixed thread count.

Release 1.0.1 changes the hand-off constraints only. The views hold a
standalone SDC for each mode and corner (`pfe_func_slow.sdc`,
`pfe_func_fast.sdc`, `pfe_shift_slow.sdc`, `pfe_shift_fast.sdc`), with the
register clock pin that each port budget counts from named and without any
procedure or path of this machine, in place of release 1.0's copies of
`constraints/`, which load only with the sign-off command's procedures
(integration notes, section 6.1). The other views (GDS, netlist, abstract
LEF, late and early timing models and SPEF at SS and FF) are those of
release 1.0. The release note is
[doc/release_1.0.1.rst](doc/release_1.0.1.rst); the chip's side is in the
[integration notes](doc/integration.rst).

Release 1.0.1 is the build of commit 8df5d81 and release 1.0 that of
commit 58bf9ed ([doc/release_1.0.rst](doc/release_1.0.rst)). A checkout of
either commit builds it with the same `make signoff`, at that commit's
fixed thread count of 8.

## Targets

The table gives every target of the specification with its measured figure
from run 012: `make signoff` from a clean clone of commit 8df5d81 with an
empty build folder, on 26 December 2026, at the flow's fixed thread count
(`runs/012_release_1.0.1.rst`). Each figure equals run 011's, the run of
release 1.0. The commits after 8df5d81 change only the README, the
documents and the run records, which no stage of `make signoff` reads.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.39 | `+test=throughput`, run 012 | met |
| Cycles per FLUSH | at most 8.0 | 8.0 | `+test=throughput`, run 012 | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on every bank (`check_lookup`) | `+test=lookup`, run 012 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 | +2.5 ps at SS (`link3_record_valid` into `g_ingress[3]` `transfer_count[3]`); +139.8 ps at TT, +214.9 ps at FF | run 012 | met |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 | +11.0 ps at SS, +7.7 ps at TT, +4.9 ps at FF | run 012 | met |
| South link ports | 470 ps in and out | met: every input and output check passes at SS, TT and FF | run 012 | met |
| North transport ports | 380 ps | met | run 012 | met |
| APB ports | 4.0 ns of 10 ns | met | run 012 | met |
| Port register skew | 5% of the period (47.05 ps) | 17.9 ps at SS, 18.6 ps at TT, 18.7 ps at FF; 0 of 463 port registers over | run 012 | met |
| SLVT share of cells | at most 28% | 23.0% of 131,669 logic cells (`check_slvt`) | run 012 | met |
| Starting utilization | 53% of free area | 53.0% of 27,755 um2 | run 012 floorplan | met |
| Die area (frozen outline) | at most 41,697.6 um2 | 41,697.504 um2 (257.392 x 162.000 um) | run 012 | met |
| Static IR drop per rail | at most 2.5% | 1.37% (9.61 mV) on VDD, 1.30% (9.13 mV) on VSS | run 012 | met |
| Idle-to-load standard-cell power | at most 15% | 11.9% (3.531 mW idle over 29.610 mW load) (`check_idle_power`) | run 012 | met |
| Cell count | planned about 50,000; size check at most 150,000 | 119,488 after synthesis, 131,669 routed | run 012 | over the plan, within the check |

The figures come from the whole sign-off run of run 012
(`runs/012_release_1.0.1.rst`), whose record check matched every figure of
`runs/signoff.csv` (run 011), and the project's own scripts on its final files.
The clock tree's mean latency at SS was 375.8 ps and its skew 58.1 ps (run
008: 375.6 and 71.9 ps), and the clock-pin slew at TT 46.8 ps against 60
ps. The load window's power was 85.65 mW at TT (56.04 mW of it in the
macros). No pin was over a slew or capacitance limit, the router left no
violation on 836 mm of wire, and DRC judged no violation (47,294 stock
markers in 19 rules that stock blocks break too, on 89 of the die's 442
windows, as the command draws them). The mutant check caught 27 of 30
mutants over all modules and 15 of 20 in control logic, and coverage was
100% of lines and 99.5% of branches. Equivalence and the RTL comparison
compare with `scan_en` = 0 only, and 504 of the RTL comparison's 48,678
points rest on 20,000 random cycles rather than a proof. Figures that touch
the SRAMs rest on their typical-only timing views and are estimates, and
the IR drop is that of the block alone, fed over its 12 supply pins on M9
(drop map of run 011, which run 012 repeats: `runs/011_ir_map.png`).

## Measured results for integration

The FLUSH lookup latency, from a FLUSH transfer to `link<N>_read_valid`, in
the lookup run of run 012's sign-off bench (`+test=lookup`), for each queue
group (queue number modulo 8, which covers every bank at four banks), is
given below. The limit is 8 cycles.

| Queue group | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Lookup (cycles), run 012 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 |

The standard-cell power with the clock running and no traffic (the
workload run's idle window, 9,748 to 11,630 ns) was 3.531 mW, against
29.610 mW in its load window (3,415 to 8,790 ns), an idle-to-load ratio of
11.9% against the 15% cap (`check_idle_power`, run 012; run 008: 11.6%).

## What is open

Nothing is open against the specification's targets. The following limits
and weaknesses stand:

* A read reported after its FLUSH has timed out is reached only with
  `TIMEOUT` below its supported minimum of 64, so the `errors` run sets it
  to 8 for that one FLUSH (verification plan, section 6).
* The design also holds a FLUSH in its port register, and starts its timeout
  later, while the previous lookup is held in a crossbar or the restore
  engine claims the spine. Section 8 of the interface specification names
  only a full context table and a held `read_ready`, and no run checks a
  timeout window under that contention (verification plan, section 6).
* No bench run catches a clock gate held open, so mutants 10, 16 and 110
  survive the mutant check. The project's own `check_idle_gates`, run by
  `make signoff` and CI, sees each of them.
* The SRAMs have typical-only timing views. Every path that touches a
  macro pin (the macros' setup, hold and clock-to-output) is an estimate at
  SS and FF, with the constraints' macro derate of 10%. No arc of the
  timing models starts or ends at a macro pin, but the models' minimum
  clock tree path lies near the SRAM clock pins' arrival (integration
  notes, section 8).
* The static IR drop is that of the block alone, fed over its 12 supply
  pins on M9; the chip's own drop comes on top (integration notes,
  section 3).
* The cell count (119,488 after synthesis, about 132,000 routed) is over
  the first plan's 50,000 and within the size check's 150,000 (plan,
  section 6).
* The SDCs do not limit clock-path slew; sign-off's own limit (60 ps at TT)
  is the one that holds it.
* DRC ran the kit's deck on 89 of the die's 442 windows, which the
  sign-off command draws; the rest of the die was not run through the deck.
  LVS traced the GDS's metal and vias to the cells' pins, since the kit has
  no LVS deck, and the SRAMs are black boxes taken as their LEF pins.
* The SRAMs' power comes from their Liberty views alone, and glitch power is
  left out (activity from a simulation without cell delays), so the power
  figures are estimates.
* The standalone SDC files were read by OpenSTA only, since no other timer
  is on this machine, and each serves one corner (SS or FF). The block was
  timed with run-time copies of the kit's sequential Liberty files in which
  the clock gates' CLK to GCLK arcs have no `when` condition; a timer that
  reads the kit's files as they stand passes no clock through a gate whose
  `SE` is held at 1, and so times fewer registers in shift mode
  (integration notes, section 6.1).
* CI (`make ci`: the bench, mutants, coverage and the flow to global
  placement with the standalone SDC check on the placed database, side by
  side) passed a dry run from a clean clone of commit 8df5d81 with an empty
  HOME in 25 min 50 s, run at low priority beside run 012's flow on the same
  machine, against an aim of 20.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/` | top-level testbench, scan shift, four-state and idle clock-gate benches |
| `model/` | Murphi protocol models, Python reference model and case generator |
| `tests/cases/` | directed cases (generated), flow and floorplan bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings, the project's Tcl stages and view writers |
| `scripts/` | floorplan check, scan shift simulation, four-state simulation, SLVT, lookup, idle-power, idle clock-gate and standalone SDC checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, microarchitecture, review, verification, models, [integration notes](doc/integration.rst) |
| `runs/` | run table, run records and pictures |

## Tools and commands

The project needs the `signoff` command (the project's sign-off tool), Verilator
5, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, OpenSTA (`sta`, for the standalone SDC check), KLayout, Icarus Verilog and Python 3. `make model` also needs rumur
(Debian package).

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/pfe.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make model` | both Murphi models and the reference model's self-test |
| `make synth floorplan pdn scan place stitch detail cts groute droute eco final gds` | the flow stages, each saving its database under `build/flow/stages/`; `eco` is the repair stage on the routed database |
| `make ir-map` | the static drop map of both rails from the whole sign-off run's IR check (`make signoff` draws it) |
| `make views` | hand-off views in `build/flow/stages/views/`: GDS, netlist, abstract LEF, a timing model and SPEF at SS and FF, and a standalone SDC for each mode and corner (`pfe_func_slow.sdc`, `pfe_func_fast.sdc`, `pfe_shift_slow.sdc`, `pfe_shift_fast.sdc`; integration notes, section 6.1) |
| `make check-sdc`, `make check-sdc-bad` | each standalone SDC timed in a plain OpenSTA session against the project's SDC as sign-off reads it, on the views' netlist and SPEF: setup and hold WNS and TNS and each port group's worst slack within 0.1 ps, table in `build/flow/stages/sdc_check/check_sdc.rst`; the bad-input run with the north inputs moved by 20 ps (`make check-sdc-ci`: both on the placed database, in CI) |
| `make clock-insertion` | the clock arrival at the registers, SRAM clock pins and clock gates of the final database, with the views' SPEF, at SS and FF (integration notes, section 4) |
| `make views-compare`, `make views-compare-bad` | the timing models and the LEF against the flat block, with a table in `build/flow/stages/views_compare/`; the bad-input run with one LEF pin moved |
| `make scan-shift`, `make own-checks` | the scan shift simulation and the project's other checks, on the final files and, for the idle clock-gate check, on the RTL |
| `make flow-ci` | the flow through global placement, the floorplan check and the flow's bad-input test |
| `make early` | `signoff run signoff/pfe.toml --early` on the placed database |
| `make ci` | what CI runs: `.ci/run` calls it |
| `make signoff` | the flow to GDS and the views, then `signoff run signoff/pfe.toml` (every check) with the standalone SDC check and its bad input, the scan shift simulation and the four-state simulation beside it, and after it the drop map and the project's other checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.
