Runs
====

One row per run that reached a stage. Timing is at SS (setup, 5% derate, 10%
on the typical-only macros) and, where stated, FF (hold). Figures before the
clock tree use ideal clocks. Each run that decided something has a record of
its own in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (µm²)
