==================================
Masterton-PFE integration notes
==================================

1 Block
=======

Masterton-PFE is the persistence flush engine of the NIC, delivered as one
flat ASAP7 hard block (`pfe`) with 16 `fakeram_256x64` summary macros and one
`fakeregfile_128x64` context macro inside. Signals are routed on M2 to M7 and
the supply straps on M8 and M9. The block runs its core clock at 0.941 ns
(1.0625 GHz) and its APB at 10 ns. What is seen at the ports is specified in
the Masterton-PFE interface specification, and the floorplan and clocking in
the Masterton-PFE block specification.

`make views` builds the hand-off views from the final database into
`build/flow/stages/views/`. They are listed below.

==================== ========================================================
File                 Contents
==================== ========================================================
`pfe.gds`            layout, streamed from the final DEF with the kit's cells
`pfe.v`              final netlist, without filler and tap cells and without
                     supply ports
`pfe.lef`            abstract with the outline, pins, obstructions and M9
                     supply pins
`pfe_slow.lib`       timing model at SS 0.63 V 100 C, functional mode
`pfe_slow_early.lib` early clock-to-output at SS, for min paths
`pfe_fast.lib`       timing model at FF 0.77 V 0 C, functional mode
`pfe_fast_early.lib` early clock-to-output at FF, for min paths
`pfe_slow.spef`      parasitics for SS
`pfe_fast.spef`      parasitics for FF
`pfe_func_slow.sdc`  block constraints, functional mode, for SS (section 6)
`pfe_func_fast.sdc`  block constraints, functional mode, for FF
`pfe_shift_slow.sdc` block constraints, scan shift mode, for SS
`pfe_shift_fast.sdc` block constraints, scan shift mode, for FF
==================== ========================================================

The kit's extraction rules hold a single nominal RC model, so both SPEF files
carry the same RC under their corner's name. The kit ships no layout for
either SRAM, so the GDS holds their cell names without shapes, and the
chip's GDS needs the memory layouts from elsewhere.

These notes describe release 1.3, built by run 022 (commit b791c0e). Release 1.3 is release
1.1's design with three repairs to its RTL (round-robin restore and
acknowledgment picks in the flush tracker, core port registers closed at the
edge that starts a unit's reset, and every issued read reported to the
tracker whether or not its link is enabled) and one to its constraints (the SRAM
check derates of section 6.1). It carries the spare cells of section 12,
placed ahead of detailed placement. The outline, edges, pin order, macro
rows and supply plan are those of release 1.1. Each figure below is marked
with the run that measured it. Run 022 repeated run 020 up to the routed
database, with the same stage figures, spare map and scan chains, so the
outline, pin and spare figures of run 020 hold for it. Release 1.3 is not
signed off (section 11).

2 Outline and pins
==================

2.1 Outline
-----------

The die is 247.024 x 153.360 um (37,883.601 um2) with its origin at the
lower left corner, as the LEF of run 020 gives it. This outline was frozen
with release 1.1's RTL. The core rows of run 020 are inset by 1.08 um on the
west, south and north sides, and on the east side they end on the last whole
site, 1.108 um from the edge. The block is placed in R0, so that each edge faces the neighbours
that the specification gives it and the links run 0 to 3 from west to east.

2.2 Pin map
-----------

Every signal pin is a 0.024 x 0.192 um rectangle on a routing track, abutting
the die edge. The west edge has no pins. The groups are listed below in their
order along each edge, west to east on the north and south edges and north
to south on the east edge (run 020, from its LEF).

========== ===== ===== ==== ==================== ========== =========================================
Group      Edge  Layer Pins Span (um)            Pitch (um) Order within the group
========== ===== ===== ==== ==================== ========== =========================================
link 0     south M5    78   x 1.452 to 61.884    0.768      records, read requests, completions,
                                                            each with valid, data and ready
link 1     south M5    78   x 62.700 to 123.132  0.768      as link 0
link 2     south M5    78   x 123.900 to 184.332 0.768      as link 0
link 3     south M5    78   x 185.100 to 245.532 0.768      as link 0
FLUSH req  north M5    50   x 94.428 to 122.652  0.576      `flush_req_*`
clocks     north M5    2    x 123.228 to 123.804 0.576      `clk`, `rst_n`
FLUSH ack  north M5    18   x 124.380 to 134.172 0.576      `flush_ack_*`
APB        east  M4    81   y 105.612 to 60.060  0.528      `apb_sel`, `apb_enable`, `apb_write`,
                                                            `apb_addr`, `apb_wdata`, `apb_rdata`,
                                                            `apb_ready`, `apb_slverr`
APB clocks east  M4    2    y 59.484 to 58.956   0.528      `pclk`, `presetn`
scan       east  M4    18   y 58.380 to 48.684   0.528      `scan_en`, `test_mode`, `scan_in`,
                                                            `scan_out`
========== ===== ===== ==== ==================== ========== =========================================

Each link takes one quarter of the core width. The pitch column gives the
smallest step between neighbouring pin centres of the group. Bus bits are
placed in ascending order, west to east and north to south.

3 Supplies
==========

The block has one supply pair, VDD and VSS, on the core supply. Each rail has
12 straps on M9 that are its pins, 1.6 um wide and running the height of the
core (y 1.071 to 152.289 um) at a pitch of 21.6 um (run 020, from its LEF).
The VSS straps start at x = 4.28 um and the VDD straps at x = 6.68 um, and
the last of each starts at x = 241.88 and 244.28 um. The chip feeds the
block by continuing these straps or landing its bumps on them, since the LEF
closes M9 elsewhere over the block.

The block's own static drop, from its M9 pins to its cells, is limited by the
specification to 2.5% of the supply on each rail. The drops of the levels
add, so the chip's grid up to the block's pins must fit in the chip's budget
less the block's 2.5%. The figures of run 022's sign-off are listed below,
with every M9 pin taken as an ideal source at 0.70 V.

============================ =============================== =====
Figure                       Value                           Run
============================ =============================== =====
VDD drop                     1.22% (8.51 mV), at the context 022
                             macro's supply pins
VSS drop                     1.22% (8.51 mV), at the context 022
                             macro's supply pins
power, workload load window  80.62 mW at TT (56.04 mW in     022
                             the macros)
============================ =============================== =====

The SRAMs' power comes from their Liberty views alone, so the power and the
drop are estimates.

4 Clocks
========

The clocks and the uncertainty that the block's constraints assume are
listed below. The uncertainty covers the clock's jitter at the block's pin,
which the chip's clock source and tree must keep within it.

====== ============= =========== ==================== =================
Clock  Port          Period      Uncertainty, setup   Uncertainty, hold
====== ============= =========== ==================== =================
`clk`  `clk`         0.941 ns    30 ps                8 ps
`pclk` `pclk`        10 ns       30 ps                8 ps
shift  `clk`, `pclk` 10 ns each  30 ps                8 ps
====== ============= =========== ==================== =================

`clk` and `pclk` are asynchronous. The only paths between them are the
register crossing, bounded inside the block.

The insertion delay from the clock pin to the block's sinks is given below
for run 022 with its SPEF, early and late with the 5% derates and with a
BUFx4 driving the pin. `make clock-insertion` measures it on the final
database, one corner a session, into `clock_insertion_slow.tsv` and
`clock_insertion_fast.tsv` in the stage folder. The mean is taken over the
registers (13,189 of `clk` and 88 of `pclk`), each at the mean of its early
and late arrival, as sign-off takes it. The last column is the rising
minimum and maximum clock tree path of run 022's timing models, which
`write_timing_model` measures without derates from an ideal edge at the pin.

======= ======= ============ ============ ============ =================
Clock   Corner  Registers,   Registers,   Registers,   Model clock
                earliest     mean         latest       tree path
======= ======= ============ ============ ============ =================
`clk`   SS      295.7 ps     354.1 ps     405.5 ps     199.3 to 346.0 ps
`clk`   FF      174.7 ps     206.1 ps     249.0 ps     129.2 to 221.0 ps
`pclk`  SS      56.9 ps      64.4 ps      71.9 ps      45.9 to 53.2 ps
`pclk`  FF      33.3 ps      38.0 ps      42.5 ps      29.1 to 34.1 ps
======= ======= ============ ============ ============ =================

The 18 SRAM clock pins arrive at 228.7 to 372.1 ps at SS and 137.5 to
223.8 ps at FF, and the 45 clock gates at 173.8 to 336.7 ps at SS and 101.6
to 199.8 ps at FF (run 022). The port budgets of section 6 count from the
mean register arrival, so the chip's registers on paths to and from the
block should be clocked at the block's clock pin arrival plus that mean
(354 ps at SS, 206 ps at FF, run 022). In run 022's sign-off the 479 port
registers of `clk` lie within 24.1 ps of the mean at SS, 25.9 ps at TT and
27.0 ps at FF, against the 47.05 ps that the specification allows, none
over.

5 Resets
========

Both resets are asynchronous, active low and synchronized inside by two
flip-flops of each clock that they clear. Their minimum lengths are given in
the Masterton-PFE interface specification, section 9.3, and repeated below.

========= ============= ==========================================================
Reset     Minimum       Clears
========= ============= ==========================================================
`rst_n`   40 ns         the core domain: intervals, contexts, queues, counters,
          (4 `pclk`)    registers, and the APB side of the crossing
`presetn` 40 ns         both sides of the register crossing, not the registers
          (4 `pclk`)
========= ============= ==========================================================

After a core reset the FLUSH port is brought up as follows.

1. `rst_n` is released. Every core `ready` and `valid` output stays low
   (interface specification, section 9.1).
2. The block sweeps every interval to all-dirty in 256 `clk` cycles, then the
   record and completion ports become ready.
3. For `TIMEOUT` cycles (2,126 at reset, 2.0 us) completions are accepted,
   dropped and counted in `STRAY_COMPLETIONS`.
4. Software waits until every link controller has discarded the reads that
   it held before the reset, then sets `CTRL.FLUSH_EN`.
5. The FLUSH port opens when the drain has ended and `FLUSH_EN` is set.
   `STATUS.FLUSH_OPEN` shows it.

A link is taken out and put back as follows.

1. Software clears the link's bit of `CTRL.LINK_EN`. Within 16 `clk` cycles
   of the write's completion its queued requests are withdrawn, its pending
   reads are retired with their ranges restored, and later completions on it
   are dropped and counted.
2. The link controller discards every read that it holds for the link.
3. Only then does software set the bit again, because a completion carries
   no generation and a stale one would match a new read of the same context.

6 Port budgets
==============

The block's constraints give each port a share of the cycle, counted from
the mean register clock arrival inside the block at each corner. An input
delay is the time that the chip's source takes from that edge to the pin.
An output delay is the time that the chip's receiver needs from the pin to
its setup. The budgets in functional mode are listed below.

=============================== ====== ============ ============ ===========================
Ports                           Clock  Input max,   Output max,  Neighbour
                                       min          min
=============================== ====== ============ ============ ===========================
`link<N>_*`                     `clk`  470 ps, 0    470 ps, 0    PCIe controllers across
                                                                 the die
`flush_req_*`, `flush_ack_*`    `clk`  380 ps, 0    380 ps, 0    transport
`apb_*`                         `pclk` 4.0 ns, 0    4.0 ns, 0    APB bridge
`scan_in[0:6]`, `scan_out[0:6]` `clk`  470 ps, 0    470 ps, 0    tester, quiet in
                                                                 functional mode
`scan_in[7]`, `scan_out[7]`     `pclk` 4.0 ns, 0    4.0 ns, 0    tester
`rst_n`, `presetn`              none   0, at most   none         reset sources
                                       941 ps to
                                       the first
                                       synchronizer
=============================== ====== ============ ============ ===========================

The reset inputs have no hold check, because they are sampled at any phase.

Every input is assumed to be driven by a BUFx4 repeater, and every output to
see 6 fF (half of a 60 um repeater segment on M5 and the next repeater's
input). In shift mode every port is driven and strobed at 4.0 ns of the
10 ns period.

6.1 Standalone constraints
--------------------------

The project's own SDC files (`constraints/pfe_func.sdc`,
`constraints/pfe_shift.sdc`) are the ones that sign-off reads. They source
the sign-off command's clock arrival procedures, which find the register
clock pin nearest the mean arrival in the block's own netlist when the file
is read, so no other timer can load them. The views carry instead one SDC
file for each mode and corner, which stands alone: `make views` writes it
(`flow/standalone_sdc.tcl`) at the end of an openroad session that reads
the final database, the corner's SPEF and the project's SDC in the order in
which sign-off reads them. Each constraint is written as the timer held it,
with objects by their full names and numbers as values, in the order of the
project's file and under its comments, so that each exception keeps its
written reason. The files hold no `source`, no procedure and no path; they
give their units (`set_units -time ps -capacitance fF`) and on-chip
variation.

Each port budget names the register clock pin that it counts from with
`-reference_pin`. Sign-off resolves that pin at each corner, and at SS and
FF it is a different register, so each file serves one corner and is read
only with that corner's Liberty files and SPEF. The pins, the same in both
modes, are listed below (run 022; each is the pin that sign-off's own
constraints report names).

======== ====== ================================================================
Corner   Clock  Reference pin of every port budget
======== ====== ================================================================
SS       `clk`  `g_ingress[3].u_ingress/fifo_entry[156]$_DFFE_PP_/CLK`
SS       `pclk` `u_cdc/apb_rdata[17]$_SDFFE_PP0P_/CLK`
FF       `clk`  `u_tracker/g_group[3].u_group/pending[10]$_SDFF_PP0_/CLK`
FF       `pclk` `u_cdc/apb_rdata[19]$_SDFFE_PP0P_/CLK`
======== ====== ================================================================

What the chip's timer reads:

* Flat timing of the block at the chip (the chip's netlist with `pfe.v`,
  and the block's SPEF of the corner): the block's SDC of that mode and
  corner, for the block's internal paths and its exceptions. Its port
  delays, driving cells and loads stand for the block's neighbours; where
  the chip times the real neighbours, those lines give way to the chip's
  own paths.
* Timing with the block's model (`pfe_<corner>.lib`, section 8): no block
  SDC. The model's arcs already count each port's check and clock-to-output
  from the clock port, and the chip's SDC constrains the block's pins as
  its own nets.

What the chip's own SDC must add or keep:

* its clocks at the chip's sources, reaching `clk` at 0.941 ns and `pclk` at
  10 ns, with the block's uncertainty (30 ps setup, 8 ps hold) or more;
* the case analysis of the mode: `scan_en` and `test_mode` 0 in functional
  mode, 1 in shift mode;
* the block's clock-crossing bounds (`set_max_delay -ignore_clock_latency`
  of one core period between `clk` and `pclk`, no hold check) and the reset
  bounds, which the block's files carry with their reasons;
* the SRAM derates on the two macro cells, 0.90 early and 1.10 late on their
  delays and 1.10 early and late on their setup and hold checks
  (`set_timing_derate -cell_check`), since their views are typical only;
* on-chip variation, and, in OpenSTA, `sta_recovery_removal_checks_enabled`
  and `sta_gated_clock_checks_enabled` set to 1, as the block was timed.

The kit's clock-gate cells (`ICGx*`) give their CLK to GCLK arc the
condition `(ENA) + (!ENA * SE)`. With `SE` held at 1, as in shift mode,
OpenSTA then passes no clock through the gate and leaves the registers
behind it unclocked. The block was timed with run-time copies of the kit's
sequential Liberty files without that condition on the GCLK timing arcs
(`flow/icg_liberty.py`); a chip timer that reads the kit's files as they
stand times fewer registers in shift mode.

`make check-sdc` (`scripts/check_sdc.py`), which `make signoff` runs after
the views, times the block on the views' netlist and each corner's SPEF in
both modes twice: in openroad with the project's SDC as sign-off reads it,
and in a plain OpenSTA session (`sta`) with the standalone file. Setup and
hold WNS and TNS and the worst slack of each port group's inputs and
outputs (south, north, APB, scan, resets) must agree within 0.1 ps. In run
022 all 96 figures agreed to the fourth decimal, and they equal sign-off's
own setup and hold slack (func SS setup -34.821 ps, FF hold +5.755 ps).
`make check-sdc-bad` is seen to fail on the func SS file with the north
inputs' delays moved by 20 ps (`tests/cases/sdc_damage.py`), naming the
north inputs' setup and hold (run 022).


7 Scan
======

The block has full scan with eight chains, stitched by location after
placement (run 022 lengths below, from the stitch stage's chain table).
Shift mode needs `scan_en` = 1 and `test_mode` = 1, which take both resets
straight from their pins and hold every clock gate open. Both clocks shift
at 10 ns. In functional mode both pins are 0 and `scan_out` is not defined.

====== ======= ============ ===================== ======================
Chain  Clock   Flip-flops   Ports                 Output against input
====== ======= ============ ===================== ======================
0      `clk`   1,884        `scan_in[0]`,         not inverted
                            `scan_out[0]`
1      `clk`   1,884        `scan_*[1]`           not inverted
2      `clk`   1,884        `scan_*[2]`           not inverted
3      `clk`   1,885        `scan_*[3]`           inverted
4      `clk`   1,884        `scan_*[4]`           not inverted
5      `clk`   1,884        `scan_*[5]`           not inverted
6      `clk`   1,884        `scan_*[6]`           not inverted
7      `pclk`  88           `scan_*[7]`           not inverted
====== ======= ============ ===================== ======================

Each scan flip-flop (`SDFH`) has only an inverted output, so every stage
inverts and a chain of odd length returns its input inverted. Run 022's
scan shift simulation passed every chain with these lengths and this
inversion (13,277 flip-flops), with the 82 spare flops of section 12 left
out. The tester holds `rst_n` and `presetn` inactive during shift.

8 Timing model
==============

Each corner has two models, written in one openroad session a corner from
the routed block with its own SPEF. They are listed below.

======================= ===================================================
File                    Contents
======================= ===================================================
`pfe_slow.lib`          SS, setup and hold checks, late clock-to-output
`pfe_slow_early.lib`    SS, the same checks, early clock-to-output
`pfe_fast.lib`          FF, setup and hold checks, late clock-to-output
`pfe_fast_early.lib`    FF, the same checks, early clock-to-output
======================= ===================================================

OpenROAD's `write_timing_model` gives the arcs and their load tables: a
scalar setup and hold check of each input against its clock, a
clock-to-output table over the load for each output, and a minimum and
maximum clock tree path for each clock pin. It sets the SDC's derates aside
and writes the late clock-to-output only. The same session therefore times
every port of the flat block under the whole functional SDC (derates,
driving cells and the 6 fF load), for each edge at the port and each clock,
and `flow/timing_model.py` writes both models from the two. Every setup and
hold check takes the block's figure, and every clock-to-output table is
scaled so that it gives the block's late figure (or early figure, in the
early model) at the SDC's load. The script stops, and writes no model,
when an arc has no block figure or a figure has no arc. `scan_en` and
`test_mode` have no arcs, because functional mode holds them at 0.

The chip reads the early model for its min paths, after the late one:

.. code-block:: tcl

   read_liberty -corner slow pfe_slow.lib
   read_liberty -corner slow -min pfe_slow_early.lib

The block's figures are taken from the clock edge ahead of the BUFx4 that
the SDC puts on the clock port, while the chip adds its own driver's delay
at the clock pin. The setup checks and the early clock-to-output are
therefore moved by the clock's latest arrival at the loads of the clock
port in the block (43.1 ps for `clk` and 10.5 ps for `pclk` at SS, run
020), which is more than that driver's delay into the pin's capacitance. The hold checks
and the late clock-to-output are not moved, and the driver makes them later
at the chip. Either way the driver makes no figure optimistic. The arcs
already hold the block's derates, so a chip derate on the model's arcs adds
to them (5% of the clock-to-output with the block's own SDC).

`make views-compare` times 25 ports of every interface in the flat block
and in the models under the same SDC at each corner. On the views of run
008's database it passed with no miss, where the views written by
`write_timing_model` alone had missed 77 of the 100 figures, and on the
release views of run 022 it passed with no miss again. The model's lead
over the block on the release views is summarized below (ps, positive
where the model asks more of the chip than the block needs, run 022).

============= ===== ============== ==============
Figure        Clock SS             FF
============= ===== ============== ==============
setup         clk   13.4 to 16.2   10.8 to 12.0
setup         pclk  3.3 to 4.3     2.3 to 2.8
hold          clk   30.9 to 33.2   13.9 to 14.9
hold          pclk  7.3 to 8.3     3.5 to 4.0
late output   clk   51.0 to 65.3   24.9 to 33.0
late output   pclk  18.0 to 26.7   9.1 to 13.9
early output  clk   35.7 to 48.5   24.3 to 31.2
early output  pclk  10.0 to 12.5   6.2 to 7.5
============= ===== ============== ==============

No figure is on the block's optimistic side. The smallest lead is the
setup check of `apb_addr[0]`, 3.3 ps at SS and 2.3 ps at FF. The
comparison allows up to 5 ps on the optimistic side for the load table's
interpolation and the scalar check's fixed input slew. On release 1.0's
views the hold check of `apb_sel` was optimistic by 1.3 ps at SS and
0.4 ps at FF (run 011), and its cause was not traced. The lead comes from
the clock driver's delay at the pin and, on the outputs, from the 5%
derate that the chip's SDC puts on the model's arcs as well.

The clock-to-output tables are scaled as a whole, so at a load other than
6 fF the late model grows and the early model shrinks with the load by the
same factor as at 6 fF. This keeps both on the safe side, but only the
6 fF point was compared. The clock tree paths are those of
`write_timing_model`, without derates, and no check reads them. `VDD` and
`VSS` appear as input pins without arcs. The models hold functional mode
only, and shift mode is timed flat.

No port arc starts or ends at an SRAM pin, so no port figure rests on the
SRAMs' typical-only views. The model's minimum clock tree path lies close to
the SRAM clock pins' arrival, the earliest sinks after the clock gates, so it
rests on those views and is an estimate. The chip can sign off its paths to
and from the block with the models, or flat, with `pfe.v` and the corner's
SPEF, for figures without the margins above.

9 Keep-outs
===========

The LEF obstructs M1 to M9 and the threshold-voltage layers over x 1.080
to 247.024 um for the whole height (run 020), so the chip routes no signal
and places no cell over the block. The obstruction starts at the core's
west edge. The 1.08 um margin along the west edge is left open and holds
no metal of the block. Pins are
reached from outside the outline on their own layer, M5 on the north and
south edges and M4 on the east edge. On M9 the chip joins only the block's
supply straps.

10 Measured figures
===================

The lookup latency, from a FLUSH transfer to `link<N>_read_valid`, was
measured in the lookup run of run 022's sign-off bench for each queue group
(queue number modulo 8, which covers every bank at 4 banks) and is given
below. The limit is 8 cycles.

=========== =============== =====
Queue group Lookup (cycles) Run
=========== =============== =====
0           7               022
1           7               022
2           7               022
3           7               022
4           7               022
5           7               022
6           7               022
7           7               022
=========== =============== =====

The standard-cell power with the clock running and no traffic (the
workload run's idle window, 9,748 to 11,630 ns) was 3.274 mW in run 022,
against 24.580 mW in its load window (3,415 to 8,790 ns), an idle-to-load
ratio of 13.3% against the 15% cap (`check_idle_power`, run 022).

11 Sign-off state
=================

Release 1.3 is not signed off. Run 022's sign-off ended in SIGNOFF OPEN
for pfe. Setup at SS in functional mode misses by 34.8 ps on two
endpoints inside the flush tracker, the worst from
`u_tracker/restore_context[4]` to the port register `u_tracker/spine_open`
(the other, `u_tracker/flush_req_ready`, by 1.3 ps), a check that the
pending list holds open. Every port check passes. Every other check passed
or did not apply, among them the rebuilt check of the spare tables of
section 12.3, hold at SS, TT and FF (+5.7 ps at the least), port-register
spread, clock-pin slew (43.8 ps at TT, at most 60 ps), static drop, DRC
(no violation, 44,278 stock markers in 18 rules), LVS and equivalence.
The head of main adds a skew round to the repair stage after run 022's
commit; on run 022's routed database its repair stage ends at -19.2 ps of
setup at SS at its own timing (run 023), and no sign-off run has been made
with it, so the figures of these notes are those of run 022 (or of run
020, where so marked), and the clock-leaf table of section 12.3 is run
023's. What the sign-off leaves as estimates or did not run is listed
below.

=============== ============================================================
Item            Finding (run 022)
=============== ============================================================
SRAM views      typical-only timing views: paths, power and drop that touch
                the SRAMs are estimates
DRC             the kit's deck ran on 80 of the die's 400 windows, which the
                sign-off command draws
LVS             metal and vias traced to the cells' pins (the kit has no
                LVS deck); the SRAMs are black boxes
equivalence     compared with `scan_en` = 0 only; 526 of the RTL
                comparison's 41,304 points rest on 20,000 random cycles
power           activity from a simulation without cell delays, so glitch
                power is left out
timing models   compared with the flat block at the 6 fF load and in
                functional mode only (section 8)
=============== ============================================================

12 Spare cells
==============

Release 1.3 carries spare cells, placed as in release 1.2, so that a later
functional fix can be made in the metal and via layers alone. The spare
stage (`flow/spare.mk`, `flow/spare_cells.py`) runs on the stitched
database, after global placement and scan stitching and before detailed
placement. It adds the islands, ties their inputs and fixes every spare
cell in place (`FIRM`), so that legalization places the design around them.
The clock tree, routing, repair, filler, final and view stages then run as
in release 1.1, and the tie nets are routed with every other net. The
spares leave the outline, pins, supplies and scan chains of sections 2 to 9
as they are.

12.1 Islands
------------

An island is one set of the spare cells of section 12.2, placed as a block
of four rows next to a target point, with a free site between cells. Each
unit where a fix is likeliest has an island, whose target is the unit's
register nearest the centre of all its registers. Cover islands are then
added where registers lie farthest from a spare flop, until every register
is within 27 um of one where global placement put it, which leaves margin
to the 30 um that the spare check allows (Masterton-PFE verification plan,
section 8). The islands are listed below, with B the bank (0 to 3), H the
link half (0 to 1), N the link (0 to 3) and G the context group (0 to 7).

================================ ============================================= =======
Island                           Unit                                          Cells
================================ ============================================= =======
`bank<B>_half<H>`                summary pipeline of bank B in half H, in its  31 each
                                 street (`g_bank[B].u_bank/g_half[H]`)
`ingress<N>`                     record ingress of link N                      31 each
`crossbar<H>`                    crossbar of half H                            31 each
`return`                         return path, outside its read-request queues  31
`read_queue<N>`                  read-request queue of link N                  31 each
                                 (`u_return/g_link[N]`)
`tracker_group<G>`               flush tracker, context group G                31 each
`apb_core`                       registers, `clk` side of the APB crossing     31
                                 (`u_registers`)
`apb_pclk`                       `pclk` registers of the APB crossing          31
`core<K>`                        cover islands in the rest of the core         31 each
                                 (K from 0)
================================ ============================================= =======

The stage places 1,271 spare cells in 41 islands (29 unit islands and 12
cover islands), with 82 spare flops (run 020, from its spare map). At
global placement no register lies farther than 27.0 um from a spare flop
(run 020, spare stage). Three cover islands serve the registers in the
2.16 um channel between the south row of macros and the die's south edge,
where an island of four rows does not fit, and stand 18.9 to 24.5 um from
their targets. An island's block is 4.752 by 1.080 um.
The sites listed below are kept clear.

=============================================== ====================
Keep-out                                        Clearance
=============================================== ====================
macros, with their 1.08 um halo, and tap cells  none
macro signal pins                               3 um
port pins                                       5 um
supply via stacks on the M2 rails (every        0.1 um on each side
5.4 um along each rail)
tiles of release 1.1's global route whose       the 5.7 um tile
guides use 95% or more of the adjusted M2 to
M4 tracks (`flow/groute_peaks_1_1.csv`)
=============================================== ====================

The congestion tiles are listed by `flow/groute_peaks.py` from release
1.1's route guides (45 of 898 tiles), and the list is committed with its
generator. The clock tree and the repair stages leave the spares alone,
since no spare is on a timing path or a clock net and the tie nets are
constant nets, which the electrical repair skips. No spare carries a
do-not-touch mark at any stage. The database refuses to disconnect a pin
of a marked instance, so a metal fix could not use a marked spare, and a
marked spare flop stops the tree builder. The spare check compares every
spare of the final database with the spare map, by master, place and
orientation.

12.2 Cell mix and ties
----------------------

Every island holds the cells below. An instance is named
`spare_<island>_<function>_<n>`, with the function as in the first column
and n counted from 0.

=========== ===================================== ===================== =====
Function    Cell                                  Master                Count
=========== ===================================== ===================== =====
`nand2`     two-input NAND                        `NAND2x1_ASAP7_75t_R` 4
`nor2`      two-input NOR                         `NOR2x1_ASAP7_75t_R`  4
`aoi21`     AND-OR-invert, 2-1                    `AOI21x1_ASAP7_75t_R` 3
`oai21`     OR-AND-invert, 2-1                    `OAI21x1_ASAP7_75t_R` 3
`xor2`      two-input XOR                         `XOR2x1_ASAP7_75t_R`  2
`xnor2`     two-input XNOR                        `XNOR2x1_ASAP7_75t_R` 2
`inv_small` inverter                              `INVx1_ASAP7_75t_R`   3
`inv_large` inverter                              `INVx4_ASAP7_75t_R`   2
`buf_small` buffer                                `BUFx2_ASAP7_75t_R`   2
`buf_large` buffer                                `BUFx4_ASAP7_75t_R`   2
`flop`      scan flip-flop, the block's scan cell `SDFHx1_ASAP7_75t_L`  2
`tie_high`  tie-high                              `TIEHIx1_ASAP7_75t_R` 1
`tie_low`   tie-low                               `TIELOx1_ASAP7_75t_R` 1
total                                                                   31
=========== ===================================== ===================== =====

The two spare flops stand in the island's block, so a register's distance
to a spare flop is about its distance to the island. Placed ahead of
routing, the scan flop needs no free M2 tracks under existing wires, which
limited the flops of the ECO insertion tried first (runs 015 to 017) to 22.

Every input of an island, the flops' `D`, `SI`, `SE` and `CLK` included, is
on the island's tie-low net `spare_<island>_tie_low`, which its tie-low cell
drives. The tie-high cell's output `H` is left unconnected, as a logic 1
that a fix can take. Every other output is left unread. A spare flop is
therefore on no scan chain and no clock net, and adds no clock load or
clock power. Tied inputs and unread outputs are not findings of the
sign-off structure check, so its configuration lists no entry for them. A
chip timer reports each spare flop as an unclocked register with an
unconstrained data pin, which is expected.

12.3 Spare map and clock-leaf table
-----------------------------------

The spare stage writes the spare map, and `flow/clock_leaves.py` writes the
clock-leaf table from the final database, after the repair stage's clock
rounds, since the leaves do not exist when the spares are placed. Both are
committed, as `doc/spares/spare_map.csv` and
`doc/spares/spare_clock_leaves.csv`, and the sign-off holds each equal to
the one that its run built. Both are comma-separated with one
comment line above the header. The spare map has one row for each spare
cell, with the columns below.

========== ==============================================================
Column     Contents
========== ==============================================================
`instance` instance name
`cell`     master
`island`   island name (section 12.1)
`x_um`     x of the cell's lower left corner from the die origin, um
`y_um`     y of the cell's lower left corner from the die origin, um
`orient`   orientation, that of its row (`R0` or `MX`)
========== ==============================================================

The clock-leaf table has one row for each spare flop and each pair of clock
and clock gate in the block, with the columns below. A net behind one of
the repair stage's skew buffers (`clkskew_*`), which clocks one register
later than its leaf on purpose, is no leaf in the table. A project check
(`scripts/check_clock_leaves.py`, run by `make signoff`) shows that every
leaf net and driver in the table exists in the final database and drives
registers of the named clock and gate.

============== ============================================================
Column         Contents
============== ============================================================
`flop`         spare flop
`clock`        clock port above the leaf (`clk` or `pclk`)
`gate`         nearest clock gate above the leaf, or `none` for the ungated
               tree
`leaf_net`     the leaf net of that clock and gate nearest the flop
`leaf_driver`  the buffer that drives the leaf net
`nearest_sink` the register on that leaf nearest the flop
`distance_um`  from the flop's centre to that register's clock pin, um
============== ============================================================

12.4 Using a spare cell
-----------------------

A fix is a patch on the released database (section 12.5). A spare gate is
used pin by pin. Each input that the fix needs is disconnected from the tie
net and connected to its signal, and the output drives a new net or a sink
pin taken off its old net. An input that the fix leaves unused stays on the
tie-low net, or goes to a new net of the tie-high cell where it must be 1.

A spare flop is linked in metal into the scan chain of its own clock domain.
Its `SE` goes to the scan enable net of the flop that it follows on the
chain and its `SI` to that flop's `QN`, and the `SI` of the next flop is
moved to the spare's `QN`. The chain table of the stitch stage
(`scan_chains.txt`) is updated with the new length. Every stage of a chain
inverts (section 7), so the chain's output against its input is inverted
after the fix if it was not before, and the other way round. The flop's
`CLK` goes to a leaf of the same clock and the same clock gate as the
registers that it joins, as the clock-leaf table gives it, never simply to
the nearest leaf. In a tracker group's island the nearest leaf can be that
group's gated clock, which is closed while the group holds no live context,
and near the APB crossing it can be the other clock. `D` is connected to the
fix's logic. The linked flop must be removed from the spare map that the
fix's scan shift simulation reads, since the simulation fails on a listed
spare flop whose `SI`, `SE` or `CLK` is not tied low.

The fix's sign-off configuration names the linked flop in the except list
of its frozen table, for the clock-tree item, and runs the sign-off
`clocks` and `electrical` checks again for the port-register skew and the
clock-pin slew.

12.5 Metal-only stage
---------------------

The metal-only stage (`flow/metal.mk`) applies a patch to release 1.2's
final database (`flow/metal_eco.py`), removes the wires of every net that
the patch touches, and routes those nets alone in a scratch session that
reads a copy of the block in which every other routed net is held as
special wires of the same shapes (`flow/def_wiring.py`,
`flow/spare_route.tcl`). The new wiring is then copied into the database
(`flow/spare_splice.py`). Every cell, place and other wire stays as it is.
The scratch router does not hold corner spacing and end-of-line rules of
its wires against the held special wires, so each attempt's wiring is
spliced back and the router's own rule check runs on it
(`flow/spare_drc.py`, `flow/metal_attempts.py`), where only violations
that the released database does not have count. A new violation above M2
gets a routing blockage in the next attempt, and a new violation on M1, V1
or M2 at an island's spliced net or at the net into its sink, where a
blockage does not help, sends the island to its next sink in a new patch.
The stage keeps its last database and writes whether the check passed,
which `make metal-trial` reads after the trial's
sign-off. A patch is a text file with one operation a
line, in which `#` starts a comment. The operations are listed below.

=========================== ====================================================
Operation                   Action
=========================== ====================================================
`net NAME`                  creates a new signal net
`disconnect INST PIN`       takes the pin off its net
`connect INST PIN NET`      connects a free pin to the net
`tie INST PIN`              connects a free pin of a spare cell to its island's
                            tie-low net
=========================== ====================================================

The stage refuses a patch that leaves a disconnected pin free, because a
floating input is an undriven net, and a patch after which a touched net
has more or fewer than one driver. The nets to route are the new nets and
every net that gains or loses a pin. At the final load the project's
constraint check lets through only the findings on the tied pins of the
spare map's flops (`flow/load.tcl`), and the stage stops on a net without a
detailed route.

The stage was tried once, in a run of its own, and is not part of the
release. The trial's patch (`flow/metal_patch.py`) changes no function. In
every island the inverters `inv_small_0` and `inv_small_1` are spliced in
series between a net and one of its sinks, so that the patch reaches an
input and an output pin of every island. The sink is the data input nearest
the island, within 8 um, on a net of at most four sinks, with at least
200 ps of setup slack and 30 ps of hold slack at both SS and FF, and no net
is taken twice. Each island adds four nets to the patch: the spliced net,
the two new nets of the pair and the island's tie net. `make metal-trial`
runs the trial after release 1.2's sign-off. It was last run (run 018) on
the final database of the ECO insertion that runs 015 to 017 tried, which
commit f480a41 still builds, and has not yet run on the release 1.2 built
with its spares placed before legalization, nor on release 1.3. In run 018 the patch held 140
nets of 35 islands; three islands of the
tracker took another sink after the first attempt and one of them a third
after the second, and the third attempt left no new violation in the
router's check. The trial's sign-off run with `--record` gave SIGNOFF PASS,
with nets_rerouted 140 (run 018, section 5); a first run without it had
failed the record check alone, for want of the trial's rows in
`runs/signoff.csv`. Run 015, section 9, had
stopped with three corner-spacing violations on M2 before the stage could
change a sink.

12.6 Sign-off of a metal fix
----------------------------

A metal fix is signed off with a configuration of its own, with the same
locked limits and shared settings as release 1.2. The trial's configuration
(`signoff/pfe_metal_trial.toml`) is the pattern. `flow/metal_patch.py`
writes it with the patch, and `make metal-trial` stops when the committed
copy differs from the one just written. The trial's frozen table starts from
release 1.2's final database and keeps the base layers (the same cells in
the same places, fill included), placement, logic, the clock tree, pins, pin
order, outline and the wiring on every routing and cut layer, and its except
list names only the patch's nets. A goal holds nets_rerouted at exactly the
patch's net count. The base-layer item compares only cells and places, and
the frozen check cannot show that the patch was routed cleanly, so routing,
DRC on the streamed GDS, LVS, equivalence, structure and timing run on the
fix as well. A fix that changes function cannot keep logic. Its RTL change
is then a patch in `eco/` that make applies to a copy of the RTL, and
equivalence compares the final netlist with the synthesis of that copy.
