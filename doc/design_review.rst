Design review
=============

The plan was reviewed against the statement of work before design work began, and again later from the plan and the requirements alone. Its revised sections on the floorplan, the clock tree and scan, and sizing were reviewed once more in the same way (rows R17 to R24), and so was its section on version 1.1, the saturation counter built as an ECO on the released layout (rows E1 to E5). Each row below is a fault shown with a concrete case, the fix that the specification carries, and the test or run that covers it. Bench runs are named as the testbench names them (``test=errors`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The serving vector shared the vector register with the interferers. At four lanes a lane reads the vector at edges 7, 8 and 9, so a serving vector written at edge 7 corrupted two entries. Waiting for a free slot instead made a PRB 9 cycles long.
     - high
     - Each lane latches the parts it needs when the vector arrives. The serving vector comes last in a PRB, takes a precoder slot with no interferer, and goes only to the signal averager.
     - ``test=basic`` and ``test=workload``: nonzero serving precoders that differ from every interferer, checked bit for bit
   * - R2
     - A configuration copy on a toggled flag mixed two configurations within a subband, missed two updates made during a core reset, and copied a cleared table after a ring reset.
     - high
     - Shift and update registers with a request and acknowledge level pair. A resource takes its configuration once, at selection. An update while a request is pending is refused and counted. A ring reset withdraws the request, and a core reset clears the active table and copies a pending request after release.
     - ``test=ring``, ``test=core_reset`` (two updates during the reset), ``test=ring_reset``
   * - R3
     - Synchronous reset behind clock gates left ``rec_tvalid`` high through a core reset while the output group's clock was stopped.
     - high
     - Every clock gate's enable includes its domain's internal reset.
     - ``test=core_reset`` with ``rec_tready`` low and ``rec_tvalid`` high at the reset, and the four-state reset simulation
   * - R4
     - Framing by beat count shifted every later preload by a word after one early TLAST, and a registered ``tready`` took one beat after the reset asserted.
     - high
     - Packets are framed by TLAST with a stated outcome and a counter. Every handshake output is gated by the internal reset. Sources restart on a packet boundary.
     - ``test=errors`` (early and late TLAST on both streams), ``test=core_reset`` (reset mid-packet, a beat in the first cycle after the reset)
   * - R5
     - Admission on the bank, not the shadows, preloaded stale words when a residual record came on the last cycles of a subband, and a one-PRB subband overwrote the write-back shadow.
     - medium
     - A subband is admitted only with its record in the preload shadows and the write-back shadows empty. Only whole 16-PRB subbands are accepted. A late record costs a stated bubble.
     - ``test=late``, ``test=single`` (one interferer, one subband)
   * - R6
     - With one stage each for the co-phasing sum, the amplitude multiply and rounding, the complex multiply and the accumulate, the complex product did not fit a cycle, and splitting it pushed the first update to edge 10.
     - high
     - The first hypothesis's co-phasing sum takes the last port word straight from the SRAM, the rounding is folded into the amplitude multiply, and the complex multiply takes two stages. The first update lands at edge 8.
     - Latency assertion in the RTL, active in every bench run, and placed timing at the slow corner per stage
   * - R7
     - The channel between the two channel-estimate SRAMs was too narrow for the PRB register, the write registers and the hold buffers of both macros.
     - medium
     - The channel is 12 um and holds the write registers and hold buffers only. The PRB register sits in the precoder band above.
     - Placement density map and the floorplan check in CI
   * - R8
     - The five floorplan zones added up to 210.6 um against a 206 um core.
     - low
     - Zone widths re-budgeted to 14, 66, 58, 48 and 20 um.
     - Floorplan script and its layout picture
   * - R9
     - The core sized at 52% from the synthesized netlist read 54.6% once the flops were swapped to scan flops.
     - low
     - Utilization is counted on the netlist after scan replacement.
     - Utilization check in CI
   * - R10
     - ``LANES`` chosen from the synthesized count missed about 6,400 placed cells of hold buffers and repair.
     - low
     - ``LANES`` is set from the placed count of the first trial placement.
     - The sizing record in the runs folder
   * - R11
     - Residual records were paired with subbands only by order. A channel-estimate packet dropped for its length left its records queued, so every later subband took the wrong residual until a reset. A dropped residual packet or a core reset did the same.
     - high
     - Both streams carry a resource sequence number in ``tuser``, and ``cim_tuser`` carries the subband index. The engine pairs a subband only with the record of its key, discards older records and skips a subband whose record is missing.
     - ``test=errors``, ``test=core_reset``
   * - R12
     - A ring reset cleared the update register while the core's synchronizer still showed the request, so a copy in that window loaded cleared or mixed contents.
     - high
     - The update register has no reset. A ring reset clears only the request, so a copy in that window takes the intact contents.
     - ``test=ring_reset``
   * - R13
     - An asynchronously asserted internal reset pulled ``ce_tready`` low between clock edges, so a neighbour's flops could see ready both high and low, or go metastable.
     - medium
     - Each reset synchronizer's output passes through two more plain flops, and that registered reset drives every synchronous reset, clock gate and handshake gating.
     - ``test=core_reset`` (handshake window), static timing of the handshake outputs
   * - R14
     - The status counters crossed to the ring bit by bit, so a counter stepping from 7 to 8 at a ``ring_clk`` edge could be captured as 15 or 0.
     - medium
     - The core copies its counters into a holding register at one edge and hands it over with a request and acknowledge pair. ``ring_capture`` loads the ring's copy.
     - ``test=errors`` and ``test=ring`` (captured counters), the crossing check
   * - R15
     - After a ring reset the ring's acknowledge synchronizer read 0 while the core still held its acknowledge high. An update in the first cycles after the reset raised a new request, which the stale acknowledge then completed, so the update was lost.
     - medium
     - The ring's acknowledge synchronizer has no reset, and ``ring_rst_n`` must stay low for two ``ring_clk`` cycles, so the acknowledge has settled before the ring acts again.
     - ``test=ring_reset`` (an update in the first cycle after the ring reset)
   * - R16
     - Copying the configuration only between resources needed the pipeline to drain at every resource boundary. With two interferers and four subbands that costs about 6 cycles in 384, which puts the vector interval above 3.0.
     - medium
     - The engine copies the slot's settings into a working register when it selects a resource, one subband ahead, and the update register is copied into the active table whenever a request arrives.
     - ``test=workload`` (the vector interval figure), ``test=ring``
   * - R17
     - The revised plan corrects the size to about 97,000 placed cells, but 91,182 synthesized cells at the plan's ratio of 1.09 give about 99,400 placed, 0.6% under 100,000, with SRAM hold buffers of up to five an input still to come.
     - high
     - The count is measured, not assumed. Run I placed 92,549 cells by the sign-off's count (98,175 with taps), with 1,773 hold buffers after the tree at a 5 ps margin, and the specification's section "Sizing" gives the count by unit.
     - The sign-off's size check and ``make unit-cells`` on every routed run
   * - R18
     - The sizing rule said to set ``LANES`` nearest 50,000 cells, which picks three lanes, whose 4 cycles a vector fail the 3.0 target.
     - low
     - The specification's section "Sizing" states that three lanes miss the throughput target, so ``LANES`` is 4.
     - ``test=workload`` (``FIGURE vector_interval``)
   * - R19
     - The power grid was sized from the SRAMs' 34 mW alone. With about 10 to 15 mW of logic on top, a grid that just met 3% at 34 mW would reach about 4%.
     - medium
     - The drop is measured on the routed design rather than assumed. Run I drops 0.81% on VDD and 0.76% on VSS at 64.3 mW with the sustained workload's activity, well inside 3%.
     - The sign-off's IR and power checks on every routed run
   * - R20
     - Clones of one gate sit on different branches, so a direct register-to-register copy between them (an accumulator into its write-back shadow) or a scan link between them needs hold of the skew plus 8 ps, and chains stitched before the tree cannot follow the clones.
     - medium
     - The chains are stitched again leaf by leaf after the tree, and hold is repaired after the tree and after global routing in both modes' paths. After routing, run I still misses hold by 3.5 ps at two endpoints behind ``scan_in[17]`` at the slow corner, and by 8.9 ps at 84 SRAM data inputs at the fast corner.
     - Hold in both modes at SS and FF in the sign-off (listed in ``signoff/pending`` while it misses)
   * - R21
     - Scaling every zone by the die's growth gives the output-memory zone about 4,150 um² for a SINR front end of about 2,930 um², which would spill into the lanes or the egress zone.
     - medium
     - The zones are not scaled. The SRAMs keep their places against the edges and the lanes zone takes the rest of the fixed core (92.3 um). The SINR front end fills the band above the covariance SRAMs and the east side down to the south edge.
     - ``make check-floorplan`` (zones) and the layout picture of each routed run
   * - R22
     - A utilization check against 52% with no stated netlist fails on the placed design, which holds about 54% after placement and repair.
     - low
     - The check judges the scan netlist on the floorplan database (51.98% in run I by the check, 51.97% in the floorplan step's report, failing above 60%) and only reports the placed figure.
     - ``make check-floorplan`` in CI
   * - R23
     - The plan's "about 43% larger" compared the die with the estimated core. Core against core it is 37%.
     - low
     - The Galena-IME floorplan, section "Die size", states 37% for the core.
     - Not applicable (a wording fault)
   * - R24
     - The timing budget allowed 20 ps of skew while the tree's target for the port registers is 30 ps, which takes 6 ps more of the 750 ps of logic.
     - low
     - Sign-off times every path with propagated clocks, so the budget is only a guide. Run I's port registers spread 31.8 ps at SS.
     - Setup in the sign-off, ``make clock-report``
   * - E1
     - Shift register bits 71:64 sat in the ring's upper group, whose clock gate is closed on every capture edge. A patch that replaced only their data cones would leave a capture unable to load them, so ``acc_saturated`` would never reach ``ring_out``.
     - high
     - The eight flops move to the gate that takes a capture, in the RTL (``shift_low`` is now bits 71:0) and in the patch, which renames them and gives them a copy of ``u_ring/u_shift_low_gate`` of their own (in run M they joined its nearest copy, whose leaf then broke the clock slew limit). The ``[frozen]`` exceptions list the renamed flops.
     - ``test=ring``, which reads the status word after a saturating resource, the ``capture_low64`` fault, and the gate-level bench on the final netlist
   * - E2
     - The post-route round of the version 1.0 attempts, run on a database routed in another session, rerouted every net (about 858,000 violations in the first pass) or left the SRAM inputs at -11.6 ps of hold.
     - high
     - The round follows the incremental sequence (fillers removed, incremental global routing opened, edits, detailed placement with every unchanged cell locked, wires destroyed only on nets whose pins changed, incremental routing closed, detailed routing, fillers). It extracts the base in a session of its own, because extraction before a detailed route in one session made the router read the untouched wires as violating.
     - The ECO stage's dry run on the base with an empty edit list (run record "Functional ECO for version 1.1"), with the ``[frozen]`` figures and the slack before and after. Version 1.2 is built from the RTL and has no post-route round, so the dry run is not part of its build. It runs with the ECO at commit 21933d7.
   * - E3
     - The synthesized base has plain flops, one gate per group and no chains, so a patch written for the routed database would not apply to it, and CI would prove a netlist that is not shipped.
     - medium
     - The patch names only registers, clock gate instances and named nets, and finds the rest by structure and by simulation, each simulated match proved by the solver. CI applies it to the base's stitched netlist after global placement and proves that against the new RTL's netlist in place of the unpatched proof.
     - CI's equivalence check of the patched stitched netlist (``make logic-early``) and the CI time in the README. Version 1.2 has no patch, and its CI proves the stitched netlist of its own global placement against the RTL. The proof of the patched netlist runs at commit 21933d7.
   * - E4
     - A new ``ring_clk`` flop stitched into its nearest chain, a ``clk`` chain, would make a hop between the clocks with no lockup latch. Hold between the clocks is cut in both modes and a zero-delay shift passes, while shift can fail on silicon by the difference in insertion delay.
     - high
     - A new flop joins a chain after a flop of its own clock, so a ``ring_clk`` flop lands ahead of the lockup latch. The shift simulation traces every scan cell's clock to its port and fails a chain that changes clock without a lockup latch.
     - ``make scan-sim`` and its fault run on a copy with the lockup latch removed, which must fail
   * - E5
     - A spare flop with every input tied, clock included, is an unclocked register at sign-off, and if stitched it never shifts, so its chain fails the shift simulation.
     - medium
     - Each spare flop takes its clock from the nearest free-running ``clk`` leaf and ``scan_en`` on its scan enable, has its D tied, joins a ``clk`` chain and counts in the balance. It is not dont_touch, while the spare gates are. On gated leaves (run M) four spare flops stayed undecided in the equivalence check.
     - The sign-off's constrained, clocks and equivalence checks (run N), and ``make scan-sim`` on the final netlist. Version 1.2 has no spare cells, so these checks see no spare flop in its build. They cover the spare flops at commit 21933d7.
