Galena-IME integration
======================

Galena-IME is the NZP-CSI-RS interference measurement engine of the modem, hardened as the block ``galena_ime`` on ASAP7 for 941 ps (1.0625 GHz) at the slow corner. The modem places two copies, one per carrier group, and each copy has its own clocks, resets, streams, register ring and scan ports. The views that you place and time are described in the Galena-IME hand-off views, and what the ports carry is given in the Galena-IME interface.

Version 1.2 is built by the flow from the RTL (run U), with its own placement, clock tree and routing. It has the outline, pins, pin order, power grid and floorplan settings of versions 1.0 and 1.1, so a copy takes the same place at your level, and it has no spare cells. Against version 1.1 it changes the configuration crossing so that a short core reset at power-up cannot copy an unwritten configuration (run record "Power-up reset and version 1.2"). That change adds the power-up rule in section "Resets". The status word has been 72 bits wide since version 1.1 (section "Status word"). Measured figures below are run U's, the signed-off layout of version 1.2 (run record "Power-up reset and version 1.2"). A figure that run U does not give names the run that it comes from.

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
     - 23 (12 VDD, 11 VSS)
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

The specification's static drop limit is 3% of the supply on each rail, 21 mV at the typical corner of 0.7 V. It covers the block and the modem level together, because their drops add. The grid was sized for about 0.7% in the block (Galena-IME floorplan, section "Power grid"). The drop below is the sign-off's, taken at the typical corner with the activity of the testbench's sustained workload. It rests on the statement of work's SRAM estimates (6 mW for each 256x128, 4 mW for the 256x64) and on SRAM models with a typical view only, so the drop and the power are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Drop in the block, run U
     - Left for the modem level
   * - VDD
     - 3%, 21 mV
     - 0.96% (6.72 mV)
     - 2.04% (14.3 mV)
   * - VSS
     - 3%, 21 mV
     - 0.80% (5.62 mV)
     - 2.20% (15.4 mV)

One copy takes 64.69 mW with the sustained workload at the typical corner in run U, and the figure is an estimate, because the SRAM share rests on estimates. The Galena-IME specification, section "Power", splits the figure by group.

Clocks
------

``clk`` (941 ps) and ``ring_clk`` (10 ns) are asynchronous in operation and need no balance against each other. Either clock may stop outside reset. The other domain goes on, a configuration request waits until ``clk`` runs again, and the status word is not refreshed while ``clk`` is stopped. In mode ``shift`` both come from the tester at 10 ns, in phase at the pins, as ``constraints/shift.sdc`` assumes.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. Deliver the clock to the pin of a copy earlier than to your registers that exchange data with it, by the mean insertion delay below. The figures are run U's, from ``make clock-report`` on the final database with its extracted parasitics. Each run of the flow builds its own clock tree, so take them again from the views of the build that you place. The timing model of each corner, the typical one included, carries the earliest and latest arrival as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pin. The port-register spread is the difference in arrival between the earliest and latest registers that capture or launch a port of the clock's interfaces.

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
     - 257.3
     - 294.1
     - 341.3
     - 25.4
   * - ``clk``
     - fast
     - 160.4
     - 185.3
     - 227.7
     - 17.9
   * - ``ring_clk``
     - slow
     - 143.2
     - 186.6
     - 193.5
     - 45.4
   * - ``ring_clk``
     - fast
     - 88.5
     - 114.5
     - 120.3
     - 26.6

Port budgets
------------

Each interface has a budget that the specification sets and the sign-off limits hold (``signoff/galena_ime.limits.toml``). For an input it is the latest arrival at the pin after the clock edge. For an output it is the time left to you after the pin, up to your capturing edge. The ready signal of a stream has the budget of the stream that it answers. The minimum delay is 0 on every port, so your side must cover its own hold time and its skew against the mean arrival in the block.

The block is timed with every input driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF, in both modes (``constraints/common.sdc``). Drive each input at least as strongly as that buffer, close to the pin, and keep the load on each output, your wire included, within 10 fF. Where your route is longer, put a buffer or a register next to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, in and out
     - Run U, both modes, every corner
   * - ``ce_*``, with ``ce_tready``
     - ``clk``
     - 376 ps
     - met at setup and hold
   * - ``cim_*``, with ``cim_tready``
     - ``clk``
     - 424 ps
     - met at setup and hold
   * - ``rec_*``, with ``rec_tready``
     - ``clk``
     - 470 ps
     - met at setup and hold
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_out``
     - ``ring_clk``
     - 5 ns
     - met at setup and hold
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, mode ``shift``
     - ``clk`` at 10 ns
     - 5 ns
     - met at setup and hold

The functional ports keep their budgets in both modes. The last column is the sign-off of run U. Run U met every port budget at setup and hold, and its least hold margin, +2.1 ps at the fast corner, lies inside the block, from ``u_cim_ingest/write_data[117]`` to the data input of ``u_res_ram``. In mode ``func`` the scan ports are held to half the ``clk`` period, with ``scan_en`` and ``test_mode`` at 0, and they carry no data.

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

The status word that a ring capture takes is 72 bits wide. The counter ``acc_saturated``, added in version 1.1, is at bits 71:64, above the seven counters of version 1.0, and a capture loads shift register bits 71:0. It counts the subbands in which an accumulator clamped, which the result records do not show. The Galena-IME interface gives every field and the capture in section "Register ring".

Read the word from ``ring_out`` right after a capture, bit 0 first, with 71 shifts. Software written for version 1.0 that reads 64 bits still gets bits 63:0 as before and misses only the new counter.

Scan
----

The block has full scan in 24 chains. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, with a ``BUFx2_ASAP7_75t_L`` behind each port. For shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` and ``ring_clk`` together at 10 ns (100 MHz) from one tester source. ``scan_en`` also enables every clock gate, and ``test_mode`` makes ``rst_n`` and ``ring_rst_n`` drive the internal resets directly, so the tester controls the resets as plain inputs. In operation hold both at 0, because the block is timed with both at 0. Change them only with a full 10 ns before the next clock edge, which is the bound that ``constraints/flow.sdc`` gives them. No sign-off mode times their change.

The 12,094 scan flops of run U are cut into 22 chains of 504 and 2 of 503 by ``flow/scan_stitch.tcl`` and again by ``flow/scan_reorder.tcl``. The ``ring_clk`` flops come first, so the chains at the low indices hold only ``ring_clk`` flops and one chain passes to ``clk`` through a DLLx1 lockup latch on the clock of its last ``ring_clk`` flop. Every stage inverts, because the SDFH flops have only an inverting output, so a chain of odd length gives back the inverse of what was shifted in. The ring's configuration request flop and the reset synchronizers are not on the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - ``scan_out`` gives
   * - 0 to 3
     - 504
     - ``ring_clk``
     - the bits as shifted in
   * - 4
     - 504
     - ``ring_clk``, then ``clk`` after the lockup latch
     - the bits as shifted in
   * - 5 to 21
     - 504
     - ``clk``
     - the bits as shifted in
   * - 22 and 23
     - 503
     - ``clk``
     - the inverse of the bits shifted in

Run U has 2,447 scan flops on ``ring_clk`` and 9,647 on ``clk`` (the flow's stitch and reorder logs), so ``scan_in[0]`` to ``scan_in[4]`` drive ``ring_clk`` flops and ``scan_out[0]`` to ``scan_out[3]`` are driven by ``ring_clk`` flops. The latch adds no shift cycle, so a pattern takes 504 shift cycles. The chains are stitched again in every run of the flow, so a chain's flops and their order belong to one build, while the lengths follow from the flop count. The shift time and the choice of 24 chains are derived in the Galena-IME floorplan, section "Scan chain plan".

Spare cells
-----------

Version 1.2 has no spare cells. The flow places none, so a later change to version 1.2 cannot be made in metal alone. The 495 spare cells of version 1.1, in 45 islands, were placed by its ECO round, whose scripts stay in the tree outside the build and run at commit 21933d7, the release of version 1.1.

Known weak points
-----------------

The README gives the targets of version 1.2 against the measured results of run U. The points that bear on integration are these:

* The stream inputs have a small hold margin at the fast corner at a minimum input delay of 0. Keep your own hold margin at the ``ce_`` and ``cim_`` pins, since your drivers and wires set the real minimum delay.
* The ``clk`` port registers spread over 25.4 ps at the slow corner in run U, against the specification's 30 ps. The route repair stage resizes their clock drivers to keep them inside it. Because the budgets count from the mean, a port register away from the mean gains on one side of its budget and loses as much on the other.
* No mode times a capture cycle across the clocks. Hold between ``ring_clk`` and ``clk`` registers is cut in both modes, because the clocks are asynchronous in ``func`` and the scan flops take no data in ``shift``. Pulse only one of the two clocks in a capture cycle, or mask the flops that capture from the other clock.
* The SRAM models have a typical view only, so every timing arc through an SRAM, the static drop and the power are estimates.
* The timing models leave out the block's OCV derate and clock uncertainty, which you apply at your level (Galena-IME hand-off views, section "Timing models").
* Hold at the fast corner is met by 2.1 ps at worst in run U, inside the block.
