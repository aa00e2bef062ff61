r01: first synthesis at 256 tags
================================

The first synthesis of the whole RTL (commit 789d09a, NUM_TAGS 256, slow
corner libraries, func constraints) gave::

    cells 132564
    registers 35693
    area 43487.388
    the clock of 889 ps is missed by 238 ps, by an estimate of the layout
    the latest path runs from u_parent_table/free_map[124] to u_parent_table/parent_candidate[0]

A second synthesis with the hierarchy kept counted the cells by unit:

==================== ======= =======
unit                 cells   flops
==================== ======= =======
tag pool             40,494  9,481
parent table         36,734  8,967
ingress              14,003  6,135
merge                11,802  4,963
buffer               11,626  4,694
splitter             1,993   730
control and wrappers 4,600   ~330
==================== ======= =======

Diagnosis
---------

- The 48,000 cells of the plan assumed about 20,000 flops. The tag pool and
  parent table keep their per-entry state in flops with several write sources
  and read ports, at about three cells per stored bit. These two units alone
  are 77,000 cells.
- 35,693 flops do not fit 30 core scan chains of at most 1,000 flops.
- The worst path is the 128-way lowest-free pick over the parent free map in
  one cycle.

Decisions
---------

- NUM_TAGS set to 192, the value in the allowed range nearest 48,000 cells.
- Scan chains raised from 32 to 40 (38 core chains), an interface change.
- The parent free-map pick gets the two-level structure of the tag map, and
  the tag pool and parent table are to lose write and read ports where that is
  safe.

Not run: placement, timing with a clock tree, any sign-off check beyond
design and bench.
