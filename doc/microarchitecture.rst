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

The core reset is synchronized once in `pfe` (`pfe_reset_sync`) and
distributed as `reset`, active high and synchronous. Every unit takes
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
t2    bank queue entry
t3    macro read (address sampled)
t4    corrected row and interval ends
t5    merge or FLUSH compare result
t6    link read-request queue
t7    read port register, `link<N>_read_valid` high
===== ===========================================================

A record follows t0 (port register), t1 (ingress FIFO and bank decode) and t2
(bank queue), so its path is no longer than the FLUSH's. Within one bank
queue, a record and a lookup that arrive in the same cycle are entered record
first.

3 Internal channels
===================

Every channel is valid/ready. The field names below are used in the RTL
with the prefix given.

3.1 Ingress to crossbar (`out_` in `pfe_record_ingress`, `in_` in `pfe_crossbar`)
--------------------------------------------------------------------------------

=============== ===== ====================================================
Field           Bits  Contents
=============== ===== ====================================================
queue           11    queue number
start           18    first page
last            19    last page, start + pages_minus_one
parity_ok       1     0 when the record had bad parity
=============== ===== ====================================================

Each ingress unit also drives `transfer_count[3:0]`, the number of records
transferred at its port, modulo 16, updated at the transfer edge. The crossbar
keeps a matching dispatch count for each of its links, which counts a record
when it enters its bank queue, or, for a record with bad parity, when its
parity flag is set.

3.2 Spine, tracker to crossbar (`spine_` in both)
------------------------------------------------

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
and by half in the bank.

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
force           2         lookup: links that must be read
=============== ========= ================================================

3.4 Bank to return path (`result_` in `pfe_bank`, `bank_result_` in `pfe_return`)
----------------------------------------------------------------------------------

A lookup's outcome, one channel for each bank and half. A pipeline keeps at
most two outcomes waiting and issues no lookup from its bank queue while it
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
---------------------------------------------

One report for each half and lookup, with the same fields less `queue`. The
return path has already written the read requests into the link queues in
the cycle of the report.

3.6 Reservations
----------------

The return path keeps a free count for each link's 8-entry read queue and
gives the tracker `reserve_ok`, high when every link has an entry to reserve.
The tracker issues a lookup only with `reserve_ok`, and pulses `reserve`, which
takes one entry on every link. A report releases the entries of the links of
its half that it did not read, and an entry that a read used is released when
the read transfers at the port or is withdrawn.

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
