# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Placed design, coloured by unit](runs/004_placed_units.png)

The picture is the placed design of run 004: summary pipelines of links 0 and 1
in blue and of links 2 and 3 in green, each in the street between its two
macros (grey), the flush tracker in red around the context macro, ingress in
yellow, return path in orange, crossbars in cyan and registers in violet.

## Status

The design is **not signed off**. It is at the trial-netlist stage: full-size
RTL, testbench, protocol models, constraints and the flow through detailed
placement. Clock tree, routing, GDS and the whole sign-off run are not done
yet, and placed setup timing misses its goal. The figures come from the
commit that added run 004 to `runs/runs.rst`.

## Targets

The table gives every target of the specification with its measured figure
and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.390 | `+test=throughput` | met |
| Cycles per FLUSH | at most 8.0 | 8.0 | `+test=throughput` | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on every bank | `+test=lookup` | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0; -47 ps at placement | -151.7 ps at placement, ideal clocks | run 004 | open |
| Hold at SS and FF, 8 ps uncertainty | 0 | -9.6 ps at FF before the clock tree | run 004 | open, no tree yet |
| South link ports | 470 ps in and out | met at placement | run 004 | met at placement |
| North transport ports | 380 ps | met at placement | run 004 | met at placement |
| APB ports | 4.0 ns of 10 ns | met at placement | run 004 | met at placement |
| SLVT share of cells | at most 28% | 22.0% after synthesis, 20.9% placed | run 004 | met |
| Starting utilization | 53% of free area | 53.2% of 27,755 um2 | run 004 | met |
| Static IR drop per rail | at most 2.5% | not measured | none | open |
| Idle-to-load standard-cell power | at most 15% | not measured | none | open |
| Cell count | planned about 50,000; size check at most 150,000 | 120,741 after synthesis | run 004 | over the plan, within the check |

The bench figures are from `signoff run signoff/pfe.toml --only
lock,design,bench`. In the CI run of the run 004 RTL, the mutant check
caught 27 of 30 mutants over all modules and 15 of 20 in control logic, and
coverage was 99.8% of lines and 99.2% of branches. Timing figures
are from the project's own placement report, not from sign-off, which needs a
routed layout. The outline of run 004 is 257.392 x 162.000 um (41,698 um2);
it is not frozen yet.

## What is open

* Placed WNS is -151.7 ps against the goal of -47 ps, on 56 endpoints. The
  limiting paths are in `runs/004_registered_spine_paths.rst` and
  `signoff/pending`.
* Scan chains are not stitched. Every flop is a scan flop, with its scan
  input tied to its own output until stitching.
* Clock tree, routing, GDS, IR drop, power and the whole sign-off run are
  not done. Each stands in `signoff/pending`.
* Flat timing across a hierarchy does not apply: the block is flat.
* CI takes about 36 minutes against an aim of 20.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/` | top-level testbench |
| `model/` | Murphi protocol models, Python reference model and case generator |
| `tests/cases/` | directed cases (generated), flow and floorplan bad inputs |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS settings and the project's Tcl stages |
| `scripts/` | floorplan and scan check |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, microarchitecture, review, verification, models |
| `runs/` | run table, run records and pictures |

## Tools and commands

The project needs the `signoff` command (the project's sign-off tool), Verilator
5, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, KLayout and Python 3. `make model` also needs rumur (Debian package).

| Command | What it does |
|---|---|
| `make bench` | `signoff run signoff/pfe.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make model` | both Murphi models and the reference model's self-test |
| `make synth floorplan pdn scan place detail images` | the flow stages, each saving its database under `build/flow/stages/` |
| `make flow-ci` | the flow through global placement, the floorplan check and the flow's bad-input test |
| `make early` | `signoff run signoff/pfe.toml --early` on the placed database |
| `make ci` | what CI runs: `.ci/run` calls it |
| `make signoff` | `signoff run signoff/pfe.toml`, every check |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.
