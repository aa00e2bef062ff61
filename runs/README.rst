Run table
=========

Each row is one run of the flow on the full-size design. The commit is the
one whose sources the run read. Timing is core_clk at the slow corner with 5%
OCV and the specified uncertainty unless the row says otherwise. A record
(.rst beside this file) keeps the report lines, the diagnosis and the fix for
each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - 789d09a
     - synthesis
     - -238 (layout estimate)
     - -840,696 (ideal clocks)
     - not run
     - not run
     - not run
     - 132,564
     - 43,487 (synthesis figure)
     - r01_first_synthesis.rst
