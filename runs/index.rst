Runs
====

One row per run that reached a stage worth recording. Slack is in ns at ss (setup) and ff (hold), area is the
placed standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - channel, delay mapping, ZONES 8
     - zte_channel
     - placed
     - +3.33
     - 0
     - -0.10 (before hold repair)
     - 1,317 (trial global route)
     - not run
     - about 183,000
     - first-synthesis.rst
   * - channel, abc first, ZONES 8
     - zte_channel
     - placed
     - +3.33
     - 0
     - -0.10 (before hold repair)
     - not run
     - not run
     - 151,544
     - first-synthesis.rst
