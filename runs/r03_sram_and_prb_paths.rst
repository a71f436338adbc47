SRAM read and PRB register paths
================================

Run B, with the lookup registered, still missed by 148 ps. The worst path now came from the port-channel SRAM output: 240 ps of access time, the select between the two buffers, the rotation and the four-input co-phasing adder of the first hypothesis.

::

  Startpoint: u_ce_ram0/u_sram (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_engine/u_precoder/cophase_real[69]$_SDFF_PP0_
    239.8 ^ u_ce_ram0/u_sram/rd_out[96] (fakeram_256x128)
   -147.7   slack (VIOLATED)

The first hypothesis's sum is now split over the two SRAM reads that feed it. Ports 0 to 2 are added while port 2 leaves the SRAM, and port 3 is added in the next cycle. Each SRAM output then feeds one rotation and one adder. The phases of hypothesis 1 are looked up at the read of port 2. The first accumulator update stays at edge 8.

Run C then missed by 144 ps on another path, the select between the two PRB register halves, whose control fans out to 512 adder inputs through 340 ps of buffers.

::

  Startpoint: u_engine/u_precoder/slot_half$_SDFF_PP0_
     74   52.33  106.40   80.58  337.69 v u_engine/u_precoder/place13016/Y (BUFx5_ASAP7_75t_L)
   -144.0   slack (VIOLATED)

At three and four lanes a PRB's last hypothesis reads the PRB register in the cycle before the next PRB's first word is captured, so one register serves and the select goes. Five lanes keep the double buffer. This also removes 512 flip-flops. Both changes passed every bench run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - B
     - lookup registered
     - -148
     - -11.2
   * - C
     - first sum split over two reads
     - -144
     - -19.7
   * - D
     - one PRB register
     - -86
     - -8.5

Run D met the select but still missed by 86 ps on the first hypothesis's three-input add behind the SRAM output (240 ps of access, then a 19-bit carry chain of 735 ps in all). The sum is now split over the three reads of ports 1 to 3. Ports 0 and 1 are added while port 1 leaves the SRAM, port 2 in the next cycle and port 3 in the one after. Hypothesis 1 has a separate lookup port into the configuration banks, because at five lanes the shared port is busy in the cycle of the port 1 read. Every bench run passed, and the first update stays at edge 8.
