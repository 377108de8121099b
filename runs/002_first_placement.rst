=====================================================
Run 002: first placement of the full design
=====================================================

1 Run
=====

The 4-bank design (116,363 cells after synthesis) was taken through the
flow's floorplan, power grid, scan flop replacement, global placement with
electrical repair, and detailed placement. Timing was read at the slow corner
with ideal clocks, placement parasitics, 5% derate, 10% on the macros and
30 ps of setup uncertainty, before any timing repair.

::

   WNS -515.6 ps  TNS -2730102.1 ps  hold WNS at the fast corner -16.4 ps

2 Worst paths
=============

The worst path of each group is listed below with its cause.

======= =================================== ==========================================
Slack   Path                                Cause
======= =================================== ==========================================
-515.6  ingress transfer count to a bank    the crossbar's direct spine offer compared
        queue entry                         the rule 1 snapshot in the same cycle as
                                            arbitration and the bank queue fold
-487.0  macro read data to the correct      macro (240 ps), select between two macros,
        stage register                      SEC-DED correction and the 19-bit end add
                                            in one cycle (1,374 ps arrival)
-408.3  core reset synchronizer to a bank   one flop drove about 16,000 reset loads
        result buffer                       through 390 ps of buffers, then the reset
                                            was used as logic in the return path
-399.6  `link0_cpl_valid` to a context      an input port reached the context groups'
        group's gate enable                 clock-gate wake logic before any flop
-396.0  `reserve_ok` to itself              a loop through the tracker's allocation
                                            and the return path's reservation counts
-151.2  context timeout flags to the        event counts summed through the tracker
        `TIMEOUTS` counter                  before the counter's adder
-45.2   `cpl_ready` to `link3_cpl_ready`    synthesis merged the four equal port flops
                                            into one, far from three of its pins
======= =================================== ==========================================

3 Fixes
=======

Each cause was fixed in the RTL.

* The direct spine offer uses a registered flag that every record
  transferred before the current cycle has been dispatched. The snapshot is
  never newer than that, so rule 1 holds without a compare.
* The correct stage registers the corrected row in its stored format, and
  the interval ends are formed in the merge stage ahead of the forwarding
  select, so the one-cycle loop is unchanged. The select between the two
  macros is one AND-OR level from a one-hot register. A synthesis timing
  check of one bank moved the read path from -178 ps to +249 ps.
* Each unit takes its own registered copy of the core reset, and no reset
  term crosses between units.
* The context groups' gate enables are decoded from the completion port
  registers, so every input port reaches a flop first.
* The reservation count is judged from registered counts, which breaks the
  loop. The FLUSH port's four-cycle spacing covers the one-cycle lag.
* The event counts for the registers are registered before their adders.
* Each `cpl_ready` flop holds its own value, so the four are not merged.

4 Not checked
=============

The fixes were checked by synthesis timing only, not by a new placement.
Scan flops had their scan input tied to the data net until the chains are
stitched, which adds a load on every data net and a timed scan-input check.
