=====================================
Masterton-PFE interface specification
=====================================

1 Overview
==========

Masterton-PFE keeps, for each of 2,048 queues and each of four PCIe links, one
interval of 4 KB pages that may hold posted writes not yet proven to have
reached the host. Link controllers report each posted write as a record. A
FLUSH from the transport names a queue and a page range, and the engine issues
a zero-length ordering read on every link whose interval overlaps that range.
The FLUSH is acknowledged once every such read has completed. This document
gives what is seen at the ports and registers. The internal organization is in
the Masterton-PFE plan.

Every channel is a valid/ready handshake. A transfer happens at a rising edge
of its clock where both `valid` and `ready` are high. A source keeps `valid`
and `data` stable until the transfer, except where section 9 says otherwise.
Every port is registered inside the block, so no combinational path runs from
an input to an output, and `ready` can fall in the cycle after a transfer.

2 Ports
=======

The ports are listed below by edge. Links are numbered 0 to 3 from west to
east, and `<N>` is the link number.

============================ ====== ===== ===== =================================
Port                         Dir    Width Clock Function
============================ ====== ===== ===== =================================
`link<N>_record_valid`       in     1     clk   record offered
`link<N>_record_ready`       out    1     clk   record accepted
`link<N>_record_data`        in     40    clk   record word (3.1)
`link<N>_read_valid`         out    1     clk   ordering-read request offered
`link<N>_read_ready`         in     1     clk   request taken by the controller
`link<N>_read_data`          out    24    clk   request word (3.4)
`link<N>_cpl_valid`          in     1     clk   completion offered
`link<N>_cpl_ready`          out    1     clk   completion accepted
`link<N>_cpl_data`           in     8     clk   completion word (3.5)
`flush_req_valid`            in     1     clk   FLUSH offered
`flush_req_ready`            out    1     clk   FLUSH accepted
`flush_req_data`             in     48    clk   FLUSH word (3.2)
`flush_ack_valid`            out    1     clk   acknowledgment offered
`flush_ack_ready`            in     1     clk   acknowledgment taken
`flush_ack_data`             out    16    clk   acknowledgment word (3.3)
`clk`                        in     1     --    core clock, 0.941 ns
`rst_n`                      in     1     async core reset, low
`apb_sel`                    in     1     pclk  APB PSEL
`apb_enable`                 in     1     pclk  APB PENABLE
`apb_write`                  in     1     pclk  APB PWRITE
`apb_addr`                   in     12    pclk  APB PADDR, byte address
`apb_wdata`                  in     32    pclk  APB PWDATA
`apb_rdata`                  out    32    pclk  APB PRDATA
`apb_ready`                  out    1     pclk  APB PREADY
`apb_slverr`                 out    1     pclk  APB PSLVERR
`pclk`                       in     1     --    APB clock, 10 ns, asynchronous
`presetn`                    in     1     async APB reset, low
`scan_en`                    in     1     --    scan shift enable
`test_mode`                  in     1     --    test mode
`scan_in`                    in     8     --    scan chain inputs
`scan_out`                   out    8     --    scan chain outputs
============================ ====== ===== ===== =================================

In functional mode `scan_en` and `test_mode` are 0. The chains are stitched
after global placement, so in the RTL `scan_out` is tied to 0, while in the
netlist each `scan_out` bit follows the inverted output of the last flip-flop
of its chain. Its value in functional mode is therefore not defined and must
not be used.

`pclk` may be stopped while no APB access is in progress, and the core runs
without it.

3 Data formats
==============

3.1 Record
----------

A record reports that the link posted a write to the pages
`start .. start + pages_minus_one` of the queue.

======= ================= ==================================================
Bits    Field             Meaning
======= ================= ==================================================
39:29   `queue`           queue number, 0 to 2047
28:11   `start`           first page
10:1    `pages_minus_one` page count minus one (1 to 1024 pages)
0       `parity`          even parity: the XOR of all 40 bits is 0
======= ================= ==================================================

3.2 FLUSH request
-----------------

======= ================= ==================================================
Bits    Field             Meaning
======= ================= ==================================================
47:39   `tag`             transport tag, returned in the acknowledgment
38:28   `queue`           queue number
27:10   `start`           first page of the range
9:0     `pages_minus_one` page count minus one; 1023 names the whole queue
======= ================= ==================================================

3.3 FLUSH acknowledgment
------------------------

======= ================= ==================================================
Bits    Field             Meaning
======= ================= ==================================================
15:7    `tag`             the FLUSH's transport tag
6:0     `status`          see below
======= ================= ==================================================

The status bits are defined as follows. A FLUSH whose status bits 4 to 6 are
all 0 is proven: every write reported before it on every link has reached the
host.

===== ============= ===========================================================
Bit   Name          Set when
===== ============= ===========================================================
0-3   `read<N>`     an ordering read was issued on link N for this FLUSH
4     `timeout`     some read of this FLUSH was still pending at its timeout
5     `error`       some read completed with error or was retired by a link
                    disable before the FLUSH timed out, or the lookup found
                    a disabled link that it would have read
6     `ecc`         the lookup found an uncorrectable ECC error in the row
===== ============= ===========================================================

A read counts as pending from its lookup until its completion, also while it
still waits at its read port. Only a FLUSH that times out can be acknowledged
while one of its requests still waits to transfer (a withdrawn request never
transfers, 7.6). A request held by a low `read_ready` at the timeout is
counted in `TIMEOUTS`, sets `timeout` and is restored (section 8), and the
acknowledgment can be offered before the request transfers. Its read bit is
then 0, so a timed-out acknowledgment may name fewer links than were read, or
none. The request stays queued and transfers later with the FLUSH's context,
its completion is late (7.4), and the context stays allocated until that
completion or a disable of the link.

The read bits are fixed before the acknowledgment is offered. This matters
only for a FLUSH that times out, since every other FLUSH is acknowledged after
all its requests have transferred. Edges are counted back from the edge P at
which the acknowledgment is loaded into the port (`flush_ack_valid` rises, or
stays high after a transfer at that edge), and a request transfers at the edge
at which `read_valid` and `read_ready` are sampled high. A request of the
FLUSH that transfers at edge P - 3 or later is never reported. While
`flush_ack_ready` is held high, a request that transfers at edge P - 4 or
earlier is reported. While it is low, an acknowledgment can wait after its
bits are fixed, so a request that transfers at edge P - 4 or earlier may also
be missing.

3.4 Ordering-read request
-------------------------

======= ================= ==================================================
Bits    Field             Meaning
======= ================= ==================================================
23:17   `context`         context number, returned in the completion
16:6    `queue`           queue number whose writes the read orders
5:0     `sequence`        per-link issue count modulo 64, starting at 0 after
                          core reset, so that a lost or repeated request shows
======= ================= ==================================================

3.5 Completion
--------------

======= ================= ==================================================
Bits    Field             Meaning
======= ================= ==================================================
7:1     `context`         context of the completed read
0       `error`           the read completed with an error
======= ================= ==================================================

4 Intervals and ranges
======================

The summary of one queue on one link is an interval of pages, kept as an
18-bit start and a 10-bit length. Length 0 is clean, 1 to 1022 is the number of
dirty pages from the start, and 1023 is all-dirty, which covers every page.
Page arithmetic uses 19 bits, so a range that runs past page 262,143 does not
wrap.

A record merges into its link's interval as the smallest interval that holds
both. If that interval would be longer than 1,022 pages, the result is
all-dirty. A clean interval takes the record's pages as they are.

A FLUSH range is `start .. start + pages_minus_one`, or every page when
`pages_minus_one` is 1023. A FLUSH and an interval meet as follows.

* The interval overlaps the range if it is not clean and shares at least one
  page with it. All-dirty overlaps every range, and every non-clean interval
  overlaps the whole queue.
* The range covers the interval if the interval is not all-dirty and lies
  inside the range, or if the range is the whole queue.

5 Records
=========

A record is accepted whenever `link<N>_record_ready` is high. The engine
checks its parity. A record with bad parity is dropped, counted in
`PARITY_ERRORS`, and sets the link's parity flag (section 7.5). A good record
is merged into the queue's interval for its link. Records of one link to one
queue are merged in any order, since the union does not depend on it.

Records to one queue are folded together inside the engine, and a stream of
them to one queue is accepted at one record a cycle in total, from one link
or shared between links. With records spread evenly over the queues, the
engine accepts two records a cycle in total while also accepting one FLUSH
every eight cycles.

6 FLUSH
=======

6.1 Lookup
----------

A FLUSH is accepted when `flush_req_ready` is high, and takes a free context.
The engine then looks up the queue's four intervals. For each link N, the
lookup wants a read if the interval overlaps the range, or if section 7 forces
one. Then, for each link:

* If the link is enabled and a read is wanted, one ordering read is issued on
  the link, and `read<N>` is set in the status.
* If the link is disabled and a read is wanted, no read is issued, the
  `error` bit is set, and the interval is left as it was.
* If the link is enabled and the range covers the interval, the interval is
  made clean. An interval that overlaps without being covered is kept.

A FLUSH that wants no read on any link is acknowledged without reads.

6.2 Lookup latency
------------------

Without contention, `link<N>_read_valid` rises no more than 8 cycles after the
FLUSH's transfer cycle, for every queue and bank. The design gives 7. The
first read request of a FLUSH may appear on any of its links first. Records
and restores taken ahead of a lookup at its bank delay it further. Every
lookup ends, but no bound is given for that case.

6.3 Acknowledgment
------------------

A FLUSH is acknowledged once every read issued for it has completed or timed
out, and every read that failed or timed out has been restored (section 8).
`flush_ack_valid` stays high until `flush_ack_ready` is sampled high.
Acknowledgments of different FLUSHes may come in any order, and several
FLUSHes of one queue may be outstanding at once.

Restores are served in round-robin order of context number (3.4), starting
after the context last restored, and acknowledgments in round-robin order of
context number, starting after the context last acknowledged. After a core
reset both start after context 0. Ahead of a FLUSH that waits for its
restores, each other FLUSH is served at most once, with one restore for each
link that it owes. Ahead of a FLUSH that waits for its acknowledgment, each
other FLUSH is acknowledged at most once, so at most 127 acknowledgments are
taken ahead of it.

A cycle bound is given for a FLUSH that read at least one link, whose reads
all completed without error before its timeout, and which owes no restore.
While `flush_ack_ready` is held high, its `flush_ack_valid` rises no more than
4 x n + 7 cycles after the edge at which its last completion
transfers at its completion port, where n is the number of acknowledgments
taken ahead of it. Each of those takes at most four cycles. A lookup half that
reads no link ends without a port event, so the bound also needs both halves
to count as reported by that edge, which holds without contention (7.2). For a
FLUSH with a restore or a timeout only the order above is bounded.

6.4 Contexts
------------

The engine has 128 contexts. A context is freed only when its FLUSH has been
acknowledged and every read issued for it has completed, timed out or not,
or been retired by a link disable. While no context is free,
`flush_req_ready` is low. The FLUSH port accepts at most one FLUSH every four
cycles.

7 Ordering rules
================

These rules keep an acknowledgment true. The testbench checks each of them.

7.1 Records before a FLUSH
--------------------------

A FLUSH observes every record transferred on any link in the same cycle as
the FLUSH's transfer or earlier, including records with bad parity through
their parity flag. A record transferred later may also be observed. A FLUSH
that observes a later record compares its range with the interval after that
record's merge (section 4), so it may read a link whose interval meets the
range only through the merge or through its saturation to all-dirty.

7.2 Earlier FLUSHes of the same queue
-------------------------------------

When a FLUSH is allocated, it is compared with every live context of the same
queue. For each such older context, the new FLUSH is made to read every link
on which the older context still has a read pending that has not timed out, a
failed or timed-out read not yet restored, or a lookup half not yet reported.
A timed-out read that is still outstanding no longer counts once its restore
has entered its bank, because the restored interval then holds its range. So a FLUSH is never
acknowledged before the writes that an older FLUSH of its queue is still
proving, while a FLUSH of a clean queue with no older live FLUSH reads
nothing.

Without contention a lookup half counts as reported nine cycles after its
FLUSH's transfer, so a FLUSH of the queue transferred up to eight cycles
after an older one reads every link. In general a half counts as reported
no later than two cycles after its read requests are first offered.

7.3 Failed and timed-out reads
------------------------------

A read that completes with error, that is pending when its FLUSH times out,
or that is retired by a link disable leaves its writes unproven. The engine
reads the FLUSH's range back from its context and merges it into the link's
interval as an internal record (the whole queue gives all-dirty). The FLUSH
is acknowledged only after every such restore has entered its bank, and the
context counts for 7.2 until then.

7.4 Late completions
--------------------

A completion for a read that has timed out is accepted and dropped, and it
frees that read. Its `error` bit is ignored. A completion that names no
read pending on its link is dropped and counted in `STRAY_COMPLETIONS`.

7.5 Parity flag
---------------

A record with bad parity sets its link's parity flag. While the flag is set,
every FLUSH reads that link. The flag clears itself when a read on that link,
issued after the last parity error of the link, completes without error.
A read counts as issued when it transfers at its read port, and a read that
transfers within one cycle of the record's dispatch counts as issued before
it. With no earlier record of the link still waiting in the block, a read
that transfers up to three cycles after the bad record counts as issued
before it, and one that transfers four or more cycles after it, as issued
after it. Software cannot clear the flag.

7.6 Link disable and enable
---------------------------

Clearing a bit of `CTRL.LINK_EN` retires the link from the core's write of
`CTRL`, which falls inside the register access (section 12). Its read requests
not yet transferred are withdrawn (`link<N>_read_valid` falls, even when a
request was waiting for `ready`). Every read pending on the link, a withdrawn
request included, is retired. A retired read of a FLUSH that has not timed out
is treated as failed. It is restored (7.3) and sets the `error` status bit. A
retired read of a FLUSH that has timed out, or times out in the same cycle, is
treated like a late completion (7.4). It frees the read and sets no status
bit, and it owes no new restore, because the timeout has already made it owe
one. A withdrawn request does not set `read<N>`, which reports only requests
that transferred. Lookups do not read the link (6.1), and every completion on
it is accepted, dropped and counted in `STRAY_COMPLETIONS`. Retiring takes at
most 16 cycles from the register write's completion.

`link<N>_read_valid` falls one cycle after the core's link enable falls, so a
request can still transfer in the first cycle in which the core's link
enable is low. Its read is retired like the others, and the transfer is
reported in `read<N>` under the rule of 3.3. For a FLUSH that has not timed
out by then it is always reported, because the FLUSH's acknowledgment waits
for the restore of the retired read.

The link controller must discard every read that it holds when its link is
disabled. Software must set a link's enable bit again only after the
controller has done so, because a completion carries no generation and a
stale one would otherwise match a new read of the same context.

8 Timeout
=========

`TIMEOUT` holds the flush timeout in `clk` cycles. A FLUSH times out no
earlier than `TIMEOUT` cycles and no later than 1.25 x `TIMEOUT` + 16 cycles
after it is given a context. That is one cycle after its transfer, unless
every context is taken, a link that holds `read_ready` low has used up its
read-queue reservations, or the spine to the banks is still taken by the
previous lookup or a restore, in which case the FLUSH waits in the port
register and its timeout starts later. At the timeout every read of the FLUSH
still pending is counted in `TIMEOUTS`, marks the `timeout` status bit, and is
restored as in 7.3. A read reported after its FLUSH has timed out is restored
and counted in the same way when its report arrives. The context stays
allocated until those reads complete (7.4) or their link is disabled. The
reset value, 2,126 cycles (2.0 us), is more than twice the 900 ns read bound.
Values below 64 are not supported.

Software must write `TIMEOUT` only while no FLUSH is outstanding (every FLUSH
accepted has been acknowledged), and the bound above then holds for every
FLUSH. The engine counts the timeout in ticks of ceil(`TIMEOUT` / 8) cycles,
and a FLUSH expires at the ninth tick after it is given its context. A write
also changes the tick in progress. A FLUSH outstanding at a write times out no
earlier than the smaller of the two values allows, and expires no later than
the larger value's bound. The engine then times out expired FLUSHes at about
one a cycle. When the value is lowered, up to 128 FLUSHes given their contexts
within one tick of the old value can expire on one tick of the new value. An
expired FLUSH can be timed out only in the seven ticks in which its 4-bit tick
count runs from 9 to 15, and one that misses them waits sixteen ticks for the
next seven. Such a FLUSH, and a FLUSH given its context while one of them is
still outstanding, can then time out later than the larger value's bound, by
up to 32 ticks of the new value (256 cycles for `TIMEOUT` 64). That figure
is counted from the rate of the takes, and no run checks the case.

9 Resets
========

9.1 Core reset
--------------

`rst_n` resets the core clock domain: every interval, context, queue, counter
and register of section 10. It is synchronized inside, so it may be asserted
and released at any time. Every `ready` and `valid` output of the core ports
(`link<N>_record_ready`, `flush_req_ready`, `link<N>_cpl_ready`,
`link<N>_read_valid` and `flush_ack_valid`) is low from the fourth `clk` edge
after `rst_n` falls until the sweep below has ended, so no core port
transfers in a cycle in which the logic behind it is in reset. The edges are
counted from the first edge that samples `rst_n` low. A transfer at the
fourth edge or earlier is taken as usual, and the reset then clears its
effect with the rest of the core.

After the core reset is released the engine sweeps every interval to
all-dirty in 256 cycles, because writes posted before the reset are not known
to be flushed. The record ports then become ready. The completion ports
become ready too, and for a drain of `TIMEOUT` cycles (the reset value) they
accept, drop and count every completion. The FLUSH port stays closed until the
drain has ended and software has set `CTRL.FLUSH_EN`. Software sets
`FLUSH_EN` only after every link controller has discarded the reads that it
held before the reset, because a read issued before the reset can take longer
than the drain.

9.2 APB reset
-------------

`presetn` resets the APB interface and both sides of the register crossing. It
does not change the registers of section 10, which are in the core domain. A
reply already on its way can still complete an access at the first or second
`pclk` edge after either reset is asserted, and a write so completed is then
cleared by a core reset like every register. From then on `apb_ready` stays
low until both sides of the crossing are out of reset, and an access still
in progress completes on the registers as they are at that time. Note that a
write which the core had already performed when `presetn` arrived, and whose
access was still in progress after those two edges, is performed again with
the same data.

9.3 Minimum lengths
-------------------

Each reset must be asserted for long enough to clear every handshake that it
resets in both clock domains. Both minimums are counted in `pclk` cycles.

============ ============================== =====================================
Reset        Minimum                        Reason
============ ============================== =====================================
`rst_n`      4 `pclk` cycles (40 ns)        seen by the two-stage synchronizer
                                            of the APB side of the crossing; it
                                            also gives the core's gated groups
                                            more than the four edges they need
`presetn`    4 `pclk` cycles (40 ns)        seen by the APB side and carried to
                                            the core side of the crossing
============ ============================== =====================================

The resets may be asserted alone or together, in any order.

10 Registers
============

Registers are 32 bits wide at word addresses. An access to an address not
listed completes with `apb_slverr` high, reads 0 and writes nothing. A write
to a read-only register also completes with `apb_slverr`. Bits not listed
read 0. An access takes several `pclk` cycles, because each one crosses to the
core domain and back. Counters are 16 bits wide unless stated, saturate at
their maximum, and are cleared by any write to them.

========== =================== ===== ======== ================================
Address    Name                Type  Reset    Contents
========== =================== ===== ======== ================================
0x000      `CTRL`              RW    0xF      [3:0] `LINK_EN`, [4] `FLUSH_EN`
0x004      `STATUS`            RO    0x0      [0] sweep done, [1] drain done,
                                              [2] FLUSH port open,
                                              [7:4] parity flags
0x008      `TIMEOUT`           RW    2126     [15:0] flush timeout, cycles
0x010      `ECC_CORRECTED`     RC    0        correctable errors corrected
0x014      `ECC_UNCORRECTED`   RC    0        uncorrectable errors
0x018      `PARITY_ERRORS`     RC    0        four 8-bit counts, link N in
                                              [8N+7:8N]
0x01C      `STRAY_COMPLETIONS` RC    0        completions dropped (7.4, 7.6,
                                              drain)
0x020      `TIMEOUTS`          RC    0        reads timed out
0x024      `COMPLETION_ERRORS` RC    0        completions with error
0x030      `ECC_INJECT`        RW    0x0      test hook, section 11
========== =================== ===== ======== ================================

`STATUS.FLUSH_OPEN` reads 1 when the sweep and drain are done and `FLUSH_EN`
is set.

11 ECC test hook
================

`ECC_INJECT` corrupts one stored row, so that the testbench can reach the
SEC-DED paths from the ports.

======= =========== =============================================================
Bits    Field       Meaning
======= =========== =============================================================
0       `ARM`       write 1 to arm; reads 1 until the corruption is applied
1       `DOUBLE`    flip two bits (`BIT` and `BIT` + 1 modulo 64), else one
7:2     `BIT`       bit of the 64-bit stored word to flip
10:8    `BANK`      queue number modulo 8 of the rows to corrupt
11      `HALF`      0: links 0 and 1, 1: links 2 and 3
======= =========== =============================================================

`BANK` and `HALF` select one summary macro: the macro of half `HALF` that
holds the queues whose number modulo 8 is `BANK`. While armed, the next write
of any row of that macro stores the word with the bits flipped, and `ARM`
clears. The next read of that row then finds
the error. A single-bit error is corrected, counted in `ECC_CORRECTED` and
written back corrected. A double-bit error is counted in `ECC_UNCORRECTED`,
both intervals of the row become all-dirty, and a FLUSH that finds it reports
`ecc`. Because the engine forwards a row between operations close together, a
test must let the row's operations finish (16 idle cycles on that bank)
before the read that should find the error.

12 Where requests meet
======================

The outcome, or that the order is free, is given below for every place where
two requests can meet.

=================================== =============================================
Requests                            Outcome
=================================== =============================================
records of one link, one queue      merged, order free
records of several links, one queue each link's interval takes its own records
record and FLUSH, one queue, the    the FLUSH observes the record
record earlier or in the same cycle
record and FLUSH, one queue, the    the FLUSH may or may not observe the record
record later
two FLUSHes of one queue            the later reads every link that the earlier
                                    still has unproven (7.2); acknowledgments in
                                    any order
FLUSH and restore, one queue        a FLUSH allocated before the restore has
                                    entered its bank is forced by 7.2; a later
                                    one sees the restored interval
FLUSHes to one bank                 looked up one at a time in arrival order
completion and timeout, one read    whichever the engine sees first decides; a
                                    completion in the timeout cycle counts as
                                    late
retirement and timeout, one read    whichever the engine sees first decides; a
                                    read retired in the timeout cycle counts as
                                    timed out (7.6)
completion and link disable         the disable wins from the core's write
                                    of `CTRL`, which falls inside the
                                    register access, so a completion on the
                                    link during the access may be taken or
                                    dropped as stray
two completions, one context        each clears its own link's read
several FLUSHes, one link's reads   requests leave in lookup order; the
                                    `sequence` field counts them
parity error and a read's good      the flag stays set if the error came after
completion, one link                the read was issued
=================================== =============================================

13 Throughput
=============

With records spread evenly over the queues, the engine sustains two records a
cycle on the four links together and one FLUSH every eight cycles, with
ordering reads completing within 900 ns. 128 contexts cover a context life of
about 970 cycles at that FLUSH rate. Each link has an 8-entry read-request
queue, its port register included. A lookup leaves the context stage only with one entry reserved on each
of the four links, and entries that it does not use are released when it
reports, so a link that holds `read_ready` low stops new FLUSHes but never
records or restores.
