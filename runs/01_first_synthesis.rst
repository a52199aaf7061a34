Run 01: first synthesis and the window count
============================================

The whole RTL was synthesized flat at the slow corner with the functional
constraints (``make synth``), first with the planned 24 windows and then with
16 and 32, to set ``WINDOWS`` as the specification asks. Each run takes about
10 s.

.. list-table::
   :header-rows: 1

   * - ``WINDOWS``
     - Cells
     - Flops
     - Cells without buffers and ties
     - Standard-cell area (um2)
   * - 24 (first synthesis)
     - 59,644
     - 14,220
     - 55,695
     - 1,120,425
   * - 16 (chosen)
     - 55,333
     - 13,636
     - 51,743
     - 1,058,475
   * - 32
     - 63,828
     - 14,804
     - 59,271
     - 1,182,132

Each window costs about 530 cells, against the plan's 330. The nearest count to
the planned 32,000 within 16 to 32 windows is at 16, so ``WINDOWS`` is 16. The
chip is then still 23,300 cells (73%) over the plan. The planned size was an
estimate; the sign-off limit of 64,000 cells (96,000 synthesized) is not at
risk. Nothing was padded or removed to move the count.

Where the cells go
------------------

``tools/unit_sizes.sh`` synthesizes each unit alone (the window table and the
register file at 24 windows, the FIFO at 11 bits by 16).

.. list-table::
   :header-rows: 1

   * - Part
     - Plan
     - Measured
     - Cause
   * - window table
     - 8,000 (24 windows)
     - 12,764 at 24, about 8,500 at 16
     - two 30-bit compares, a 9-bit offset add per window and the registers
   * - four DC units
     - 6,000
     - 12,460
     - per-buffer snapshots, pending and visible timestamp copies, the write queue (1,271 flops a unit)
   * - five ports with FIFOs and MACs
     - 4,500
     - about 10,600
     - ten 16-entry FIFOs of 564 cells each
   * - four branch engines
     - 4,000
     - 5,392
     - 
   * - trunk engine and buffer control
     - 4,000
     - 7,961
     - byte rotation for misaligned logical data, header and working-counter handling
   * - bank ports, swap control, register file
     - 3,000
     - about 8,200
     - the register file stages every DC register byte for read-back (about 800 flops)
   * - BIST, MDIO, test logic, clock gates
     - 2,500
     - about 900
     - 

The largest overruns are the DC units and the FIFOs, then the register file
and the trunk engine. The die is sized from the measured netlist, so the
overrun costs area but no utilization.
