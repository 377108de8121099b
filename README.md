# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Routed layout of run 008](runs/008_routed_layout.png)

The picture is the routed layout of run 008 (M2 blue, M3 cyan, M4 green, M5
yellow, M6 orange, M7 red, supply straps on M8 and M9 grey). The 16 summary
macros stand in a north and a south row, each pipeline in the street between
its two macros, and the flush tracker with its context macro in the centre.
`runs/005_placed_units.png` shows the placement coloured by unit.

## Status

The design is **not signed off**. Run 008 took the RTL of run 007, unchanged
and frozen, through `make signoff` from a clean clone in the frozen outline
(die 257.392 x 162.000 um), with a designed clock tree, a power grid change
at the macro halos and a repair stage on the routed database. Its sign-off
ended in SIGNOFF FAIL with 24 checks passed. Two misses of run 007 are
closed: the static IR drop (1.37% on VDD and 1.30% on VSS, from 2.83%) and
the slew limit (no pin over, from six); those two checks failed only
because their pending rows were still listed, and the rows are now gone.
Three misses remain, each within 5 ps of its limit: setup at SS -4.6 ps on
three input port endpoints, port skew 48.3 ps at FF against 47.05 ps (SS
and TT pass), and the clock-pin slew at TT 64.5 ps against 60 ps on six
pins. Each stands in `signoff/pending` with its cause. The project's own
scripts passed on run 008's final files (scan shift of all eight chains, `check_xstate`, `check_slvt` at 22.9%, `check_lookup` at 7 cycles on every bank, and `check_idle_power` at 11.6%).

## Targets

The table gives every target of the specification with its measured figure
and the run that gave it. Run 008 is `make signoff SIGNOFF_FLAGS=--record`
from a clean clone of commit d49df74 with an empty build folder; its repair
stage was started again, with make keeping every earlier stage, on the
repair script of commit 305ce81 (`runs/008_closure.rst`, section 2).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.39 | `+test=throughput`, run 008 | met |
| Cycles per FLUSH | at most 8.0 | 8.0 | `+test=throughput`, run 008 | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on every bank (`check_lookup`) | `+test=lookup`, run 008 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 | -4.6 ps on 3 of 32,765 endpoints (`link3_record_valid` into `g_ingress[3]`) | run 008 | open |
| Hold at SS and FF, 8 ps uncertainty | 0 | met, +5.0 ps at FF and +5.1 ps at SS | run 008 | met |
| South link ports | 470 ps in and out | met except the setup miss above, on `link3_record_valid` | run 008 | open |
| North transport ports | 380 ps | met | run 008 | met |
| APB ports | 4.0 ns of 10 ns | met | run 008 | met |
| Port register skew | 5% of the period (47.05 ps) | 48.3 ps at FF, 12 of 463 port registers over; met at SS and TT | run 008 | open |
| SLVT share of cells | at most 28% | 22.9% of 132,349 logic cells (`check_slvt`) | run 008 | met |
| Starting utilization | 53% of free area | 53.0% of 27,755 um2 | run 008 floorplan | met |
| Die area (frozen outline) | at most 41,697.6 um2 | 41,697.504 um2 (257.392 x 162.000 um) | run 008 | met |
| Static IR drop per rail | at most 2.5% | 1.37% (9.61 mV) on VDD, 1.30% (9.13 mV) on VSS | run 008 | met |
| Idle-to-load standard-cell power | at most 15% | 11.6% (3.437 mW idle over 29.567 mW load) (`check_idle_power`) | run 008 | met |
| Cell count | planned about 50,000; size check at most 150,000 | 119,488 after synthesis, 132,349 routed | run 008 | over the plan, within the check |

The figures come from the whole sign-off run of run 008 and the project's
own scripts on its final files. In that run the mutant check caught 27 of
30 mutants over all modules and 15 of 20 in control logic, coverage was
99.8% of lines and 99.3% of branches, the load window's power was 85.60 mW
(56.04 mW in the macros), the clock tree's mean latency at SS was 375.6 ps
and its skew 71.9 ps (run 007: 332.4 and 100.7 ps). Run 008's bench is that
of commit d49df74. The bench of the current commit (the bench work that
came after it) passes its twelve runs (`make bench`, 3.7 s of simulation
against the 40 s allowed), the mutant check again catches 27 of 30 and 15
of 20 with the same survivors, and coverage is 100% of lines (1,214 of
1,214) and 99.5% of branches (406 of 408); the idle clock-gate check
(`check_idle_gates`) finds all 45 enables low 64 cycles after traffic on
the unchanged RTL. The scan shift simulation passed all eight chains
(15,735 flip-flops) of run 008's final netlist, and the four-state
simulation (`check_xstate`) found no unknown control output after reset.
The IR drop is that of the block alone, with both rails fed over the
block's 12 supply pins on M9 (drop map: `runs/008_ir_map.png`). Figures
that touch the SRAMs rest on their typical-only timing views and are
estimates.

## What is open

* Setup at SS misses by 4.6 ps on three endpoints from the input port
  `link3_record_valid` (run 008). The repair stage ran one data round, which
  left -1.8 ps in the flow's own extraction; it now repeats the round while
  a violation remains, and retries a pin left without an access point
  (DRT-1231), neither of which has yet run through a whole sign-off.
* Port skew is 48.3 ps at FF against 47.05 ps, with 12 of 463 port
  registers over (run 008; SS 25.8 ps and TT 39.9 ps pass). The link 3
  return port registers hang on a leaf at the end of a long wire of the
  free registers' tree, whose delay does not shrink at FF as the cells' do.
  A second clock round at FF in the repair stage (run 009) brought them to
  +35.8 ps, but left up to 54 ps of setup to repair and a data round that
  could not be routed clean, so it was taken out (`runs/008_closure.rst`,
  section 5). Buffering the long wire in the clock tree stage is the next
  step.
* The clock-pin slew at TT is 64.5 ps against 60 ps on six pins of one
  14-sink leaf of the tracker's spine gate (run 008); not yet traced.
* No run has passed the whole sign-off at the current commit; the block is
  not signed off.
* A read reported after its FLUSH has timed out is reached only with
  `TIMEOUT` below its supported minimum of 64, so the `errors` run sets it to
  8 for that case (verification plan, section 6).
* The design also holds a FLUSH in its port register, and starts its timeout
  later, while the previous lookup is held in a crossbar or the restore
  engine claims the spine. Section 8 of the interface specification names
  only a full context table and a held `read_ready` (verification plan,
  section 6).
* No bench run catches a clock gate held open, so mutants 10, 16 and 110
  survive the mutant check. The project's own `check_idle_gates` sees each
  of them.
* The timing models are optimistic against the flat block on 75 of 100
  sampled port figures on run 007's database (`runs/007_views.rst`) and 77
  on run 008's (`runs/008_closure.rst`, section 7): they
  carry no derates and one clock-to-output arc, the late one. The chip
  times the block's ports flat until this is solved (Masterton-PFE
  integration notes, section 8). The integration notes give run 008's
  outline, pins, supplies, clock arrival and scan chains. Their lookup and
  idle figures and open items (sections 10 and 11) are still run 007's, and
  release 1.0 has not been made.
* Flat timing across a hierarchy does not apply: the block is flat.
* The SDCs do not limit clock-path slew; sign-off's own limit (60 ps at TT)
  is the one missed above.
* CI now runs the bench, the mutants, the coverage run and the flow side by
  side. A dry run from a clean clone of commit de9c2e9 with an empty HOME
  passed in 24 minutes (was 48), with the mutant check the longest part
  (1,450 s at four jobs) against an aim of 20 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/` | top-level testbench, scan shift, four-state and idle clock-gate benches |
| `model/` | Murphi protocol models, Python reference model and case generator |
| `tests/cases/` | directed cases (generated), flow and floorplan bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's Tcl stages |
| `scripts/` | floorplan check, scan shift simulation, four-state simulation, SLVT, lookup, idle-power and idle clock-gate checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, microarchitecture, review, verification, models, [integration notes](doc/integration.rst) |
| `runs/` | run table, run records and pictures |

## Tools and commands

The project needs the `signoff` command (the project's sign-off tool), Verilator
5, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout, Icarus Verilog and Python 3. `make model` also needs rumur
(Debian package).

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/pfe.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make model` | both Murphi models and the reference model's self-test |
| `make synth floorplan pdn scan place stitch detail cts groute droute eco final gds` | the flow stages, each saving its database under `build/flow/stages/`; `eco` is the repair stage on the routed database |
| `make ir-map` | the static drop map of both rails from the whole sign-off run's IR check (`make signoff` draws it) |
| `make views` | hand-off views in `build/flow/stages/views/`: GDS, netlist, SDC of both modes, abstract LEF, and a timing model and SPEF at SS and FF |
| `make clock-insertion` | the clock arrival at the registers, SRAM clock pins and clock gates of the final database, with the views' SPEF, at SS and FF (integration notes, section 4) |
| `make views-compare`, `make views-compare-bad` | the timing models and the LEF against the flat block, with a table in `build/flow/stages/views_compare/`; the bad-input run with one LEF pin moved |
| `make scan-shift`, `make own-checks` | the scan shift simulation and the project's other checks, on the final files and, for the idle clock-gate check, on the RTL |
| `make flow-ci` | the flow through global placement, the floorplan check and the flow's bad-input test |
| `make early` | `signoff run signoff/pfe.toml --early` on the placed database |
| `make ci` | what CI runs: `.ci/run` calls it |
| `make signoff` | the flow to GDS and the views, then `signoff run signoff/pfe.toml` (every check), the drop map, the scan shift simulation and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.
