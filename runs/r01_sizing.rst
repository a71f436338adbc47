Sizing at the first synthesis and placement
===========================================

The full RTL at four lanes was synthesized and placed on the designed floorplan at 941 ps (run C of the runs table). The counts exclude the six SRAMs and the tap cells.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells
     - Flip-flops
   * - Synthesized (``1_synth.odb``)
     - 91,182
     - 12,421
   * - Placed and repaired (``3_place.odb``)
     - 91,091
     - 12,419

Placement repair added almost nothing, so the ratio of placed to synthesized cells is 1.00 before the clock tree and hold repair. The largest units after synthesis were the precoder (16,100 cells), the SINR front end's complex MAC (13,100), the rest of the SINR front end (8,500), the ring (6,300), the record queue (4,300) and each lane (3,200 to 3,900).

``LANES`` can be 3, 4 or 5. A lane costs about 3,500 cells, so three lanes would give about 88,000 cells and five about 95,000. No run synthesized three or five lanes, so both counts are estimates from the lane cost. Every choice is far above the estimate of 50,000 placed cells, and three lanes is the nearest. Three lanes give one interferer vector every 4 cycles, though, and the throughput target of 3.0 cycles a vector would fail. ``LANES`` is therefore set to 4, the smallest count that meets the throughput target. The testbench's workload measured 3.00 in the sign-off of run I.

Keeping one PRB register (run D onward) removed 512 flip-flops and their select, and run E synthesized to 88,577 standard cells and 12,054 flip-flops. The cell count stays open at about 1.8 times the estimate. It follows from the function as specified: a 1,185-bit ring with its update register and the core's active table (3,555 flops), a synchronous reset on every register, clock gates on every register group, and a 16-bit complex MAC that serves the quadratic form. The sign-off's size check counts 84,031 cells in run I without buffers and ties, against the 100,000 that its limits plan.
