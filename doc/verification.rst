===============================
Masterton-PFE verification plan
===============================

1 Testbench
===========

The top-level testbench `pfe_tb` drives every port of `pfe` and judges it
against the Masterton-PFE interface specification alone. It never refers to
signals inside the design. It applies `clk` at the period given by
`+period_ns` (0.941 ns) and `pclk` at 10 ns from a seed-dependent start, so
the phase between the two clocks moves through every value during a run.
Inputs change at the falling edge of `clk`, and every handshake is judged
there, because the outputs are registered and hold what the next rising edge
samples.

The link controllers, the transport and software are modelled in the bench.
Each link controller completes a read a set number of cycles after its
transfer, with or without error, or never. It discards the reads that it holds
when its link is disabled and, after a core reset, when `CTRL.FLUSH_EN` is set
again.

1.1 Scoreboard
--------------

The scoreboard keeps two bounds for each of the 8,192 intervals. The lower
bound holds only what the design must have merged. The upper bound also holds
records that a FLUSH may or may not observe (section 7.1 of the
specification), restored ranges and rows hit by an injected ECC error. A
record that transfers while a FLUSH of its queue is live is merged into a
copy of the interval taken at the FLUSH's transfer, so the FLUSH may read a
link that the merged interval meets, also through saturation.

The upper bound takes the range of an acknowledgment with `timeout` or
`error` on every link with its read bit set, and also on a link that the
FLUSH may have read without a read bit: one on which a request waited for
`read_ready` while the FLUSH was live (a request still queued at the
timeout) and, with `error`, one that was disabled while it was live (a
withdrawn request). Without these restores both listed `errors` runs fail,
because the FLUSHes that follow a read held past its timeout and a
withdrawn request read the restored link, which the bound then holds clean.
Every acknowledgment is checked as follows.

* A link whose lower bound overlaps the range, whose parity flag is certainly
  set, or on which an older FLUSH of the same queue certainly has a read
  pending, must be read.
* A link that is clean in the upper bound, with no parity flag and no older
  live FLUSH of the queue, must not be read.
* A disabled link is never read, and a wanted read on it sets `error`.
* `timeout` never comes before `TIMEOUT` cycles, `error` needs a failed read or
  a disabled link, and `ecc` needs an injected error. `timeout` without a read
  bit needs a request that waited for `read_ready`.
* Each tag is acknowledged exactly once, and `flush_ack_data` holds still
  until its transfer.

The key safety property is checked exactly, whatever freedom the
specification allows. An acknowledgment with status bits 4 to 6 clear must
come after every write reported on any link at or before the FLUSH's transfer
edge, in its queue and range, has been followed on that link by a read that
transferred later and completed without error. Records with bad parity count
as such writes.

Every read request is checked for its `sequence`, for a context that has no
other read pending on the link and no pending read of another queue, and
against the acknowledged read bits of its queue. A timed-out acknowledgment
may go before a read that is still queued (section 3.3 of the
specification), so such a read may transfer after it: the scoreboard then
allows one more read of the queue on that link, and requires it where the
read was required. At the end of a run the
counters `STRAY_COMPLETIONS` and `PARITY_ERRORS` must equal the bench's own
counts, and every read must match an acknowledged read bit. `ECC_CORRECTED`
and `ECC_UNCORRECTED` must equal the number of single and double errors that
the bench injected and read back since the last core reset or write to the
counter, which is 0 in most runs. A case may inject an error that it never
reads back, so each such injection in the `cases` run widens the allowed count
by one.

While `rst_n` is asserted (after 6 core cycles for the synchronizer) and until
256 cycles after its release, no core port may be ready or valid. The FLUSH
port must stay closed through the drain and while `FLUSH_EN` is clear. An APB
access may not complete while either reset has been asserted for 3 `pclk`
cycles or more, and `apb_ready` may never be high while `apb_sel` is low.

2 Runs
======

The runs are listed below with what each covers. Each run ends with
`BENCH PASS` or `BENCH FAIL`, and a watchdog ends a run that hangs. The
twelve runs take 3.7 s of simulation together, against the sign-off
command's 40 s. Their bench check took 1,397 s in `make bench JOBS=4`,
nearly all of it the Verilator build of `pfe_tb`.

================================ ===============================================================
Run                              Coverage
================================ ===============================================================
`+test=workload`                 0.5 records per link per cycle in streams to a working set of
                                 96 queues with pages advancing, one FLUSH every 8 cycles, reads
                                 completed 900 ns after transfer, about 6 us of load then 2 us
                                 idle. FLUSHes that read nothing, clear, and overlap without
                                 cover must all occur. Prints the load and idle windows.
`+test=throughput`               Record sources always valid on all links to uniform random
                                 queues, one FLUSH offered every 8 cycles, 900 ns reads. After
                                 1,500 cycles of warm-up, measures 512 FLUSH transfers.
`+test=lookup`                   One FLUSH at a time to rows 0, 255 and one random row of every
                                 bank, first on an all-dirty queue, then on a queue dirty on one
                                 link. Fails on a lookup over 8 cycles.
`+test=ordering`                 Section 7.1 and DR-1, DR-2 (pairs and restores), DR-3 bursts,
                                 requests that meet (section 12), clean FLUSHes under full load.
                                 A record 1 to 4 cycles after a FLUSH held in the port register,
                                 whose merge meets the range by its extent or by saturation.
`+test=errors`                   Register map and `apb_slverr`, ECC through `ECC_INJECT`, parity
                                 and DR-8, completion errors, timeouts and late completions,
                                 stray completions, DR-7 link disable, backpressure on
                                 `read_ready` and `flush_ack_ready`. Every counter is cleared by
                                 a write after it has counted. A read held by `read_ready` past
                                 its timeout, a request withdrawn by a disable, and a read
                                 reported after its FLUSH timed out (`TIMEOUT` 8), each followed
                                 by a FLUSH that must read the restored range. Two single errors
                                 and one double error go into each of the 16 summary macros, at
                                 `BIT` values spread over the word, and each is checked in the
                                 status, the counters and the all-dirty row that follows. A
                                 stray completion on every context of every link, half with the
                                 error bit. Good completions on link 1 from 4 cycles before to 8
                                 cycles after a later parity error, which must leave the flag
                                 set.
`+test=resets ...`               DR-5 and DR-6, register reset values, each reset alone and both
                                 together, at 4 `pclk` cycles and longer, in each phase of an APB
                                 write, with accesses in the first cycle after each reset. Core
                                 reset alone in each of 8 phases of an APB read and of a write,
                                 at both states of the crossing, then `STATUS` during the sweep
                                 and four accesses that must each complete once with the right
                                 data. Started with `+verilator+rand+reset+2` for a random start
                                 state.
`+test=cases`                    Every case in `tests/cases/` (section 5).
`+test=random +seed=1`, `2`      Random records, FLUSHes, reply modes and delays, parity errors,
                                 short `TIMEOUT`, output backpressure, register reads and one
                                 silent-link disable episode. Seed 2 adds an APB reset.
`+test=contexts`                 Over 112 contexts live at once. 120 FLUSHes whose reads
                                 complete early wait on `flush_ack_ready` past their timeout and
                                 must not report `timeout`. Parity errors on every link while 116
                                 contexts hold reads issued before them, which must leave the
                                 flags set. 192 FLUSHes at the full port rate, each with a failed
                                 or timed-out read, and a second FLUSH of each range that must
                                 find it restored. 128 FLUSHes on silent links with `TIMEOUT`
                                 100 take every context and time out on every link, so
                                 `TIMEOUTS` must read 512, and late completions, half with the
                                 error bit, must free the contexts without being counted.
`+test=gates`                    Traffic that meets a clock gate as it closes or after it has
                                 closed. A FLUSH 0 to 5 cycles after the last live context is
                                 freed, once by an acknowledgment and once by a late completion,
                                 each on an idle block and with its lookup held to 8 cycles. The
                                 first FLUSH after 3,000 and 4,321 idle cycles times out inside
                                 its window, with `TIMEOUT` 100 and 2,126, and is acknowledged
                                 at most 20 cycles after the window's end. Records 1 to 6 cycles
                                 after a burst on their link, and 1 to 10 cycles with the other
                                 link of the half sending to the same bank. FLUSHes from 3
                                 cycles before to 10 cycles after a burst's last record. After
                                 100 idle cycles each: a stray completion, a completion error, a
                                 parity error, a link disable and enable, and a read and clear
                                 of every counter. Background traffic follows.
================================ ===============================================================

Releases 1.1 and 1.3 add runs beyond the twelve, listed below. Each is an
extra bench in the sign-off settings, which the mutant and coverage checks
count. The bench check plays only the bench entry of `design.json`, so
`make bench` runs the sign-off command once more for each extra run, with
`-D design_file` naming a copy of `design.json` whose bench entry holds that
run alone. The three sign-off runs go side by side, and `make bench` fails
if any of them fails. The second build of `pfe_tb` runs beside the first,
so `make bench JOBS=4` took 1,406 s with the extra runs, against 1,397 s
for the twelve runs alone. The sign-off run of the record-ready bench takes
about 30 s.

====================================================== ================================== ================
Bench and run                                          Design file                        Covers
====================================================== ================================== ================
`pfe_tb +test=cases +case_dir=tests/cases/pipeline`    `signoff/design_pipeline.json`     bank queue cases
                                                                                          (section 5)
`pfe_record_ready_tb +first_offset=4 +last_offset=44`  `signoff/design_record_ready.json` finding R-1
                                                                                          (section 2.1)
`pfe_repairs_tb`, six runs: `restore_order` twice,     `signoff/design_repairs.json`      release 1.3
`ack_order` twice, `reset_ports`, `disable_read`                                          repairs
                                                                                          (section 2.2)
====================================================== ================================== ================

The repairs bench, `pfe_repairs_tb` (section 2.2), is played the same way,
with `signoff/design_repairs.json`, by `make bench-repairs` and `make
bench`. `signoff run --only lock,design,bench,coverage,mutants -j 4` on
the release 1.3 RTL with the repairs bench among the extra benches passed
(bench 5,164 s, mutants 5,517 s). It drew the mutants of run 020's draw
and caught the same 27 of 30 over all modules and 16 of 20 in control
logic, with run 020's survivors (0, 11 and 16 over all modules; 100, 101,
108 and 110 in control logic), and coverage stayed at 100% of lines (1,238
of 1,238) and 99.0% of branches (413 of 417). The six runs catch no mutant
of that draw that the other benches miss. Survivor 101 of that draw, the
crossbar's `spine_held_kind != OP_LOOKUP` term of `spine_offer` stuck at
0, is not in the table of release 1.1's draw in section 7, and no test or
reason has been written for it.

The runs print the following figures.

================================ ============== ================================================
Figure                           Run            Definition
================================ ============== ================================================
`lookup_cycles_bank<B>`          lookup         worst count over the bank's FLUSHes, from the
                                                edge at which the FLUSH transfers to the edge
                                                that loads the first `link<N>_read_valid`
`lookup_cycles`                  lookup         worst bank
`records_per_cycle`              throughput     records transferred on all links per cycle
`cycles_per_flush`               throughput     cycles between the first and last FLUSH of the
                                                window, over 512
`load_start_ns`, `load_end_ns`   workload       load window, from 1 us after the load starts
`idle_start_ns`, `idle_end_ns`   workload       idle window, after every read has completed
================================ ============== ================================================

2.1 Record-ready testbench
--------------------------

`pfe_record_ready_tb` plays the schedule of design review finding R-1 at
the ports of `pfe`, with the clocks of `pfe_tb`. Queues 8 and 16 share
bank 0, half 0 and its macro (rows 2 and 4). After both resets, the sweep
and the drain, the bench writes `CTRL` as 0x1F and cleans both queues with
whole-queue FLUSHes, which must read all four links. Every read is
completed without error 16 cycles after its transfer.

Each sub-case is one offset. Link 0 offers 64 records of queue 8 in
consecutive cycles (four pages each, pages 0 to 255), and link 1 offers one
record of queue 16 in the stream cycle given by the offset and one four
cycles later. The offsets run from 4 to 44, so that the second link-1
record and the FIFO fill behind it fall inside the stream. The checks are
listed below.

* `link0_record_ready` is high in every cycle in which link 0 offers a
  record, from the first record of the stream to its last. A failure names
  the offset and the stream cycle.
* `link1_record_ready` is high when each link-1 record is offered, so the
  two stay four cycles apart.
* Every record is accepted within 200 cycles of the end of the stream.
  Sub-cases are 48 idle cycles apart.
* After the last sub-case, a FLUSH of page 255 of queue 8 reads link 0
  only, one of pages 256 to 1278 reads nothing, one of the whole queue
  reads link 0 only, and one of the whole of queue 16 reads link 1 only.

The run takes about 7 us of simulated time, and a watchdog ends it at
50 us.

On a copy with a two-entry bank queue (`tests/cases/queue_two_entries.patch`),
`link0_record_ready` is low for one cycle at every offset, 11 stream cycles
after the first link-1 record. `make bench-record-ready-bad` copies the
sources into the build folder, applies the patch there and runs the bench
on the copy through the sign-off command. It passes only when the bench
check fails and the run's log holds the bench's own message, which reads as
follows for the first offset.

.. code-block:: text

   CHECK FAILED cycle 2845 (2677145): offset 4: link0_record_ready low in stream cycle 15 with record 15 of 64 offered

`make ci-bench` runs it after `make bench`. The twelve runs of
`design.json` pass on the same copy, with 3.189 records a cycle in the
`throughput` run, so the bench of `design.json` does not see the two-entry
queue.

2.2 Repairs testbench
---------------------

`pfe_repairs_tb` holds one test for each fault of design review findings
RR-1 to RR-3, at the ports of `pfe`, with the drivers and start-up of
`pfe_record_ready_tb`. Its six runs are listed below. Each fails on the RTL
before the repairs and passes on the repaired RTL.

================================================ =========================================================
Run                                              Checks
================================================ =========================================================
`+test=restore_order`                            TIMEOUT 64, a FLUSH every 8 cycles to an all-dirty queue,
                                                 every completion 400 cycles after its request. No FLUSH
                                                 waits longer than its timeout bound plus one turn of
                                                 every other context, or is passed by more than 127
                                                 later FLUSHes plus one for each 4 cycles before it is
                                                 ready.
`+test=restore_order +timeout=500 +reply=900`    the same at TIMEOUT 500, completions after 900 cycles
`+test=ack_order +seed=1`                        FLUSHes back to back to random queues and ranges, reads
                                                 answered after 2 to 60 cycles with 2% errors,
                                                 `flush_ack_ready` high in 10% of cycles, the same
                                                 order checks. Then, with `flush_ack_ready` high, the
                                                 acknowledgment comes within 4 x n + 7 cycles of the
                                                 last completion (interface specification, 6.3).
`+test=ack_order +seed=2 +ack_percent=20`        the same, `flush_ack_ready` high in 20% of cycles
`+test=reset_ports +seed=3`                      six core resets of 40 to 45 ns in mid-traffic. Every core
                                                 `ready` and `valid` output is low from the fourth `clk`
                                                 edge after `rst_n` falls until the sweep has ended, and
                                                 no transfer happens from the fifth edge on.
`+test=disable_read`                             a request held at a read port while `CTRL.LINK_EN[N]` is
                                                 cleared, `read_ready` raised for one cycle at edges 17
                                                 to 23 into the register write. Every request that
                                                 transfers is reported in `read<N>`.
================================================ =========================================================

The six runs take about 4 s of CPU together, and the sign-off run about
30 s. On the RTL before the repairs the runs failed with 186, 106, 125,
135, 109 and 8 check messages. The first messages of the first and last
runs read as follows.

.. code-block:: text

   CHECK FAILED cycle 5838 (5493558): FLUSH 35 (tag 35, context 35, transferred at cycle 3193) not acknowledged within 2645 cycles, passed by 202 later FLUSHes
   CHECK FAILED cycle 4506 (4240000): trial 8: link 0 request of FLUSH 17 (context 0) transferred 21 edges into the CTRL write, acknowledgment status 20 has error without read0

With the limit of the acknowledgment latency set to 6 in place of 7, the
`ack_order` run at seed 2 failed, as follows.

.. code-block:: text

   CHECK FAILED cycle 29124 (27406154): ack_order: flush_ack_valid 7 cycles beyond 4 x n after the last completion, more than 6

The restore runs send no saturating records before the load, and whether
their queues are all-dirty from the sweep alone was not checked apart. Every
acknowledgment carried status 0x1F and `TIMEOUTS` rose by four for each
FLUSH, so every lookup read all four links. The three slow links variant
of the restore case, and a test that an issue event never reaches a freed
context, were not written.

3 Review findings
=================

Each finding of the design review is covered as follows.

====== ======== ================================================================================
Item   Run      Test
====== ======== ================================================================================
DR-1   ordering Record 0 to 4 cycles before the FLUSH and in its cycle, on every link, with and
                without bad parity. The FLUSH must read the link. Records 1 to 4 cycles after it
                may be observed.
DR-2   ordering Two FLUSHes of one queue at 1 to 11 cycles, as close as the FLUSH port allows.
                The second must read the link with the first's read pending, and nothing else
                once it comes after the lookup bound. Pairs across a failed read and its restore.
                16 FLUSHes of clean queues under full load read nothing.
DR-3   ordering 64 records to one queue on one link at one a cycle, on two links of one half at
                one every other cycle each, and on links of both halves at one a cycle each.
                `record_ready` must stay high, and the merged interval must give exact results.
DR-4   lookup   Per-bank lookup latency.
DR-5   resets   First reset from a random start state at the minimum length.
DR-6   resets   Core reset with reads outstanding. Stale completions come during the drain and
                after it, and `STRAY_COMPLETIONS` must count each.
DR-7   errors   Link 2 silent with `TIMEOUT` 200 until contexts run short, then disabled with a
                request waiting for `read_ready`. FLUSHes must flow again, completions on the
                disabled link count as stray, and reads resume after it is enabled.
DR-8   errors   Parity error, then FLUSHes before and after the first good completion, a write
                to `STATUS`, and an error after the read was issued, which keeps the flag.
====== ======== ================================================================================

4 Ordering rules and collisions
===============================

The ordering rules and the places where requests meet (section 12) of the specification are
covered as follows.

=============================================== ========================= =====================
Rule or meeting                                 Run                       Check
=============================================== ========================= =====================
7.1 records before a FLUSH                      ordering, all             scoreboard, exact
7.2 earlier FLUSHes of the same queue           ordering, workload        scoreboard, exact
7.3 failed and timed-out reads restored         ordering, errors,         exact status
                                                contexts
7.4 late completions                            errors, contexts          `STRAY_COMPLETIONS`
7.5 parity flag                                 errors, ordering,         exact status,
                                                contexts                  `STATUS`
7.6 link disable and enable                     errors, random            scoreboard
records of one link, one queue                  ordering                  exact status
records of several links, one queue             ordering                  exact status
record after a FLUSH                            ordering, random          either outcome
FLUSH and restore, one queue                    ordering                  exact status
FLUSHes to one bank                             ordering                  read order per link
two completions, one context                    ordering                  scoreboard
several FLUSHes, one link's reads               all                       `sequence`
parity error and a good completion              errors, contexts          exact status
completion and link disable                     errors, random            `STRAY_COMPLETIONS`
FLUSH allocation and restore                    contexts                  exact status
core reset and an APB access                    resets                    register data
=============================================== ========================= =====================

5 Case files
============

A case file `tests/cases/NAME.case` is written by the reference model and
played by the `cases` run. The run plays the cases named in
`tests/cases/index`, one name a line (with or without `.case`), where `#`
starts a comment. A missing index or case file fails the run. The plusarg
`+case_dir=PATH` plays the cases of another folder instead.
`tests/cases/pipeline/` holds the cases of the release 1.1 bank queue, with
its own index: `fold_by_link_near` and `fold_by_link_far` send records of
links 0, 1 and 0 to one row, the second 0 to 6 cycles after the first and
the third 0 to 3 cycles after the second, then FLUSH each record's page and
the whole queue. A queue entry holds one link's pages in release 1.1, so a
record that folded into an entry of the other link would be merged into
that link (design review, finding R-2).

Before each case the bench resets the design, waits for the sweep and the
drain, and writes `CTRL` as 0x1F. A `write 8` line before the first `flush`
sets `TIMEOUT` before that write. Links complete every read after 16 cycles
without error until a `reply` line says otherwise, and `read_ready` and
`flush_ack_ready` stay high.

Each line holds one command: `WAIT COMMAND ARGS`. `WAIT` is the decimal count
of `clk` cycles from the issue of the previous command. The arguments are
hexadecimal without a prefix. A line starting with `#` and a blank line are
skipped. The commands are listed below.

=================================== ==========================================================
Command                             Action
=================================== ==========================================================
`rec LINK QUEUE START PAGES_M1 BAD` Offer a record on the link, with the parity bit inverted
                                    when `BAD` is 1. It waits behind the link's earlier
                                    records.
`flush TAG QUEUE START PAGES_M1`    Offer a FLUSH. It waits behind earlier FLUSHes.
`reply LINK MODE DELAY`             For reads transferred from now on: mode 0 completes
                                    without error, 1 with error, 2 never. `DELAY` is the
                                    count of cycles from the read's transfer to the
                                    completion's offer.
`write ADDR DATA`                   APB write. APB writes run one after another.
`expect TAG STATUS`                 The acknowledgment of the tag must carry the 7-bit status.
`expect_reads LINK COUNT`           Exactly this many reads are transferred on the link
                                    during the case.
`end`                               Last line.
=================================== ==========================================================

A case passes when every expected acknowledgment has arrived with its status
in any order, no other acknowledgment has arrived, and every read count
matches. The scoreboard of section 1.1 also runs during every case.

6 Limits of the testbench
=========================

The following are not covered, or only in part.

* A completion in the exact cycle of its read's timeout (section 12 of the
  specification) is not aimed at, because that cycle is not visible at the
  ports.
* FLUSH pairs closer than the FLUSH port accepts, which is one FLUSH in 4
  cycles in the present design, are not reached.
* The `timeout` bit is never required by the scoreboard outside the directed
  timeout tests, and `COMPLETION_ERRORS` and `TIMEOUTS` are checked only in the
  `errors`, `contexts` and `gates` runs.
* `STATUS` is read during the sweep and after it, but a bank whose own sweep
  flag rose early is not seen at the ports, because every bank ends its sweep
  in the same cycle.
* A clock gate that stays open in idle changes nothing at the ports, and the
  testbench does not refer to signals inside the design, so no run catches
  it. The `gates` run only drives traffic into gates as they close. A gate
  held open is found by `check_idle_gates` (section 8) and shows in the
  standard-cell power of the workload's idle window.
* The time from a timeout to its acknowledgment is not specified. The
  `gates` and `errors` runs allow 20 cycles after the timeout window for the
  restore and the acknowledgment.
* The scoreboard first asked only whether a later record's own pages met a
  FLUSH's range, and failed three runs outside the listed set (`errors`
  seeds 4 and 29, `random` seed 29) in which the record merged into the
  interval before the lookup and the merged interval met the range or
  saturated. It now merges each later record into a copy of the interval
  taken at the FLUSH's transfer (section 1.1). `errors` seed 4 is a listed
  run. The two seeds 29, where the merged interval saturates, are not,
  because the sign-off command takes at most 12 bench runs. The `ordering`
  run now reaches both cases directly: of its 32 FLUSHes with a later record,
  16 read the link only through that record's merge, 8 of them through
  saturation (its `ordering:` and `scoreboard:` lines). Seeds 3 to 40 of
  `random`, `errors`, `ordering`, `contexts` and `gates` (190 runs) passed
  with the present bench.
* A lookup takes a snapshot of the records transferred before its FLUSH is
  given a context, so a record transferred after the FLUSH is observed only
  while the FLUSH waits in the port register. Section 8 of the specification
  names the causes of that wait: no free context, a link that holds
  `read_ready` low with its reservations used, and a spine still taken by the
  previous lookup (held in a crossbar by the records ahead of it) or by a
  restore. The `ordering` run uses the last two. A FLUSH that waits also
  starts its timeout later, as section 8 states, and no run checks a timeout
  window under that contention.
* A read is reported after its FLUSH has timed out (section 8 of the
  specification) only with `TIMEOUT` below its supported minimum of 64. The
  longest time from an allocation to its lookup's report in any run or
  stimulus tried was 41 cycles (a bank filled with records from all four
  links), while the first timeout at `TIMEOUT` 64 is 65 cycles after the
  allocation. The `errors` run therefore sets `TIMEOUT` to 8 for that one
  FLUSH and fills its bank macro with records. The ports do not show
  whether the read was reported before or after the timeout, so the run
  only prints the read's distance from the FLUSH (23 cycles), and the
  coverage check shows the tracker's branch reached.
* Scan shift is not simulated by this testbench. A separate shift
  simulation of the stitched netlist (`make scan-shift`) covers the chains.

7 Mutants and coverage
======================

The sign-off mutant check of the clock-gating RTL with the twelve bench
runs (CI run of the commit that lists them) caught 27 of 30 mutants drawn
over all modules (bar 85%; one more was proved equivalent) and 15 of 20 in
control logic (bar 70%; one was set aside by the command's rule for RAM idle
pins and redrawn). In run 005 the same check caught 29 of 30 and 15 of 20;
mutants 18 (a context group's expiry pending mask), 21 (one context's
pending bit in the completion select) and 26 (the parity hold of the
registered completion answer) are caught by directed checks of the
`contexts` and `errors` runs. The whole sign-off run of run 007 drew the
same mutants with the same result. With the twelve bench runs of the
present bench, `make mutants` drew the same mutants and again caught 27 of
30 over all modules (one more proved equivalent) and 15 of 20 in control
logic (one set aside and redrawn), with the same survivors. The new checks
of the `errors` and `ordering` runs add no catch, because each survivor
changes nothing at the ports. On the release 1.1 RTL, with the extra run of
the pipeline cases, `signoff run --only mutants` drew the same mutants (at
shifted line numbers, numbered one lower) and caught 27 of 30 and 15 of 20
with the same survivors (run 013).

Coverage (`make coverage`) of the twelve bench runs is 100% of lines (1,214
of 1,214) and 99.5% of branches (406 of 408). It was 99.8% of lines (1,212
of 1,214) and 99.3% of branches (405 of 408) in the CI run above and in the
whole sign-off run of run 007 (ten bench runs). The two lines and the branch
added are the tracker's count of a read reported after its FLUSH has timed
out, which the `errors` run reaches at `TIMEOUT` 8 (section 6). The two
branches left are the saturation of a 16-bit counter total, which needs
65,535 events between two clears, and the test-mode select of the reset
synchronizer, which functional mode never takes. On the release 1.1 RTL,
with the extra run, coverage is 100% of lines (1,205 of 1,205) and 99.5% of
branches (399 of 401), with the same two branches left (run 013). With
the record-ready bench as a second extra bench, the coverage check gives
the same figures (3,216 s at 3 jobs).

With that bench, `make mutants JOBS=4` (3,205 s) drew the same mutants and
caught 27 of 30 over all modules and 16 of 20 in control logic. The new
catch is mutant 99 of the release 1.1 draw (100 in the table below), the
write squash of a summary pipeline held off. Its redundant macro write
makes the queue head wait, and `link0_record_ready` falls at every offset
of the record-ready run. The bench of `design.json` alone catches 15 of 20,
and only that bench counts at a release.

The survivors are listed below with the reason that none of them shows at
the ports.

========= ============================================== =======================================
Survivor  Mutant                                         Reason
========= ============================================== =======================================
10        a parity event stuck at 1 in the counter       the gate is open in more cycles; the
          totals' clock-gate enable                      totals load their own values
15        one bank's sweep-done stuck at 1 in the AND    every bank ends its sweep in the same
          that feeds `STATUS`                            cycle
16        the tracker's engine gate enable stuck at 1    the gate never closes; its registers
                                                         load their own values when idle
100, 101  write squash and write-store reset in the      redundant macro writes; the extra
          summary pipeline                               record-ready bench catches 100
102       a held restore waits for the rule 1 snapshot   only delays the restore
108       core reset not applied to the crossing's       the APB side is reset two `pclk` edges
          acknowledge toggle                             after `rst_n` falls, before a toggle
                                                         can pass its synchronizer, and the
                                                         crossing reset then clears it; the
                                                         access is repeated after the reset
110       a context group's event decode stuck at 1 in   the group's registers reload their own
          its clock-gate enable                          values, and a read pending on a
                                                         disabled link retires one cycle
                                                         earlier, within the 16 cycles allowed
========= ============================================== =======================================

Survivors 10, 16 and 110 hold a clock gate open. The bench may not refer to
signals inside the design, so no bench run can catch them, and the mutant
check, which runs only the bench, counts them as survivors. The project's
own check `check_idle_gates` (section 8) reads every gate enable 64 cycles
after traffic and sees each of them. Copies of the RTL in the build folder
with the mutated term tied high each failed it: the tracker's engine gate
enable (16, the check's own bad input) on that gate, the parity term of the
counter totals' gate enable (10) on the totals gate, and group 1's event
decode (110) on that group's gate and on the tracker's answer gate, which
the group's update flag opens. They also show in the idle window's
standard-cell power (`check_idle_power`). The same mutation as 108 (numbered 107 in
run 005's draw) was checked in a simulation outside the testbench, on the
RTL of run 005, with a register access at 60 positions around a core reset
pulse, which gave the same data with and without it. The reason for 110 was
not simulated beyond the passing runs.

8 Checks outside the sign-off command
=====================================

The project's own scripts cover the targets that the sign-off command does
not measure. `make signoff` runs them after the whole sign-off run, on the
final files except `check_idle_gates.py`, which simulates the RTL. Each was
seen to fail on a damaged input. Their results on run 006 and on run 007
(the clock-gating version, through `make signoff`) are listed below.

====================== ================================================ ======= ============ ============
Script                 Check                                            Limit   Run 006      Run 007
====================== ================================================ ======= ============ ============
`scan_shift.py`        random bits shifted through all eight chains of  --      pass, 15,683 pass, 15,735
                       the final netlist in Verilator, with each                flip-flops   flip-flops
                       chain's length and inversion
`check_xstate.py`      four-state Icarus run of the final netlist from  --      pass         pass
                       unknown flip-flops through both resets at 40
                       ns, no unknown control output in any cycle after
`check_slvt.py`        SLVT share of the logic cells of the final       28%     22.4%        23.0%
                       database
`check_lookup.py`      lookup latency of every bank from the lookup     8       7            7
                       run
`check_idle_power.py`  standard-cell power over the workload's idle     15%     22.4% (fail) 11.5%
                       window against its load window
`check_idle_gates.py`  enable input of every clock-gate wrapper, 64     0 open  --           not run
                       idle cycles after traffic, in a Verilator
                       simulation of the RTL
`compare_views.tcl`    timing models against the flat block on 25       5 ps    --           fail, 75 of
                       ports at SS and FF, LEF pins against the                              100 figures
                       floorplan, obstructions, M9 supply pins
`check_spares.py`      spare map against the final database, the full   30 um   --           --
                       mix in every island, no do-not-touch mark, and
                       the distance from every register to its nearest
                       island and nearest spare flop
`check_clock_leaves`   clock-leaf table against the final database      --      --           --
====================== ================================================ ======= ============ ============

`check_idle_gates.py` simulates the RTL rather than the final netlist,
because the wrapper inputs name every gate there and the check runs in
about 20 s (Verilator, one simulation thread, the C++ build at 4 jobs).
After both resets, the sweep, the drain and the configuration, its bench
(`tb/pfe_idle_gates_tb.sv`) sends records on every link, one with bad
parity, 16 FLUSHes that read every link with one completion error, a FLUSH
that times out on a silent link followed by its late completion, a stray
completion and a register read. 64 cycles after the last port activity, a
probe bound into every `pfe_clock_gate` instance prints its enable, and the
check fails if any enable is not 0, if no gate reported or if the traffic
did not complete. It came after run 007 and was not part of that run, but
the RTL has not changed since: on it the check passed with all 45 enables
low. `make check-idle-gates-bad` copies the RTL into the build folder with
the tracker's engine gate enable tied high and sees the check fail on that
gate. Both targets run in the function part of CI.

`compare_views.tcl` was added after run 007 and ran on its final database,
as recorded in the record of run 007's views.

`check_spares.py` came with release 1.2, and `make signoff` runs it and its
bad inputs beside the sign-off run, on release 1.2's final database and the
spare map that the spare stage wrote (`make check-spares`). It fails when
any of the following holds:

* a cell of the map is missing from the database, of another master, more
  than 1 nm from its map location, unplaced or in another orientation;
* a `spare_` instance of the database is not in the map;
* an island holds fewer cells of a function than the mix (integration
  notes, section 12.2), or a cell outside the mix;
* a spare or a tie net carries a do-not-touch mark;
* a register lies more than 30 um from its nearest island, or more than
  30 um from its nearest spare flop.

Registers are the instances of sequential standard cells other than spares
and clock gates, each measured from the centre of its box to the nearest
point of the nearest island's box, which the check draws from the map's
locations and the cell sizes of all the island's cells, and to the nearest
point of the nearest spare flop's box. The check also gives the spares'
count in the map and in the database, their placement status and their
share of the placed standard cells, without taps, fillers and end caps.
It has two bad inputs. `make check-spares-bad`
(`tests/cases/spare_map_damage.py`) is the spare map without the island
whose removal leaves a register farthest from an island, and `make
check-spares-flops-bad` (`tests/cases/spare_flops_damage.py`) the map
without the two flops whose removal leaves a register farthest from a
spare flop. Each script refuses to write its copy unless that distance
exceeds 30 um, and the check must fail on it with its own verdict and the
distance among its reasons. In run 019 the check passed with every
register within 25.442 um of an island and 26.217 um of a spare flop, and
both bad inputs failed, at 47.925 um.

`check_clock_leaves.py` came with release 1.2's revision. It reads the
clock-leaf table that `flow/clock_leaves.py` writes from the final
database and fails unless every row's leaf net exists, its named driver
drives that net (or, for `port`, the net is the clock port's), the net
drives a register whose clock traces to the row's clock port and whose
nearest gate is the row's gate, the row's nearest sink is a register on
that net, and every spare flop of the map has a row for each pair of
clock and gate in the database. Its bad input (`make
check-clock-leaves-bad`, `tests/cases/clock_leaves_damage.py`) renames one
row's leaf net to a name that the database does not hold. In run 019 the
check passed on 3,666 rows (78 flops by 47 pairs of clock and gate), and
the bad input failed. A table written from the clock tree stage's database
failed on the final one, on a leaf that the repair stage's clock rounds
had changed.

The scan shift simulation of release 1.2 reads the spare map as well
(`scan_shift.py --spare-map`). Every spare flop that the map lists must be
a scan cell of the final netlist with `SI`, `SE` and `CLK` on a tie-low
cell's output or a constant 0, or the simulation fails, so a spare that a
fix links into a chain must leave the map. These unlinked spare flops are
left out of the flop count that must equal the chain table's total, and
the verdict says how many were left out (78 in run 019). The chain table is release 1.1's, since no spare flop
is on a chain.
