# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Placed design, coloured by unit](runs/003_placed_units.png)

The picture is the placed design of run 003: summary pipelines of links 0 and 1
in blue and of links 2 and 3 in green, each in the street between its two
macros (grey), the flush tracker in red around the context macro, ingress in
yellow, return path in orange, crossbars in cyan and registers in violet.

## Status

The design is **not signed off**. It is at the trial-netlist stage: full-size
RTL, testbench, protocol models, constraints and the flow through detailed
placement. Clock tree, routing, GDS and the whole sign-off run are not done
yet, and placed setup timing misses its goal. The figures below come from
commit `HEAD` of this file's landing unless a run is named.

## Targets

The table gives every target of the specification with its measured figure
and the run that gave it.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.376 | `+test=throughput` (signoff bench) | met |
| Cycles per FLUSH | at most 8.0 | 8.0 | `+test=throughput` | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on each of banks 0 to 7 (queue mod 8) | `+test=lookup` | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 (placement goal -47 ps) | -218.5 ps at placement, ideal clocks | run 003 | open |
| Hold at SS and FF, 8 ps uncertainty | 0 | -9.3 ps at FF before the clock tree | run 003 | open (no tree yet) |
| South link ports | 470 ps in and out | in the SDC; met at placement | run 003 | met at placement |
| North transport ports | 380 ps | in the SDC; met at placement | run 003 | met at placement |
| APB ports | 4.0 ns of 10 ns | in the SDC; met at placement | run 003 | met at placement |
| SLVT share of cells | at most 28% | 22.1% | synthesis of run 003 | met |
| Starting utilization | 53% of free area | 53.3% of 27,203 um2 | run 003 floorplan | met |
| Static IR drop per rail | at most 2.5% | not measured | none | open |
| Idle-to-load standard-cell power | at most 15% | not measured | none | open |
| Cell count | planned about 50,000, size check at most 150,000 | 119,577 after synthesis | run 003 | over the plan, within the check |

Figures of the function checks are from `signoff run signoff/pfe.toml --only
lock,design,bench` and `--only mutants,coverage`; the mutant check catches 29
of 30 drawn mutants and 15 of 20 in control logic, and coverage is 99.7% of
lines and 99.2% of branches (both without the two runs added last). Timing
figures are from the project's own placement report
(`build/flow/stages/placed_timing.rpt`), not from sign-off, which needs a
routed layout.

## What is open

* Placed WNS is -218.5 ps against the goal of -47 ps. The limiting paths are
  listed in `runs/003_pipeline_macro_pairs.rst` and in `signoff/pending`.
* Scan chains are not stitched. The flops are scan flops, with each scan
  input tied to its own output until stitching.
* Clock tree, routing, GDS, IR drop, power and the whole sign-off run are not
  done.
* Flat timing across a hierarchy does not apply: the block is flat.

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
