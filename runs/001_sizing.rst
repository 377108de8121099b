=====================================
Run 001: first synthesis and sizing
=====================================

1 Purpose
=========

The first synthesis of the full design sets the bank count. The plan allows 4
or 8 banks and asks for the value whose synthesized cell count lands nearest
50,000 cells.

2 Runs
======

Both runs used the flow's synthesis settings (ORFS, `SYNTH_HIERARCHICAL` 1,
`SYNTH_ARGS` -noabc, empty adder map, LVT RVT SLVT with SLVT buffers barred)
on the RTL of the same day. A third run at 4 banks with ABC in area mode was
made to see whether the mapping, rather than the RTL, explains the size.

========= ================== ========== ================= ==================
Banks     Mapping            Cells      Cell area (um2)   Largest units
========= ================== ========== ================= ==================
8         -noabc             197,498    24,188            16 pipelines at
                                                          8,000 each,
                                                          tracker 43,400
4         -noabc             128,977    15,711            8 pipelines at
                                                          8,600 each,
                                                          tracker 43,400
4         ABC, area script   137,947    16,148            as above
========= ================== ========== ================= ==================

Cell area excludes the 17 macros (11,283 um2 in all). The cell counts include
buffers and tie cells.

3 Decision
==========

`NUM_BANKS` is set to 4, since 128,977 cells lies nearer 50,000 than 197,498.
The 8-bank count is also above the 150,000 cells that the size check allows
(1.5 times the specification's 100,000 ceiling). ABC mapping gave more cells,
not fewer, so the size comes from the RTL.

Both figures are well above the plan's estimate. Each summary pipeline holds
about 1,000 flip-flops (a 4-entry bank queue that carries both links'
intervals per entry, and stage registers that carry the operation to the
write-back), against about 300 in the estimate. The tracker holds about 40
flip-flops per context and compares each of 14 event context numbers against
every context, where the estimate assumed queue numbers and pending masks
only. Both are the first places to look for area.
