# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Routed layout of run 014](runs/014_routed_layout.png)

The picture is the routed layout of run 014, the run of release 1.1 (M2
blue, M3 cyan, M4 green, M5 yellow, M6 orange, M7 red, supply straps on M8
and M9 grey). The 16 summary macros stand in a north and a south row, each
pipeline in the street between its two macros, and the flush tracker with
its context macro in the centre. `runs/005_placed_units.png` shows the
placement coloured by unit.

## Release 1.1

Release 1.1 is **signed off**. Run 014 took the release 1.1 RTL and its
re-derived frozen outline (die 247.024 x 153.360 um) through `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit 515fcdd with an empty
build folder. Its sign-off run ended in **SIGNOFF PASS** for pfe, with 28
checks passed and six not applicable (frozen, antenna, rebuilt, levels,
faults and record, each with the command's own reason), and it wrote
`runs/signoff.csv`. Every one of the project's own scripts that `make
signoff` runs passed: the standalone SDC check and its bad input, the scan
shift simulation of all eight chains, `check_xstate`, `check_idle_power`,
`check_slvt`, `check_lookup` and `check_idle_gates`. `signoff/pending` is
empty.

Release 1.1 is an area recovery. A bank queue entry of a summary pipeline
holds one operation of one link (58 bits instead of 88), the queue holds
three entries instead of four, the result buffer one outcome, and the
forward at distance 3 reads the write stage register. The block synthesizes
to 94,060 logic cells (buffers and ties aside; 103,433 in all), against
108,623 (119,488) in release 1.0, within the 100,000 that the sign-off
limits plan and that the project's sign-off settings now hold as a goal.
The outline was derived again at 53.0% of the free rows and is 9.1%
smaller. The record ingress keeps its next transfer count in flip-flops,
which took release 1.0's thinnest path (+2.5 ps) to +55.5 ps, and the
repair stage after routing resolves the port budgets' reference pin as
sign-off does, so its timing now predicts sign-off's to 0.1 ps
(`runs/013_area_recovery.rst`, `runs/014_release_1.1.rst`). The testbench
is release 1.0's, unchanged, and two new cases of the bank queue play as an extra bench
run. The release note is
[doc/release_1.1.rst](doc/release_1.1.rst).

Release 1.0.1 is the build of commit 8df5d81 (run 012,
[doc/release_1.0.1.rst](doc/release_1.0.1.rst)) and release 1.0 that of
commit 58bf9ed (run 011, [doc/release_1.0.rst](doc/release_1.0.rst)). A
checkout of either commit builds it with the same `make signoff`, at that
commit's fixed thread count of 8.

## Release 1.2 (not signed off: no clean release run yet)

Release 1.2 is release 1.1 with spare cells, so that a later functional fix
can be made in the metal and via layers alone. It keeps release 1.1's RTL,
synthesis, constraints, floorplan, pin placement, supply grid, outline and
fixed thread count. The spare stage (`flow/spare.mk`,
`flow/spare_cells.py`) runs on the stitched database, after global
placement and scan stitching and before detailed placement. It adds 39
islands of 31 cells (1,209 spare cells, 78 of them spare flops), ties every
spare input to its island's tie-low cell and fixes every spare in place, so
that legalization places the design around them. The islands keep clear of
macro pins, port pins, the supply via stacks and release 1.1's global-route
congestion peaks (`flow/groute_peaks_1_1.csv`, listed by
`flow/groute_peaks.py`). The clock tree, routing, repair, filler, final and
view stages then run as in release 1.1, the tie nets are routed with every
other net, and the repair stage repairs timing again. Every stage that loads
a database with spares lets the spare map's flops through its constraint
check by name and still stops on any other unclocked register. `make
signoff` builds release 1.2 alone, from synthesis through the views, and
signs it off in the main configuration, `signoff/pfe.toml`, with the locked
limits and no frozen table. The spare map and the clock-leaf table are in
`doc/spares/`, and integration notes section 12 says how a fix uses them.

Run 019 (`runs/019_release_1.2.rst`, picture `runs/019_spare_layout.png`)
is release 1.2's development build: the spare stage on a copy of release
1.1's stitched database (its checksum equal to run 016's clean rebuild of
release 1.1), then detailed
placement through the views at the fixed thread count of 12 (1 h 42 min
from the spare stage to the final database), then `make signoff
SIGNOFF_FLAGS=--record` in the same build. The sign-off run ended in
**SIGNOFF FAIL** on one check: setup at SS misses by 27.5 ps on five
endpoints in the tracker, behind a hold buffer that the repair stage's
first data round put on a register's `D`, after its second round had
stopped with RSZ-0074 (run 019, section 4). Every other check of the 29
that apply passed, among them DRC, LVS, equivalence, routing, the IR drop
and hold at every corner, and every project script passed: the spare
check (largest register distance 25.442 um to an island and 26.217 um to a
spare flop), the clock-leaf check, the scan shift of the eight chains with
the 78 spare flops left out, and the others (idle-to-load 13.7%).
Repairing setup without new buffers in the later rounds was tried and
gained nothing. Run 019 is not one `make signoff` from an empty folder, which the release needs, so release 1.2 is
not signed off and release 1.1 stays the signed-off release. By run 019's
stage times a whole run takes about four hours.

The interface is shown unchanged by a frozen-only run (`make
interface-check`, `signoff/pfe_interface.toml`) of release 1.2's final
database against release 1.1's repaired routed database, whose checksum is
run 014's: ports, pins, pin order, outline and logic passed, with only the
78 spare flops excepted (run 019, section 5).

Release 1.2 was first made as an ECO on release 1.1's routed layout, with
no cell or wire moved (runs 015 to 018). That insertion fit only 22 of its
70 planned spare flops within reach, since the kit's scan flop covers five
of a row's six M2 tracks, and its release run took about 6 h 20 min. Its
post-route spare stage and `signoff/pfe_spare.toml` have left the flow;
commit f480a41 still builds and signs it off with `make signoff`. The
metal-only trial of run 018 ran on that insertion's final database.

The release note is [doc/release_1.2.rst](doc/release_1.2.rst).

## Release 1.1 against release 1.2

Release 1.1's figures are run 014's and release 1.2's run 019's. Both
sign-off runs read the same synthesized netlist.

| Figure | Release 1.1 (run 014) | Release 1.2 (run 019) |
|---|---|---|
| Spare cells | none | 1,209 in 39 islands (1.05% of 114,737 placed cells), 78 of them spare flops |
| Largest register distance to an island, to a spare flop | not applicable | 25.442 um, 26.217 um (limit 30 um) |
| Placed standard cells | 113,589 | 114,737 |
| Standard-cell area, routed | 15,001.7 um2 | 15,136.8 um2 |
| Die area (frozen outline) | 37,883.6 um2 | 37,883.6 um2 |
| Setup WNS at SS, TT and FF | +1.089, +140.6, +209.4 ps | **-27.488**, +143.754, +216.866 ps |
| Hold WNS at SS, TT and FF | +11.9, +9.2, +7.122 ps | +5.976, +4.957, +5.109 ps |
| Port-register skew | 19.0 ps | 22.2 ps |
| Clock-pin slew at TT | 35.8 ps | 37.2 ps |
| Power at TT, load window (leakage) | 80.649 mW (2.52 mW) | 80.591 mW (2.518 mW) |
| Standard-cell power, load and idle | 24.616 and 3.357 mW (13.6%) | 24.557 and 3.352 mW (13.7%) |
| SLVT share | 21.0% of 113,589 | 20.8% of 114,737 |
| Static IR drop, VDD and VSS | 1.22% and 1.22% | 1.22% and 1.22% |
| Lookup, every bank | 7 cycles | 7 cycles |
| Wire length | 737,016 um | 738,428 um |
| Interface against release 1.1 | not applicable | ports, pins, pin order, outline and logic unchanged (frozen-only run, 78 spare flops excepted) |

## Targets

The table gives every target of the specification with its measured figure
from run 014: `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
commit 515fcdd with an empty build folder, on 26 and 27 December 2026, at
the flow's fixed thread count of 12 (`runs/014_release_1.1.rst`). The
commits after 515fcdd change only the README, the documents and the run
records, which no stage of `make signoff` reads.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.323 | `+test=throughput`, run 014 | met |
| Cycles per FLUSH | at most 8.0 | 8.0 | `+test=throughput`, run 014 | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on every bank (`check_lookup`) | `+test=lookup`, run 014 | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 | +1.1 ps at SS (`u_tracker` `report_context_q[12]` into `timeout_event[6]`); +140.6 ps at TT, +209.4 ps at FF | run 014 | met |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 | +11.9 ps at SS, +9.2 ps at TT, +7.1 ps at FF | run 014 | met |
| South link ports | 470 ps in and out | met: every input and output check passes at SS, TT and FF | run 014 | met |
| North transport ports | 380 ps | met | run 014 | met |
| APB ports | 4.0 ns of 10 ns | met | run 014 | met |
| Port register skew | 5% of the period (47.05 ps) | 19.0 ps at SS, 14.4 ps at TT, 13.8 ps at FF; 0 of 479 port registers over | run 014 | met |
| SLVT share of cells | at most 28% | 21.0% of 113,589 logic cells (`check_slvt`) | run 014 | met |
| Starting utilization | 53% of free area | 53.0% of 23,983 um2 | run 014 floorplan | met |
| Die area (frozen outline) | at most 41,697.6 um2 | 37,883.6 um2 (247.024 x 153.360 um) | run 014 | met |
| Static IR drop per rail | at most 2.5% | 1.22% (8.55 mV) on VDD, 1.22% (8.54 mV) on VSS | run 014 | met |
| Idle-to-load standard-cell power | at most 15% | 13.6% (3.357 mW idle over 24.616 mW load) (`check_idle_power`) | run 014 | met |
| Cell count | planned about 50,000; sign-off limits 100,000, size check at most 150,000 | 94,060 logic cells after synthesis (103,433 with buffers and ties), 113,589 routed | run 014 | over the first plan, within the limits |

The figures come from the whole sign-off run of run 014 and the project's
own scripts on its final files. The clock tree's mean latency at SS was
347.7 ps and its skew 52.0 ps, and the clock-pin slew at TT 35.8 ps against
60 ps. The load window's power was 80.65 mW at TT (56.03 mW of it in the
macros), with 2.52 mW of leakage. No pin was over a slew or capacitance
limit, the router left no violation on 737 mm of wire, and DRC judged no
violation (42,895 stock markers in 18 rules that stock blocks break too, on
80 of the die's 400 windows, as the command draws them). The mutant check
caught 27 of 30 mutants over all modules and 15 of 20 in control logic, and
coverage was 100% of lines and 99.5% of branches. Equivalence and the RTL
comparison compare with `scan_en` = 0 only, and 510 of the RTL comparison's
41,142 points rest on 20,000 random cycles rather than a proof. Figures
that touch the SRAMs rest on their typical-only timing views and are
estimates, and the IR drop is that of the block alone, fed over its 12
supply pins on M9 (drop map: `runs/014_ir_map.png`).

## Release 1.0 against release 1.1

The table compares run 011 (release 1.0; run 012 repeats it) with run 014.
Cells and flip-flops by unit are after synthesis.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Cells after synthesis (logic cells) | 119,488 (108,623) | 103,433 (94,060) |
| Summary pipelines (8), cells and flip-flops | 60,794 and 6,992 | 44,615 and 4,464 |
| Flush tracker, cells and flip-flops | 41,555 and 5,959 | 41,623 and 5,959 |
| Record ingress (4), cells and flip-flops | 5,564 and 996 | 5,624 and 1,012 |
| Crossbars, return path, registers, cells and flip-flops | 11,553 and 1,780 | 11,549 and 1,780 |
| Routed cells | 131,669 | 113,589 |
| Standard-cell area, routed | 17,402 um2 | 15,002 um2 |
| Die area | 41,697.5 um2 | 37,883.6 um2 |
| Standard-cell power, load and idle | 29.610 and 3.531 mW | 24.616 and 3.357 mW |
| Leakage | 2.61 mW | 2.52 mW |
| Setup WNS at SS | +2.5 ps | +1.1 ps |
| Hold WNS at SS and FF | +11.0 and +4.9 ps | +11.9 and +7.1 ps |
| Lookup, every bank | 7 cycles | 7 cycles |

## Measured results for integration

The FLUSH lookup latency, from a FLUSH transfer to `link<N>_read_valid`, in
the lookup run of run 014's sign-off bench (`+test=lookup`), for each queue
group (queue number modulo 8, which covers every bank at four banks), is
given below. The limit is 8 cycles.

| Queue group | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Lookup (cycles), run 014 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 |

The standard-cell power with the clock running and no traffic (the
workload run's idle window, 9,748 to 11,630 ns) was 3.357 mW, against
24.616 mW in its load window (3,415 to 8,790 ns), an idle-to-load ratio of
13.6% against the 15% cap (`check_idle_power`, run 014; release 1.0: 11.9%,
3.531 over 29.610 mW). The smaller pipelines cut the load figure by 17% and
the idle figure by 5%, so the ratio rose.


## What is open

Release 1.1 meets every target of the specification. Release 1.2 is not
signed off, and the following are open on it:

* No release run of release 1.2 has been made: one `make signoff
  SIGNOFF_FLAGS=--record` in a clean clone of the release commit with an
  empty build folder. Run 019 built release 1.2 from release 1.1's stitched
  database in a development build and ran `make signoff` there, which
  failed on setup at SS (-27.5 ps).
* Release 1.2 has 39 islands and 78 spare flops (1,209 spare cells, 1.05%
  of the placed standard cells), where the plan counted about 35 islands,
  70 spare flops and 1,100 cells. The 29 unit islands leave registers
  farther than 27 um from a spare flop in ten places. Three of the ten
  cover islands serve registers in the 2.16 um channel between the south
  macro row and the die's south edge, where an island of four rows does
  not fit, from 22 to 24 um away. A two-row island for such channels
  was not tried.
* Setup at SS misses by 27.5 ps in run 019. The repair stage's second data
  round stopped with RSZ-0074 while rebuffering, so the first round's
  database was kept, with a hold buffer on the `D` pin of
  `u_tracker/spine_open`, whose long path starts on the engine's gated
  clock, 71 ps after the capture register's. Repairing setup by sizing,
  pin swaps and cloning alone in up to three later rounds was tried on a
  copy of run 019's routed database: the second round read +6.5 ps in its
  repair and -23.9 ps after routing, and the third -27.4 ps, so it was
  taken out again (run 019, section 7). The miss stands in
  `signoff/pending`.
* The metal-only trial has not been repeated on release 1.2 in a clean
  clone after a release run. On run 019's final database the stage stopped
  after three attempts with 10 corner-spacing violations on M2 between
  rerouted tie nets and held neighbours inside the islands, where it has no
  remedy (run 019, section 7). The patch reroutes each island's whole tie
  net, and the scratch router does not hold corner spacing against held
  special wires.
* The interface check (`make interface-check`) ran against a copy of
  release 1.1's database that run 016's clone had rebuilt (its checksum is
  run 014's, which commit 515fcdd built), not against a database that
  `make release-1.1-database` built at commit 515fcdd in this build. The
  frozen check counts 2,577 added cells: the 1,209 spares less the 39
  unconnected tie-high cells (one an island; inferred from the count, since
  the command does not list them) and 1,407 repair and clock cells whose
  names differ between the two implementations (run 019, section 5).
* The scratch router of the metal-only stage does not check corner spacing
  and end-of-line rules against held special wires. The stage's own rule
  check of the spliced database (`flow/spare_drc.py`, the router's checker)
  stands in and drives the retries.
* In run 018 (the ECO insertion's trial) setup WNS at SS fell by 0.072 ps on
  a path with no patch net, which was not traced further.

The following limits and weaknesses of release 1.1 stand:

* A read reported after its FLUSH has timed out is reached only with
  `TIMEOUT` below its supported minimum of 64, so the `errors` run sets it
  to 8 for that one FLUSH (verification plan, section 6).
* No bench run catches a clock gate held open, so mutants 10, 16 and 109
  (110 in release 1.0's numbering) survive the mutant check. The project's own `check_idle_gates`, run by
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
* The cell count (94,060 logic cells after synthesis, 113,589 routed) is
  within the 100,000 of the sign-off limits and over the first plan's
  50,000 (plan, section 6). The tracker was left as released (41,623
  cells); moving its status bits into the context macro was not tried
  (design review, section 5).
* The setup margin at SS is 1.1 ps (release 1.0: 2.5 ps), on a path inside
  the tracker.
* The clock tree stage left 56 port registers over the 47.05 ps window at
  SS with placement parasitics in run 014; the repair stage's clock round
  brought them inside (run 014's record, section 2).
* The review case of finding R-1 (a head that waits while another row's
  record arrives during a stream) is played at 41 offsets by the
  record-ready testbench (`tb/pfe_record_ready_tb.sv`), which fails at
  every offset on a copy with two queue entries (`make
  bench-record-ready-bad`, in CI). It came after run 014, so no sign-off
  run of a release has played it (design review, section 5).
* The release 1.1 fold cases (`tests/cases/pipeline/`) and the record-ready
  testbench are extra benches, which the mutant and coverage checks count.
  The sign-off bench check plays only `design.json`'s bench, so `make bench`
  runs the command once more for each, with a design file that differs only
  in its bench entry (verification plan, section 2).
* The SDCs do not limit clock-path slew; sign-off's own limit (60 ps at TT)
  is the one that holds it.
* DRC ran the kit's deck on 80 of the die's 400 windows, which the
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
  placement with the spare stage, the standalone SDC check on the placed
  database and the stage-load check's bad input, side by side) aims at 20
  minutes and does not meet it. The sign-off command builds each bench of a
  check on at most four of its cores and starts a build only while one of
  them is free, so at the former 4 and 3 jobs the mutant check and the
  coverage run built their two benches of `pfe_tb` one after the other,
  about 17 minutes each, and the mutant check alone took 40 min 32 s. The
  mutant check now takes 12 jobs and the coverage run 9, so that the three
  benches of each check build side by side. A dry run of `.ci/run` with
  that schedule from a clean clone of commit f480a41, with an empty
  environment but `PATH` and an empty HOME, passed in 22 min 48 s
  (1,368 s), against 44 min 45 s for commit cc527fc; its parts ended
  between 20 min 21 s (coverage) and 22 min 45 s (mutants) and together
  held at most 15.2 GB. A dry run of `.ci/run` from a clean clone of
  commit b345b31 (the spare stage and its constraint check's bad input in
  the flow part), in the same way, passed in 29 min 33 s (1,773 s) beside
  a repair-stage run of 12 threads. Both runs shared the machine with placement
  and routing runs of 12 threads, so their times are not those of an idle
  machine. One compile of the testbench's largest C++ file takes about 18
  minutes, and no job count shortens it.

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
| `make bench` | `signoff run signoff/pfe.toml --only lock,design,bench` for the bench of `design.json`, and once more for each extra bench with `-D design_file=signoff/design_NAME.json` (the pipeline cases and the record-ready bench), side by side |
| `make bench-record-ready-bad` | the record-ready bench through `signoff` on a copy with the two-entry bank queue (`tests/cases/queue_two_entries.patch`), which must fail with the bench's own message |
| `make mutants`, `make coverage` | the mutant and coverage checks |
| `make model` | both Murphi models and the reference model's self-test |
| `python3 flow/area_groups.py NETLIST MODULE flow/groups/NAME.groups --fold` | the cells and flip-flops of one synthesized module by register group (run 013) |
| `make synth floorplan pdn scan place stitch spare detail cts groute droute eco final gds` | the flow stages, each saving its database under `build/flow/stages/`; `spare` adds the spare islands ahead of detailed placement, and `eco` is the repair stage on the routed database |
| `make ir-map` | the static drop map of both rails from the whole sign-off run's IR check (`make signoff` draws it) |
| `make views` | hand-off views in `build/flow/stages/views/`: GDS, netlist, abstract LEF, a timing model and SPEF at SS and FF, and a standalone SDC for each mode and corner (`pfe_func_slow.sdc`, `pfe_func_fast.sdc`, `pfe_shift_slow.sdc`, `pfe_shift_fast.sdc`; integration notes, section 6.1) |
| `make check-sdc`, `make check-sdc-bad` | each standalone SDC timed in a plain OpenSTA session against the project's SDC as sign-off reads it, on the views' netlist and SPEF: setup and hold WNS and TNS and each port group's worst slack within 0.1 ps, table in `build/flow/stages/sdc_check/check_sdc.rst`; the bad-input run with the north inputs moved by 20 ps (`make check-sdc-ci`: both on the placed database, in CI) |
| `make clock-insertion` | the clock arrival at the registers, SRAM clock pins and clock gates of the final database, with the views' SPEF, at SS and FF (integration notes, section 4) |
| `make views-compare`, `make views-compare-bad` | the timing models and the LEF against the flat block, with a table in `build/flow/stages/views_compare/`; the bad-input run with one LEF pin moved |
| `make scan-shift`, `make own-checks` | the scan shift simulation and the project's other checks, on the final files and, for the idle clock-gate check, on the RTL |
| `make flow-ci` | the flow through global placement, the floorplan check and the flow's bad-input test |
| `make early` | `signoff run signoff/pfe.toml --early` on the placed database |
| `make ci` | what CI runs: `.ci/run` calls it |
| `make signoff` | release 1.2 from synthesis: the flow with the spare stage ahead of detailed placement, GDS, views and the clock-leaf table in `build/flow/stages/`, then `signoff run signoff/pfe.toml` (every check) with the standalone SDC check and its bad input, the scan shift simulation, the four-state simulation, the views' comparison, the spare check, the clock-leaf check and their bad inputs beside it, and after it the drop map and the project's other checks; `SIGNOFF_FLAGS=--record` renews the rows `pfe` of `runs/signoff.csv` |
| `make spare`, `make spare-constraints-damage` | the spare stage on the stitched database (`5_spare.odb`, the spare map, island table and tie nets); the stage-load constraint check on it, which must stop once a register loses its clock (in CI) |
| `make spare-clock-leaves`, `make check-spares`, `make check-clock-leaves` | the clock-leaf table from the final database, and the spare and clock-leaf checks (`-bad` targets: their bad inputs) |
| `make interface-check` | `signoff run signoff/pfe_interface.toml --only frozen`: release 1.2's ports, pins, pin order, outline and logic against release 1.1's database in `build/release_1_1/`, which must have run 014's checksum; `make release-1.1-database` builds that database at commit 515fcdd |
| `make spare-image` | release 1.2's routed layout with the islands framed (`build/flow/stages/spare_layout.png`) |
| `python3 flow/groute_peaks.py GUIDES OUT` | the congestion peaks of a global route from its route guides (`flow/groute_peaks_1_1.csv` is release 1.1's) |
| `make metal-trial` | the metal-only stage on release 1.2's final database (`build/flow/stages/final.odb`) with the trial's patch (written, applied, routed and checked with retries in `build/flow/metal_trial/`), its GDS, the constraint check's bad input, then `signoff run signoff/pfe_metal_trial.toml`; fails unless the stage's routing check passed; `SIGNOFF_FLAGS=--record` writes the trial's rows |
| `make metal-trial-image` | the trial's layout with the islands framed and the patch's wires in red |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.
