Design review
=============

The plan was reviewed against the statement of work before design work began, and again later from the plan and the requirements alone. Each row below is a fault shown with a concrete case, the fix that the specification carries, and the test or run that covers it. Bench runs are named as the testbench names them (``test=errors`` and so on).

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
