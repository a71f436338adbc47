Clock tree balance and scan order
=================================

Run H took the trial netlist through the clock tree for the first time. The tree experiments below used the flow of commits 8c9c84c and 2068a30, and the routed run H the flow of commit cef5f5a. The stock tree step of OpenROAD builds one tree for the ungated registers and one below each of the 248 clock gates, and balances them by a chain of delay buffers at the root of the ungated tree. With the SRAM clocks hung on the register tree and the constraints read again with the tree built, setup after the tree step's repair was -30.1 ps. The worst path ran from ``u_engine/u_precoder/slot_phases[6]``, clocked at 522 ps behind ten delay buffers, to ``cophase_real[73]``, clocked at 409 ps behind the ``sum_clk`` gate, so 113 ps of skew went against it.

::

   Clock balance: 228 ungated registers at 507.0 ps, 9396 gated at 460.1 ps (mean, slow)
   Clock balance: 10 delay buffers of about 28.5 ps above the ungated registers, 2 taken out
   Clock balance: ungated registers now at 458.0 ps, gated at 460.2 ps

``flow/cts_balance.tcl`` now takes delay buffers out of that chain until the two means agree within one buffer, and then delays the early port registers by buffers on their leaf nets toward the latest one. The same path then met timing after the tree's repair.

The tree also showed what the scan chains cost. They were stitched by location after global placement, so nearly every hop passed between two clock branches, and the tree's hold repair found 7,860 endpoints and inserted 12,100 hold buffers. ``flow/scan_reorder.tcl`` now restitches the chains after the tree, taking the flops of one leaf net in a row (1,243 leaf groups in the test session on the stock tree), so that a chain changes branch once per group. The chains keep their length of 502 or 503 flops and their single lockup latch.

.. list-table::
   :header-rows: 1

   * - Step on run H's placement
     - Setup WNS after the tree (ps)
     - Hold endpoints
     - Hold buffers
   * - Stock tree, chains by location
     - -30.1
     - 7,974
     - 766 (repair stopped, RSZ-0064)
   * - Delay chain trimmed, port registers balanced, chains by location
     - -0.5
     - 7,860
     - 12,100
   * - Stock tree, chains by location (test session, hold repair only)
     - not measured
     - 7,968
     - 8,079
   * - Stock tree, chains restitched by leaf (test session, hold repair only)
     - not measured
     - 2,836
     - 3,248

All figures here use parasitics estimated from placement with clock wires on M5, at the slow corner for setup and both corners for hold. The last two rows come from separate sessions on the tree of the first row with only hold repair at a 10 ps margin, so their setup was not measured. They differ only in the chain order. The port-register spread after balancing was 44 ps by the balance step's measure and 60 ps by ``make clock-report``, whose clock wire estimate is the platform's, against the specification's 30 ps. The extracted figures of the routed run replace these.
