Galena-IME constraints
======================

The timing constraints of ``galena_ime`` live in ``constraints/``. Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files. Each mode has its own file, which creates the clocks, sets the case analysis and then reads the common part. The flow reads ``flow.sdc``.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
     - Contents
   * - ``func.sdc``
     - sign-off, mode ``func``
     - ``clk`` at 941 ps, ``ring_clk`` at 10 ns, ``scan_en`` and ``test_mode`` at 0, the clock crossings
   * - ``shift.sdc``
     - sign-off, mode ``shift``
     - both clocks at 10 ns as one synchronous pair, ``scan_en`` and ``test_mode`` at 1
   * - ``common.sdc``
     - the three others
     - uncertainty, derates, drivers, loads, port delays and resets
   * - ``flow.sdc``
     - synthesis, placement and repair
     - the clocks of ``func`` with ``scan_en`` and ``test_mode`` left free

The files are read from the root of the repository, because they source one another by relative path.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 941 ps
     - 10,000 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10,000 ps
     - 10,000 ps

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cell and net delays are derated by 5% early and late. The SRAM models have only a typical view, so their cells take 10% each way.

Ports
-----

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 10 fF. Port delays count from the mean clock arrival at the registers. Before the clock tree is built that is the ideal clock edge, and afterwards ``at_mean_arrival`` (a command of the sign-off installation, sourced from ``/opt/signoff/sdc.tcl``) picks the register nearest the mean as the reference pin, so you must source ``common.sdc`` again once the tree is in place.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - ``ce_tdata``, ``ce_tvalid``, ``ce_tlast``, ``ce_tuser`` in, ``ce_tready`` out
     - ``clk``
     - 376 / 0
     - 376 / 0
   * - ``cim_tdata``, ``cim_tvalid``, ``cim_tlast``, ``cim_tuser`` in, ``cim_tready`` out
     - ``clk``
     - 424 / 0
     - 424 / 0
   * - ``rec_tready`` in, ``rec_tdata``, ``rec_tvalid``, ``rec_tlast`` out
     - ``clk``
     - 470 / 0
     - 470 / 0
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture`` in, ``ring_out`` out
     - ``ring_clk``
     - 5,000 / 0
     - 5,000 / 0
   * - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - half the ``clk`` period / 0
     - half the ``clk`` period / 0

The scan ports therefore have 5,000 ps in mode ``shift``, the mode in which they carry data, and 470.5 ps in ``func`` and in the flow. The ready signal of each stream is held to the budget of the stream that it answers.

Resets and crossings
--------------------

``rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded by ``set_max_delay -ignore_clock_latency`` to one period of its own clock and has its hold (removal) check removed with ``set_false_path -hold``. In mode ``shift`` ``test_mode`` routes the pin straight to the internal reset, and the same bound of 10,000 ps applies.

In mode ``func`` the clocks are asynchronous. The paths from ``ring_clk`` to ``clk`` carry the configuration request into its two-flop synchronizer and the update register into the active table, which the core copies only after the synchronized request arrives while the ring holds the register still. The paths from ``clk`` to ``ring_clk`` carry the acknowledge and the status holding register in the same manner. Both directions are bounded to one ``clk`` period (941 ps) with ``set_max_delay -ignore_clock_latency``, and no register pair between the clocks has a hold check. The hold cuts name the registers of each clock, so the scan ports, which are timed against ``clk``, keep their hold checks. The scan ports of the chains that start or end on ``ring_clk`` flops are bounded by half the 10 ns shift period, because the scan flops' default timing arcs join them to those chains even with ``scan_en`` at 0. No clock groups and no false path on the setup side are used. In mode ``shift`` the two clocks come from one tester source and are timed together. The scan flops take no data input there, so register pairs between the clocks have no hold check either, and the one scan path from ``ring_clk`` to ``clk`` passes a lockup latch that holds the data for half a cycle.

Flow constraints
----------------

``flow.sdc`` times the clocks of ``func`` but sets no case analysis on ``scan_en`` and ``test_mode``, so that repair in the flow sees both sides of every scan and reset multiplexer. Both pins change only between shift and capture, so a ``set_max_delay`` of one shift period (10,000 ps) from them keeps the flow from timing them as ``clk`` inputs into ``ring_clk`` registers and ``ring_out``. The crossings have no hold check here either, because the scan flops take no data input in mode ``shift``. The scan ports of the ``ring_clk`` chains are bounded by half the shift period, as in mode ``func``. The synthesis clock period is taken from the first ``-period`` in this file.

The constraints name only ports, the two clocks and the SRAM library cells (``fakeram_*``), so they do not depend on instance names in the RTL.

Repair margins
--------------

The flow repairs against the constraints with margins of its own, set by stage in ``flow/*.mk``. They make up for the gap between the estimate that a stage sees and the extracted wires that the sign-off reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Reason
   * - Placement repair
     - 0
     - 20
     - No clock tree yet, so skew is unknown.
   * - After the clock tree
     - 0
     - 5
     - Most hold checks are scan links with about 12 ps of slack at the fast corner. A larger margin puts a buffer on nearly every link.
   * - After global routing
     - 10
     - 5, and 20 at the SRAM clock pins and the input port registers
     - In run I the extracted wires into the SRAM data inputs were 14 ps faster than the global-route estimate, and those inputs, one scan input and one precoder endpoint were the only slack misses at sign-off. Run K then missed hold on five stream inputs with the larger margin on the SRAMs and scan inputs alone.
   * - Route repair, on the extracted wires
     - 0
     - 2
     - The wires are extracted, so only the gap to the sign-off's own extraction is left. Setup is repaired only where it is negative, because every change costs a detailed route. The round leaves out the pre-route hold uncertainties and the fanout limit, which the sign-off does not judge.

The extra hold margin after global routing is set as a hold uncertainty on the SRAM clock pins and on the clock pins of the 529 registers that capture a stream, ring or scan input (``flow/global_route_pre.tcl``). Clock gates are left out, because an uncertainty on a gate's clock pin would reach every register behind it. A pin's uncertainty replaces the clock's, so the pins also carry the clocks' 28 ps of setup uncertainty, and the hook stops the flow if any setup slack at those cells moves or if hold moves by anything but the margin. These uncertainties exist only in the flow's session. The sign-off and the hand-off SDC read the constraints of each mode unchanged.
