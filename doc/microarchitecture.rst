================================
Masterton-PFE microarchitecture
================================

1 Structure
===========

The top module `pfe` holds four record ingress units, two request crossbars
(one for each link half), `NUM_BANKS` summary banks, the return path, the
flush tracker, the APB registers and the crossing. Half 0 (west) carries links
0 and 1, and half 1 (east) carries links 2 and 3. Queue q maps to bank
q mod `NUM_BANKS` and row q div `NUM_BANKS`. With 8 banks each summary
pipeline owns one 256x64 macro. With 4 banks it owns two, and the low row bit
selects the macro.

The core reset is synchronized in `pfe` (`pfe_reset_sync`), and each unit
takes its own registered copy as `reset`, active high and synchronous
(section 5.10). Every unit takes
`scan_en` for the test enable of its clock gates.

2 Timing of a lookup
====================

Edges are counted from the edge t0 at which the FLUSH transfers into the
north port register.

===== ===========================================================
Edge  Register loaded
===== ===========================================================
t0    FLUSH port register in the tracker
t1    spine register: context allocated, same-queue check done
t2    crossbar output register of the bank
t3    bank queue entry
t4    macro read (address sampled)
t5    corrected row
t6    interval ends, merge or FLUSH compare result
t7    read port register, `link<N>_read_valid` high
===== ===========================================================

A record follows t0 (port register), t1 (ingress FIFO), t2 (crossbar output
register) and t3 (bank queue), so its path is no longer than the FLUSH's.
When a record and a lookup ask for one bank in the same cycle, the record is
taken first, unless the lookup has already been refused once (section 4.9).
At t7 the return path writes a read straight into the read port register
when the link's queue and port register are both empty, so the outcome does
not pass through the queue.

3 Internal channels
===================

Every channel is valid/ready. The field names below are used in the RTL
with the prefix given.

3.1 Ingress to crossbar (`out_` in `pfe_record_ingress`, `in_` in `pfe_crossbar`)
---------------------------------------------------------------------------------

=============== ===== ====================================================
Field           Bits  Contents
=============== ===== ====================================================
queue           11    queue number
start           18    first page
last            19    last page, start + pages_minus_one
parity_ok       1     0 when the record had bad parity
=============== ===== ====================================================

`out_valid` and every field are driven straight from flip-flops of the
ingress unit. Each ingress unit also drives `transfer_count[3:0]`, the number
of records transferred at its port, modulo 16, updated at the transfer edge.
The crossbar keeps a matching dispatch count for each of its links, which
counts a record when it enters the crossbar output register of its bank, or,
for a record with bad parity, when its parity flag is set.

3.2 Spine, tracker to crossbar (`spine_` in both)
-------------------------------------------------

One channel for each half carries lookups and restores in the order that the
tracker issues them.

=============== ===== ====================================================
Field           Bits  Contents
=============== ===== ====================================================
kind            2     `OP_LOOKUP` or `OP_RESTORE`
context         7     context number
queue           11    queue number
start           18    first page of the range
last            19    last page of the range
whole           1     the range is the whole queue
force           2     lookup: links of the half that must be read (7.2)
link            1     restore: link within the half
snapshot        8     lookup: transfer counts of the half's links at t0,
                      link 1 of the half in [7:4]
=============== ===== ====================================================

A lookup waits in the crossbar until both dispatch counts have reached the
snapshot. The crossbar ORs its current parity flags into `force` as the
lookup enters its bank queue. A restore counts as merged once the crossbar has
accepted it, because every later operation of its queue follows it through the
same bank queue.

3.3 Crossbar to bank (`bank_op_` in `pfe_crossbar`, `op_` in `pfe_bank`)
------------------------------------------------------------------------

One channel for each bank and half, as arrays indexed by bank in the crossbar
and by half in the bank. The crossbar drives each channel from an output
register, which loads when it is empty or when its operation enters the bank
queue at that edge. Because `op_ready` is registered in the bank, the
crossbar decides every load from flip-flops, and no operation is lost.

=============== ========= ================================================
Field           Bits      Contents
=============== ========= ================================================
kind            2         `OP_RECORD`, `OP_LOOKUP` or `OP_RESTORE`
link            1         record and restore: link within the half
row             ROW_BITS  queue div `NUM_BANKS`
start           18        first page
last            19        last page
whole           1         lookup: whole queue; restore: all-dirty
context         7         lookup: context number
force           2         lookup: links that must be read, with the
                          current parity flags ORed in
=============== ========= ================================================

3.4 Bank to return path (`result_` in `pfe_bank`, `bank_result_` in `pfe_return`)
----------------------------------------------------------------------------------

A lookup's outcome, one channel for each bank and half. A pipeline keeps at
most one outcome waiting and issues no lookup from its bank queue while it
could not store the outcome, so the pipeline itself never stalls.

=============== ===== ====================================================
Field           Bits  Contents
=============== ===== ====================================================
context         7     context number
queue           11    queue number
read            2     links of the half to read
error           1     a disabled link would have been read
ecc             1     uncorrectable ECC error in the row
=============== ===== ====================================================

3.5 Return path to tracker (`report_` in both)
----------------------------------------------

One report for each half and lookup, with the same fields less `queue`. The
return path has already written the read requests into the link queues in
the cycle of the report.

3.6 Reservations
----------------

The return path keeps a free count for each link's 8-entry read queue and
gives the tracker `reserve_ok`, high when every link has an entry to reserve.
The tracker issues a lookup only with `reserve_ok`, and pulses `reserve`, which
takes one entry on every link. The return path registers `reserve` before it
counts it and adds the registered pulse to the free counts, so `reserve_ok`
still shows an allocation at the next edge. A report releases the entries of
the links of its half that it did not read, and an entry that a read used is
released when the read transfers at the port or is withdrawn. While a link's
enable is low its occupied count is loaded with zero at every edge, whatever
transfers. A request that transfers in the first cycle with the enable low,
and is withdrawn at the same edge, therefore releases its entry once.

3.7 Status and events
---------------------

=================== ============= ============ ===============================
Signal              From          To           Meaning
=================== ============= ============ ===============================
`link_enable[3:0]`  registers     all          `CTRL.LINK_EN`
`sweep_done`        banks         all          every interval is all-dirty
`parity_event`      crossbar      tracker,     a bad-parity record reached
                                  registers    dispatch, one pulse a record
`parity_flag`       crossbar      registers    flag of each link
`parity_clear`      tracker       crossbar     clear a link's flag
`ecc_corrected`     banks         registers    one pulse for each correction
`ecc_uncorrected`   banks         registers    one pulse for each error
`inject_*`          registers     banks        ECC test hook request
`inject_done`       banks         registers    hook applied
=================== ============= ============ ===============================

4 Summary pipeline
==================

Each half of a bank has one summary pipeline (`pfe_summary_pipe`). It holds
a three-entry bank queue, four stage registers around its macro and a
one-entry result register. Operations leave the bank queue in order, at most
one a cycle, and every stage after the queue advances each cycle without
stalling.

4.1 Stages
----------

The stages are listed below against the edges of section 2, for an
operation that is issued from the queue without waiting.

===== ========== ==========================================================
Edge  Register   Work in the cycle before the edge
===== ========== ==========================================================
t3    queue      fold from the crossbar output register into the youngest
                 queue entry
t4    read       issue from the queue head, row compare with the read,
                 correct and merge stages, macro read address sampled
t5    correct    macro access, read data select, SEC-DED correction, or
                 the forwarded value at distance 2 or 3
t6    merge      end of each interval (start + length - 1), forwarding
                 select, interval merge or FLUSH compare and clear, lookup
                 outcome into the result register
t7    write      length and saturation, SEC-DED encode, test-hook flip,
                 write squash decision
t8    macro      write sampled from the write stage
===== ========== ==========================================================

Inside the pipeline an interval is carried as a clean flag, an all-dirty
flag, an 18-bit start and a 19-bit end. A merge keeps the smallest interval
that holds both and does not saturate it. A lookup in the merge stage treats
an interval whose end minus start is 1,022 or more as all-dirty, and the
write stage stores such an interval as all-dirty. Because a union only
grows, this gives the same result as saturating at every merge. Clean and
all-dirty intervals are stored with start 0.

The correct stage register holds the 56 data bits of the row in the stored
format below, so the macro data passes only the read data select and the
correction before it is registered. The merge stage forms the end of each
interval from that register, and the clean and all-dirty flags from its
length (0 and 1023) and the registered uncorrectable flag. The end is added
ahead of the forwarding select, so it is not in the one-cycle loop.

The stored word is laid out as follows.

======= ===================================================================
Bits    Contents
======= ===================================================================
63:56   check bits
55:38   link 1 of the half, start
37:28   link 1 of the half, length
27:10   link 0 of the half, start
9:0     link 0 of the half, length
======= ===================================================================

The registers behind the queue (read, correct, merge and write stages) load
at every edge of the pipeline's gated clock and have no load enable. Their
contents are used only together with the stage's valid flag, `write_store`
or the read-from-macro flag, so a bubble leaves nothing that is observed.

4.2 Bank queue
--------------

An entry holds one operation: its row, a lookup flag, and either the pages
of one link or a lookup.

* An update is a record or a restore. It holds its link within the half and
  the pages to merge as an all-dirty flag, a start and an end. A restore
  carries the FLUSH range, or all-dirty for the whole queue.
* A lookup holds its range (start, end and whole-queue flag) in the same
  fields, and its context number and forced links in fields of their own.

The queue entry is 58 bits with four banks and 57 bits with eight. The read
and correct stage registers hold the same fields.

An incoming record or restore is folded into the youngest entry when that
entry is an update of the same row and link and does not issue in the same
cycle. The entry's pages become the union of the two. Only the youngest
entry is compared, so that a fold can never move a record ahead of a lookup
of its row. Any other operation takes a new entry behind the youngest, and a
lookup always takes a new entry. Records of the two links of a half to one
row take separate entries, and fold in the pipeline instead (section 4.3).

`op_ready` is registered. It is high when the queue will hold at most two
entries after the current edge, and it is low while reset is asserted and
until the sweep has ended. Every operation spends at least one cycle in the
queue. There is no bypass around it.

4.3 Folding in the pipeline and forwarding
------------------------------------------

At issue the row of the queue head is compared with the rows of the valid
operations in the read, correct and merge stages. When one matches, the head
is folded: it issues without a macro read and takes its starting row value
from the newest matching operation. The source is chosen at issue from the
distance between the two issues and travels with the operation. Distances 2
and 3 load the forwarded value into the correct stage register in place of
the macro data, so the merge stage selects only between that register and
its own.

========= ================================================================
Distance  Starting value of the younger operation
========= ================================================================
1         merge stage register, through the one-cycle loop
2         merge stage register in the stored format, with the saturation
          applied, loaded into the correct stage register
3         data bits of the write stage register, in the stored format,
          loaded into the correct stage register
4         not folded: the younger needs a read, and it waits one cycle
          because the older one's write-back holds the macro
5 or more macro read, which already holds the older write
========= ================================================================

The macro that holds the head's row is enabled for a read in every cycle in
which the head is valid and no write uses that macro, whether or not the
head issues. The issue decision comes from the row compares above and
arrives too late for the chip enable of the pipeline's farther macro. The
data of a read is used only when the head issues without folding.

The write stage register holds no test-hook flip when it is forwarded at
distance 3. That forward is chosen when the head matches the merge stage row
at issue, which squashes the older operation's write in the same cycle, and
the hook acts only on a write that is not squashed. Operations are issued
only after the sweep, so the sweep word is never forwarded either.

An operation that moves from the merge stage to the write stage writes its
row only when no younger operation of the same row is in the correct or read
stage or issues from the queue head in that cycle, because that operation
will write the union later. The row matches found at issue are kept with
the operation for two stages and give this decision for the correct and read
stages, so only the queue head is compared with the merge stage row again. A
chain of operations on one row issued at most three cycles apart therefore
costs one read and one write in all.

The one-cycle loop runs from the merge stage register through the
forwarding select and the interval merge (minimum of starts, maximum of
ends) or the FLUSH compare and clear, back to the merge stage register. The
row compare is not in the loop. The lookup branch also holds the
saturation test of the merge stage register. That test is made as two sign
tests of the true difference (end below start, and end minus start minus
1,022 not negative), which give exactly the 19-bit compare, so that no
subtraction sits in series with a compare.

For each link, one start compare and one end compare serve both kinds of
operation. Both links compare the operation's start and end with their
starting value. An update keeps the smaller start and the larger end in its
own link's interval, and the other link's interval passes unchanged. A
lookup compares its range in the same two comparators, and the range covers
the interval when both compares hold. The overlap test has its own two
compares.

The write stage register is loaded in one cycle from the merge stage
register, and the macro write data comes straight from it. The check bits of
the start and of the length of each link are encoded while the saturation
test is still settling. The clean and saturation flags of the link then
choose between those check bits, zero and the check bits of an all-dirty
interval. The stored length is the end minus the start plus one, in 10 bits. With four banks the macro read
data is selected by one AND-OR level from a one-hot register loaded at
issue.

4.4 Stalls and macro priority
-----------------------------

The queue head waits in exactly two cases, and no other part of the
pipeline waits.

1. The head is not folded and the write stage writes to the same macro in
   this cycle. The write-back has priority over a new read.
2. The head is a lookup, and a lookup is already in the read stage, the
   correct stage or the result register.

With eight banks a pipeline has one macro. With four banks the low row bit
selects one of two macros, and a read of one macro and a write-back of the
other take place in the same cycle.

4.5 Error correction
--------------------

The code is an odd-weight-column (64,56) SEC-DED code. The check bits have
the eight weight-one columns, and data bit i has the i-th of the 56
weight-three columns of 8 bits in ascending numeric order (data bit 0 has
0x07). A syndrome equal to a column is corrected, and any other non-zero
syndrome is uncorrectable.

Only an operation that reads the macro reports an error. A forwarded value
never passes the decoder. A corrected error gives a one-cycle
`ecc_corrected` pulse while the operation is in the correct stage, and the
row is written back corrected with the operation's own write, or with that
of a younger operation of the same row. An uncorrectable error gives one
`ecc_uncorrected` pulse, both intervals of the row become all-dirty before
the merge, and a lookup reports `ecc`.

The test hook acts in the write stage. While `inject_arm` is high, the first
write of an operation to the selected macro is stored with the requested
bits flipped, and `inject_done` pulses for one cycle for that half. The
pipeline then ignores `inject_arm` until it falls. Sweep writes are never
corrupted. With four banks, `inject_bank[1:0]` selects the bank and
`inject_bank[2]` the macro.

4.6 Lookup outcome
------------------

The merge stage applies the lookup rules of the interface specification
(section 6.1) with `link_enable` as it stands in that cycle and the
lookup's `force` bits. The outcome is written into the result register at
t6, which drives the `result_` channel, so the return path can take it at
t7. The second case of section 4.4 keeps the register free for every lookup
that issues. Lookups of one pipeline therefore issue at least four cycles
apart (a lookup issued at t4 leaves the result register at t7 at the
earliest, and the next issues at t8), and further apart while the return
path holds an outcome back.

4.7 Sweep after reset
---------------------

While reset is asserted the stages are emptied. After it ends, the write
stage writes the word for two all-dirty intervals (start 0, length 1023)
with valid check bits to rows 0 to 255, one row a cycle, and with four banks
to both macros at once. `sweep_done` of the pipeline rises at the edge at
which the last row is written, and the bank's `sweep_done` is the AND of its
two pipelines.

4.8 Clock gating
----------------

One clock gate covers the queue, the stages, the result register and the
macro of a pipeline. Its enable is the OR of a registered look-ahead and
`op_valid`. The register is set while reset is asserted, during the sweep,
and whenever an entry, a stage or the result register will hold an operation
after the current edge. `op_valid` opens the gate for an operation offered
to an idle pipeline in its own cycle. It must arrive early, so it comes
straight from the crossbar output register.

4.9 Crossbar
------------

Each half has one crossbar. It receives the records of its two links from
the ingress FIFO heads and the lookups and restores from its spine register,
and it loads at most one operation into the output register of each bank in
a cycle. Records to different banks are dispatched in the same cycle. An
output register can load when it is empty or when its bank queue takes its
operation at that edge, and it offers its operation from the next cycle.

The following priority applies for each bank.

1. A spine operation that was offered to the bank in the previous cycle and
   not taken.
2. A record. When both links have one for the bank, the link that lost the
   last such conflict on that bank goes first.
3. A spine operation.

The tracker's spine register is read directly. An operation that arrives
while the crossbar's holding register is empty is offered in its first
cycle, a lookup only if a register shows that every record transferred on
the half's links before that cycle had been dispatched by its first edge.
The snapshot holds no later transfer, so no compare is needed on this path. An operation that is not taken at
once moves into the holding register, which keeps one operation.
`spine_ready` is registered and is high only when the holding register will
be empty after the current edge, so the spine takes at most one operation
every two cycles while operations wait. A held restore is offered at once.
A held lookup is offered from the cycle after the edge at which both
dispatch counts have reached its snapshot. Without contention a lookup
therefore enters its output register at t2 and its bank queue at t3.

A snapshot is still ahead of a link while it lies 1 to (transfer count -
dispatch count) records past the dispatch count, modulo 16, because at most
five records of a link sit between its port and the crossbar. Each link's
result is kept as a flag once the snapshot is reached. The test stays exact
while the lookup is loaded no more than 10 records after its snapshot was
taken. A snapshot taken later than the FLUSH transfer is also safe, because
it only makes the lookup observe more records.

The crossbar's operation registers, the holding register and the four bank
output registers (about 310 flip-flops of each crossbar), are behind one
clock gate. They load only for an operation in hand, so the gate's enable is
the OR of the flip-flops that offer one: the two records' `in_valid`, the
tracker's `spine_valid` and the crossbar's own `spine_held`. It is not a
look-ahead: the spine register must take a lookup in the cycle that it is
offered, and all four terms are flip-flop outputs, which leaves the gate the
whole cycle. The counts, flags, arbitration state and the output valid bits
stay on the free-running clock.

A record with bad parity is taken from its FIFO head without a bank, counted
in the dispatch count, and sets the link's parity flag at that edge. It
gives one `parity_event` pulse in the following cycle. A flag that is set and
cleared by `parity_clear` in the same cycle stays set. The current flags are
ORed into the `force` bits of a lookup on its way from the output register to
the bank queue, so a record dropped while the lookup waits there is still
seen.

4.10 Record ingress
-------------------

The port register of a link doubles as the skid entry in front of the
4-entry FIFO. The FIFO head register drives the crossbar, and `out_valid` is
a flip-flop of its own, loaded with the FIFO count after the edge, so the
crossbar arbitration starts from flip-flops. `record_ready` is registered
and is high when the port register and the FIFO together will hold at most
four records after the current edge, the port is open and the unit's reset
will not be asserted after the edge (section 5.10). The parity check
and the last page (start + pages minus one) are computed between the port
register and the FIFO. The transfer count is held with its next value in
flip-flops, and a transfer loads the one into the other, so the port's
`record_valid` passes only a select on its way to the count. The FIFO and its count are behind the port's clock
gate, whose registered enable is set when the port register or the FIFO
will hold a record after the current edge, and while reset is asserted.

4.11 Record rate into one bank
------------------------------

Every bank queue takes one operation a cycle from its crossbar. A stream of
records to one queue at one record a cycle, from one link or alternating
between the two links of a half, therefore fills that channel. It keeps
`record_ready` high while no other operation takes the same bank. The port
register and FIFO absorb two cycles in which another record, lookup or
restore takes that bank during the stream, and a third lowers
`record_ready`. Records of two links that reach one bank in the
same cycle are dispatched in turn.

5 Flush tracker and return path
===============================

The flush tracker (`pfe_flush_tracker`) holds the FLUSH and acknowledgment
ports, the completion ports, the 128 contexts and the context macro. The
contexts sit in eight `pfe_context_group` instances of 16, each behind its own
clock gate. The return path (`pfe_return`) holds the read-request queues and
ports. This section gives the choices that the interface specification and
sections 2 and 3 leave to the implementation.

5.1 FLUSH port and allocation
-----------------------------

The FLUSH port register is the allocation stage. `flush_req_ready` is
registered and is high when the port is open, the register will be empty
after the current edge, no allocation took place at this edge or the one
before, a context is free and `reserve_ok` is high. The two quiet cycles let
the context registers and the reservation counts show the last allocation,
so a FLUSH is never taken without a context. The port therefore takes at
most one FLUSH every four cycles.

The next free context is found in two registered steps, so allocation uses a
ready context number. Each group registers its lowest free context, and the
tracker registers the one of the lowest group that has any. The number
therefore shows the free flags as they stood two edges earlier. This is safe
because a context allocated at one edge is marked live at the next, and the
next allocation comes at least four edges later. A FLUSH is allocated
when the next free context is valid, `reserve_ok` is high, both spine
registers can take an operation and the restore engine is not waiting for
either of them. At that edge (t1) the context macro is written, one entry is
reserved on every link and the lookup is loaded into both spine registers.
The two halves then go on independently.

The snapshot carried on the spine is `transfer_count` as it stands in the
allocation cycle. Without a wait that is the count just after t0. After a
wait it is a later count, which can only add records that the lookup waits
for.

The context macro word is laid out as follows.

======= ==================================================================
Bits    Contents
======= ==================================================================
63:48   0
47:39   transport tag
38:28   queue
27:10   first page of the range
9:0     pages minus one
======= ==================================================================

5.2 Context state
-----------------

The state of each context is kept in flip-flops as listed below.

============== ===== =========================================================
Field          Bits  Meaning
============== ===== =========================================================
`live`         1     allocated and not yet freed
`queue`        11    queue number, compared at every allocation (rule 2)
`reported`     2     lookup outcome received from each half
`pending`      4     read reported and neither completed nor retired
`owed`         4     restore owed and not yet accepted by the crossbar
`after_parity` 4     read transferred after the link's last parity event
`timed_out`    1     the timeout has been taken
`start_epoch`  4     tick count at allocation
`status`       7     acknowledgment status, built up as events arrive
`acked`        1     picked by the acknowledgment engine
`sent`         1     acknowledgment transferred at the port
============== ===== =========================================================

A context is unproven on a link for rule 2 when its read there is pending
and the context has not timed out, a restore is owed there, or the half of
that link has not reported. A timed-out context's outstanding reads are
covered by their restores once these have been accepted. The
allocation stage ORs the unproven links of every live context of its queue
into the `force` bits of the lookup.

Every event that changes a context (allocation, report, read transfer,
completion, timeout, restore acceptance, acknowledgment and parity event) is
registered once in the tracker and applied by the group at the next edge.
The group decodes its gate enable from those registers, the valid flag and
the group bits of the context number, so the gate opens exactly for the edge
that applies them and no port or arbiter reaches the enable. A group also
opens its gate by itself, through a registered request, while one of its
contexts has a read pending on a disabled link, which retires that read.
Reports are therefore applied one cycle after the return path registers
them, which only makes rule 2 more conservative for that cycle.

5.3 Completions
---------------

Each completion port has a registered `ready`, high from the end of the sweep
onwards, and a port register that is processed in the next cycle without a
stall. A completion is dropped and counted in `STRAY_COMPLETIONS` when the
drain has not ended, when its link is disabled, or when its context has no
read pending on that link. A completion for a read of a context that has
timed out, or times out in the same cycle, frees the read and is otherwise
ignored. It is not counted as an error and does not clear the parity flag.
A completion with error on any other read owes a restore, sets the `error`
status bit and is counted in `COMPLETION_ERRORS`.

The groups apply a completion at the edge after its port register. Each
group's answer for the completion (read pending, issued after the last
parity error, timed out) is registered in that cycle, and the eight answers
are ORed in the next, because the context number fans out to every group.
The stray and completion error events and the parity flag clear therefore
leave the tracker two cycles after the port register, from the state that
the groups saw.

5.4 Timeout
-----------

A tick is generated every ceil(`TIMEOUT` / 8) cycles, and a 4-bit epoch
counts the ticks. A context expires at the ninth tick after its allocation,
which is between `TIMEOUT` + 1 and 1.125 x `TIMEOUT` + 9 cycles after the
FLUSH's transfer. A write of `TIMEOUT` applies to the tick in progress, which
ends when its count reaches the new length, or at the next edge if the count
has already passed it.

Expired contexts are taken in two registered steps. Each group registers its
lowest expired context, and the tracker takes the one of the lowest group that
has any at the next edge. The timeout is taken at that edge and applied by the
group one edge later. The first context of a tick is therefore taken two
cycles after the tick. A group pick loaded at the edge that takes its context
still names that context, so it is masked for one cycle, and a group offers a
new context every second cycle. Because allocations are at least four cycles
apart, at most ceil(ceil(`TIMEOUT` / 8) / 4) contexts expire on one tick
while `TIMEOUT` is unchanged, and the last of them is taken no later than
1.1875 x `TIMEOUT` + 11 cycles after its FLUSH's transfer. Every context of a
tick is then taken before the next tick.

A context counts as expired while the epoch minus its start epoch, modulo 16,
is 9 to 15, so for seven ticks. After a write that shortens the tick, the
contexts allocated within one old tick share a start epoch and expire on one
new tick, up to 128 of them. With the shortest tick (8 cycles, `TIMEOUT` 64)
seven ticks take 56 of them at one a cycle. The rest drop out when the
difference wraps to 0 and come back nine ticks later, and the last is taken in
the third such period. The interface specification (section 8) therefore asks
software to write `TIMEOUT` only while no FLUSH is outstanding, and bounds the
delay otherwise.

At the timeout every pending read of the context owes a restore, is counted
in `TIMEOUTS` and sets the `timeout` status bit. A read that is reported after
the timeout is treated the same way when its report arrives, because no
later event would otherwise prove or restore it.

5.5 Restores and acknowledgments
--------------------------------

One restore engine serves all contexts. It picks the next context with a
restore owed above the one that it restored last, and the lowest one when none
is owed above it. The engine reads the range from the context macro, and
offers one restore for each owed link on the spine of that link's half, with
priority over new lookups. A restore is merged at the edge at which the
crossbar accepts it. The acceptance is registered (`restore_done_q`), and the
group clears the owed flag one edge later. The engine covers that edge, so no
link is restored twice. After the context's last owed link it spends one cycle
in its settle state, whose edge applies the clear, so its next pick in the
idle state sees the flag cleared. Between two links of one context it chooses
the next link at the acceptance edge, from the owed flags with the accepted
link masked. A link accepted before that is already cleared then, because at
least one cycle in the send state lies between two acceptances.

A context is ready to be acknowledged when both halves have reported, no
restore is owed, and no read is pending or the context has timed out. Each
group registers two picks: its lowest ready context, and its lowest ready
context above the index of the context last acknowledged. From these the
acknowledgment engine takes the next ready context after the one last
acknowledged: the rest of that context's group, then the groups above it in
turn, wrapping from group 7 to group 0, and last that context's own group from
its lowest context. Readiness holds until the context is marked, and the
engine is idle again only after the group pick shows the mark, so a context is
never taken twice. The engine reads its tag from the macro (the restore engine
has priority on the read port) and writes the tag and status into a two-entry
FIFO in front of the port register. It takes three cycles a FLUSH (pick, macro
read, FIFO write), and four when the restore engine reads the macro in the
same cycle. The status is copied into `ack_status` at the edge that ends the
macro read cycle (`ack_read`), and into the FIFO at the next edge. The port
register loads from the FIFO one edge later at the earliest, and exactly then
while `flush_ack_ready` is held high. Counted back from that load at edge P,
an issue event registered at edge P - 3 is applied by the group at P - 2, the
edge of the copy, and misses it. This gives the window of the interface specification
(section 3.3). The context is freed when its acknowledgment has been
transferred at the port and no read of it is pending, so a timed-out context
stays allocated until its late completions arrive or its link is disabled
(rule 4).

Both engines serve the contexts in round-robin order because allocation
takes the lowest free context. A low context is freed, allocated and ready
again at once, so a pick by fixed priority would never reach the high
contexts while the demand on an engine reaches its rate. The order and the
bound that the round robin gives are stated in the interface specification,
section 6.3. Each engine keeps the last context served in a register of
its own (`restore_pointer`, `ack_pointer`), loaded as the restore settles
and a cycle after the acknowledgment pick. Both reset to context 0.

Allocation and expiry keep their fixed order, since neither can hold a
context back. Allocation takes the lowest free context (5.1), but no FLUSH
waits for a particular context. Expiry takes the lowest expired context
(5.4), one a cycle across the groups, which is faster than contexts are
allocated (at most one every four cycles), so while `TIMEOUT` is unchanged
every context that expires on a tick is taken before the next tick.

5.6 Link disable
----------------

When `CTRL.LINK_EN` clears a link, the return path empties that link's queue
and port register in the next cycle, and writes no new request for it. An
outcome for the link that was computed before the disable still sets the read
pending in the tracker, and that read is then retired like any other pending
read on the link. A retired read owes a restore and sets the `error` status
bit, unless its context has timed out at that edge or earlier. Then it only
frees the read, as a late completion does, because the timeout has already
made it owe its restore. The `read<N>` status bits are set only for requests
transferred at the port, so a withdrawn request is not reported as read.

The port register still offers its request in the first cycle with the link
enable low, and a transfer in that cycle gives an issue event like any other
(5.8). It reaches `read<N>` if the acknowledgment copies the status after the
event is applied (5.5). The tracker registers the issue event, and the group
applies it at the following edge. The group retires the link's pending reads
at that same edge, through its registered retire request, or one edge earlier
when another event of the group has opened its gate in the cycle of the
transfer. A context whose read is retired before its timeout owes a restore,
so it is still live, and its status not yet copied, when the issue event
arrives. A timed-out context that the retirement frees takes the event while
free, which changes nothing, because it cannot be allocated again before then
(the next free context is found in two registered steps, 5.1), and an
allocation clears its status.

5.7 Parity flag clear
---------------------

A read counts as issued when it is transferred at its read port. A read
transferred in the same cycle as a parity event of its link, or one cycle
later, counts as issued before the event. `parity_clear` is registered, and
it is held low when a parity event of the same link falls in any cycle from
the completion's port register to the clear, so the crossbar never sees a
clear together with a new error.

5.8 Return path
---------------

Each half's return path takes one lookup outcome a cycle from the bank
channels, in round-robin order starting after the bank last served, and
registers the report for the tracker. In the same cycle (t7) it writes each
read into the link's read port register when the link's queue and port
register are both empty, and otherwise into the queue. The port register is
loaded from the queue head at a later edge. Every transfer at a read port is
reported to the tracker as an issue event with the request's context,
whatever the state of the link enable.

The reservation count of a link includes its port register, so a link holds
at most eight requests between its queue and its port. `reserve_ok` is
registered and is high when every link has an entry neither reserved nor
occupied. It is computed from the counts as they stand before the edge, so
it shows an allocation one cycle late. This is safe because allocations are
at least four cycles apart (5.1) and every other change of the counts frees
entries. The grant of a bank channel is its `ready` as it is, without a reset
term, because the banks and the return path are in reset in the same
cycles. The `sequence` field counts requests transferred at
the port since the core reset, and a withdrawn request is not counted. The
eight queue entries of a link are written only behind the queue's clock
gate, whose registered enable is high while the link has an entry reserved.
A second gate of each link covers its reserved and occupied counts and its
queue pointers. Its registered enable is high while an entry is reserved or
occupied, and `reserve_taken` opens it in the cycle of a new reservation;
the counts and pointers change in no other cycle, because a report follows a
reservation, a transfer needs an occupied entry, and a disable changes
nothing while the queue is empty. The port register and the sequence count
drive the read port and stay on the free-running clock, so that the port
registers keep one clock path.

5.9 Registers and crossing
--------------------------

The APB side takes an access in its access phase and toggles a request that
is synchronized into the core domain. The core side copies the held address,
write flag and data, performs the access in the next cycle, holds the reply
and toggles the acknowledge back. Both resets clear the APB side through its
own synchronizers. The core side of the crossing is cleared by the APB side's
reset carried through a synchronizer, so it is always reset after the APB
side and its acknowledge toggle never moves while the APB side waits on it.
The core reset alone only holds a pending access until the registers leave
reset.

Both resets reach the APB side through two `pclk` flip-flops, so a reply
already on its way can still complete an access at the first or second
`pclk` edge after either reset is asserted (interface specification, section
9.2). An access that then meets the reset on the APB side is dropped there,
and the bus, which still holds it in its access phase, starts it again after
both sides have left reset. A write that the core side had already performed
when `presetn` arrived, without its reply completing the access, is
therefore performed a second time with the same data, which can clear a
counter or arm the test hook again. A reply that arrives in the first cycle
in which the APB side is in reset is held back in the same way, so
`apb_ready` is never high while the APB side is in reset.

Counter events are counted into a register before they are added, and a
write to a counter clears it at its own edge. Events of the cycle before the
write are added after the clear. The tracker registers its stray, timeout
and completion error events before they leave it, so `STRAY_COMPLETIONS`,
`TIMEOUTS` and `COMPLETION_ERRORS` count an event later than the other
counters (section 5.3). A write to `ECC_INJECT` with `ARM` 0 disarms
the hook. An access to an address that is not word-aligned completes with
`apb_slverr`.

The counter totals are behind a clock gate whose enable is high while a
registered event count is not zero (a flip-flop set from the same events as
the counts), on a parity event, during an access and in reset; a total
changes in no other cycle. The core side's access and reply words are behind
a gate that is open while the synchronized request differs from the
acknowledge toggle or an access is pending, which are the only cycles in
which they load.

5.10 Reset distribution
-----------------------

Each unit instance takes its own copy of the core reset, so that every reset
net stays within the unit that it resets. A copy is a `pfe_reset_copy`, two
flip-flops fed from the common synchronizer's output, in a module of its own
because synthesis would merge equal flip-flops of one module. The common
reset is already synchronous to `clk`, so a copy is a delay and not a
synchronizer, and scan chains pass through it like any other flip-flops. Every copy has the same length, so all units enter
and leave reset in the same cycle, and no reset term is needed in logic
between units. The copies are listed below.

==================== ========================================================
Copy                 Units
==================== ========================================================
`ingress_reset[N]`   record ingress of link N
`crossbar_reset[H]`  crossbar of half H
`bank_reset[B]`      bank B, both summary pipelines
`return_reset`       return path
`tracker_reset`      flush tracker and its context groups
`register_reset`     registers and the core side of the crossing
==================== ========================================================

A unit therefore takes the core reset four `clk` edges after `rst_n` changes,
two edges later than the common synchronizer alone. Its registers clear one
edge later, and the sweep starts two cycles later. The minimum lengths of the
interface specification (section 9.3) still hold, because a copy delays both
edges of the reset alike. Every clock gate enable of a unit is held high by
the unit's own copy. In test mode each copy passes the common reset straight
through, and so `rst_n`, like the common synchronizer.

The core port registers clear one edge earlier, at the fourth edge itself.
Each copy also gives `reset_next`, the output of its first flip-flop, which shows
the reset as it will stand after the next edge, and the registers behind
`record_ready`, `flush_req_ready`, `cpl_ready`, `flush_ack_valid` and the read
ports' `read_valid` clear on it. So every core port is closed from the edge at
which its unit's reset copy rises, and no port transfers in a cycle in which
the unit behind it is in reset (interface specification, section 9.1).

5.11 Clock gating in the tracker
--------------------------------

Apart from the context registers of each group, the tracker gates every
register that stands still while no context is live and no event arrives.
An enable is high at every edge at which a register behind it could change,
so the registers hold the same values as on the free-running clock. Each
enable is a flip-flop, or an OR of a registered look-ahead with valid flags
taken straight from flip-flops, so no port, arbiter or wide compare reaches a
gate. Every enable also takes the tracker's reset. The gates are listed
below.

================= =========================== ===============================
Gate              Registers                   Enable
================= =========================== ===============================
`u_pick_gate`     candidate picks and retire  a context of the group live, or
(each group)      request of the group        allocated at this edge
                                              (`active`, registered)
`u_engine_gate`   next free context, restore  a context live at this edge or
                  and acknowledgment engines  one of the two before (from
                  without their port          the groups' `active` and the
                  registers, expiry, timeout  allocation flag, registered)
                  events
`u_spine_gate`    spine registers,            FLUSH port register, restore
                  allocation event            send state or a spine register
                                              valid after the edge
                                              (registered)
`u_event_gate`    registered reports, issued  report, read port register or
                  reads and parity events,    parity event valid in this
                  parity answer               cycle or the one before
`u_answer_gate`   completion answers, stray   completion port register or
                  and error events, parity    expiry valid in this cycle, or
                  clear                       an answer or a group gate
                                              enable in the cycle before
`u_drain_gate`    drain count and flag        drain not ended
================= =========================== ===============================

The enable of `u_engine_gate` rests on the engines acting only for a live
context. A read is pending, and a restore owed, only while its context is
live, and the free pick and then `next_free` settle within two edges after
the last context is freed.

The port registers, the tick counter with the epoch, and the reset
synchronizer stay on the free-running clock. The FLUSH and completion port
registers load on their ports' valid, which is too late for a gate, and the
acknowledgment port registers keep the clock path of the block's other port
registers. The tick counter runs in every cycle, so that a later FLUSH times
out in the same cycle as without gating (5.4).
