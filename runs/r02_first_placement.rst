r02: first placement at 256 tags
================================

The RTL of the working tree after commit 789d09a (NUM_TAGS 256, 32 scan
chains) went through synthesis, floorplan, grid and global placement. The
stitch stopped, because 35,680 flops need 36 core chains of at most 1,000 and
there were 30. To read the timing, chains were allowed 1,200 flops in this run
only, and its placement is therefore not a valid result.

====================== ==================
figure                 value
====================== ==================
core_clk WNS, 3_gpl    -419.5 ps
core_clk TNS, 3_gpl    -439.5 ns
core_clk WNS, 3_place  -359 ps
core_clk TNS, 3_place  -305 ns
failing endpoints      1,189
cells after repair     147,000
SLVT share             7.2%
====================== ==================

Worst paths after repair, slow corner, with OCV and uncertainty:

========= ====== ===== ============================================================ ==================================
slack ps  ends   depth start and end                                                cause
========= ====== ===== ============================================================ ==================================
-359      2      38    parent table free map to parent candidate                    128-long priority chain
-348      640    25    context read data to parent tag counts                       macro data used in the same cycle
-322      ~20    14-20 ingress FIFO read pointer to the tag-state lookup            8-way FIFO read fanned to 540 pins
-257      75     58    parent free map to merge pending pick                        search over 128 parents in a row
-247      40     44-46 merge round-robin pick to pending                            linear chain
-207      1      21    CONFIG copy to merge finish decision                         MPS decode in the release path
========= ====== ===== ============================================================ ==================================

Fixes that followed (commit ca21884): a registered context word and per-tag
lookup in a new ingress stage in cycle 2, which moved the head-of-read latency
from 6 to 7 cycles; two-level lowest-free searches in the parent table and in
the pending pick of merge; a registered MPS decode. The scan chains went to 40
and NUM_TAGS to 192 (run r01).

Not run: clock tree, routing, sign-off timing.
