==============================
Masterton-PFE design review
==============================

1 Findings
==========

The plan was reviewed by reading it against the requirements, with concrete
cases worked through step by step. Each finding below is a case that broke
the plan as it then stood. The table gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Test
names are runs of the top-level testbench (`+test=NAME`), case files under
`tests/cases/`, protocol models (Masterton-PFE protocol models) or flow runs
under `runs/`.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A record transferred one cycle before a FLUSH of its queue is still in
       the port register when the FLUSH is looked up, so the FLUSH reads
       nothing and is acknowledged while the write is unproven. A bad-parity
       record sets its flag too late in the same way.
     - serious
     - Rule 1: transfer counts at each port, dispatch counts at the crossbar,
       a snapshot at the FLUSH transfer and a wait in the crossbar. The record
       path is no longer than the FLUSH path.
     - `ordering` (record 0 to 4 cycles ahead and in the same cycle, every
       link, with and without bad parity); pipeline model
   * - DR-2
     - Two FLUSHes of one queue one cycle apart: the first clears the
       interval and the second sees it clean and is acknowledged long before
       the first one's read completes. A per-link outstanding count reads
       every link under load.
     - serious
     - Rule 2: queue numbers of live contexts in flops, compared at
       allocation, forcing the links still unproven by an older context.
     - `ordering` (FLUSHes 0 to 10 cycles apart, across a restore); clean
       queue under load in `workload`; message model
   * - DR-3
     - 64 records to one queue at full rate need one read and one write each,
       so the macro saturates and records stall.
     - serious
     - Records fold into an older operation of the same row in the bank
       queue or the pipeline.
     - `ordering` bursts with `ready` held high; `throughput`
   * - DR-4
     - The macro read stage held correction, the end add, the select and
       the compare, about 700 ps against 590 ps.
     - moderate
     - The corrected row and its ends are registered; select, compare and
       clear take the next cycle. The lookup is 7 cycles.
     - placed timing of the trial netlist; `lookup`
   * - DR-5
     - A read queue powers up with a valid entry behind a closed clock gate,
       so the synchronous reset never reaches it and a ghost read goes out.
     - serious
     - Every gate enable is held high during the synchronized core reset.
     - `resets` from random start states; gate-level runs from random and
       all-ones starts
   * - DR-6
     - A completion of a read issued before a core reset names a context
       that a new FLUSH took after the reset.
     - serious
     - Drain of one timeout after the sweep; the FLUSH port also waits for
       `CTRL.FLUSH_EN` (DR-11).
     - `resets` (reset with reads outstanding, stale completions during and
       after the drain)
   * - DR-7
     - A silent link keeps every context busy, so FLUSH stops for every
       host.
     - serious
     - Disabling a link retires it: queue emptied, reads retired as failed
       with restores, completions dropped.
     - `errors` (silent link, disable, traffic continues, re-enable)
   * - DR-8
     - Software clears the parity flag before a read has proven the link, so
       a dropped write is acknowledged.
     - moderate
     - The flag clears itself on the first good completion of a read issued
       after the error.
     - `errors`; case `parity_flag`
   * - DR-9
     - A link that holds `read_ready` low fills its read queue. Lookups then
       wait in the summary pipelines, bank queues fill, records stop, and the
       link's next posted write can never be reported, so `read_ready` never
       rises again.
     - serious
     - A lookup leaves the tracker only with one read-queue entry reserved on
       every link, and releases the unused ones at its report. Records and
       restores never wait for `read_ready`.
     - `errors` (read backpressure on one link with records on all links);
       message model
   * - DR-10
     - A FLUSH whose only dirty link is disabled skips it and returns status
       0, the same as for a clean queue, and clears the interval.
     - serious
     - The `error` status bit is set when a disabled link would have been
       read, and its interval is left unchanged.
     - `errors`; case `disabled_link_kept`
   * - DR-11
     - A read issued before a core reset completes after the drain, on a
       slow host, and matches a new FLUSH of the same context. A re-enabled
       link has the same hazard.
     - serious
     - After a core reset the FLUSH port stays closed until software sets
       `CTRL.FLUSH_EN`, which it does once every controller has discarded its
       old reads. Software re-enables a link only after its controller has
       discarded its reads.
     - `resets` (late stale completion before `FLUSH_EN`); message model
   * - DR-12
     - A FLUSH arrives while the failed read of an older FLUSH of its queue
       is being restored. The older one has completed and reported, so rule 2
       forced nothing, and the younger one finds the interval clean.
     - serious
     - A failed or timed-out read counts as unproven for rule 2 until its
       restore has entered its bank.
     - `ordering` (error completion followed at once by a FLUSH of the
       queue); case `restore_then_flush`; message model
   * - DR-13
     - A core reset of 4 core cycles falls between two `pclk` edges, so the
       APB side of the crossing misses it, and a toggle handshake loses or
       repeats an access.
     - serious
     - Either reset clears both sides of the crossing through synchronizers,
       `apb_ready` stays low until both are clear, and both minimum lengths
       are 4 `pclk` cycles.
     - `resets` (each reset at its minimum length in every phase of an APB
       access)

2 Checked and found sound
=========================

The word widths, the 8,192 intervals in 16 x 256 rows, the macro load at the
planned rate, 121 of 128 contexts for a context life of about 970 cycles, the
port budgets against the crossing distances and the pin counts per edge
(312 south, 70 north, 101 east) were recomputed and hold.

3 Protocol models
=================

The two protocol models found no counterexample with the rules as the
specification now states them. Each rule was also removed in turn from a copy
of a model, and the counterexample that followed became a directed case
(Masterton-PFE protocol models, section 5). No finding beyond DR-1 to DR-13
came out of them.

4 Review of the clock gating change
===================================

The change from 24 to 45 clock gates (plan section 4.2, after run 006) was
reviewed in the same way, against the requirements and the plan only. The
review found the enable timing sound: from a flip-flop at a south corner to
a gate at the north centre, about 300 um, through an OR of up to 16 flags, it
estimated 253 to 347 ps of slack at the slow corner with the gate one or two
buffer levels from the root. Its findings, and what answers each, are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CG-1
     - Work that the logic times by itself (the 256-cycle sweep after reset,
       the drain of `TIMEOUT` cycles, a FLUSH timeout) raises no valid flag,
       so a gate opened only by valid flags would never let it finish.
     - serious as written
     - No change: the enables already hold these terms. A pipeline's
       look-ahead includes `sweeping`; the drain gate's enable is the
       complement of `drain_done`; the tick counter and epoch stay on the
       free clock, and the tracker's engine and pick gates are open while
       any context is live. Section 4.2 now says that every enable is true
       in every cycle in which a register behind it loads.
     - `resets` (sweep and drain after each reset), case `timeout_short`,
       `errors`, `gates` (first FLUSH after 3,000 idle cycles times out in
       its window); run 007
   * - CG-2
     - A link disable is a register write, not a valid flag, yet it must
       withdraw queued reads and retire pending reads behind closed gates.
     - serious as written
     - No change: a read queue's count and pointer gate is open while an
       entry is reserved or occupied, and a disable changes nothing in an
       empty queue; a context group's retire request, set by a pending read
       on a disabled link, opens its gate, and the pick gate is open while a
       context of the group is live.
     - cases `disable_retires_read`, `disabled_link_kept`; `gates` (link
       disable and enable on an idle block)
   * - CG-3
     - `presetn` alone: if the crossing's gate were not opened by the core
       side's copy of that reset, the acknowledge toggle would keep its old
       value and the next read would complete at once with a stale reply.
     - serious if the toggles were gated
     - No change: both toggles and the pending flag stay on the free clock;
       only the access and reply words are behind the gate, which is open
       while the synchronized request differs from the acknowledge toggle or
       an access is pending. A counter clear is an access, which opens the
       counter totals' gate.
     - `resets` (`presetn` alone in every phase of an access)
   * - CG-4
     - The plan gives no enable for each gate, so "true in every cycle in
       which a register behind it loads" is stated, not shown.
     - minor
     - The enable of each gate and the argument for it are written next to
       the gate in the RTL and summarized in the microarchitecture
       (sections 4.8 to 5.11). A per-gate assertion that no register behind a
       closed gate would have changed was not written.
     - bench runs, `gates` (traffic 0 to 10 cycles after a gate closes); a
       side-by-side simulation of the tracker before and after its gates (67
       runs, every register compared after each edge), which is not kept in
       the repository
   * - CG-5
     - The plan gives no tree figures (insertion delay, level of the gates,
       port register window, hold margin at FF), so enable timing, hold and
       port skew cannot be checked from it.
     - minor
     - Left to the flow's reports and sign-off: the clock tree stage moves
       port registers far from their mean arrival, and sign-off checks the
       47 ps port window and hold in both modes at every corner.
     - run 007 (sign-off `clocks` and `slack`)
   * - CG-6
     - The plan does not show that the 15% idle cap is met: run 006's idle
       figure was not split into the part that gating cannot remove and the
       part that scales with clocked flip-flops.
     - minor
     - Run 006's idle standard-cell power was 6.58 mW: 2.85 mW in the
       clock pins of 2,219 clocked flip-flops, 2.08 mW in their leaf
       buffers, 0.68 mW in the tree above, 0.51 mW of leakage and the rest
       in logic. The new gates stop about 1,500 of those flip-flops.
     - run 007 (`check_idle_power`)

5 Review of the release 1.1 area recovery
=========================================

The area recovery of plan section 6 was reviewed twice. Before the design
work the plan's approach was read against the requirements, the plan and
the released design (AR-1 to AR-5). The changes to the summary pipeline, as
written in the Masterton-PFE microarchitecture (sections 4.2 to 4.6) and in
the RTL, were then given with the specification to a reviewer who had no
part in them. That review worked cases cycle by cycle and ran them in
simulations of its own: a random bench of one pipeline against an in-order
model of the interval rules, directed schedules at the block's ports, the
project's twelve bench runs on each variant, and the pipeline model with and
without the new fold condition (R-1 to R-5).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - The block must lose 19,488 cells to reach 100,000, 45% of the
       tracker. Taking the status field out of the tracker whole saves about
       5,800 cells and a new expiry finder about 4,000, which leaves about
       109,700.
     - serious
     - The summary pipelines are the source (run 013, section 3). The
       tracker is unchanged in release 1.1.
     - run 013 (cells by unit and by group, release 1.0 against 1.1)
   * - AR-2
     - With the status bits in the context macro, a link disable is due in
       60 contexts at one edge on a write port that takes one word a cycle.
     - serious
     - No change needed: the status bits stay in flip-flops in release 1.1.
     - not applicable; no directed test was added
   * - AR-3
     - With the status bits in the macro, an acknowledgment reads a
       context before its queued timeout bit is written.
     - serious
     - No change needed, as for AR-2.
     - not applicable; no directed test was added
   * - AR-4
     - With the status bits in the macro, a read-modify-write through the
       read port loses the first of two reads transferred in consecutive
       cycles.
     - serious
     - No change needed, as for AR-2.
     - not applicable; no directed test was added
   * - AR-5
     - With the status bits in the macro, a write queued behind a late read
       lands on the context's next owner.
     - serious
     - No change needed, as for AR-2.
     - not applicable; no directed test was added
   * - R-1
     - With two queue entries and a registered `op_ready`, a head that waits
       one cycle for a write-back costs the bank channel a cycle when the
       next operation does not fold. During a stream to queue 8 on link 0,
       two link-1 records of queue 16 four cycles apart lowered
       `link0_record_ready` for a cycle, which release 1.0 never did.
     - moderate
     - The queue holds three entries (94,060 logic cells against 90,588 with
       two). The reviewer's schedules then keep `op_ready` and
       `record_ready` high.
     - `pfe_record_ready_tb` (the schedule with the link-1 pair at 41
       offsets into the stream), which fails at every offset on a copy
       with two entries (`make bench-record-ready-bad`); the `ordering`
       bursts; `throughput`
   * - R-2
     - The new link term of the queue fold carries safety, yet neither the
       bench nor the pipeline model failed without it. Link 0, link 1 four
       cycles later and link 0 one cycle after that, all to queue 8: the
       third record waits behind the second's write-back, folds into it and
       is merged into link 1, and a FLUSH of its page reads link 1 only.
     - moderate
     - Cases `fold_by_link_near` and `fold_by_link_far` (tests/cases/pipeline,
       played as an extra bench run) FLUSH each record's page. The pipeline
       model's queue entry now holds one link's pages.
     - `fold_by_link_near` fails on the RTL without the term (18 check
       misses) and passes with it; the model without it breaks the idle-row
       invariant after 507,771 states (run 013)
   * - R-3
     - Microarchitecture section 4.6 gave lookups of one pipeline at least
       three cycles apart. A lookup issued at t4 frees the result register
       at t7 at the earliest, so the next issues at t8.
     - minor
     - Section 4.6 says four cycles. That equals the FLUSH port's limit of
       one every four cycles, so one bank has no slack at the port's full
       rate.
     - `lookup`, `throughput`
   * - R-4
     - Plan section 6 still gave release 1.0's 3.4 records a cycle.
     - minor
     - The figure of the changed RTL is given.
     - `throughput`
   * - R-5
     - Interface section 5 said that records to one queue never lower the
       record rate. 64 records on each of two links of a half, both offered
       every cycle, take 122 cycles, with each `record_ready` low for 56 or
       57 of them, in release 1.0 as in 1.1.
     - minor
     - Interface section 5 states one record a cycle in total for a stream
       to one queue.
     - `ordering` (bursts on two links of a half at one record a cycle in
       all)

The reviewer found the following sound: both links' records to one row
interleaved with a lookup of it, a fold in the cycle in which the head
issues, the distance-3 forward with the ECC test hook armed (about 2,500
injections in its random runs), a lookup behind a held outcome, the sweep
after reset, a 64-record burst to one queue at full rate, the lookup
latency of 7 cycles on every bank, and the transfer and dispatch counts of
rule 1 with the new transfer count.

6 Review of the release 1.2 spare cells
=======================================

The spare cells of release 1.2 (integration notes, section 12) were
reviewed once, by reading, against the requirements, the plan, the released
design of release 1.1 and the sign-off command's help. Findings SP-1 to
SP-5 concern the insertion into release 1.1's routed layout that runs 015
to 018 tried, and SP-6 to SP-10 the revision in which the spares are placed
with the implementation, ahead of detailed placement. The findings, the fix
now in the design and the run that covers each are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - An island in the free rows of a tracker context group has about 60
       pins under the group's M2 and M3 wiring. On a routed block the
       router also moves neighbouring nets and clock trunks, and the repair
       stage's access-point retry rips up and reroutes a neighbour. One
       rerouted net on the worst path at SS (+1.1 ps) or a moved clock trunk
       (hold +7.1 ps at FF, port-register spread) breaks sign-off, and the
       frozen table as first planned held no wiring, so it would have
       passed.
     - serious
     - The stage routes the tie nets alone, in a scratch session with every
       other net held as special wires, and splices the result back. Sites
       pass a pin-access trial and keep 5 um from endpoints with less than
       10 ps of slack. The frozen table keeps the wiring of every layer but
       the tie nets', a goal bounds nets_rerouted, and the stage stops when
       a WNS at SS or FF moves by more than 0.1 ps.
     - run 015 (WNS at SS and FF before and after the stage, beside
       sign-off's; frozen check on its first spare database with
       nets_rerouted 34 for 34 tie nets); run 015, section 8 (the rule
       check of the spliced database, sign-off's routing and frozen checks
       passing with nets_rerouted 35); runs 016 and 017 (release 1.2's
       sign-off: routing, frozen with nets_rerouted 35, slack and corners
       passing; WNS at SS and FF within 0.005 ps of the base)
   * - SP-2
     - The clock-tree item lists every instance with a clock pin, so each
       spare flop shows as an added cell and the item fails. The plan had
       also left out the logic item, although spare gates with unread
       outputs change no logic.
     - serious
     - The except list names only the spare flops and the tie nets, and
       logic is kept. An except pattern that matches no change fails.
     - run 015 (frozen check passed with logic kept, 68 spare flops and 34
       tie nets excepted); runs 016 and 017 (frozen check passed, 26 of
       26 items, with logic kept, 22 spare flops and 35 tie nets excepted)
   * - SP-3
     - Tied inputs and unread outputs are not findings of the structure
       check, so an allow entry for the spares' pins matches nothing and
       fails the check.
     - moderate
     - No allow entry. The reason for the tied pins is given with the
       spares (integration notes, section 12.2). A metal-only patch ties
       again every pin that it frees, since a floating input is an undriven
       net.
     - run 015 (the metal-only trial's structure check passed with no
       allow entry); runs 016 and 017 (release 1.2's structure check
       passed with no allow entry)
   * - SP-4
     - A fix that adds a sticky status bit with a plain spare flop cannot
       put it on a chain in metal, and the scan shift simulation, which
       counts scan cells only, does not see the loss. In a context group's
       island the nearest clock leaf is the group's gated clock, closed
       while the group holds no live context, and at the APB crossing it
       can be the other clock, which makes an unsynchronized crossing.
     - serious
     - Spare flops are the block's scan cell with `D`, `SI`, `SE` and `CLK`
       tied low. A fix links one into the chain of its domain in metal,
       updates the chain table, and takes a leaf of the same clock and gate
       as the registers that it joins from the clock-leaf table. The scan
       shift simulation leaves the unlinked spares out of its count by name
       and says so.
     - the clock-leaf table (`doc/spares/spare_clock_leaves.csv`); run 015
       (scan shift of the eight chains with 68 spare flops left out); run
       017 (the same with release 1.2's 22 spare flops left out). Only
       22 spare flops (run 015, section 8) fit within 30 um of their
       islands under the wiring,
       which stays open
   * - SP-5
     - On the base layers the frozen check compares only cells and places,
       so a trial passes when its router has moved untouched nets or left
       shorts. The project's constraint check at stage load also stops on a
       register clock pin tied low before the patch runs.
     - serious
     - The trial has its own sign-off configuration. Its frozen table keeps
       base layers, placement, logic, clock tree, pins, pin order, outline
       and the wiring of every layer except the patch's nets,
       nets_rerouted must equal the patch's net count, and routing, DRC,
       LVS, equivalence, structure and timing run as well. The patch
       splices a spare inverter pair into a net with ample slack at every
       island, which reaches an input and an output pin of each. The
       stage's constraint check lets the tied clock pins of spare flops
       through.
     - run 015 (the trial's patch of 136 nets routed clean, its constraint
       check passed the 68 tied clock pins, and its LVS found the 63 shorts
       of run 015's section 3); run 018 (the trial on the release
       database: 140 nets, routing check passed in the third attempt;
       frozen with nets_rerouted 140, routing, DRC, LVS, equivalence,
       structure, slack and corners passed in its sign-off run, and the
       constraint check passed the 22 tied clock pins)
   * - SP-6
     - Detailed placement, the clock tree, global route and repair load
       their database through the constraint check, which stops on any
       finding of `check_setup`. After the spare stage the spare flops'
       clock pins are tied low, so detailed placement would stop and no
       release 1.2 database would be built.
     - serious
     - The stage-load check (`flow/load.tcl`) reads the spare map of a
       database that holds spares and lets only the pins of its spare flops
       through, by name. Any other finding still stops the stage.
     - run 019 (every stage from detailed placement to the repair stage
       logged FLW-0173 with the 78 spare flops let through and did not
       stop); `make spare-constraints-damage` in CI (a register of the
       spare database without its clock stops the check with FLW-0172)
   * - SP-7
     - The database keeps a do-not-touch mark into the final database and
       refuses to disconnect a pin of a marked instance, so no metal fix
       could use a marked spare, and a marked spare flop stops the tree
       builder.
     - serious
     - No spare and no tie net is marked at any stage. The spares are fixed
       in place (`FIRM`), and no repair step touches them, since none is on
       a timing path or a clock net and the tie nets are constant nets.
       The spare check fails on a marked spare or tie net.
     - run 019 (`check_spares` found no mark on the 1,209 spares and 39
       tie nets of the final database, and every spare `FIRM` at its map
       place, master and orientation). The metal-only trial on release
       1.2 has not run yet
   * - SP-8
     - The metal-only stage took its base, views, spare map, islands and
       seed blockages from the post-route stage's folder, and an interface
       check from the stage folder would compare release 1.2 with itself.
     - serious
     - The metal-only stage reads release 1.2's stage folder and has no
       seed blockages, and the post-route stage has left `make signoff`.
       The interface check (`make interface-check`,
       `signoff/pfe_interface.toml`) starts from release 1.1's repaired
       routed database, built at release 1.1's commit (`make
       release-1.1-database`), and stops unless its checksum is run 014's.
     - run 019 (interface check against a database with run 014's
       checksum: ports, pins, pin order, outline and logic unchanged). The
       trial in a clean clone after the release run has not run yet
   * - SP-9
     - Written at insertion, before the clock tree, the clock-leaf table
       names nets and drivers that the tree and the repair stage's clock
       rounds replace, and the committed copy equals the built one, so the
       rebuilt check passes.
     - serious
     - `flow/clock_leaves.py` writes the table from the final database.
       `scripts/check_clock_leaves.py`, run by `make signoff`, shows that
       every leaf net and driver exists in the final database and drives
       registers of the named clock and gate.
     - run 019 (3,666 rows checked on the final database; the bad input
       with one leaf renamed failed as required). A table written from the
       clock tree stage's database fails the check on the final one
   * - SP-10
     - The spare check built each island's box from its gates alone and
       gave the flops' distance only as a note, so a register 28 um from a
       box could be about 50 um from either flop.
     - moderate
     - The check measures every register's distance to the nearest spare
       flop as well as to the nearest island, and fails over 30 um on
       either.
     - run 019 (largest distances 25.442 um to an island and 26.217 um to
       a spare flop); `make check-spares-bad` (one island removed) and
       `make check-spares-flops-bad` (one island's flops removed from the
       map, 47.925 um) failed as required

7 Review of the arbitration and reset repairs
=============================================

The repairs to restore and acknowledgment order (interface specification,
section 6.3), to the closing of the core ports at a core reset (section 9.1)
and to requests transferred in the first cycle with the link enable low
(section 7.6) were reviewed once, by reading, against the requirements, the
plan, the interface specification and the microarchitecture, with concrete
cases worked step by step. The three faults that led to the repairs, RR-1 to
RR-3, were found in simulation of the block through its ports, not by the
review. RR-4 to RR-11 are the review's findings. The fix now in the design or
the documents and the test that covers each are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - Allocation takes the lowest free context, so while the demand reaches
       an engine's rate a low context is freed, allocated and ready again at
       once. Restore and acknowledgment picks by fixed priority then never
       reached FLUSHes in high contexts, which starved.
     - serious
     - Restores and acknowledgments are served in round-robin order of
       context number, from pointers in registers of their own
       (interface specification, section 6.3; microarchitecture,
       section 5.5).
     - repairs bench, `+test=restore_order` and `+test=ack_order`
   * - RR-2
     - A core port transferred at the fifth `clk` edge after `rst_n` fell,
       in the first cycle of its unit's reset, because its port register
       cleared with the unit's other registers.
     - serious
     - The port registers behind every core `ready` and `valid` output clear
       on the first flip-flop of the unit's reset copy, at the fourth edge
       (interface specification, section 9.1; microarchitecture, section
       5.10).
     - repairs bench, `+test=reset_ports`
   * - RR-3
     - A request that transferred in the first cycle with the link enable
       low left `read<N>` clear.
     - moderate
     - Every transfer at a read port gives an issue event whatever the link
       enable (microarchitecture, sections 5.6 and 5.8), and is reported
       under the rule of interface specification section 3.3.
     - repairs bench, `+test=disable_read`
   * - RR-4
     - Section 6.3 counted the acknowledgment bound from the point at which
       a FLUSH is ready, which is not seen at the ports. A FLUSH reads link
       0, its completion transfers at edge C and nothing else waits, and
       the bench had no figure to hold `flush_ack_valid` to (about six
       cycles by the microarchitecture, one more when a restore read meets
       the acknowledgment read).
     - moderate
     - Section 6.3 counts the bound from the edge at which the last
       completion transfers, for a FLUSH whose reads all completed without
       error and which owes no restore, with `flush_ack_ready` held high.
       For a FLUSH with a restore or a timeout only the order is bounded.
     - Interface specification, section 6.3 (4 x n + 7 cycles). Repairs
       bench, `+test=ack_order`, fails over 7 (6 and 7 measured at seeds 1
       and 2; a limit of 6 failed at seed 2)
   * - RR-5
     - `TIMEOUT` 65,535 (ticks 8,192 cycles apart) and a FLUSH every four
       cycles fill all 128 contexts within one tick. Software then writes
       64 (ticks 8 cycles apart). All 128 expire on one tick and are taken
       one a cycle, and a context not taken within seven ticks drops out
       of the expired set when its 4-bit tick difference wraps, and waits
       for the next pass. Section 8 did not say which value the bound uses
       across a write.
     - moderate
     - The RTL is unchanged. Section 8 asks software to write `TIMEOUT`
       only while no FLUSH is outstanding, and the bound then holds for
       every FLUSH. Otherwise a FLUSH outstanding at the write, or given
       its context while one is, times out no earlier than the smaller
       value allows and no later than the larger value's bound plus 32
       ticks of the new value (microarchitecture, section 5.4).
     - Interface specification, section 8. No test: the rule binds
       software, and no run lowers `TIMEOUT` while enough FLUSHes are
       outstanding to expire on one tick
   * - RR-6
     - Section 7.6 contradicted section 3.3 and the microarchitecture
       (section 5.6) for a timed-out FLUSH. With `TIMEOUT` 64 and link 1
       holding `read_ready` low, a FLUSH times out, is restored and is
       acknowledged with `read1` 0. When `LINK_EN[1]` is then cleared and
       the request transfers in the first disabled cycle, 7.6 reported it
       in `read1`, after the acknowledgment had gone. A FLUSH that reads
       links 0 and 2 times out, and a disable of link 2 retires that read
       before its restores are accepted: 7.6 gave `error` 1, the RTL 0.
     - moderate
     - Section 7.6 treats a retired read of a timed-out FLUSH like a late
       completion (7.4), with no status bit and no new restore, and
       reports a transfer in the first disabled cycle under the rule of
       3.3. The `error` bit in 3.3 names failures before the timeout.
     - Interface specification, sections 3.3 and 7.6. No directed test of
       either case
   * - RR-7
     - Section 3.3 reported the requests that transferred before the
       acknowledgment was formed, which is not seen at the ports and off
       by one: the issue event is registered and applied an edge later,
       and the status is copied in the acknowledgment's macro read cycle.
       A timed-out FLUSH's request that transfers at the edge before that
       copy transferred before the acknowledgment was formed, yet is
       missing from `read<N>`.
     - minor
     - Section 3.3 counts back from the edge P at which the acknowledgment
       is loaded into the port. A transfer at P - 3 or later is never
       reported, and one at P - 4 or earlier is reported while
       `flush_ack_ready` is held high (microarchitecture, section 5.5).
     - Interface specification, section 3.3. No directed test: it needs a
       timed-out FLUSH whose request transfers within a few edges of its
       acknowledgment
   * - RR-8
     - Section 6.3 gave one restore of each other FLUSH ahead of a waiting
       one. A context that owes restores on all four links gets all four
       in one service, so four restores go ahead.
     - minor
     - Section 6.3: each other FLUSH is served at most once, with one
       restore for each link that it owes.
     - Interface specification, section 6.3; the order as for RR-1
   * - RR-9
     - Microarchitecture section 3.6 released a read-queue entry when its
       read transfers or is withdrawn, and in the first cycle with the
       link enable low the port entry does both.
     - minor
     - The RTL is unchanged. Section 3.6 states that the occupied count is
       loaded with zero at every edge while the enable is low, so the entry
       is released once.
     - Microarchitecture, section 3.6. No test: the count is internal, and
       a double release cannot occur
   * - RR-10
     - No guard against a second restore of one context was stated. The
       owed flag clears one edge after the crossbar accepts the restore, so
       an engine that picked again at once would restore the same link
       twice.
     - minor
     - The RTL is unchanged. Microarchitecture section 5.5 states the
       guard: the settle state covers the edge that applies the clear, and
       between two links of one context a cycle in the send state does.
     - Microarchitecture, section 5.5. No test: a second restore would only
       merge the same range again, which can cost a later FLUSH an extra
       read but never makes an acknowledgment false
   * - RR-11
     - Plan section 4.3 still said that each reset is synchronized by two
       flip-flops, while each core unit takes its own copy through two
       more, four edges in all.
     - minor
     - Plan section 4.3 gives both stages and the fourth edge.
     - Plan, section 4.3; the edge count as for RR-2
