# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Routed layout of run 006](runs/006_routed_layout.png)

The picture is the routed layout of run 006 (M2 blue, M3 cyan, M4 green, M5
yellow, M6 orange, M7 red, supply straps on M8 and M9 grey). The 16 summary
macros stand in a north and a south row, each pipeline in the street between
its two macros, and the flush tracker with its context macro in the centre.
`runs/005_placed_units.png` shows the placement coloured by unit.

## Status

The design is **not signed off**. Run 005 was its first pass through every
stage to GDS, and run 006 repeated the routing with a setup margin at global
route. The whole sign-off run (`signoff run signoff/pfe.toml --record`) of
run 006 ended in SIGNOFF FAIL, with 25 checks passed. Setup at SS misses by 2.0 ps on one endpoint,
port skew exceeds its window by 1.6 ps, seven pins miss the slew limit and
the idle-to-load power ratio is above its limit. Each stands in
`signoff/pending` with its figure and cause. Every other check of the
command passed, except the record check, which wrote `runs/signoff.csv` and
failed only on a pending row left from run 005. The project's own scripts
passed, apart from the idle power ratio. The outline is
proposed for the RTL freeze but is not frozen yet.

## Targets

The table gives every target of the specification with its measured figure
and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.390 | `+test=throughput`, run 006 | met |
| Cycles per FLUSH | at most 8.0 | 8.0 | `+test=throughput`, run 006 | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on every bank (`check_lookup`) | `+test=lookup`, run 006 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 | -2.0 ps on 1 of 32,640 endpoints | run 006 | open |
| Hold at SS and FF, 8 ps uncertainty | 0 | met, +4.5 ps at FF and +21.3 ps at SS | run 006 | met |
| South link ports | 470 ps in and out | met | run 006 | met |
| North transport ports | 380 ps | met | run 006 | met |
| APB ports | 4.0 ns of 10 ns | met | run 006 | met |
| Port register skew | 5% of the period (47.05 ps) | 48.6 ps, 21 of 462 port registers over | run 006 | open |
| SLVT share of cells | at most 28% | 22.4% of 129,888 logic cells (`check_slvt`) | run 006 | met |
| Starting utilization | 53% of free area | 53.6% of 27,479 um2 | run 005 floorplan | met |
| Static IR drop per rail | at most 2.5% | 2.34% (16.4 mV) | run 006 | met |
| Idle-to-load standard-cell power | at most 15% | 22.4% (6.58 mW idle over 29.41 mW load, `check_idle_power`) | run 006 | open |
| Cell count | planned about 50,000; size check at most 150,000 | 119,846 after synthesis, 129,888 routed | run 006 | over the plan, within the check |

The figures come from the whole sign-off run of run 006, and the bench
figures from its bench check. In that run the mutant check caught 29 of 30 mutants over all modules and 15 of 20 in control logic,
and coverage was 99.8% of lines and 99.2% of branches. The scan shift
simulation (`make scan-shift`) passed all eight chains (15,683 flip-flops) of
the final netlist, and the four-state simulation (`check_xstate`) found no
unknown control output after reset. The IR drop is that of the block alone,
with both rails fed over the block's 12 supply pins on M9. Figures that touch
the SRAMs rest on their typical-only timing views and are estimates.

## What is open

* Setup misses by 2.0 ps at SS on the tracker's expiry context register to
  its timeout event register.
* Port skew is 48.6 ps against 47.05 ps, led by the return path's link 0
  port register, which the tree clocks 49 ps after the mean.
* Seven pins in the tracker miss the 320 ps slew limit by up to 29 ps.
* The idle standard-cell power is 22.4% of the load figure, against 15%.
  Leakage is 2.7 mW of the 6.6 mW idle figure, and the clock network 3.2 mW.
* An ECO stage on the routed database did not run (run 005, section 5).
* The outline is not frozen. The proposal is in `doc/plan.rst` section 7.1.
* Flat timing across a hierarchy does not apply: the block is flat.
* The SDCs do not limit clock-path slew, so no clock-pin slew script is
  needed. Sign-off measured a clock slew of 34 ps.
* CI takes about 32 minutes against an aim of 20.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/` | top-level testbench, scan shift and four-state benches |
| `model/` | Murphi protocol models, Python reference model and case generator |
| `tests/cases/` | directed cases (generated), flow and floorplan bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's Tcl stages |
| `scripts/` | floorplan check, scan shift simulation, four-state simulation, SLVT, lookup and idle-power checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, microarchitecture, review, verification, models |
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
| `make views` | hand-off views: Liberty and SPEF by corner, abstract LEF, netlist and SDC |
| `make scan-shift`, `make own-checks` | the scan shift simulation and the project's other checks on the final files |
| `make flow-ci` | the flow through global placement, the floorplan check and the flow's bad-input test |
| `make early` | `signoff run signoff/pfe.toml --early` on the placed database |
| `make ci` | what CI runs: `.ci/run` calls it |
| `make signoff` | the flow to GDS, then `signoff run signoff/pfe.toml` (every check), the scan shift simulation and the project's own checks |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.
