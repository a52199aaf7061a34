Godavari-BRC runs
=================

Each row is a run that reached a stage of the flow. Slacks are in ns at the
slow corner in ``func`` unless the row says otherwise, hold at the fast corner.
The records beside this file give the cause and the fix of each run that
decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - 01 first synthesis, 24 windows
     - 0a757cd
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,120,425 cells
   * - 01 synthesis, 16 windows
     - 99a2935
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,058,475 cells
