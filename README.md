# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Routed layout of run 007](runs/007_routed_layout.png)

The picture is the routed layout of run 007 (M2 blue, M3 cyan, M4 green, M5
yellow, M6 orange, M7 red, supply straps on M8 and M9 grey). The 16 summary
macros stand in a north and a south row, each pipeline in the street between
its two macros, and the flush tracker with its context macro in the centre.
`runs/005_placed_units.png` shows the placement coloured by unit.

## Status

The design is **not signed off**. Run 007 is the clock-gating version (45
clock gates, for the idle power cap) taken through `make signoff` from a
clean clone: the flow to GDS, the whole sign-off run with `--record`, the
scan shift simulation and the project's own checks. The run was stopped once
in global routing and started again from the clock tree stage after a flow
change (runs/007_clock_gating.rst, section 2). The sign-off ended in SIGNOFF
FAIL with 24 checks passed. Setup at SS misses by 7.3 ps on one endpoint,
port skew is 59.3 ps against its 47.05 ps window, six pins miss the slew
limit, and the static IR drop on VSS is 2.83% against 2.5%. The idle-to-load
standard-cell power ratio now meets its cap at 11.5% (run 006: 22.4%), and
the project's own scripts all passed. Each
miss stands in `signoff/pending` with its figure and cause. The outline is
proposed for the RTL freeze but is not frozen yet.

## Targets

The table gives every target of the specification with its measured figure
and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.390 | `+test=throughput`, run 007 | met |
| Cycles per FLUSH | at most 8.0 | 8.0 | `+test=throughput`, run 007 | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on every bank (`check_lookup`) | `+test=lookup`, run 007 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 | -7.3 ps on 1 of 32,765 endpoints | run 007 | open |
| Hold at SS and FF, 8 ps uncertainty | 0 | met, +4.9 ps at FF and +13.0 ps at SS | run 007 | met |
| South link ports | 470 ps in and out | met | run 007 | met |
| North transport ports | 380 ps | met | run 007 | met |
| APB ports | 4.0 ns of 10 ns | met | run 007 | met |
| Port register skew | 5% of the period (47.05 ps) | 59.3 ps at SS, 175 of 463 port registers over | run 007 | open |
| SLVT share of cells | at most 28% | 23.0% of 131,737 logic cells (`check_slvt`) | run 007 | met |
| Starting utilization | 53% of free area | 53.6% of 27,479 um2 | run 007 floorplan | met |
| Static IR drop per rail | at most 2.5% | 2.83% (19.8 mV) on VSS | run 007 | open |
| Idle-to-load standard-cell power | at most 15% | 11.5% (3.38 mW idle over 29.33 mW load, `check_idle_power`) | run 007 | met |
| Cell count | planned about 50,000; size check at most 150,000 | 119,488 after synthesis, 131,737 routed | run 007 | over the plan, within the check |

The figures come from the whole sign-off run of run 007, and the bench
figures from its bench check, which ran the ten bench runs of that commit.
In that run the mutant check caught 27 of 30 mutants over all modules and
15 of 20 in control logic, coverage was 99.8% of lines and 99.3% of
branches, and the load window's power was 85.36 mW (56.04 mW in the
macros). The twelve bench runs of the current commit pass (`make bench`,
3.7 s of simulation against the 40 s allowed). With them the mutant check
again catches 27 of 30 and 15 of 20, the survivors being the same, and
coverage is 100% of lines (1,214 of 1,214) and 99.5% of branches (406 of
408). The idle clock-gate check (`check_idle_gates`) finds all 45 enables
low 64 cycles after traffic, on the RTL of run 007. The scan shift simulation (`make scan-shift`) passed all eight chains
(15,735 flip-flops) of the final netlist, and the four-state simulation
(`check_xstate`) found no unknown control output after reset. The IR drop is that of the block alone, with both rails
fed over the block's 12 supply pins on M9. Figures that touch the SRAMs rest
on their typical-only timing views and are estimates.

## What is open

* Setup misses by 7.3 ps at SS on one endpoint: the tracker's expiry context
  register out to the context groups and into the new per-group register of
  the pending reads at an expiry.
* Port skew is 59.3 ps against 47.05 ps, with 175 of 463 port registers
  over. The tree has no skew target for the port registers, and the
  registers behind the 45 clock gates hang on short subtrees of their own
  (run 006, with 24 gates: 48.6 ps). A step that moved port registers to
  other leaf nets made it worse and was taken out (runs/007_clock_gating.rst,
  section 5).
* Six pins miss the 320 ps slew limit by up to 19 ps. No electrical repair
  runs after detailed routing.
* The static IR drop on VSS is 2.83% against 2.5%, at a clock leaf buffer in
  the first row pair of the south edge.
* An ECO stage on the routed database has not been written (run 005,
  section 5, for the attempt that did not run).
* The outline is not frozen. The proposal is in `doc/plan.rst` section 7.1.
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
* Flat timing across a hierarchy does not apply: the block is flat.
* The SDCs do not limit clock-path slew, so no clock-pin slew script is
  needed. Sign-off measured a clock slew of 50.4 ps.
* The timing models are optimistic against the flat block on 75 of 100
  sampled port figures (runs/007_views.rst, on run 007's database): they carry no derates and one
  clock-to-output arc, the late one. The chip times the block's ports flat
  until this is solved (Masterton-PFE integration notes, section 8).
* CI took 45 minutes in its last dry run (run beside the run 007 flow),
  against an aim of 20.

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
| `make synth floorplan pdn scan place stitch detail cts groute droute final gds` | the flow stages, each saving its database under `build/flow/stages/` |
| `make views` | hand-off views in `build/flow/stages/views/`: GDS, netlist, SDC of both modes, abstract LEF, and a timing model and SPEF at SS and FF |
| `make views-compare`, `make views-compare-bad` | the timing models and the LEF against the flat block, with a table in `build/flow/stages/views_compare/`; the bad-input run with one LEF pin moved |
| `make scan-shift`, `make own-checks` | the scan shift simulation and the project's other checks, on the final files and, for the idle clock-gate check, on the RTL |
| `make flow-ci` | the flow through global placement, the floorplan check and the flow's bad-input test |
| `make early` | `signoff run signoff/pfe.toml --early` on the placed database |
| `make ci` | what CI runs: `.ci/run` calls it |
| `make signoff` | the flow to GDS, then `signoff run signoff/pfe.toml` (every check), the scan shift simulation and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.
