=====================================
Masterton-PFE block specification
=====================================

1 Design
========

Masterton-PFE is the persistence flush engine of a four-link RDMA NIC. The NIC
posts RDMA writes to four hosts, each over its own PCIe Gen5 x8 link into a
different root complex. For each of 2,048 queues and each link the engine
keeps one interval of 4 KB pages that may hold writes not yet proven to have
reached the host. A FLUSH from the transport names a queue and a page range.
The engine reads the queue's four intervals, issues a zero-length ordering
read on every link whose interval overlaps the range, clears the intervals
that the range covers, and acknowledges once every issued read has completed.

The block is one flat ASAP7 level (`pfe`) with a core clock of 1.0625 GHz
(0.941 ns) at SS 0.63 V 100 C, an asynchronous 100 MHz APB clock, 16
single-port 256x64 summary macros (`fakeram_256x64`) and one two-port 128x64
context macro (`fakeregfile_128x64`). The ports, data formats, registers and
every rule visible at the boundary are given in the Masterton-PFE interface
specification, and the internal channels in the Masterton-PFE
microarchitecture.

1.1 Units
---------

The units are listed below with their function.

=========================== ===== ==================================================
Module                      Count Function
=========================== ===== ==================================================
`pfe_record_ingress`        4     port register, skid, parity check, FIFO, bank decode
`pfe_crossbar`              2     one per link half: records, lookups and restores to
                                  the bank queues, rule 1 wait, parity flags
`pfe_bank`                  4     two summary pipelines (`pfe_summary_pipe`), one
                                  per half, each with its bank queue and two
                                  macros
`pfe_return`                1     read-request queues, reservations, arbitration of
                                  lookup outcomes, reports
`pfe_flush_tracker`         1     FLUSH port, 128 contexts, rule 2 compare,
                                  completions, timeouts, restores, acknowledgments
`pfe_apb_regs`, `pfe_cdc`   1     registers and the APB crossing
=========================== ===== ==================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper
(`pfe_sram_sp256x64`, `pfe_sram_tp128x64`, `pfe_clock_gate`, `pfe_sync`,
`pfe_reset_sync`).

1.2 Link halves
---------------

The A macros hold links 0 and 1 of their queues and the B macros hold links
2 and 3, so a record touches one macro only. The west half carries links 0
and 1 with the eight A macros, and the east half links 2 and 3 with the eight
B macros. A FLUSH is looked up in both halves independently, and each half
issues the ordering reads of its own two links.

The bank count is 4 (section 6). Queue q maps to bank q mod 4. Each pipeline
owns two macros, and bit 2 of the queue number selects the macro, so the 16
macros each hold the queues of one value of q mod 8, at row q div 8. The
planned count of 8 banks, with one macro per pipeline, gives the same
mapping of queues to macros.

2 Data formats
==============

The interface words are listed below. Their field order is given in section 3
of the interface specification.

=========================== ===== ============================================
Word                        Bits  Contents
=========================== ===== ============================================
Record                      40    queue, start page, pages minus one, parity
FLUSH request               48    tag, queue, start page, pages minus one
FLUSH acknowledgment        16    tag, status (links read, timeout, error, ecc)
Ordering-read request       24    context, queue, per-link sequence
Completion                  8     context, error
Summary row                 64    two 28-bit intervals and 8 SEC-DED check bits
=========================== ===== ============================================

An interval is an 18-bit start and a 10-bit length, with 0 for clean and 1023
for all-dirty. Inside the pipeline it is carried as start, end and an
all-dirty flag, and the length is formed on the way to the macro.

3 Operation
===========

3.1 Records
-----------

A record is registered at its port, checked for parity, queued in its ingress
FIFO and sent by the crossbar of its half to the bank queue of its bank. The
summary pipeline reads the row, corrects it, merges the record into its
link's interval, encodes and writes back. A record that finds an older
operation on the same row, in the bank queue or in the pipeline, is folded
into it, so a stream of records to one queue costs one read-modify-write per
pass and never stalls.

3.2 FLUSH
---------

A FLUSH is registered at the north port, given a free context (tag, queue and
range are written to the context macro), compared with every live context of
its queue, and sent as a lookup to its bank in both halves. The lookup uses
the same pipeline and forwarding path as a record. It compares each link's
interval with the range, asks for a read where they overlap or where a read
is forced, clears what the range covers, and reports the links that it read.
The tracker acknowledges once both halves have reported, every read has
completed or timed out, and every failed or timed-out read has been
restored. Restores and acknowledgments are served in round-robin order of
context number (interface specification, section 6.3).

3.3 Ordering rules
------------------

Six rules keep an acknowledgment true. They are stated fully in section 7 of
the interface specification and checked by the protocol models.

1. A FLUSH observes every record transferred in its own transfer cycle or
   earlier (transfer and dispatch counts with a snapshot).
2. A FLUSH reads every link that an older live FLUSH of its queue has not yet
   proven, including reads that failed and are not yet restored.
3. A failed or timed-out read restores the FLUSH range into its link's
   interval before the acknowledgment.
4. A context is freed only when every read issued for it has completed or
   been retired.
5. After a core reset every interval is all-dirty, completions are drained
   for one timeout, and the FLUSH port waits for `CTRL.FLUSH_EN`.
6. Disabling a link retires it, and the status reports a disabled link that
   would have been read.

4 Clocks, resets and modes
==========================

4.1 Clocks and modes
--------------------

The clocks and modes are listed below.

=========== ================================ =========================================
Name        Kind                             Figure
=========== ================================ =========================================
`clk`       core clock                       0.941 ns (1.0625 GHz)
`pclk`      APB clock, asynchronous to `clk` 10 ns
`func`      `scan_en` 0, `test_mode` 0       both clocks at speed
`shift`     `scan_en` 1, `test_mode` 1       both clocks at 10 ns
=========== ================================ =========================================

The only crossing between the clocks is the register access path in
`pfe_cdc`. A request toggle, with address, write flag and data held stable
behind it, crosses into the core domain through a two-stage synchronizer, and
an acknowledge toggle with the read data crosses back the same way.

4.2 Clock gating
----------------

A clock gate (`ICGx2_ASAP7_75t_L` in `pfe_clock_gate`) sits near the root of
each gated group: one per summary pipeline with its macro, one per ingress
port, two per read-request queue (the entries; the counts and pointers), two
per group of 16 tracker contexts (the context registers and the candidate
picks), five for the tracker's own registers, one per crossbar for its
operation registers, one for the counter totals and one for the access and
reply words of the register crossing: 45 in all. Each enable is a registered
look-ahead that opens the gate one cycle before work reaches the group, or
an OR of valid flags taken straight from flip-flops, or both, and is true in
every cycle in which a register behind the gate loads. Every enable is held
high while the synchronized core reset is asserted, because the flip-flops
use synchronous resets (ASAP7 scan flops have no asynchronous clear) and
need clock edges. The gate's test enable is `scan_en`.

With no traffic, the gates leave on the free-running clock only the port
registers, the timeout tick counter, the reset synchronizers, control
registers and the flags that open the gates. Run 006, with 24 gates, still
clocked 2,219 flip-flops in the workload's idle window and measured an idle
standard-cell power of 22.4% of the load figure against the 15% cap; the
gates added after it cover about 1,500 of those flip-flops. Run 007, with
45 gates, measured 11.5% (3.38 mW idle over 29.33 mW load), and run 008,
with the delay buffers of the designed clock tree, 11.6% (3.437 mW over
29.567 mW).

4.3 Resets
----------

`presetn` is synchronized by two flip-flops of `pclk`, and `rst_n` by two
flip-flops of `clk`. Each core unit then takes its own copy of the core reset
through two more flip-flops (`pfe_reset_copy`, microarchitecture, section 5.10), so a unit
enters and leaves reset four `clk` edges after `rst_n` changes, and its port
registers close at the fourth edge. The effect of each reset is given below.

=================== ==========================================================
Reset               Effect
=================== ==========================================================
`rst_n` alone       Resets the whole core domain: intervals (then swept to
                    all-dirty in 256 cycles), contexts, queues, counters and
                    registers. Through a synchronizer on `pclk` it also
                    resets the APB side of the crossing. The core ports are
                    not ready until the sweep ends. The completion ports then
                    drain for `TIMEOUT` cycles, and the FLUSH port opens when
                    the drain has ended and `CTRL.FLUSH_EN` is set.
`presetn` alone     Resets the APB side of the crossing, and through a
                    synchronizer on `clk` the core side. Registers, intervals
                    and traffic are not affected.
both                Either order and any overlap give the union of the above.
=================== ==========================================================

What an APB access does when either reset arrives is given in section 9.2
of the interface specification.

4.4 Minimum reset lengths
-------------------------

The minimum lengths are derived as follows. A two-stage synchronizer catches
a pulse for certain only if the pulse spans a full period of its clock plus
the flip-flop's setup and hold. The core side needs the synchronizer's two
stages plus two more edges, so that every gated group sees its enable held
high and then a reset edge (4 `clk` cycles, 3.8 ns). The APB side samples
`rst_n` on `pclk`, so a core reset must last at least one `pclk` period plus
setup to be seen there. With margin for the phase between the clocks, both
minimums are 4 `pclk` cycles (40 ns). `presetn` at that length gives the core
side of the crossing 42 `clk` cycles, far more than it needs.

4.5 Scan
--------

Every flip-flop is a scan flip-flop (`SDFH`, which has only an inverted
output, so each chain inverts at every stage). The flip-flops of synthesis
are replaced by their scan versions after the power grid, and the chains are
stitched by location after global placement. Each chain holds the flip-flops
of one clock, and no flip-flop is left off. A synchronizer's first stage is
always followed on its chain by its own second stage, so that it feeds no
other flip-flop. The chains of run 005 are listed below.

========= ======= ============ ==================================
Chain     Clock   Flip-flops   Order
========= ======= ============ ==================================
0 to 6    `clk`   2,227-2,228  seven horizontal strips, north to
                               south, each walked west and back
                               east so both ends lie at the east
                               edge
7         `pclk`  88           APB side of the crossing and the
                               `pclk` synchronizers
========= ======= ============ ==================================

In shift mode `test_mode` takes both resets straight from their pins and
holds every clock gate open through `scan_en`.

5 Sizes and margins
===================

5.1 Cycle budget
----------------

The cycle is 941 ps. The budget of a typical stage at SS is given below.

=================================== ========
Item                                ps
=================================== ========
period                              941
setup uncertainty                   30
derate, 5% of a typical stage       40
flip-flop clock-to-output and setup 110
logic and wire                      761
=================================== ========

The macro access is 218 ps in its typical-only view. Because the SRAM views
are typical only, the constraints of both modes derate the two macro cells by
10%, on their delays (0.90 early, 1.10 late, so the access is timed at 240 ps)
and on their setup and hold checks (1.10 early and late, so a 50 ps check is
timed at 55 ps). After the access the read stage has room for the select
between a pipeline's two macros and the SEC-DED correction only, so the
corrected row is registered there. The interval ends (start + length - 1) are
formed in the next cycle ahead of the forwarding select, and the merge or
FLUSH compare and the clear follow in the same cycle. The first placement
showed that the end add did not fit after the correction (run 002). Macro
inputs are driven from flip-flops.

The port budgets leave the following internal time at SS: south ports 441 ps
(941 - 470 - 30), north ports 531 ps, and APB 5.97 ns.

5.2 Lookup latency
------------------

The lookup, from the FLUSH transfer to `link<N>_read_valid`, is 7 cycles
without contention, with 1 cycle in hand against the limit of 8. The stages
are given in section 2 of the microarchitecture.

5.3 Throughput
--------------

Each link offers at most one record a cycle, and the stated load is 0.5 per
link. Each half therefore takes one record a cycle over eight macros, with
one lookup every eight cycles. A record costs its macro two access cycles
(read and write), so the mean macro load is about 28% at the stated load.
With record sources always valid, the crossbar dispatches two records a cycle
in each half when they go to different banks.

5.4 Contexts and queues
-----------------------

A context lives for the lookup (7 cycles), the read latency (900 ns, 957
cycles) and the acknowledgment (about 6 cycles), close to 970 cycles. At one
FLUSH every 8 cycles this needs 121 of the 128 contexts, so a context is freed
within a few cycles of its last completion.

Each link's read-request queue holds 8 entries. A lookup holds its
reservation from its allocation to its report, about 5 cycles, and at most one
lookup is allocated a cycle, so 8 entries cover back-to-back FLUSHes with
room for reads waiting on `read_ready`.

The reset value of `TIMEOUT` is 2,126 cycles (2.0 us), more than twice the
900 ns read bound, so a read that meets the throughput condition never times
out.

6 Sizing
========

The bank count was set from the first synthesis of the full design, which
the plan allowed to be 4 or 8, whichever lands nearer 50,000 cells. The
counts are given below (run 001).

========= ========== ===================================================
Banks     Cells      Note
========= ========== ===================================================
8         197,498    16 pipelines of about 8,000 cells, tracker 43,400
4         128,977    8 pipelines of about 8,600 cells, tracker 43,400
========= ========== ===================================================

`NUM_BANKS` is 4. Each half then has four pipelines, each with two macros, and
a bank queue takes up to two records a cycle from its half at full record
rate, against one at the planned count. The throughput run measures 3.32
records a cycle with every record source always valid in release 1.1 (3.39
in release 1.0), above the two records a cycle required.

A smaller summary pipeline followed, checked in lockstep against the first
one, and brought the design to 117,082 cells. The count is still more than
twice the planning figure. A pipeline holds about 900 flip-flops, since its
four-entry bank queue carries both links' intervals in every entry and the
stages after it carry the operation to the write-back without a stall. The
tracker holds 39 flip-flops for each of its 128 contexts, where the plan
counted the queue number and pending-link mask only. Both figures stay within
the 150,000 cells that the size check allows. The timing fixes of runs 002 to
004 added registers again, and the netlist of run 004 has 120,741 cells. The
registers of run 005 replaced some logic, and its netlist has 119,846.

Release 1.1 takes back about 16,000 cells in the summary pipelines (run 013).
A bank queue entry holds one operation of one link instead of both links'
intervals, the queue holds three entries instead of four, the result buffer
one outcome, and the forward at distance 3 reads the write stage register,
which made the forwarding copy redundant. The tracker is unchanged. The cells and
flip-flops after synthesis are given below for each unit.

========================== ========= ========= ========== ==========
Unit                       Cells 1.0 Cells 1.1 Flops 1.0  Flops 1.1
========================== ========= ========= ========== ==========
summary pipelines (8)      60,794    44,615    6,992      4,464
flush tracker              41,555    41,623    5,959      5,959
record ingress (4)         5,564     5,624     996        1,012
crossbars (2)              5,148     5,148     668        668
return path                4,553     4,553     780        780
registers and crossing     1,852     1,848     332        332
top and resets             39        39        8          8
whole block, with macros   119,505   103,450   15,735     13,223
========================== ========= ========= ========== ==========

The size check counts 94,060 logic cells in release 1.1 (buffers and ties
aside), against 108,623 in release 1.0, and the project's sign-off settings
hold it to the 100,000 cells that the sign-off limits plan. The standard-cell
area after synthesis falls from 14,715 to 12,720 um2. A two-entry queue gave
90,588 logic cells but lowered `record_ready` where release 1.0 did not
(design review, finding R-1).

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the synthesized cell area at 53% of the row area
left free by the macros and their halos, near 1.6:1, with the long edges
north and south. It is frozen with the RTL and held by `CORE_WIDTH` and
`CORE_HEIGHT` in the flow settings. Release 1.0 froze it on the netlist of
run 007 (die 257.392 x 162.000 um, 41,697.504 um2). Release 1.1 derived it
again from its own netlist (run 013), with the same edges, pin order, macro
rows and supply plan. The figures below are from the floorplan stage's log
(FLW-0011, FLW-0015) in run 013.

=================================== ===============
Item                                Figure
=================================== ===============
cells after synthesis               103,450
standard-cell area after synthesis  12,720 um2
macros with 1.08 um halos           12,987 um2
estimated core area, 12,720 / 0.53  36,988 um2
  + 12,987
core from the estimate              243.136 x 151.200 um
free row area of that core          23,721 um2 (53.6%)
frozen core, one street step wider  244.864 x 151.200 um (1.62:1)
free row area of the frozen core    23,983 um2
starting utilization                53.0%
die, with 1.08 um margins           247.024 x 153.360 um
die area                            37,883.601 um2
=================================== ===============

The estimate counts the macros and halos as one block per row, while the
floorplan measures the rows that are actually left. The core width moves in
whole street steps of 4 x 0.432 um (one 0.432 um step in each of the four
streets), and the height in 2.16 um row pairs. One street step wider gives
23,983 um2 of free rows and 53.0%, the frozen outline. It is 3,813.9 um2
(9.1%) smaller than release 1.0's. The floorplan stage stops if
the frozen width and height do not fall on those grids, and the floorplan
check holds the frozen core and a starting utilization within 0.5 points of
53%.

7.2 Macros
----------

The 16 summary macros stand in two rows of eight, one along the north edge
and one along the south edge, in portrait orientation (R0 or MY only, because
their pins are on M4 at one side edge). In each row the macros face each
other in pairs across four vertical streets of 30.2 um, with their backs
together. The west two streets hold the macros of links 0 and 1, the east two
those of links 2 and 3, and the east half mirrors the west, so a bank sits at
the same distance from the centre in both halves. A pipeline's two macros
face each other across one street in one row, so its stages sit between
them. The context macro stands at the centre of the 68 um spine.

7.3 Pins and power
------------------

The link ports are on the south edge in link order from west to east, the
transport ports and `clk` and `rst_n` at the centre of the north edge, and
APB, `pclk`, `presetn` and scan on the east edge. Signals route on M2 to M7.
The power grid has M1 and M2 rails, M5, M6 and M7 stripes and M8 and M9
straps, with the via cut pitches that the kit's spacing rules need between
M6 and M7 and between M8 and M9. The M9 straps are the block's supply pins,
1.6 um wide at a 21.6 um pitch over the whole height of the core, twelve for
each rail, which a chip grid straps onto. Over the macros, M5 stripes at a
3.24 um pitch tap the SRAMs' M4 supply bars. The core grid stops at a halo
around each macro: the placement halo of 1.08 um at the sides, and half of
it north and south, so that the core's M5 stripes reach past the rail on the
row edge where the placement halo starts. With the full halo that rail had
no via over the width of a macro row, and run 007 read its worst VSS drop
(2.83%) there.

7.4 Clock tree
--------------

`clk` enters at the centre of the north edge and reaches 45 clock gates,
about 620 free registers and 18 SRAM clock pins. The tree is designed in the
clock tree stage (flow/cts.tcl, flow/clock_balance.tcl) and finished in the
repair stage after routing (flow/eco.tcl):

1. Buffers that placement repair put on gated clock nets are taken out, and
   each clock gate moves to the centre of its registers, so that its own
   tree starts where its registers are rather than beside its enable logic.
2. The SRAM clock pins are taken off, and the tree builder builds BUFx12f
   trees: one from the root to the gates, one to the free registers, and one
   below each gate, with its own latency balancing between them. Each SRAM
   clock pin then gets a buffer fed two levels above the leaf nearest it, so
   that it leads its registers slightly, which eases the 50 ps hold at its
   inputs.
3. Repeaters: a tree net whose sinks lie more than 45 um from its driver
   is split. Far sinks that lie close together get a BUFx12f repeater at
   their centre, and a wire to one far sink or repeater longer than 90 um
   gets repeaters along it. A wire's delay does not shrink at the fast
   corner as a buffer's does, so a leaf at the end of a long wire, balanced
   at SS, arrives late at FF. In run 008 one net two levels below the free
   registers' root ran 58 um to the south edge and 90 um along it, 64 fF
   over seven leaf buffers; its routed wire took 84 ps at FF to the leaf of
   the link 3 return port registers, which then stood 48 ps after the mean
   at FF against 26 ps at SS.
4. Leaf balancing: the arrival at each register's clock pin is measured at
   the slow corner, as the mean of its early and late arrival. The target is
   the arrival that a tenth of the registers exceed. A leaf net whose
   registers arrive early gets a chain of BUFx2 delay buffers, placed as
   high in the tree as all the leaves below that point allow, in passes
   until no leaf lies a whole buffer early.
5. After detailed routing, the repair stage first splits every leaf whose
   registers' clock-pin slew exceeds 60 ps at SS with extracted parasitics:
   a clone of its driver, at the same level of the tree, takes the half of
   the sinks farther from the driver. The global router keeps only clock
   nets without register loads on M4 and above, so leaf nets route on M2
   and M3 as well, and a detour there is seen only once the net is routed:
   in run 008 a ten-register leaf of the tracker's spine gate took 94 um of
   wire, 57 of them on M2 and M3, and read 64.5 ps at TT at sign-off
   against 60, while the placement and global route estimates stayed under
   50 ps at SS.
6. The repair stage then measures the routed tree and balances it once more
   in the same way, with the latest register as the target, before the
   setup and hold repair.

Sign-off holds the port registers of every edge within 5% of the period
(47 ps) of their mean arrival, at each corner. Since the balancing covers
every register, the port registers lie within the tree's own spread. The
flow reports their spread at each corner after the tree, after routing and
after the repair (FLW-0071), measured as sign-off measures it.
