r09: synthesis with the units kept, cells by unit at 192 tags
==============================================================

The size estimate of the plan still rested on the architecture count at 256
tags and on the split by module of r01, both older than the RTL changes that
followed r01. To correct it we synthesized the RTL of ca21884 (NUM_TAGS 192)
with ``make synth-hier`` as defined in commit 4a160cd. The target runs the
flat synthesis script unchanged, except that each of the ten units and the
three macro wrappers keeps its ports and is built in place with the timing of
the whole block. Clock gates,
synchronizers and the status snapshot are flattened into the unit that holds
them. ``scripts/units_table.py`` turns the cell count by module into the table
in the plan (Sizes and margins, Cells). The run used four threads and took
46 s. The flat synthesis was run again in the same build folder for the
comparison (58 s) and wrote a netlist identical to that of r08.

Report lines, hierarchical::

    cells 104132
    registers 34176
    area 40856.398
    worst slack -172.3771
    total negative slack -11621.9470

and flat::

    cells 103432
    registers 34168
    area 40678.785
    worst slack -136.1876
    total negative slack -4224.7477

Both counts include the 12 macros (23,253 um2). Slacks are with ideal clocks,
before any repair. By the layout estimate of synthesis, both netlists meet the
889 ps clock with 10 ps to spare.

============================= ============== ==============
figure                        flat           hierarchical
============================= ============== ==============
cells, without macros         103,420        104,120
flops                         34,168         34,176
cell area, without macros     17,425 um2     17,603 um2
latest path (layout estimate) merge queue    core reset
                              head to        synchronizer to
                              staging        ``rd_req_ready``
============================= ============== ==============

By unit:

============== ======= ====== =============== ======
unit             cells  flops cell area (um2) macros
============== ======= ====== =============== ======
splitter         3,270  1,044             486
tag pool        26,229  7,186           4,181
context             73      1               8
parent table    28,846  8,967           5,071
ingress         15,574  6,747           2,835
buffer          11,718  4,694           2,199
merge           12,900  5,303           2,268
ring node          327     93              46
TAP                291     84              43
MBIST              194     37              24
macro wrappers   4,635     16             436     12
top glue            63      4               4
total          104,120 34,176          17,603     12
============== ======= ====== =============== ======

Diagnosis
---------

- The 700 extra cells (0.7%) come from the kept ports, across which nothing
  is merged or restructured. The register records of the two runs differ in
  eight bits only. Bits 63 to 66 of the ingress line and stream metadata stay
  because they drive the port of the forward copy to merge, and the flat run
  removes them as unread.
- The tag pool and the parent table hold 53% of the cells, at 3.2 to 3.7
  cells a stored bit. Against r01 at 256 tags the tag pool fell from 40,494
  to 26,229 cells and the parent table from 36,734 to 28,846, with the
  smaller tag count and the RTL changes of ca21884 (run r02).
- Merge (5,303 flops) and the parent table (8,967) keep far more state in
  flops than the architecture count assumed (2,400 and 6,100).

Decision
--------

The plan now states the size as about 103,000 cells and 34,000 flops at
NUM_TAGS 192, with this table as the split by unit. The hierarchical netlist
serves only this count, and layout keeps reading the flat one.

Not run: equivalence of the hierarchical netlist to the RTL, any layout step
or sign-off check on it. The cell area is that of unscanned flops, before the
layout swaps in scan cells.
