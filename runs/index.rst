Runs
====

Each row is a run that decided something. Timing is at SS with the mode
SDC's derates and uncertainty (``func_200g`` unless named), before repair
where the stage has none. Hold is at FF. Area is the standard-cell area
without macros.

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 10 10 10 8 10 6 10

   * - Run (record)
     - RTL commit
     - Stage reached
     - core_a WNS (ps)
     - fabric WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GRT overflow
     - DRC
     - Cell area (um2)
   * - First placement (*First synthesis and placement*)
     - dd20d89
     - detailed placement
     - -72.6
     - -48.4
     - -9,772
     - not read
     - not run
     - not run
     - 11,487
   * - Placement after the fixes (*Placement after the ack tracker and W path fixes*)
     - a35628d
     - detailed placement
     - -58.5
     - +60.9
     - -5,569
     - not read
     - not run
     - not run
     - not read
