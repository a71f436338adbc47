Galena-IME floorplan
====================

Galena-IME is one flat block whose data flows from west to east. Both input streams enter on the west edge, fill the three input SRAMs, pass through the lanes in the middle and leave through the covariance and signal SRAMs to the result port on the east edge. The die is a 3:2 rectangle, and the core is divided into five zones across its width.

Die size
--------

The outline was fixed at RTL freeze at 246.24 x 164.16 um (40,422.8 um²), with a core margin of 2.16 um on every side (eight rows, and 45 M4 tracks), so the core is 241.92 x 159.84 um (38,668.5 um²). The width is 4,560 sites of 0.054 um and the height 608 rows of 0.27 um. ``flow/floorplan.mk`` sets the outline (``DIE_WIDTH``, ``DIE_HEIGHT``), and the flow no longer derives it from the netlist.

The outline came from the scan netlist at freeze: the core holds the cells and the SRAMs at 52% utilization when every ``DFFHQNx`` flip-flop is counted at the area of its ``SDFHx`` twin (0.3645 um² in place of 0.2916 um² at drive 1). The floorplan step reports that figure at every run. In run P it is 52.03% (12,100 flip-flops, 12,396.1 um² of cells and 7,724.6 um² of SRAM). The step counts the plain flip-flops of the netlist before the scan swap, the plain flops inside the reset synchronizers among them, so its count is above the 12,094 scan flops of the chains. The first estimate of about 7,000 um² of cells would have given a die of 211.41 x 140.94 um, and the core is about 37% larger in area because the cells are (see the specification, section "Sizing").

Zones
-----

.. list-table::
   :header-rows: 1

   * - Zone
     - Width (um)
     - Contents
   * - Ingest
     - 14.00
     - Input port registers and skid buffers of both streams
   * - Input memories
     - 66.16
     - ``u_ce_ram0`` and ``u_ce_ram1`` across a 12 um channel, ``u_res_ram`` back to back with ``u_ce_ram1``, with the PRB register and the precoder in the band above
   * - Lanes
     - 92.30
     - The lanes between ``u_res_ram`` and ``u_cov_ram0``, with the preload bus entering from the west and the write-back buses leaving to the east
   * - Output memories
     - 49.44
     - ``u_cov_ram0`` and ``u_cov_ram1`` across a 12 um channel, ``u_sig_ram`` at the north edge, the SINR front end in the band above
   * - Egress
     - 20.00
     - Result records and port registers

The input zone is a 2 um halo, three 16.72 um SRAMs, the 12 um channel and a second halo. The output zone is two SRAMs, the channel and two halos. The lanes take what remains of the fixed core, 92.30 um from 82.33 to 174.63 um (the floorplan step's report in run P). The flow stops if the lanes zone comes out under 40 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Place
     - Pins face
   * - ``u_ce_ram0``
     - fakeram_256x128
     - MY
     - south edge, 2 um into the input zone
     - east, into the channel
   * - ``u_ce_ram1``
     - fakeram_256x128
     - R0
     - south edge, 12 um east of ``u_ce_ram0``
     - west, into the channel
   * - ``u_res_ram``
     - fakeram_256x128
     - MY
     - south edge, against ``u_ce_ram1``
     - east, into the lanes
   * - ``u_cov_ram0``
     - fakeram_256x128
     - MY
     - south edge, 12 um west of ``u_cov_ram1``
     - east, into the channel
   * - ``u_cov_ram1``
     - fakeram_256x128
     - R0
     - south edge, 22 um from the east edge of the core
     - west, into the channel
   * - ``u_sig_ram``
     - fakeram_256x64
     - MY
     - north edge, above ``u_cov_ram0``
     - east, into the SINR band

The floorplan script finds each SRAM by its master (``fakeram_*``) and the name of its wrapper. The SRAMs sit flush with the core edge, so no short rows are left beside them. Their x position is on the 0.054 um site grid, and their y position is a multiple of 2.16 um from the core origin, which puts their M4 pins on M4 tracks. Each SRAM has a 2 um halo, and the rows stop 2 um from it, so no cell is placed there.

Layout
------

.. image:: images/layout.png
   :width: 100%
   :alt: Routed galena_ime of run U, cells coloured by unit, SRAMs framed, pins by edge

The picture shows the routed database of run U, version 1.2, after the route repair (``make picture`` on its ``6_final.odb``, fill left out). Every standard cell is coloured by its unit, and the cells that the flow adds (clock tree, repair and hold buffers, scan port buffers, tie cells and taps) are grey. The SRAMs are framed, the pins are drawn outside the die in the colour of their edge, and the faint tint over the die is the reserved M7 tracks, one in three, which lie too close together to be drawn apart at this scale.

The data flows from west to east as the zones intend. The channel-estimate ingest lies against the west edge beside the ``ce_*`` pins, and grey hold buffers of the stream inputs line that edge. The CSI-IM ingest is split in two. One part lies at the west edge just north of the channel-estimate ingest, and the other at the north edge just west of the clock and ring pins, far from the ``cim_*`` pins. The precoder, the largest unit on the input side, fills the channels between the three input SRAMs, the band above them and the space east of ``u_res_ram`` down to the south edge.

The four lanes take the middle of the core between ``u_res_ram`` and ``u_cov_ram0``. Lane 0 and lane 1 lie side by side in the middle of the zone, lane 2 north of lane 0, and lane 3 west of lane 2, reaching over the precoder band. In the south part of the zone, below lanes 0 and 1, cells of all four lanes are mixed with the preload registers and the write-back. The signal averager sits north of lane 1, beside lane 2. The SINR front end surrounds ``u_cov_ram0`` and ``u_cov_ram1`` and fills the band above them and the east side down to the south edge. The record queue runs along the north edge on both sides of ``u_sig_ram``, and the egress is a band at the east edge just above ``u_cov_ram1``, beside the ``rec_*`` pins. The register ring, the configuration registers and the sequencer share the north-west corner.

Spare-cell islands
------------------

Version 1.2 has no spare cells, because it is built from the RTL by the flow, which places none. Version 1.1 had 45 islands of 11 cells, placed by its ECO round (``flow/eco_spares.tcl``) in free sites of version 1.0's routed layout. The ECO's scripts stay in the tree outside the build and run at commit 21933d7, the release of version 1.1.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span
   * - ``ce_*``
     - west
     - M4
     - south half of the core height
   * - ``cim_*``
     - west
     - M4
     - north half of the core height
   * - ``rec_*``
     - east
     - M4
     - core height
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``
     - north
     - M5
     - 9 um around the middle, ``clk`` at the centre
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - M5
     - under the lanes zone

Within a group the pins are spread evenly in bit order, from south to north or from west to east, each on a routing track. The pin order is therefore fixed by the port list and does not move between runs.

Routing layers and reserved tracks
----------------------------------

Signals route on M2 to M7. M8 and M9 carry only the power grid. One third of the M7 tracks belong to the modem, which runs sample buses across the block. M7 tracks run north to south at ``x = 0.016 + 0.064 k`` um from the west edge of the die, and every track with ``k`` mod 3 equal to 2 is reserved. Each reserved track is a routing obstruction one track wide over the whole die height, so the router uses only the other two thirds of M7. The obstructions are added after the power grid, because pdngen drops its stacked vias next to an M7 obstruction.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 5.76
     - bridges from the rails and the SRAM M4 pins to M8
   * - M8
     - horizontal
     - 0.48
     - 4.32
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh, and the block's supply pins

VDD and VSS straps alternate at half the pitch. An M5 strap is 0.12 um wide because that is the narrowest width through which pdngen can build the stacked via to M8. Each strap is centred on an M7 track with ``k`` mod 3 equal to 0, and the pitch of 5.76 um is 90 tracks, so every strap stays on such a track. The stacked via from M5 to M8 is one column wide, so each M7 landing is one track wide, on a track that the block owns. Its cuts are 78 nm apart, to keep the V6 spacing.

The static drop limit is 3% of the supply on each rail, which is 21 mV at the typical corner of 0.7 V. Each 256x128 SRAM is taken at 6 mW (6.1 uA/um² over its area) and the 256x64 at 4 mW (8.1 uA/um²). Both are estimates. To cover the logic without a power figure, the grid is sized for a uniform 8 uA/um², the density of the smaller SRAM, over the whole core. The drop then adds up from the cell to an M9 pin as follows, with the kit's sheet resistances (M1 1.268, M2 0.832, M5 0.463, M8 and M9 0.401 ohm per square) and via resistances (V2 and V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm per cut).

.. list-table::
   :header-rows: 1

   * - Part
     - Model
     - Drop (mV)
   * - M1 and M2 rail
     - 0.54 um strip per rail, 27.9 ohm/um, fed every 5.76 um from both ends
     - 0.50
   * - Rail to M5
     - one V2, V3 and V4 in series (46.2 ohm), 25 uA each
     - 1.15
   * - M5 strap
     - 3.86 ohm/um, 46 uA/um, fed every 4.32 um from both ends
     - 0.42
   * - M5 to M8
     - six cuts on each of V5, V6 and V7 (4.7 ohm), 199 uA each
     - 0.94
   * - M8 strap
     - 0.84 ohm/um, 35 uA/um, fed every 21.6 um from both ends
     - 1.68
   * - M8 to M9
     - 56 cuts of V8 (0.11 ohm), 746 uA each
     - 0.08
   * - Total
     -
     - 4.77

The drop inside the block is therefore about 0.7% of the supply (run U measured 0.96% on VDD), and the rest of the 3% is left to the level above, whose drop adds to it. Inside each SRAM the current reaches the M5 straps through its 110 M4 supply strips, about 27 uA per V4 cut, which adds 0.3 mV. The pitches of M8 and M9 cost no signal tracks. The M5 straps take 6 of every 120 M5 tracks, and this is what keeps their pitch at 5.76 um rather than finer.

Scan chains
-----------

Every flop outside the two reset synchronizers and the ring's configuration request flop is a scan flop, because those flops have an asynchronous reset or clear that no ASAP7 scan flop offers. After floorplan, ``flow/scan_swap.tcl`` replaces each plain flop by its SDFH twin in place, with the scan input on the flop's data net until the chains exist. After global placement, ``flow/scan_stitch.tcl`` stitches 24 chains by location, with a BUFx2 on every scan port. It sorts the ring_clk flops and then the clk flops along bands that run east and west in turn, and cuts that order into 24 chains whose lengths differ by one flop at most.

Once the clock tree is built, ``flow/scan_reorder.tcl`` restitches the chains leaf by leaf. Flops on one leaf net of the tree have almost no skew between them, so a chain takes the flops of one leaf in a row and passes to another branch only once per leaf. Chains stitched by location alone changed branch at nearly every hop and needed about 8,000 hold buffers, against about 3,200 after the restitch (run record "Clock tree balance and scan order"). The leaves are ordered by their centres in the same bands, the ring_clk leaves first, so that one chain alone passes from ring_clk to clk. A DLLx1 lockup latch is placed there on the ring_clk flop's clock, which holds the data for half a cycle. No chain ends on a synchronizer's first stage, because that stage must drive nothing but the second.

The SDFH flops have only an inverting output, so each stage inverts the shifted data. ``scan_in[i]`` drives the first flop of chain ``i`` and ``scan_out[i]`` is driven by its last flop. In mode shift, ``scan_en`` and ``test_mode`` are held at 1, the clock gates pass the clock, the reset synchronizers are bypassed and both clocks run from the tester at 10 ns in phase.

Scan chain plan
---------------

The specification asks for full scan in 24 chains whose lengths lie within 5% of each other, and the RTL declares ``scan_in[23:0]`` and ``scan_out[23:0]``, so the netlist and the abstract carry the scan ports from the first synthesis on. The 12,094 scan flops of version 1.2 (run P) are cut into 22 chains of 504 and 2 of 503, which differ by one flop, or 0.2%.

A pattern is loaded while the response of the pattern before it is unloaded, so each pattern costs as many shift cycles as the longest chain, 504, plus its capture cycle. At the shift clock of 100 MHz that is 5.04 us of shift, and 5.05 us a pattern with one capture cycle. A test of ``P`` patterns takes ``505 P + 504`` cycles, the last 504 to unload the final response. The lockup latch and the port buffers add no cycle.

The order that ``flow/scan_reorder.tcl`` sets runs through the ring_clk leaves first and then through the clk leaves from the north edge southwards, and each chain is the next run of 503 or 504 flops in that order. With 894 leaf groups in run P (756 on ``clk``, 138 on ``ring_clk``), a chain takes about 37 groups in a row and changes clock branch about as often. A cut between two chains adds one change at most, so the number of hops that need hold buffers hardly depends on the chain count.

The chain count trades shift time against scan pins and wires. For a given number of flops and shift clock, the shift time falls in inverse proportion to the number of chains, while every added chain costs routing and net load (A Scan-Chain Based State Retention Methodology for IoT Processors Operating on Intermittent Energy, section IV.A, "Scan Chain Architecture"). That paper sets its count near the square root of the flop count (sections IV.A and V), a rule that weighs the energy of saving and restoring state against active power. Galena-IME uses its chains for test only, and the rule would give about 110 chains and 220 scan ports here, so it does not set the count.

.. list-table::
   :header-rows: 1

   * - Chains
     - Longest chain
     - Cycles a pattern, one capture cycle
     - Time a pattern at 100 MHz
     - Relative time
     - Scan data pins, one copy
     - Scan data pins, two copies
   * - 16
     - 756
     - 757
     - 7.57 us
     - 1.50
     - 32
     - 64
   * - 24
     - 504
     - 505
     - 5.05 us
     - 1.00
     - 48
     - 96
   * - 32
     - 378
     - 379
     - 3.79 us
     - 0.75
     - 64
     - 128

The block could carry either alternative. On the south edge 66 scan and test pins would still be 1.4 um apart under the lanes zone, against an M5 track pitch of 0.048 um. Each chain adds two nets between its port buffers on the south edge and its first and last flops, each at most about 330 um long, so eight more chains add at most about 5.3 mm of wire, under 1% of the 680 mm that global routing laid in run P. The cost lies at the modem level, which routes the scan data nets of both copies to its test access. Every flop shifts in every cycle whatever the count, so the shift power stays about the same, while the switching per pattern grows with the chain length.

Clock tree
----------

The clk pin is at the middle of the north edge. The tree builder starts there and builds its H-tree over the whole core, so the trunk passes the lanes zone on its way south and branches west and east. It estimates clock wires on M5 (``set_wire_rc -clock -layer M5``), whose resistance is a third of the platform's default estimate, and it builds only the trees of the two clock ports (``-clk_nets {clk ring_clk}``).

The sinks of that tree are the clock gates and the few ungated registers, so gated and ungated registers share the trunk and every level above the leaves. Before the tree is built, ``flow/cts_gates.tcl`` splits the registers of each of the 249 clock gates by location, by halves along the longer side, until a group has at most 24 registers in a box of at most 40 um half-perimeter. The gate is cloned for each further group, with the same clock, enable and test enable, moved to the middle of its group and sized for its load (``ICGx2`` up to 6 registers, ``ICGx3`` up to 14, ``ICGx4`` above). In run P this gave 848 gates in 848 groups, and each gate drives its registers directly. No delay buffers are added to balance one branch against another (``-no_insertion_delay``).

A gate adds its own delay (about 35 to 45 ps at the slow corner) below the leaf, so the 229 ungated ``clk`` registers would be clocked that much early. ``flow/cts_balance.tcl`` gives each leaf net's ungated registers one BUFx4 of their own, which brought their mean from 306.2 to 342.1 ps against 350.3 ps for the gated registers in run P. It then delays the early port registers. For each leaf net it puts a BUFx4 between the net and the early port registers on it, in rounds, until no group can take another buffer without passing the latest port register. A buffer moves a group by about 25 ps, which is too coarse for the last few picoseconds, so the step then sizes the gates of the port registers one step a round, from ``ICGx1`` to ``ICGx5``. The gate of a group among the latest grows, the gate of a group among the earliest shrinks, and the rounds stop when the spread is within 16 ps on the placement estimate or no gate can change. On run P's placement this changed 28 gates and took the spread from 29.3 to 27.5 ps, after 15 port buffers. The constraints are then read again with the tree built, so that the port budgets count from the mean arrival at the registers, and setup and hold are repaired at both corners. Routing can widen the spread again, so the route repair stage measures it on the extracted wires at the slow corner and resizes the clock drivers of the latest port registers (``flow/eco_port_skew.tcl``). In run U the routed wires had spread them to 37.5 ps, and 12 resized drivers, most of them the port buffers above, brought the spread to 25.4 ps at the slow corner and 17.9 ps at the fast corner (``make clock-report``).

The SRAM clock pins are taken off the clk net before the tree is built (``flow/cts_pre.tcl``), because the tree builder would otherwise put them on a macro tree of their own, clocked earlier than the flops. After the tree, ``flow/cts_post.tcl`` gives each SRAM clock pin a BUFx4 beside the SRAM, driven from the nearest leaf net, so that the SRAM is clocked one cell after the leaf like the gated registers. The clock slew target of the tree and its repair is 75 ps at the slow corner (``CTS_CLOCK_SLEW``), set for the limit of 60 ps at the typical corner.

Clock tree report
-----------------

``make clock-report`` reports the clock tree of ``CLOCK_DB`` (``4_cts.odb`` by default) in mode ``func``. Each corner runs in a separate OpenROAD session with only that corner's Liberty loaded. The session sets ``::clock_tree_built``, reads ``constraints/func.sdc`` and propagates both clocks. When you give ``CLOCK_SPEF_SLOW`` and ``CLOCK_SPEF_FAST`` (or ``CLOCK_SPEF`` for both), the parasitics are read from them. Otherwise they are estimated from placement, and the report says which source was used. The arrival at a clock pin is taken midway between early and late, as it is for the port budgets.

The report is written to ``build/checks/clock/clock_report.txt``. For each clock and corner it lists the minimum, mean and maximum insertion delay at the registers and at the SRAM clock pins. A port register captures an input port or launches an output port with no register in between. Clock and reset ports are left out, and so are ``scan_en`` and ``test_mode`` because ``func`` holds them constant. For each interface the report gives the number of port registers and the spread of their arrival. The spread over all ``clk`` registers is shown beside the setup skew from ``report_clock_skew``. Note that the latter includes uncertainty and derates, and it also counts the clock pins of the clock gates.

The check fails when the spread over the ``clk`` port registers of the functional interfaces (``ce_``, ``cim_`` and ``rec_``) exceeds 30 ps at either corner. The scan port registers are listed but not judged, because the scan ports are timed only in mode shift at 10 ns. It also fails when an interface other than ``scan_`` has no port register, when a clock reaches no register, when a clock pin has no arrival, or when an input file is missing. ``make clock-report-fault`` places four ``HB4xp67_ASAP7_75t_L`` cells in front of the clock pin of the register behind ``ce_tdata[0]`` in a copy of the database. It passes only if the report then fails and names that register as the latest at both corners.

Checking the floorplan
----------------------

``make check-floorplan`` reads the placed database and the settings in ``flow/*.mk`` and checks that the die matches the fixed outline with its margins, reports the utilization that the outline gives the scan netlist on the floorplan database (and fails above 60%), and checks the SRAM places, orientations, halos and order, that no cell lies in a halo, the edge and layer of every pin, the signal and supply layers, and the reserved M7 tracks with every M7 via landing. It prints one line per check and ends with the number passed and failed. ``make check-floorplan-fault`` moves ``ce_tvalid`` to the east edge in one copy of the placed database and widens the die by one site in another, and passes only if the check then fails on that pin and on the outline. ``make flow-ci`` runs the flow to global placement and both checks on its result.
