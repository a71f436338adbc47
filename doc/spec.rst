Galena-IME specification
========================

Galena-IME is the NZP-CSI-RS interference measurement engine of a 5G NR handset modem. For every CSI-RS resource and 16-PRB subband it regenerates each configured interferer's effective channel from the stored port channel estimates, accumulates the four-antenna interference-plus-noise covariance on top of the CSI-IM residual, normalizes the result, and forms the signal power and the quadratic form that the L1-SINR and CQI calculation needs. It is one hard macro, ``galena_ime``, on ASAP7 at 1.0625 GHz (941 ps) at the slow corner (SS, 0.63 V, 100 C). The modem places two copies, one per carrier group.

The ports, stream formats, ring registers and every outcome that you can see from outside are in the Galena-IME interface document.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - Ingest
     - Two AXI4-Stream slaves. Channel-estimate packets fill the free one of two ping-pong buffers (``u_ce_ram0``, ``u_ce_ram1``). Residual records fill a queue of 51 five-word slots in ``u_res_ram``, with their tags in flip-flops.
   * - Sequencer
     - Selects resources in packet order, pairs each subband with its residual record, admits subbands and steps through PRBs.
   * - Residual fetch
     - Reads the record that belongs to the next subband from the queue into the preload shadows.
   * - Precoder
     - Reads a PRB's four port words once, forms one effective vector per hypothesis, interferers first and the serving vector last.
   * - Lanes
     - ``LANES`` complex multiply-accumulate lanes (4 in this implementation) that build the ten upper-triangle covariance entries.
   * - Signal averager
     - Sums the serving vector over the 16 PRBs of a subband into ``u_sig_ram``.
   * - Write-back
     - Packs the ten entries into five 128-bit words in ``u_cov_ram0`` or ``u_cov_ram1``.
   * - SINR front end
     - Reads a record and its signal channel, normalizes the covariance and forms the signal power and the quadratic form with one complex MAC.
   * - Egress
     - Sends each result record on the 64-bit AXI4-Stream master.
   * - Ring
     - Shift register, update register and status copy on ``ring_clk``, with the request and acknowledge crossings to the core.

Arithmetic
----------

All values are two's complement integers. ``rne(x, s)`` rounds ``x / 2^s`` to the nearest integer with ties to even. ``sat40(x)`` clamps ``x`` to the range ``-2^39`` to ``2^39 - 1``. ``x >> s`` is an arithmetic shift right, which rounds toward minus infinity.

Effective vector
~~~~~~~~~~~~~~~~

For a PRB, let ``h[a][p]`` be the complex channel estimate of receive antenna ``a`` and port ``p``, both 0 to 3, with 16-bit real and imaginary parts. A hypothesis has port phases ``c_p`` and amplitude ``A`` (0 to 255). Its effective vector ``g`` has, for every antenna ``a``:

* the co-phasing sum ``y[a] = sum over p of j^c_p * h[a][p]``, exact, 19 bits a part,
* the scaled value ``z[a] = A * y[a]``, exact,
* ``g[a] = rne(z[a], 14)`` for the real and the imaginary part separately.

Multiplying by ``j^c`` swaps and negates parts exactly, so ``-(-32768)`` is ``+32768``. The largest ``|z|`` is ``4 * 32768 * 255``, which gives ``|g| <= 2040``, so every part of ``g`` fits in 12 bits and no saturation is needed.

Covariance
~~~~~~~~~~

The ten entries are numbered as in the residual record: entry 0 to 3 are ``R00`` to ``R33``, entry 4 to 9 are ``R01``, ``R02``, ``R03``, ``R12``, ``R13``, ``R23``. For an interferer vector ``g``, entry ``Rik`` gets the product ``g[i] * conj(g[k])``. Its parts are:

* real: ``Re g[i] * Re g[k] + Im g[i] * Im g[k]``,
* imaginary: ``Im g[i] * Re g[k] - Re g[i] * Im g[k]``.

A diagonal entry has only its real part. Each value is a 40-bit accumulator. At a subband's first interferer vector it becomes ``sat40(preload + product)``, where the preload is the value of the subband's residual record. At every later interferer vector it becomes ``sat40(accumulator + product)``. Saturation applies at every step, so the order of the vectors matters once a value saturates. Vectors are taken in PRB order 0 to 15, and within a PRB in hypothesis order 1 to ``n``. The serving vector adds nothing to the covariance.

A subband in which ``sat40`` clamped any value, real or imaginary, at any step, the first one included, counts once in the status counter ``acc_saturated``. The Galena-IME interface, section "Register ring", gives its place in the status word.

Signal channel sum
~~~~~~~~~~~~~~~~~~

``s[a]`` is the sum of the serving vector's ``g[a]`` over the 16 PRBs of the subband, exact in 16 bits a part.

Normalization
~~~~~~~~~~~~~

The 16 covariance values of a subband share one exponent ``e``, the smallest of 0 to 24 for which every ``v >> e`` lies in -32,768 to 32,767. Each mantissa is ``m = v >> e`` (truncation). Let ``M`` be the Hermitian matrix of mantissas, with ``M[k][i] = conj(M[i][k])``.

Signal power and quadratic form
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* signal power ``P = sum over a of (Re s[a]^2 + Im s[a]^2)``, at most 34 bits, unsigned,
* quadratic form ``Q = s^H M s = sum over i, k of conj(s[i]) * M[i][k] * s[k]``, which is real, exact and below ``2^52`` in magnitude.

``P`` and ``Q`` are exact integers, so the order in which the MAC forms them does not change them.

Schedule
--------

PRBs and hypotheses
~~~~~~~~~~~~~~~~~~~

A lane has one complex multiplier, so each lane serves ``E = ceil(10 / LANES)`` entries (3 at four lanes) and takes a new interferer vector every ``E`` cycles. Entry ``i`` goes to lane ``i mod LANES`` at position ``floor(i / LANES)``. At four lanes lane 0 holds entries 0, 4 and 8, lane 1 holds 1, 5 and 9, lane 2 holds 2 and 6, and lane 3 holds 3 and 7.

A resource with ``n`` interferers takes ``T = max(4, E * n)`` cycles a PRB, because a PRB needs four single-port reads. Taking the first read of a PRB as edge 0, the co-phasing sum of hypothesis ``k`` (1 to ``n``) is registered at edge ``4 + E (k - 1)`` and the serving vector's at edge 5, a slot in which no interferer vector leaves the precoder.

Pipeline
~~~~~~~~

Edge 0 is the clock edge at which a port-channel SRAM samples the address of a PRB's first port word.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0 to 3
     - Read
     - The four port words are addressed, one a cycle.
   * - 1 to 4
     - Capture
     - Each word is registered into the PRB register one cycle after its read. At edge 4 the co-phasing sum of hypothesis 1 is registered too, with the last word taken straight from the SRAM output. Its sum is split over the cycles in which ports 1 to 3 leave the SRAM: ports 0 and 1 are added at edge 2, port 2 at edge 3 and port 3 at edge 4, so each SRAM output feeds one rotation and one two-input adder.
   * - 5
     - P
     - Amplitude multiply, with the rounding folded into its final adder, into the vector register.
   * - 6
     - L1
     - Lane operand latch and select, partial products, compression to carry-save.
   * - 7
     - L2
     - Final add of the complex product.
   * - 8
     - A
     - ``sat40`` of the sum, then the hold and preload select, into the accumulator.

The next PRB's words are read while the current PRB's later hypotheses are formed. At three and four lanes the last hypothesis of a PRB reads the PRB register in the cycle before the next PRB's first word is captured, so one register serves. At five lanes that read comes a cycle later, and the register is double-buffered. Each lane latches the vector parts that its entries need at edge 6, so the vector register is free for the next vector at once. The entry at position ``q`` of a lane is updated at edge ``8 + q``.

Latency
~~~~~~~

The latency limit of 9 cycles runs from edge 0 to the first accumulator update that uses the PRB, which is the update of each lane's position-0 entry by hypothesis 1. It comes at edge 8. The other entries of that vector follow one a cycle in each lane, at edges 9 and 10, because a lane has one complex multiplier. An assertion in the RTL checks the 8 cycles on every PRB.

Throughput
~~~~~~~~~~

With ``n`` of 2 or more, an interferer vector leaves the precoder every ``E`` cycles, which is 3 at four lanes. With ``n`` = 1 a PRB takes 4 cycles. Subbands and resources follow each other with no bubble when the next subband's packet buffer is complete, its residual record is already in the preload shadows, the write-back shadows are empty and the record queue has room.

A residual record that arrives late costs a bubble at the boundary. The subband's first read (edge 0) then comes at most 8 cycles after the record's last beat is taken. A skipped subband costs the same fetch time, because the record of the subband after it is read only then.

Admission and selection
~~~~~~~~~~~~~~~~~~~~~~~

A subband is admitted only when

* its resource's packet is complete in its buffer,
* the record whose key matches it sits complete in the preload shadows,
* the write-back shadows are empty,
* fewer than 102 records are in the record queue.

The next resource is selected when the current resource's last subband is admitted or skipped, or when its packet completes with the engine idle, and only while ``enable`` is 1. At selection the engine copies the slot's interferer count and its nine hypotheses from the active table into a working register, so that the next resource's residual record can be fetched while the current one finishes. A slot with ``n`` = 0 drops the resource at this point. The residual fetch can therefore work one subband ahead across a resource boundary.

Accumulator control
~~~~~~~~~~~~~~~~~~~

Each entry is updated once in ``E`` cycles and is idle in between. The first interferer vector of a subband takes the preload shadow as its addend instead of the accumulator. One cycle after an entry's last update in the subband, its value is copied into the write-back shadow. The preload shadow is free again 12 cycles after the subband's first read, once every entry has taken its preload, and the fetch for the following subband then starts.

Each entry also has a saturation flag on its accumulator's clock gate. At the subband's first update the flag takes the adder's overflow condition, and at every later update it is set when that condition is true. The condition is the one that drives the ``sat40`` select, taken from either part of the entry, and it does not enter the hold and preload select, so the accumulate loop has the same logic as in version 1.0. The flags are sampled at the edge at which lane 0 copies its last entry into the write-back shadow, which is the last copy of the subband. At that edge every entry has made its last update, and no entry has yet taken the next subband's first vector, because vectors are at least ``E`` cycles apart and position 0 of the next subband is updated at that edge at the earliest. If any flag of any lane is set, ``acc_saturated`` counts one, unless it is at 255. The counter sits with the other core counters and is copied into the holding register with them.

Memories
--------

Every memory is single-port, with one cycle of read latency. The platform's models have typical Liberty only, so every timing figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Size
     - Contents and address
     - Users, in priority order
   * - ``u_ce_ram0``, ``u_ce_ram1``
     - 256 x 128
     - One resource each, beat ``b`` at address ``b``
     - Ingest or precoder, not both at once
   * - ``u_res_ram``
     - 256 x 128
     - Residual queue, slot ``k`` (0 to 50) at addresses ``5k`` to ``5k + 4``
     - Residual fetch, then ingest
   * - ``u_cov_ram0``, ``u_cov_ram1``
     - 256 x 128
     - Record ``r`` (0 to 101) in bank ``r mod 2``, at addresses ``5 floor(r / 2)`` to ``5 floor(r / 2) + 4``
     - Write-back, then SINR front end
   * - ``u_sig_ram``
     - 256 x 64
     - Signal channel sum of record ``r`` at addresses ``2r`` and ``2r + 1``
     - Signal averager, then SINR front end

A covariance record in a bank uses the residual record's layout. The record header (sequence number, slot, subband and interferer count) is kept in flip-flops beside the record queue.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Registers
   * - ``clk``
     - 941 ps
     - 10 ns
     - Everything but the ring
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, from the same tester source as ``clk``
     - Ring shift, update and status registers, and their synchronizers

Both clocks have 28 ps of setup and 8 ps of hold uncertainty, with 5% on-chip variation. In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both are 1, and the two clocks are timed as one synchronous pair.

The ``clk`` registers that capture or launch the ``ce_``, ``cim_`` and ``rec_`` ports must lie within 30 ps of each other in clock arrival, at the slow and at the fast corner.

Each reset pin is asserted asynchronously into a two-flop synchronizer in its own domain, and the synchronizer's output passes through two more plain flip-flops. Their output is the domain's internal reset, which asserts and releases only on clock edges. It drives every synchronous reset, every clock gate's enable, and the gating of ``ce_tready``, ``cim_tready`` and ``rec_tvalid``. Because the internal reset is a register, a reset of this block never changes a handshake signal between clock edges, and a neighbour on ``clk`` can sample it safely. Every register but the synchronizers and the ring's configuration request resets synchronously, because no ASAP7 scan flop has an asynchronous reset. ``test_mode`` makes the internal reset follow the pin directly.

The ring's configuration request must be gone before a short core reset ends, which can be long before the ring's internal reset asserts. Its flop is therefore cleared asynchronously by the ring synchronizer's second stage, which asserts with the pin and releases on a ``ring_clk`` edge two edges before the internal reset, or by the pin itself with ``test_mode`` at 1. The flop sits in a module of its own and stays off the scan chains like the synchronizers. The ring accepts no update while that clear is asserted. On the core side, the copy needs the synchronized request at two ``clk`` edges in a row after the core reset, so a power-up value left in the synchronizer is never copied.

Configuration crosses from the ring to the core as the update register, which is held still while the request is pending. The core sees the request through a two-flop synchronizer, registers it once more, and copies the register in one cycle. The acknowledge crosses back through a two-flop synchronizer. The ring's acknowledge synchronizer has no reset, so that after a ring reset it shows the core's real acknowledge and a new request is not raised on a stale one. The status word crosses the other way in the same manner. The core freezes a copy of its counters in a holding register, raises an acknowledge, and the ring loads the copy once the synchronized acknowledge arrives.

Clock gates are ICG cells behind a wrapper, placed on every register group that has an enable. Their test enable is ``scan_en``, and their enable includes the domain's internal reset, so a gated group still takes its reset.

Scan
----

Full scan uses 24 chains whose lengths lie within 5% of each other. Plain flip-flops are replaced by SDFH scan flops after floorplan, and the chains are stitched by location after global placement. A chain that passes from ``ring_clk`` flops to ``clk`` flops has a lockup latch (DLLx1) at that point. The reset synchronizer flops and the ring's request flop stay off the chains, and no chain ends on a synchronizer's first stage. The scan ports are declared in the RTL, with the outputs tied low, so that the RTL, the netlist and the abstract agree.

Timing budget
-------------

The slow-corner cycle of 941 ps loses 28 ps of uncertainty, about 100 ps of scan-flop overhead (clock to output and setup of SDFH) and 20 ps of skew. A 5% derate on what remains leaves about 750 ps of logic. At SS an LVT NAND2 takes 20 to 28 ps and an XOR2, AO22 or full adder 35 to 50 ps at common loads.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
     - Plan
   * - Accumulate loop (A)
     - 40-bit add, saturation and select, about 600 ps
     - One stage, LVT, no timing exception
   * - Complex product
     - 12 x 12 multiply and 25-bit add, about 800 ps
     - Two stages (L1, L2)
   * - Amplitude multiply (P)
     - 19 x 8 multiply with rounding, about 600 ps
     - One stage
   * - SRAM read into the co-phasing sum
     - 218 ps typical access plus 10% for the typical-only view, then a four-input adder
     - One stage
   * - Normalizer
     - Leading-bit search over 16 values of 40 bits
     - Registered per value, then a maximum

LVT is the base threshold for flip-flops and clock buffers. SLVT is allowed where a path needs it, for at most 32% of the cells.

Power
-----

Power is measured at the typical corner on the routed design with its extracted parasitics and the activity of the testbench's sustained workload (``test=workload``, mode ``func``, ``clk`` at 941 ps), by the sign-off's power check. In run U the workload (23,006 cycles) annotated every pin that the sign-off counts, and one copy took 64.69 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Run U (mW)
   * - Clock network
     - 5.03
   * - Sequential
     - 1.73
   * - Combinational
     - 5.99
   * - Six SRAMs
     - 51.93
   * - Total
     - 64.69

The SRAM figure is an estimate. The sign-off adds the statement of work's estimates (6 mW for each 256x128, 4 mW for the 256x64, 34 mW for the six) to the figure from each SRAM's typical-only Liberty view. The static drop of run U is 0.96% on VDD (6.72 mV, worst at 202.4, 70.5 um) and 0.80% on VSS (5.62 mV, worst at 83.3, 76.1 um), against 3% on each rail, from the sign-off's IR drop check.

Sizing
------

``LANES`` is the size lever, allowed from 3 to 5. It also sets the throughput, one interferer vector every ``ceil(10 / LANES)`` cycles, and the target of 3 cycles holds at four or five lanes. The statement of work estimated about 50,000 placed cells, and the first floorplan was derived from about 9,500 scan flip-flops and 40,500 other cells. The first synthesis at four lanes gave 91,182 cells, and a lane costs about 3,500, so three lanes would give about 88,000 and five about 95,000 (run record "Sizing at the first synthesis and placement"). No setting of the lever comes near the estimate, and three lanes would miss the throughput target, so ``LANES`` is 4 and the planned size is corrected to about 89,000 synthesized and 97,000 placed cells. The design is neither padded nor cut to move the count.

The table gives the standard cells of run U in its final database (``6_final.odb``, ``make unit-cells``), by unit. Cells that the flow adds are counted apart from the units. Filler and decap cells (131,917 cells, 15,901.4 um²) and the six SRAMs (7,724.6 um²) are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
   * - Ingest (both streams)
     - 2,361
     - 444.1
   * - Sequencer and precoder
     - 22,175
     - 2,879.2
   * - Signal averager
     - 2,134
     - 255.3
   * - Lane 0
     - 5,602
     - 793.4
   * - Lane 1
     - 5,580
     - 791.5
   * - Lane 2
     - 4,973
     - 686.0
   * - Lane 3
     - 4,965
     - 682.0
   * - Lane preload and operand registers
     - 1,497
     - 298.7
   * - Write-back
     - 1,205
     - 110.7
   * - SINR front end
     - 20,114
     - 2,589.8
   * - Record queue and egress
     - 4,882
     - 855.1
   * - Ring and configuration
     - 9,258
     - 1,750.2
   * - Top level (reset synchronizers and glue)
     - 121
     - 11.7
   * - Clock tree
     - 395
     - 113.8
   * - Repair and hold buffers
     - 9,461
     - 789.1
   * - Scan port buffers and lockup latch
     - 49
     - 3.8
   * - Tie cells
     - 31
     - 1.4
   * - Taps
     - 5,626
     - 164.1
   * - Total
     - 100,429
     - 13,219.7

Without its taps, run U has 94,803 cells. The estimate undercounted the precoder and the SINR front end most. Together they hold about 42,300 cells, against about 16,100 and 21,600 at the first synthesis. The ring and the core's active table hold a 1,185-bit shift register with its update register, almost every register has a synchronous reset, and every register group has a clock gate.  Area recovery, for example dropping the reset of datapath registers, has not been done.
