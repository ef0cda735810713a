Runs
====

One row per layout run that decided something. Slack is in ns at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.2 ns setup uncertainty, hold at the
fast corner. Area is the standard-cell area without fill. A dash means the run
did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 45cb4ae
     - detailed placement, ideal clocks
     - +0.068
     - 0
     - -
     - -
     - -
     - 2,145,076
     - `First synthesis and placement <01-first-placement.rst>`_
