Adders behind the SRAM output
=============================

Run E spread the first hypothesis's co-phasing sum over the three SRAM reads of ports 1 to 3, yet still missed by 82 ps on the same stage. The path read the SRAM output, completed the two's-complement negation of the rotated part with an incrementer, and then added it.

::

  Startpoint: u_ce_ram0/u_sram (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_engine/u_precoder/partial_imag[18]$_SDFF_PP0_
    239.8 ^ u_ce_ram0/u_sram/rd_out[17] (fakeram_256x128)
    958.4 ^ u_engine/u_precoder/_36820_/Y (AOI21x1_ASAP7_75t_SL)
    -81.9   slack (VIOLATED)

Run F returned rotated parts inverted and added the count of negated parts once per sum, from a register. It missed by 94 ps, because synthesis builds each 19-bit add as a ripple chain. The worst path passed fourteen majority cells in a row after the SRAM output.

::

    239.8 v u_ce_ram0/u_sram/rd_out[32] (fakeram_256x128)
    403.6 v u_engine/u_precoder/_21702_/Y (MAJx2_ASAP7_75t_SL)
    798.4 v u_engine/u_precoder/_21740_/Y (MAJx2_ASAP7_75t_SL)
    -93.9   slack (VIOLATED)

The three adders behind the SRAM output are now Kogge-Stone adders (``ime_prefix_adder``), with the negation count added on the register side. Run G placed that RTL and then ran the placement timing-repair stage at both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - E
     - sum over three reads
     - -82
     - -9.1
   * - F
     - negation count from a register
     - -94
     - -19.3
   * - G
     - Kogge-Stone adders, detailed placement
     - -29
     - -0.32
   * - G
     - after placement timing repair
     - -0.4
     - -0.0004

The repair stage resized 8 cells (7 threshold swaps) for setup and inserted 10 hold buffers on SRAM inputs at the fast corner (worst hold -10 ps on ``u_ce_ram1/u_sram/addr_in[7]`` before, +0.4 ps after). The remaining worst path starts at the registered port phases of the four-input sum (``slot_phases`` through two buffer levels of fan-out 38 and 36) and misses by 0.4 ps. Run G has 89,323 standard cells after synthesis and 87,764 after placement and repair (5,626 tap cells besides), 16.8% of them SLVT. The per-lane accumulate loop has at least 290 ps of setup slack at the slow corner and 58 ps of hold slack at the fast corner. The excerpt in ``runs/excerpts/g_worst_paths.txt`` is copied from the repair stage's report.

The clock tree, routing and extraction were not run, so the figures here rest on estimated parasitics and ideal clocks, and on the SRAMs' typical-only timing view.
