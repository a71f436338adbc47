Galena-IME integration
======================

Galena-IME is the NZP-CSI-RS interference measurement engine of the modem, hardened as the block ``galena_ime`` on ASAP7 for 941 ps (1.0625 GHz) at the slow corner. The modem places two copies, one per carrier group, and each copy has its own clocks, resets, streams, register ring and scan ports. The views that you place and time are described in the Galena-IME hand-off views, and what the ports carry is given in the Galena-IME interface. Measured figures below come from run L, the release run of version 1.0, from which the views of version 1.0 were written (README, section "Status").

Version 1.1 adds one status counter, ``acc_saturated``, and is built as an ECO on the routed layout of version 1.0 (run N, signed off, record "Functional ECO for version 1.1"). The ECO keeps the outline, the pins and their order and the power grid of version 1.0, and it holds version 1.0's cells locked in place while it places its own. It also adds spare cells for later metal-only changes. The changes that concern you are the status word, the scan chain lengths and the spare cells, and the sections below give them. A figure of version 1.1 names run N. Run N's sign-off measured 64.5 mW and an IR drop of 0.81% on VDD and 0.76% on VSS, as run L did, and its timing is given in its run record. The clock arrival figures below are run L's.

Outline and orientation
-----------------------

The die is 246.24 x 164.16 um (40,422.8 um²) with a core margin of 2.16 um. The outline was fixed at RTL freeze (``flow/floorplan.mk``) and the sign-off limits hold the die area to it, so it does not change from run to run.

M7 runs north to south, with tracks at ``x = 0.016 + 0.064 k`` um from the west edge of the die for ``k`` = 0 to 3,847. The tracks with ``k`` mod 3 equal to 2 belong to the modem (``flow/reserved_tracks.tcl``). For them to fall on your M7 tracks, the west edge of a copy must lie on a multiple of 0.064 um of your M7 grid. Your sample buses then take the tracks at ``x0 + 0.016 + 0.064 (3n + 2)``, where ``x0`` is the west edge of the placed copy.

The die is 3,847.5 M7 pitches wide and its first track lies a quarter pitch from the edge, so mirroring about the north-south axis takes track ``k`` to track ``3847 - k``. Because 3,847 mod 3 is 1, a reserved track stays reserved and the two owned indices trade places. The reserved set therefore holds in every orientation that keeps M7 vertical, counted from the west edge of the placed copy. The edge pins decide the rest. They are centred on M4 tracks at ``y = 0.012 + 0.048 j`` and M5 tracks at ``x = 0.012 + 0.048 i`` um. A mirrored copy puts its pins 0.024 um off the track grid, because the die is a whole number of 0.048 um pitches in each direction while the tracks start a quarter pitch in. On the west and east edges (M4) you recover this by the y position of the copy. On the north and south edges (M5) no x position can, because a west edge on the 0.064 um M7 grid lies 0, 0.016 or 0.032 um from the 0.048 um M5 grid. The positions below assume your tracks have the asap7 platform's offsets from your origin, and 0.192 um is the least common multiple of the M7 and M5 pitches.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Reserved M7 tracks
     - Edge pins on your tracks
     - Lower-left corner of the placed copy
   * - R0
     - kept
     - all
     - x a multiple of 0.192 um, y a multiple of 0.048 um
   * - MX
     - kept
     - all
     - x a multiple of 0.192 um, y a multiple of 0.048 um plus 0.024 um
   * - MY, R180
     - kept
     - north and south pins 0.024 um off the M5 grid
     - not recommended
   * - R90, R270, MX90, MY90
     - lost, because M7 would run east to west
     - none
     - not allowed

Place both copies in R0 or MX.

Pins
----

Each pin is 0.192 x 0.024 um on M4 at the west and east edges and 0.024 x 0.192 um on M5 at the north and south edges, centred on a track (``flow/footprint.tcl``). The pins of a group are spread evenly over its span in the order below, so the order follows the port list and stays the same from run to run. ``make views`` writes the edge, layer and centre of every pin into ``galena_ime_pins.csv`` (``scripts/write_views.tcl``), and you take the exact positions from that file. Spans below are in um from the lower-left corner of the unmirrored die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Span
     - Order, south to north or west to east
   * - ``ce_*``
     - 138
     - west
     - M4
     - y 2.16 to 82.08
     - ``ce_tdata[0]`` to ``ce_tdata[127]``, ``ce_tlast``, ``ce_tready``, ``ce_tuser[0]`` to ``ce_tuser[6]``, ``ce_tvalid``
   * - ``cim_*``
     - 137
     - west
     - M4
     - y 82.08 to 162.00
     - ``cim_tdata[0]`` to ``cim_tdata[127]``, ``cim_tlast``, ``cim_tready``, ``cim_tuser[0]`` to ``cim_tuser[5]``, ``cim_tvalid``
   * - ``rec_*``
     - 67
     - east
     - M4
     - y 2.16 to 162.00
     - ``rec_tdata[0]`` to ``rec_tdata[63]``, ``rec_tlast``, ``rec_tready``, ``rec_tvalid``
   * - ring, clocks and resets
     - 9
     - north
     - M5
     - x 115.62 to 124.62, about 1 um apart
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_out``, ``ring_rst_n``, ``ring_clk``, ``clk`` (x 123.132, the middle of the edge), ``rst_n``
   * - scan and test
     - 50
     - south
     - M5
     - the lanes zone, about x 82.3 to 174.6
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[23]``, ``scan_out[0]`` to ``scan_out[23]``
   * - ``VDD``, ``VSS``
     - 23 in runs I to L (12 VDD, 11 VSS)
     - over the core
     - M9
     - see "Power"
     - VDD westmost, then VSS and VDD in turn

Routing over the block
----------------------

You may route over a copy only on the reserved M7 tracks. The abstract covers M1 to M6 with one obstruction each, and M8 and M9 carry the block's power grid (Galena-IME hand-off views, section "Abstract and reserved M7 tracks"). Treat the owned M7 tracks as the block's even where the abstract shows them empty, because a later run may route there.

.. list-table::
   :header-rows: 1

   * - M7 tracks
     - ``k`` mod 3
     - Count
     - Use
   * - reserved
     - 2
     - 1,282
     - the modem's sample buses, with no pin, wire or via of the block
   * - owned
     - 0
     - 1,283
     - signal wires of the block, and the one-track landings of the M5 to M8 via stacks
   * - owned
     - 1
     - 1,283
     - signal wires of the block

In a copy mirrored about the north-south axis the via landings move to the tracks with index 1, which are still owned.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's grid and its only supply pins. They run north to south over the core, 1.6 um wide, VDD and VSS in turn every 10.8 um (``flow/pdn.tcl``). Connect your grid to every strap. The pin order file lists them with the type ``power`` or ``ground`` and the edge ``area``.

The specification's static drop limit is 3% of the supply on each rail, 21 mV at the typical corner of 0.7 V. It covers the block and the modem level together, because their drops add. The grid was sized for about 0.7% in the block (Galena-IME floorplan, section "Power grid"). The measured drop is taken at the typical corner with the activity of the testbench's sustained workload. It rests on the statement of work's SRAM estimates (6 mW for each 256x128, 4 mW for the 256x64) and on SRAM models with a typical view only, so the drop and the power are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Drop in the block
     - Left for the modem level
   * - VDD
     - 3%, 21 mV
     - 0.81% (5.67 mV), run L
     - 3% less the drop in the block
   * - VSS
     - 3%, 21 mV
     - 0.76% (5.34 mV), run L
     - 3% less the drop in the block

.. list-table::
   :header-rows: 1

   * - Power of one copy, sustained workload, typical corner
     - Run L
   * - Total
     - 64.4 mW, an estimate
   * - Six SRAMs
     - 51.9 mW, an estimate

Clocks
------

``clk`` (941 ps) and ``ring_clk`` (10 ns) are asynchronous in operation and need no balance against each other. Either clock may stop outside reset. The other domain goes on, a configuration request waits until ``clk`` runs again, and the status word is not refreshed while ``clk`` is stopped. In mode ``shift`` both come from the tester at 10 ns, in phase at the pins, as ``constraints/shift.sdc`` assumes.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. Deliver the clock to the pin of a copy earlier than to your registers that exchange data with it, by the mean insertion delay below. ``make clock-report`` gives these figures on the final database with its extracted parasitics. The timing model of each corner, the typical one included, carries the earliest and latest arrival as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin. The port-register spread is the difference in arrival between the earliest and latest registers that capture or launch a port of the clock's interfaces.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest register (ps)
     - Port-register spread (ps)
   * - ``clk``
     - slow
     - 253.4
     - 290.1
     - 334.0
     - 28.7
   * - ``clk``
     - fast
     - 158.0
     - 183.2
     - 224.0
     - 20.2
   * - ``ring_clk``
     - slow
     - 146.7
     - 189.2
     - 196.8
     - 45.4
   * - ``ring_clk``
     - fast
     - 91.1
     - 116.3
     - 121.1
     - 27.1

Port budgets
------------

Each interface has a budget that the specification sets and the sign-off limits hold (``signoff/galena_ime.limits.toml``). For an input it is the latest arrival at the pin after the clock edge. For an output it is the time left to you after the pin, up to your capturing edge. The ready signal of a stream has the budget of the stream that it answers. The minimum delay is 0 on every port, so your side must cover its own hold time and its skew against the mean arrival in the block.

The block is timed with every input driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF, in both modes (``constraints/common.sdc``). Drive each input at least as strongly as that buffer, close to the pin, and keep the load on each output, your wire included, within 10 fF. Where your route is longer, put a buffer or a register next to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, in and out
     - Run L, both modes, every corner
   * - ``ce_*``, with ``ce_tready``
     - ``clk``
     - 376 ps
     - met
   * - ``cim_*``, with ``cim_tready``
     - ``clk``
     - 424 ps
     - met
   * - ``rec_*``, with ``rec_tready``
     - ``clk``
     - 470 ps
     - met
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_out``
     - ``ring_clk``
     - 5 ns
     - met
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, mode ``shift``
     - ``clk`` at 10 ns
     - 5 ns
     - met

The functional ports keep their budgets in both modes. The last column is the whole sign-off of run L, which meets every port budget. The least margin is hold at the fast corner on ``ce_tdata[5]`` (4.1 ps). In mode ``func`` the scan ports are held to half the ``clk`` period, with ``scan_en`` and ``test_mode`` at 0, and they carry no data.

Resets
------

Each reset is asserted and released asynchronously at its pin, and the block synchronizes it in its own domain. After power-up you can use either alone, in any order and at any time. The Galena-IME interface gives the outcome of each, in mid-traffic and in the first cycle after it ends, in section "Resets". Keep both clocks running while a reset is low, because every register outside the two synchronizers and the ring's request flop resets on clock edges.

At power-up, ``ring_rst_n`` must be low before ``rst_n`` rises, with a rising ``clk`` edge between the fall of ``ring_rst_n`` and the rise of ``rst_n``. Asserting both pins together meets the rule, whatever the order in which they are released. The ring clears its configuration request as soon as ``ring_rst_n`` falls, so the core never leaves its reset to find a request that the ring did not raise. The block cannot tell a power-up request of a ring that was never reset from a real one, so the rule is yours to keep. The interface, section "Resets", says what the core copies when it is not kept.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Shortest low time
     - Internal reset
     - Left untouched
   * - ``rst_n``
     - ``clk``
     - Not set by the interface. The synchronizer clears at once, so a pulse that meets the minimum pulse width of its flop's asynchronous reset in the Liberty gives a full reset. With ``test_mode`` at 1 the pin drives the internal reset directly, so it must stay low across a rising ``clk`` edge.
     - from the second rising ``clk`` edge after the fall to the fourth after the rise
     - the ring, its update register and a pending request
   * - ``ring_rst_n``
     - ``ring_clk``
     - Two ``ring_clk`` cycles, so that the acknowledge synchronizer of the ring, which has no reset, settles before the ring acts again.
     - from the second rising ``ring_clk`` edge after the fall to the fourth after the rise
     - the core, its active table and the running resource

Status word
-----------

The status word that a ring capture takes is 72 bits wide in version 1.1. The new counter ``acc_saturated`` is at bits 71:64, above the seven counters of version 1.0, and a capture loads shift register bits 71:0. It counts the subbands in which an accumulator clamped, which the result records do not show. The Galena-IME interface gives every field and the capture in section "Register ring".

Read the word from ``ring_out`` right after a capture, bit 0 first, with 71 shifts. Software written for version 1.0 that reads 64 bits still gets bits 63:0 as before and misses only the new counter.

Scan
----

The block has full scan in 24 chains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, with a ``BUFx2_ASAP7_75t_L`` behind each port. For shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` and ``ring_clk`` together at 10 ns (100 MHz) from one tester source. ``scan_en`` also enables every clock gate, and ``test_mode`` makes ``rst_n`` and ``ring_rst_n`` drive the internal resets directly, so the tester controls the resets as plain inputs. In operation hold both at 0, because the block is timed with both at 0. Change them only with a full 10 ns before the next clock edge, which is the bound that ``constraints/flow.sdc`` gives them. No sign-off mode times their change.

In version 1.0 the 12,060 scan flops of the frozen netlist (runs H to L) are cut into 12 chains of 503 and 12 of 502 by ``flow/scan_stitch.tcl`` and again by ``flow/scan_reorder.tcl``. The ``ring_clk`` flops come first, so the chains at the low indices hold only ``ring_clk`` flops and one chain passes to ``clk`` through a DLLx1 lockup latch on the clock of its last ``ring_clk`` flop. Every stage inverts, because the SDFH flops have only an inverting output, so a chain of odd length gives back the inverse of what was shifted in.

.. list-table::
   :header-rows: 1

   * - Chains, version 1.0
     - Flops each
     - Clock
     - ``scan_out`` gives
   * - 0 to 3
     - 503
     - ``ring_clk``
     - the inverse of the bits shifted in
   * - 4
     - 503
     - ``ring_clk``, then ``clk`` after the lockup latch
     - the inverse of the bits shifted in
   * - 5 to 11
     - 503
     - ``clk``
     - the inverse of the bits shifted in
   * - 12 to 23
     - 502
     - ``clk``
     - the bits as shifted in

The split between the clocks is that of runs H and I, in which ``scan_in[0]`` to ``scan_in[4]`` and ``scan_out[0]`` to ``scan_out[3]`` end on ``ring_clk`` flops. The latch adds no shift cycle, so a pattern takes 503 shift cycles. The shift time and the choice of 24 chains are derived in the Galena-IME floorplan, section "Scan chain plan".

In version 1.1 the patch adds 34 scan flops and the spare cells 45 more, so the chains of run N hold 12,139 flops. Each new flop joins a chain after a flop on its own clock, and each spare flop goes between two neighbouring ``clk`` flops. The eight new ``ring_clk`` flops are on chains 0 to 3, so the split between the clocks stays as above and chain 4 keeps the only lockup latch. The chains now hold 505 to 507 flops, and a pattern takes 507 shift cycles. The lengths below are those that run N's ECO log reports after the spare flops were stitched, the same as in run M.

.. list-table::
   :header-rows: 1

   * - Chains, version 1.1
     - Flops each
     - Clock
     - ``scan_out`` gives
   * - 0 to 3
     - 505
     - ``ring_clk``
     - the inverse of the bits shifted in
   * - 4
     - 507
     - ``ring_clk``, then ``clk`` after the lockup latch
     - the inverse of the bits shifted in
   * - 5, 6 and 9
     - 507
     - ``clk``
     - the inverse of the bits shifted in
   * - 8, 18, 21, 22 and 23
     - 505
     - ``clk``
     - the inverse of the bits shifted in
   * - 7, 10 to 17, 19 and 20
     - 506
     - ``clk``
     - the bits as shifted in

Spare cells
-----------

Version 1.1 carries spare cells for later metal-only changes, placed by the ECO of run N (``flow/eco_spares.tcl``). There are 45 islands of 11 cells, 495 cells in all, which is 0.52% of the 94,584 cells and SRAMs of the patched design, taps left out. Every island contains the same cells, all from the LVT library.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
   * - ``SDFHx1_ASAP7_75t_L``, scan flop
     - 1
   * - ``TIELOx1_ASAP7_75t_L``, the island's tie cell
     - 1
   * - ``NAND2x1_ASAP7_75t_L``
     - 1
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - ``INVx2_ASAP7_75t_L``
     - 2
   * - ``BUFx2_ASAP7_75t_L``
     - 2

The inputs of an island's gates are tied to the output of the island's ``TIELOx1``, and the gate outputs are left open. The gates and the tie cell are dont_touch, so no repair or sizing step changes them. The flop is not dont_touch, because a dont_touch sink stops the clock tree builder. It takes its clock from the nearest free-running ``clk`` leaf, a net that reaches the ``clk`` port through buffers only and clocks clock gates or ungated flops, and its scan enable from the ``scan_en`` net of the nearest ``clk`` flop, and its D input is tied low. Its scan input and its ``QN`` output are stitched into a ``clk`` chain between two neighbouring ``clk`` flops, so it shifts with the rest of the chain and counts in the chain lengths above. To use a spare flop, you move its D input off the tie net and take its ``QN`` to the new logic, which leaves the chain as it is.

Every spare flop is therefore clocked in every cycle and holds 0 from the first clock edge on, which lets the equivalence check decide it; in run M, which took the nearest flop's leaf, 44 of the 45 spare flops sat behind clock gates and four of them stayed undecided. A change that needs a gated clock moves the flop's clock pin in metal to that gate's leaf, or puts a spare gate's output on the flop's clock pin. ``make eco`` lists each island's clock leaf and the distance to that leaf's nearest pin in the ECO log (``5_eco.log``).

The table gives the lower-left corner of each island's flop, in um from the lower-left corner of the unmirrored die, and the unit of the nearest ``clk`` flop. The other ten cells of an island lie within 3.8 um of its flop, except in island 18, where they spread over 7.4 um (x plus y, between lower-left corners). ``make eco`` writes every spare cell's place to ``build/eco/route/spares.csv`` and lists each island's chain and clock leaf in the ECO log (``5_eco.log``). The rows below were generated from run N's ``spares.csv`` and the ``near`` lines of its ECO log by this command (run M's gave the same rows):

::

   python3 -c 'import csv, re, sys; near = dict(re.findall(r"island (\d+) at .* near (\S+)", open(sys.argv[2]).read())); print("\n".join("   * - %s\n     - %s\n     - %s\n     - ``%s``" % (r["island"], r["x"], r["y"], near[r["island"]]) for r in csv.DictReader(open(sys.argv[1])) if r["master"].startswith("SDF")))' build/eco/route/spares.csv build/flow/logs/asap7/galena_ime/base/5_eco.log

.. list-table::
   :header-rows: 1

   * - Island
     - Flop x (um)
     - Flop y (um)
     - Nearest unit
   * - 0
     - 14.634
     - 18.090
     - ``u_ce_ingest``
   * - 1
     - 42.066
     - 17.010
     - ``u_engine/u_precoder``
   * - 2
     - 82.458
     - 18.090
     - ``u_engine/u_precoder``
   * - 3
     - 95.418
     - 18.630
     - ``u_engine/u_precoder``
   * - 4
     - 121.122
     - 17.550
     - ``u_engine/u_precoder``
   * - 5
     - 149.310
     - 18.090
     - ``u_engine/u_precoder``
   * - 6
     - 173.124
     - 18.090
     - ``u_engine/u_lanes``
   * - 7
     - 201.852
     - 17.550
     - ``u_result/u_sinr``
   * - 8
     - 230.796
     - 18.090
     - ``u_result/u_sinr``
   * - 9
     - 14.634
     - 51.030
     - ``u_engine/u_precoder``
   * - 10
     - 42.336
     - 49.950
     - ``u_engine/u_precoder``
   * - 11
     - 82.458
     - 49.950
     - ``u_engine/u_precoder``
   * - 12
     - 96.228
     - 50.490
     - ``u_engine/u_precoder``
   * - 13
     - 122.958
     - 50.490
     - ``u_engine/u_lanes``
   * - 14
     - 150.930
     - 49.680
     - ``u_engine/u_lanes``
   * - 15
     - 172.044
     - 49.950
     - ``u_engine/u_lanes``
   * - 16
     - 201.852
     - 50.490
     - ``u_result/u_sinr``
   * - 17
     - 229.122
     - 48.870
     - ``u_result/u_sinr``
   * - 18
     - 13.824
     - 85.590
     - ``u_cim_ingest``
   * - 19
     - 41.796
     - 82.350
     - ``u_engine/u_precoder``
   * - 20
     - 68.688
     - 88.560
     - ``u_engine/u_precoder``
   * - 21
     - 95.580
     - 82.890
     - ``u_engine/u_precoder``
   * - 22
     - 122.256
     - 81.810
     - ``u_engine/u_lanes``
   * - 23
     - 150.444
     - 81.810
     - ``u_engine/u_lanes``
   * - 24
     - 173.124
     - 81.270
     - ``u_engine/u_writeback``
   * - 25
     - 201.852
     - 82.620
     - ``u_result/u_sinr``
   * - 26
     - 228.042
     - 82.080
     - ``u_result/u_sinr``
   * - 27
     - 14.904
     - 114.750
     - ``u_config``
   * - 28
     - 41.796
     - 113.400
     - ``u_config``
   * - 29
     - 68.472
     - 114.210
     - ``u_engine/u_sequencer``
   * - 30
     - 95.526
     - 113.670
     - ``u_config``
   * - 31
     - 122.472
     - 113.670
     - ``u_engine/u_lanes``
   * - 32
     - 149.310
     - 113.670
     - ``u_result/u_sinr``
   * - 33
     - 176.634
     - 113.670
     - ``u_result/u_sinr``
   * - 34
     - 202.284
     - 114.210
     - ``u_result/u_sinr``
   * - 35
     - 229.986
     - 113.940
     - ``u_result/u_sinr``
   * - 36
     - 14.580
     - 146.070
     - ``u_cim_ingest``
   * - 37
     - 41.148
     - 145.260
     - ``u_config``
   * - 38
     - 68.688
     - 145.530
     - ``u_config``
   * - 39
     - 95.580
     - 145.800
     - ``u_cim_ingest``
   * - 40
     - 122.472
     - 145.800
     - ``u_result/u_queue``
   * - 41
     - 149.418
     - 145.260
     - ``u_result/u_queue``
   * - 42
     - 173.124
     - 146.340
     - ``u_result/u_queue``
   * - 43
     - 202.230
     - 146.070
     - ``u_result/u_queue``
   * - 44
     - 229.986
     - 145.800
     - ``u_result/u_queue``

Known weak points
-----------------

Version 1.0 is signed off (run L), and the README gives the targets against the measured results. Version 1.1 is built and signed off by run N, and its figures are given in its run record. The points that bear on integration are these:

* Hold at the stream inputs has the least margin in the block, 4.5 ps at the fast corner on ``ce_tdata[5]`` in run N (4.1 ps in run L) at a minimum input delay of 0. Keep your own hold margin at the ``ce_`` and ``cim_`` pins, since your drivers and wires set the real minimum delay.
* In run N, as in run L, the ``clk`` port registers spread over 28.7 ps at the slow corner, within the specification's 30 ps but only just. Because the budgets count from the mean, a port register away from the mean gains on one side of its budget and loses as much on the other. The sign-off's port-register check passes (37.4 ps from the mean against 47 ps; run L 37.6 ps).
* No mode times a capture cycle across the clocks. Hold between ``ring_clk`` and ``clk`` registers is cut in both modes, because the clocks are asynchronous in ``func`` and the scan flops take no data in ``shift``. Pulse only one of the two clocks in a capture cycle, or mask the flops that capture from the other clock.
* The SRAM models have a typical view only, so every timing arc through an SRAM, the static drop and the power are estimates.
* The timing models leave out the block's OCV derate and clock uncertainty, which you apply at your level (Galena-IME hand-off views, section "Timing models").
* Setup and hold inside the block are met in run L, with the least hold margin at the SRAM data inputs and the input port registers, whose extracted wires are faster than the estimate that the flow repairs against.
* The ECO of version 1.1 adds 671 patch cells, placed in free sites beside the cells that they connect, among them a new clock gate and three copies of existing gates for the registers that they take in groups; its repair before routing added 198 hold buffers at 88 endpoints and the repair round 13 more (run N's ECO log). For the slack of run N at both corners, see the run record "Functional ECO for version 1.1".
* The spare flops sit on free-running ``clk`` leaves (section "Spare cells"). A later change that needs a gated clock for one costs a clock rewire in metal as well.
