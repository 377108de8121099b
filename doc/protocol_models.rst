=================================
Masterton-PFE protocol models
=================================

1 Models
========

The flush protocol is checked by two Murphi models, run with rumur, and a
transaction-level reference model in Python writes the directed cases.

* The message model (`model/murphi/pfe_messages.m`) holds the FLUSH
  contexts, the lookup, the ordering reads and completions, restores,
  timeouts, link disable and enable, and the core reset with its sweep,
  drain and `FLUSH_EN`.
* The pipeline model (`model/murphi/pfe_pipeline.m`) runs one summary
  pipeline (`pfe_summary_pipe`) cycle by cycle with the record ports, the FLUSH port, the crossbar and the rule 1
  counters of its two links.
* The reference model (`model/pfe_model.py`) applies the rules of the
  Masterton-PFE interface specification to whole transactions, and
  `model/gen_cases.py` uses it to write `tests/cases/*.case`.

`make model` compiles and runs both Murphi models in `build/model/` and runs
the reference model's self-test. It fails when a model reports an error or
runs past 300 s.

2 Message model
===============

2.1 Contents
------------

The model has two contexts, one queue, two links and two pages. Both links
sit in one half, so they share the spine channel and one lookup. Each link
has a read queue of one entry and a controller that may take a read, hold
it, complete it with or without error, or never answer. A FLUSH goes
through four steps: allocation with the rule 2 compare, issue with the read
queue reservations, the lookup of the half as one step (compare, read
requests, clear and report), and the acknowledgment. Restores travel in the
spine behind the lookups issued before them.

A posted write is a ghost token. One write, chosen when its record
transfers, is watched until an ordering read transferred after it completes
without error. Every write is the watched one on some path, so the checks
below hold for all writes. A message that a state does not expect (a
completion of a live read that the engine would drop, a lookup of a context
that is not looking up, a second read of one context on one link) fails an
assertion.

2.2 Checks
----------

The checks of the message model are listed below.

============================== ===============================================
Check                          Fails when
============================== ===============================================
proven acknowledgment          an acknowledgment without `timeout` or `error`
                               is given while a write in its range, reported
                               before the FLUSH, is not yet proven
no dirty page lost             an unproven write is in no interval, no
                               queued restore, and no read or restore still
                               due from a context whose range holds it
stale completion               a completion of a read from before a core
                               reset or a link disable matches a live read
read queue entries accounted   free, reserved and used entries of a link do
                               not add up to its queue depth
deadlock                       after traffic stops, a state holds a FLUSH and
                               no move is left
============================== ===============================================

Traffic (new records, FLUSHes, link disables, core resets and stale
completions) may stop in any state. The moves left after that cannot repeat,
so a state with a FLUSH and no move is a deadlock, which rumur finds with
`--deadlock-detection stuck`.

2.3 Size and result
-------------------

The model has 19 rules, 3 invariants and the deadlock check. It explored
10,888,033 states with 108,703,354 rules fired in 52 s on 15 threads, and no
error was found.

2.4 Left out
------------

The following are not in the message model.

* The record path between port and bank. A record merges in the step that
  transfers it, which rule 1 (interface specification, section 7.1)
  guarantees for every later FLUSH. The pipeline model checks that rule.
  With a one-record ingress stage per link the model passed 60 million
  states without finishing in 300 s.
* The parity flag. The pipeline model checks that a lookup takes the flag
  of an earlier bad record, and the reference model and two directed cases
  cover the flag's clearing.
* ECC errors, the `sequence` field, counters and the `read<N>` status bits.
  The `timeout` and `error` bits are one bit.
* Intervals longer than one page. Two pages with a longest interval of one
  page give merging, saturation and an all-dirty interval that a range
  overlaps without covering. The range and span arithmetic is checked by the
  reference model's self-test and the directed cases.

3 Pipeline model
================

3.1 Contents
------------

The model follows section 4 of the Masterton-PFE microarchitecture: the
three-entry bank queue with folding into the youngest entry of the same row
and link, the read, correct, merge and write stages, forwarding at issue
distances 1, 2 and 3 (the last two loaded into the correct stage in the
stored format), the write squash, the write-back's priority over a read, the
limit of one lookup in flight with the one-entry result register, and
`op_ready`. In front
of it are the port register and four-entry FIFO of each link, the FLUSH
port register, the tracker's spine register with the direct path and its
drained flag, the holding register with the snapshot compare, and the
crossbar priority of section 4.9. A bad-parity record leaves its FIFO
without a bank and sets its link's flag, which a lookup takes into `force`
as it enters the queue.

The model has two rows in one macro, two links and two pages. Every row
starts clean, and four operations are offered in a run (records, lookups,
and restores of the whole queue on one link), at any cycles. The result
channel takes outcomes at will.

3.2 Checks
----------

The checks of the pipeline model are listed below.

=============================== ==============================================
Check                           Fails when
=============================== ==============================================
idle row equals the rules       a row with no operation in the queue or the
                                stages differs from the interval rules of the
                                interface specification (section 4) applied in
                                bank queue order
lookup outcome                  a lookup's read bits differ from the rules
                                applied to the row as it stood when the lookup
                                entered the bank queue
rule 1                          a lookup enters its bank queue before a record
                                transferred on its half at or before its
                                FLUSH's transfer, or without the parity flag
                                of such a record
forwarding row                  a fold takes its value from another row
progress                        a cycle with no input and a ready result
                                channel leaves the state unchanged while work
                                remains
=============================== ==============================================

3.3 Size and result
-------------------

The model has one clock rule with 648 input combinations and one invariant
besides the assertions. For release 1.1 (three-entry queue, an entry that
holds one link's pages, folding only into an entry of the same link, one
result) it explored 6,808,149 states with 23,612,998 rules fired in 221 s on
15 threads, beside two bench runs and a synthesis, and no error was found.
With the link condition of the fold removed, the idle-row invariant failed
after 507,771 states: a restore of link 1 waits in the youngest entry behind
a lookup held by its outcome, and a record of link 0 to the same row folds
into it and is merged into link 1. Release 1.0's model (four entries, two results) took 185 s
for 7,069,646 states. The margin to the 300 s limit is small, so a busier
machine can fail the run.

3.4 Left out
------------

The following are not in the pipeline model.

* The second macro of a pipeline with four banks. Rows of different macros
  never fold, and a read of one macro beside a write-back of the other does
  not wait, so the model keeps the case with the most stalls.
* More than four operations, which the queue and the crossbar register can
  all hold at once.
* The modulo-16 wrap of the transfer and dispatch counts, ECC, the test hook,
  the sweep, clock gating and `link_enable` in the merge stage.

4 Reference model and directed cases
====================================

The reference model keeps an interval for every queue and link, with the
merge, overlap, cover and restore rules of the interface specification
(section 4), and runs a case as a sequence of timed commands. A lookup is
taken at its FLUSH's transfer and its reads are presented 7 cycles later, a
`CTRL` write takes effect 100 cycles after it is issued, and a completion
closer than 16 cycles to a timeout window stops the generator. Every case
leaves margins wide enough that these figures do not change its outcome.
`python3 model/pfe_model.py --self-test` checks 20 hand-computed examples
and fails on a wrong one.

`python3 model/gen_cases.py` writes the cases below.

============================== ===============================================
Case                           Content
============================== ===============================================
`records_merge`                records merging, a partial range that reads
                               and keeps, a covering range, a clean queue
`saturation`                   1,022 pages kept, 1,023 pages all-dirty
`range_past_top_page`          a record past page 262,143 does not wrap
`overlap_without_cover`        overlap reads and keeps, cover reads and
                               cleans
`whole_queue`                  whole-queue FLUSH reads links 0, 2 and 3
`clean_queue_burst`            12 FLUSHes of a clean queue read nothing,
                               with link 1 disabled
`completion_error_restore`     error, restore, the next FLUSH reads again
`disabled_link_kept`           error bit for a disabled link, interval kept
`parity_flag`                  flag kept by a read issued before the error,
                               cleared by one issued after
`same_queue_pending`           rule 2 with an older FLUSH's read pending,
                               and a clean queue reading nothing meanwhile
`timeout_short`                `TIMEOUT` of 256 cycles, no completion
`late_completion`              a completion after the timeout gives no
                               second acknowledgment
`disable_retires_read`         disable retires a pending read with its
                               restore, enable after the controller dropped it
`restore_then_flush`           a FLUSH meeting a failed read's restore
`back_to_back_same_queue`      a FLUSH one cycle behind another of its queue
`record_before_flush`          record 0 to 4 cycles ahead of the FLUSH on each
                               link, and bad-parity records in and ahead of
                               the FLUSH's cycle
`forwarding_distances`         records and a FLUSH of one row 0 to 6 cycles
                               apart on both links of a half
============================== ===============================================

5 Counterexamples
=================

Neither model found a counterexample with the rules as specified. Each
mechanism below was then removed from a copy of a model, and the check that
failed and the directed case that covers the same sequence are listed.

============================== ======================== ======================
Mechanism removed              Check that failed        Directed case
============================== ======================== ======================
rule 2 compare                 proven acknowledgment    `same_queue_pending`
failed read counted until its  proven acknowledgment    `restore_then_flush`
restore enters (rule 2)
unreported lookup counted      proven acknowledgment    `back_to_back_same_queue`
(rule 2)
disabled link's interval kept  no dirty page lost       `disabled_link_kept`
enable after the controller    stale completion         `disable_retires_read`
dropped its reads
`FLUSH_EN` after the           stale completion         none, see below
controllers dropped their
reads
context held for a late        unexpected message       `late_completion`
completion
unused reservations released   entries accounted,       `clean_queue_burst`
                               deadlock
write-back priority over a     lookup outcome           `forwarding_distances`
read
fold at distance 3             lookup outcome           `forwarding_distances`
drained flag on the direct     rule 1                   `record_before_flush`
path
snapshot compare in the        rule 1                   `record_before_flush`
holding register
parity flags into `force`      rule 1                   `record_before_flush`,
                                                        `parity_flag`
link condition of the queue    idle row equals the      `fold_by_link_near`,
fold (release 1.1)             interval rules           `fold_by_link_far`
============================== ======================== ======================

The model's sequence for the fold needs an outcome held back by the return
path, which a case cannot arrange, so its two cases reach the same fold
with the head waiting for a write-back instead (distance 4). They are played
from tests/cases/pipeline as a bench run of their own.

The case format has no core reset within a case, so the `FLUSH_EN`
counterexample is left to the testbench's reset tests. Removing the write
squash altogether found no error, because a younger operation of the row
writes the union later. The squash saves macro cycles only.

6 Decisions
===========

The following choices were made in writing the models.

1. Both links of the message model sit in one half, so one spine channel
   serves them. The contexts, the links and the two pages are symmetric
   scalarsets, which rumur reduces.
2. The lookup is split into allocation, issue, lookup and acknowledgment, so
   that a FLUSH can be allocated while an older one is staged, issued or
   not yet reported.
3. The message model merges a record as it transfers, and the pipeline
   model checks rule 1 cycle by cycle.
4. Progress is a deadlock check after traffic stops. The rumur liveness
   property was tried first, and its proof ran single-threaded at about
   50,000 states a second.
5. A timeout that falls before the lookup has reported takes effect at the
   report. The interface specification (section 8) does not say what a
   timeout does to a FLUSH whose lookup is still waiting for its read queue
   reservations.
6. A timed-out read whose restore has entered the spine no longer forces a
   later FLUSH of its queue (interface specification, section 7.2). Both
   readings are safe, but the `read<N>` bits of the later FLUSH differ.
7. A stale read is one mark for each link, and its completion may name any
   context.
8. `spine_ready` is taken to need both the tracker's spine register and the
   holding register empty, so one operation at a time is in the crossbar.
9. In the reference model a lookup observes exactly the records transferred
   at or before its FLUSH. Records transferred later stay out of reach of
   every case, because rule 1 leaves their outcome open.
10. A FLUSH that closely follows another of its queue is forced on every
    link of a half that the older one has not reported, which depends on
    internal timing. The case for it lets the older FLUSH read every link,
    so that the status does not depend on when the older one reports.
