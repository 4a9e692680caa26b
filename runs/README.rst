Runs
====

Each row is a run that reached a stage and decided something. Slack is at the slow corner for setup and at the fast corner for hold unless a record says otherwise. Each record gives the command, the report lines and what followed.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``01-first-synthesis.rst``
     - ``ee36dbf``
     - synthesis
     -
     -
     -
     -
     -
     - 1,439,000 without macros
   * - ``02-first-placement.rst``
     - ``ee36dbf``
     - placement
     - -11.210
     - -45,139
     - -0.642 (slow corner)
     -
     -
     - not read
   * - ``03-timing-driven-placement.rst``
     - ``f779164``
     - placement
     - -0.042
     - -0.10
     - 0.021 (slow corner)
     -
     -
     - not read
   * - ``04-bench-and-mutants.rst``
     - ``a806dd6``
     - bench
     -
     -
     -
     -
     -
     -
