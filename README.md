# Masterton-PFE

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. For each
of 2,048 queues and each of four PCIe links it keeps one interval of dirty 4 KB
pages, and it turns a FLUSH of a queue and page range into zero-length
ordering reads on the links whose interval overlaps the range, acknowledging
once every read has completed. It is one flat ASAP7 block with 16 summary
macros (`fakeram_256x64`) and one context macro (`fakeregfile_128x64`), built
for 1.0625 GHz (0.941 ns) at SS 0.63 V 100 C.

![Routed layout of run 022 with the spare islands framed](runs/022_spare_layout.png)

The picture is the routed layout of run 022, release 1.3's build of
record, with its 41 spare islands framed in black (M2 blue, M3 cyan, M4
green, M5 yellow, M6 orange, M7 red, supply straps on M8 and M9 grey). The
16 summary macros stand in a north and a south row, each pipeline in the
street between its two macros, and the flush tracker with its context
macro in the centre. `runs/014_routed_layout.png` is release 1.1's layout
and `runs/005_placed_units.png` shows the placement coloured by unit.

## Release 1.3 (not signed off)

Release 1.3 is release 1.1's design with three repairs of the RTL and one
of the constraints, implemented once more from synthesis in the frozen
outline with the spare islands of release 1.2's flow. The repairs are
listed below, each with its test in the repairs testbench
(`tb/pfe_repairs_tb.sv`, `make bench-repairs`), which fails on release
1.1's RTL and passes on release 1.3's (verification plan, section 2.2;
design review, section 7).

* Restores and acknowledgments are served in round-robin order from the
  last context served. Picked lowest first, they starved FLUSHes in high
  contexts while the low contexts were freed and refilled: one FLUSH
  waited 13,911 cycles and 1,135 later FLUSHes were acknowledged ahead of
  it, against 1,533 cycles and 52 now (`+test=restore_order`,
  `+test=ack_order`; interface specification, section 6.3).
* The registers behind every core `ready` and `valid` output clear at the
  fourth `clk` edge after `rst_n` falls, the edge at which their unit
  enters reset, so that no core port transfers in a unit's first reset
  cycle (`+test=reset_ports`; section 9.1).
* A read request that transfers in the first cycle with the link enable
  low is reported in `read<N>` (`+test=disable_read`; sections 3.3 and
  7.6).
* The SDCs derate the SRAMs' setup and hold checks by 10%
  (`-cell_check 1.10`), as they derate the access arcs.

The repairs testbench is an extra bench of the sign-off settings, which
the mutant and coverage checks count.

Run 022 (`runs/022_release_1.3.rst`) is release 1.3's build of record:
`make signoff SIGNOFF_FLAGS=--record JOBS=8` from a clean clone of commit
b791c0e with an empty build folder, on 30 December 2026, at the flow's
fixed thread count of 12. The flow took 1 h 57 min from synthesis to the GDS,
and the sign-off run 5,691 s. The sign-off run ended in **SIGNOFF OPEN**:
27 checks passed, none failed, and the slack check read OPEN on its one
miss, which stands in `signoff/pending`:

* Setup at SS misses by 34.8 ps on the reg-to-reg path from
  `u_tracker/restore_context[4]` to the port register
  `u_tracker/spine_open`, whose clock stays early within its leaf after
  the repair stage's clock round (its clock arrives at 315.6 ps against
  the launching register's 402.0 ps in sign-off's setup report at SS),
  and by 1.3 ps at the port register `u_tracker/flush_req_ready`. Setup
  at TT and FF, every port check and hold at every corner pass.

The rebuilt check passed: the spare map and clock-leaf table that the run
wrote equal the ones committed at b791c0e. DRC, LVS, equivalence,
crossings, routing, the IR drop, the mutant check (90% of mutants, 80% in
control logic) and coverage (100% of lines, 99.0% of branches) passed
among the others, and so did every project script that `make signoff`
runs (run record, section 5). `make signoff` took 4 h 01 min and exited
with status 0. The starting utilization, which the
floorplan check measures and the sign-off command does not, is 53.8%,
outside the band of 53% +/- 0.5 points, and stands in `signoff/pending`.

Release 1.1 stays the signed-off release. The head of main has release 1.3's RTL
and constraints with a changed repair stage, and has not been signed off:
after b791c0e it adds a skew round to the repair stage
(`flow/useful_skew.tcl`), which gives a register that ends a path short of
setup a delay buffer of its own, and the clock-leaf table that the round
gives (`doc/spares/`). On run 022's routed database, at 12 threads, the
repair stage then ends at -19.2 ps of setup at SS on the same path, its
only endpoint under 0, with hold at +5.8 ps (run 023,
`runs/023_skew_round.rst`); no GDS, views or sign-off run were made from
it. The last finished layout is run 022's, of commit b791c0e. The release
note is [doc/release_1.3.rst](doc/release_1.3.rst).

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

## Release 1.2 (never signed off)

Release 1.2 was release 1.1 with spare cells, so that a later functional
fix can be made in the metal and via layers alone. Its spare stage
(`flow/spare.mk`, `flow/spare_cells.py`) runs on the stitched database,
ahead of detailed placement, and places islands of 31 cells (two of them
spare flops), each tied to its own tie-low cell and fixed in place, clear
of macro pins, port pins, the supply via stacks and release 1.1's
global-route congestion peaks (`flow/groute_peaks_1_1.csv`). Release 1.3
is built with that stage. Release 1.2 itself was never signed off: its
development build, run 019 (`runs/019_release_1.2.rst`), missed setup at
SS by 27.5 ps, and no release run of it was made. Commit b9de0a9 builds it
with `make signoff`, and there `make interface-check` (`signoff/pfe_interface.toml`)
compares its interface with release 1.1's database, and `make metal-trial`
runs the metal-only stage on its final database. Both targets stay in the
tree, outside `make signoff` and CI: the interface check keeps release
1.1's logic, which release 1.3 changes, and the metal-only trial has not
run on release 1.3. The earlier insertion of spares into release 1.1's
routed layout (runs 015 to 018) is built by commit f480a41. The spare map
and the clock-leaf table in `doc/spares/`, and integration notes section
12, say how a fix uses the spares.

## Release 1.1 against release 1.3

Release 1.1's figures are run 014's and release 1.3's run 022's.

| Figure | Release 1.1 (run 014) | Release 1.3 (run 022) |
|---|---|---|
| Flip-flops (scan shift, spare flops left out) | 13,223 | 13,277 |
| Starting utilization of the frozen outline | 53.0% | 53.8% |
| Spare cells | none | 1,271 in 41 islands (1.09% of 117,030 placed cells), 82 of them spare flops |
| Largest register distance to an island, to a spare flop | not applicable | 25.726 um, 26.288 um (limit 30 um) |
| Placed standard cells | 113,589 | 117,030 |
| Logic cells after synthesis (all cells) | 94,060 (103,433) | 95,509 (105,176) |
| Standard-cell area, routed | 15,001.7 um2 | 15,377.1 um2 |
| Die area (frozen outline) | 37,883.6 um2 | 37,883.6 um2 |
| Setup WNS at SS, TT and FF | +1.089, +140.6, +209.4 ps | **-34.821**, +147.862, +224.745 ps |
| Hold WNS at SS, TT and FF | +11.9, +9.2, +7.122 ps | +5.701, +6.128, +5.755 ps |
| Port-register skew | 19.0 ps | 27.0 ps |
| Clock-pin slew at TT | 35.8 ps | 43.8 ps |
| Power at TT, load window (leakage) | 80.649 mW (2.52 mW) | 80.615 mW (2.521 mW) |
| Standard-cell power, load and idle | 24.616 and 3.357 mW (13.6%) | 24.580 and 3.274 mW (13.3%) |
| SLVT share | 21.0% of 113,589 | 20.5% of 117,030 |
| Static IR drop, VDD and VSS | 1.22% and 1.22% | 1.22% and 1.22% (8.51 mV) |
| Lookup, every bank | 7 cycles | 7 cycles |
| Records per cycle, cycles per FLUSH | 3.323, 8.0 | 3.323, 8.0 |
| Wire length | 737,016 um | 758,618 um |
| DRC stock markers (violations) | 42,895 (0) | 44,278 (0) |
| Mutants caught, all and in control logic | 27 of 30, 15 of 20 | 90%, 80% |
| Coverage, lines and branches | 100%, 99.5% | 100%, 99.0% |

## Targets

The table gives every target of the specification with release 1.3's
figure from run 022: `make signoff SIGNOFF_FLAGS=--record` from a clean
clone of commit b791c0e with an empty build folder, on 30 December 2026, at
the flow's fixed thread count of 12 (`runs/022_release_1.3.rst`). Release
1.1's figures, all met, are those of run 014 at commit 515fcdd
(`runs/014_release_1.1.rst`, and the comparison above). The head of main
has release 1.3's RTL and constraints with a changed repair stage, and has
not been signed off.

| Target | Limit | Measured (run 022) | State |
|---|---|---|---|
| Records per cycle, sustained | at least 2.0 | 3.323 (`+test=throughput`) | met |
| Cycles per FLUSH | at most 8.0 | 8.0 (`+test=throughput`) | met |
| FLUSH lookup, every bank | at most 8 cycles | 7 on every bank (`check_lookup`, `+test=lookup`) | met |
| Setup at SS, 5% OCV, 30 ps uncertainty | WNS 0 | **-34.8 ps** at SS (`u_tracker/restore_context[4]` into `u_tracker/spine_open`; two endpoints, TNS -36.2 ps); +147.9 ps at TT, +224.7 ps at FF | **missed at SS**, listed in `signoff/pending` |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 | +5.7 ps at SS, +6.1 ps at TT, +5.8 ps at FF | met |
| South link ports | 470 ps in and out | met | met |
| North transport ports | 380 ps | met | met |
| APB ports | 4.0 ns of 10 ns | met | met |
| Port register skew | 5% of the period (47.05 ps) | 27.0 ps at the worst corner, 480 port registers | met |
| SLVT share of cells | at most 28% | 20.5% of 117,030 cells (`check_slvt`) | met |
| Starting utilization | 53% of free area | 53.8% of 23,982 um2 in the frozen outline | **missed**, listed in `signoff/pending` |
| Die area (frozen outline) | at most 41,697.6 um2 | 37,883.6 um2 (247.024 x 153.360 um) | met |
| Static IR drop per rail | at most 2.5% | 1.22% (8.51 mV) on VDD and on VSS | met |
| Idle-to-load standard-cell power | at most 15% | 13.3% (3.274 mW idle over 24.580 mW load) (`check_idle_power`) | met |
| Cell count | planned about 50,000; sign-off limits 100,000, size check at most 150,000 | 95,509 logic cells after synthesis (105,176 with buffers and ties), 117,030 placed with 1,271 spares | over the first plan, within the limits |

The figures come from the whole sign-off run of run 022 and the project's
own scripts on its final files. The two setup misses at SS are reg-to-reg
paths inside the flush tracker that end at port registers
(`u_tracker/spine_open` -34.8 ps, `u_tracker/flush_req_ready` -1.3 ps);
every port check passes. The clock tree's mean latency at SS was 354.1 ps
and its skew 58.1 ps, and the clock-pin slew at TT 43.8 ps against 60 ps.
The load window's power was 80.62 mW at TT (56.04 mW of it in the macros),
with 2.52 mW of leakage. No pin was over a slew or capacitance limit, the
router left no violation on 759 mm of wire, and DRC judged no violation
(44,278 stock markers in rules that stock blocks break too, on the windows
that the command draws). Equivalence and the RTL comparison compare with
`scan_en` = 0 only, and 526 of the RTL comparison's 41,304 points rest on
20,000 random cycles rather than a proof. Figures that touch the SRAMs
rest on their typical-only timing views and are estimates, and the IR
drop is that of the block alone, fed over its 12 supply pins on M9 (drop
map: `runs/022_ir_map.png`).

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
the lookup run of run 022's sign-off bench (`+test=lookup`), for each queue
group (queue number modulo 8, which covers every bank at four banks), is
given below. The limit is 8 cycles.

| Queue group | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| Lookup (cycles), run 022 | 7 | 7 | 7 | 7 | 7 | 7 | 7 | 7 |

The standard-cell power with the clock running and no traffic (the
workload run's idle window, 9,748 to 11,630 ns) was 3.274 mW, against
24.580 mW in its load window (3,415 to 8,790 ns), an idle-to-load ratio of
13.3% against the 15% cap (`check_idle_power`, run 022; run 014: 13.6%,
3.357 over 24.616 mW).

## What is open

Release 1.1 meets every target of the specification. Release 1.3 is not
signed off, and the following are open on it:

* Setup at SS misses by 34.8 ps in run 022 (the slack check reads OPEN,
  since the miss stands in `signoff/pending`), on the reg-to-reg path from
  `u_tracker/restore_context[4]` to the port register
  `u_tracker/spine_open`, and by 1.3 ps at `u_tracker/flush_req_ready`.
  The repair stage's clock round delays whole leaves toward the latest
  register, so `spine_open` stays early within its leaf. The head's skew
  round gives such registers delay buffers of their own; on run 022's
  routed database the repair stage then ends at -19.2 ps on the same path,
  one endpoint (run 023). What is left lies on the data path, which holds
  a 21.9 fF net (`u_tracker/g_group[1].u_group/_4691_`) that the data
  rounds do not rebuffer, since their setup repair sees no wire on a net
  that it changes (EST-0027). No sign-off run has been made of the head.
* The clock-leaf table in `doc/spares/` is run 023's, written from a final
  database of the head's repair stage on run 022's routed database; no
  `make signoff` of the head has compared it.
* The starting utilization of release 1.3's netlist is 53.8% of the frozen
  outline's 23,982 um2 of free rows, outside the floorplan check's 0.5
  points of 53%. The repairs add 54 flip-flops and the round-robin picks,
  and the outline stays as frozen at RTL freeze. Seven attempts missed the
  band with setup met (runs 021 and 022): ABC's area script (56.6%), the
  stock floorplan repair (53.8%), removing ABC's buffers (50.6%, setup
  -5.9 ns), power recovery (53.7%), gain-based buffering (57.0%),
  removing the ABC buffers with 150 ps of slack (50.7%, setup -152.7 ps)
  and the platform's fractional-drive cells (45.2%). The miss stands in
  `signoff/pending` (`check_floorplan_utilization`), and the floorplan
  check in CI prints it as a listed miss and fails on any other item.
* Survivor 101 of release 1.3's mutant draw (the crossbar's
  `spine_held_kind != OP_LOOKUP` term of `spine_offer` stuck at 0) has no
  test and no written reason (verification plan, section 7).
* A test that an issue event never reaches a freed context, and the
  restore case with three slow links, were not written. The timeout bound
  across a write of `TIMEOUT` (interface specification, section 8) is a
  count, and no run checks it.
* The metal-only trial has not run on release 1.3, and the interface check
  against release 1.1 does not apply to it, since its logic differs.
* The spare count is 41 islands and 82 spare flops (1,271 spare cells),
  where the plan counted about 35 islands and 70 flops: the cover islands
  that bring every register within 27 um of a spare flop follow the
  placement.
* The scratch router of the metal-only stage does not check corner spacing
  and end-of-line rules against held special wires, and on run 019's
  final database it stopped with 10 corner-spacing violations on M2 at
  rerouted tie nets (run 019, section 7).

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
* The release 1.1 fold cases (`tests/cases/pipeline/`), the record-ready
  testbench and the repairs testbench are extra benches, which the mutant
  and coverage checks count.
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
  machine. A dry run of `.ci/run` from a clean clone of commit 4da1aa3
  (release 1.3, with the repairs bench), in the same way, passed in
  21 min 55 s (1,315 s), beside the last project check of run 020, and one
  from a clean clone of commit a134e9c (the skew round) passed in 22 min
  57 s (1,377 s), beside the last project check of run 022. One
  compile of the testbench's largest C++ file takes about 18 minutes, and
  no job count shortens it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the macros and the clock-gate cell |
| `tb/` | top-level testbench, record-ready and repairs benches, scan shift, four-state and idle clock-gate benches |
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
| `make bench` | `signoff run signoff/pfe.toml --only lock,design,bench` for the bench of `design.json`, and once more for each extra bench with `-D design_file=signoff/design_NAME.json` (the pipeline cases, the record-ready bench and the repairs bench), side by side |
| `make bench-repairs` | the repairs bench alone (`signoff/design_repairs.json`) |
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
| `make signoff` | release 1.3 from synthesis: the flow with the spare stage ahead of detailed placement, GDS, views and the clock-leaf table in `build/flow/stages/`, then `signoff run signoff/pfe.toml` (every check) with the standalone SDC check and its bad input, the scan shift simulation, the four-state simulation, the views' comparison, the spare check, the clock-leaf check and their bad inputs beside it, and after it the drop map and the project's other checks; `SIGNOFF_FLAGS=--record` renews the rows `pfe` of `runs/signoff.csv` |
| `make spare`, `make spare-constraints-damage` | the spare stage on the stitched database (`5_spare.odb`, the spare map, island table and tie nets); the stage-load constraint check on it, which must stop once a register loses its clock (in CI) |
| `make spare-clock-leaves`, `make check-spares`, `make check-clock-leaves` | the clock-leaf table from the final database, and the spare and clock-leaf checks (`-bad` targets: their bad inputs) |
| `make interface-check` | `signoff run signoff/pfe_interface.toml --only frozen`: at commit b9de0a9, release 1.2's ports, pins, pin order, outline and logic against release 1.1's database in `build/release_1_1/`, which must have run 014's checksum; `make release-1.1-database` builds that database at commit 515fcdd |
| `make spare-image` | the routed layout with the islands framed (`build/flow/stages/spare_layout.png`) |
| `python3 flow/groute_peaks.py GUIDES OUT` | the congestion peaks of a global route from its route guides (`flow/groute_peaks_1_1.csv` is release 1.1's) |
| `make metal-trial` | the metal-only stage on the final database (`build/flow/stages/final.odb`) with the trial's patch (written, applied, routed and checked with retries in `build/flow/metal_trial/`), its GDS, the constraint check's bad input, then `signoff run signoff/pfe_metal_trial.toml`; fails unless the stage's routing check passed; `SIGNOFF_FLAGS=--record` writes the trial's rows |
| `make metal-trial-image` | the trial's layout with the islands framed and the patch's wires in red |

`build/` may be a link to a folder elsewhere; every result rebuilds from the
committed files.
