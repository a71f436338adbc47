Galena-IME interface
====================

Galena-IME takes port channel estimates and CSI-IM residual covariance records on two 128-bit AXI4-Stream inputs, and sends one result record for every CSI-RS resource and 16-PRB subband on a 64-bit AXI4-Stream output. It is configured through a daisy-chained register ring on its own clock. This page gives everything that you can see at the ports and in the ring. The arithmetic behind each result field is in the Galena-IME specification, section "Arithmetic".

Ports
-----

All stream ports are sampled on the rising edge of ``clk``. The ring ports are sampled on the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ce_tdata``
     - in
     - 128
     - clk
     - Port channel estimate word
   * - ``ce_tvalid``
     - in
     - 1
     - clk
     - Channel-estimate beat valid
   * - ``ce_tready``
     - out
     - 1
     - clk
     - Channel-estimate beat accepted
   * - ``ce_tlast``
     - in
     - 1
     - clk
     - Last beat of a resource packet
   * - ``ce_tuser``
     - in
     - 7
     - clk
     - Resource tag, read on the first beat of a packet
   * - ``cim_tdata``
     - in
     - 128
     - clk
     - Residual covariance word
   * - ``cim_tvalid``
     - in
     - 1
     - clk
     - Residual beat valid
   * - ``cim_tready``
     - out
     - 1
     - clk
     - Residual beat accepted
   * - ``cim_tlast``
     - in
     - 1
     - clk
     - Last beat of a residual record
   * - ``cim_tuser``
     - in
     - 6
     - clk
     - Record tag, read on the first beat of a packet
   * - ``rec_tdata``
     - out
     - 64
     - clk
     - Result record word
   * - ``rec_tvalid``
     - out
     - 1
     - clk
     - Result beat valid
   * - ``rec_tready``
     - in
     - 1
     - clk
     - Result beat accepted by the sink
   * - ``rec_tlast``
     - out
     - 1
     - clk
     - Last beat of a result record
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - Ring serial input
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - Ring serial output, bit 0 of the shift register
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - Shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - Copy the shift register into the update register
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     - Load the status word into the shift register
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Reset synchronizer bypass, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - clk
     - Scan chain outputs, low in the RTL until the chains are stitched

Every stream follows AXI4-Stream. ``ce_tready``, ``cim_tready`` and ``rec_tvalid`` do not depend combinationally on any input, and ``rec_tdata``, ``rec_tlast`` are held while ``rec_tvalid`` is high and ``rec_tready`` low. Sources may assert ``tvalid`` whenever they like and must hold a beat until it is taken.

Channel-estimate packets
------------------------

One packet carries the port channel estimates of one CSI-RS resource, for one to four whole 16-PRB subbands. It has 64 beats a subband, so 64, 128, 192 or 256 beats. Beat ``b`` is the word of PRB ``b / 4`` and port ``b % 4`` (integer division), so subband ``k`` covers beats ``64k`` to ``64k + 63``.

.. list-table:: Channel-estimate word
   :header-rows: 1

   * - Bits
     - Field
   * - ``32a + 15 : 32a``
     - Real part of receive antenna ``a`` (``a`` = 0 to 3), Q1.15
   * - ``32a + 31 : 32a + 16``
     - Imaginary part of receive antenna ``a``, Q1.15

.. list-table:: ``ce_tuser`` on the first beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``2:0``
     - Configuration slot of the resource (0 to 7)
   * - ``6:3``
     - Resource sequence number (0 to 15, counting up by one a resource and wrapping)

``ce_tuser`` is read on the first beat of a packet only. A packet is accepted when its ``ce_tlast`` comes on beat 64, 128, 192 or 256. A packet with ``ce_tlast`` on any other beat, or with no ``ce_tlast`` by beat 256, is dropped whole and counts once in ``ce_dropped`` when its ``ce_tlast`` is taken. Beats after the 256th are taken and thrown away until ``ce_tlast``. A dropped packet produces no record and frees its buffer.

The block has two packet buffers, filled in turn. ``ce_tready`` is high while a buffer is free and stays low while neither is free, so a source that is ahead of the engine waits. A buffer is free again in the cycle after the engine has read the last PRB of its resource.

Residual records
----------------

One packet of five beats carries the CSI-IM residual covariance of one resource and subband. The record is 640 bits, the concatenation of the five words with beat 0 at bits 127:0. It holds 16 values of 40 bits, two's complement, value ``v`` at record bits ``40v + 39 : 40v``. Values straddle word boundaries.

.. list-table:: Covariance values, in record order
   :header-rows: 1

   * - Value
     - Entry
   * - 0 to 3
     - ``R00``, ``R11``, ``R22``, ``R33`` (real diagonal)
   * - 4, 5
     - ``R01`` real, imaginary
   * - 6, 7
     - ``R02`` real, imaginary
   * - 8, 9
     - ``R03`` real, imaginary
   * - 10, 11
     - ``R12`` real, imaginary
   * - 12, 13
     - ``R13`` real, imaginary
   * - 14, 15
     - ``R23`` real, imaginary

.. list-table:: ``cim_tuser`` on the first beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``1:0``
     - Subband index within the resource (0 to 3)
   * - ``5:2``
     - Resource sequence number, as on ``ce_tuser``

A packet whose ``cim_tlast`` comes on beat 5 is accepted into the residual queue. Any other packet is dropped and counts once in ``cim_dropped`` when its ``cim_tlast`` leaves the input buffer, and beats after the fifth are thrown away until ``cim_tlast``. The queue holds 51 records. ``cim_tready`` stays low while it is full, and the first beat of the next record can wait in the input buffer. It can also fall for up to five cycles while the engine reads the five words of a record from the queue, because each read wins the memory port.

Pairing of records and subbands
-------------------------------

Records are paired with subbands by tag, not by order. A subband's key is its 4-bit sequence number and 2-bit subband index, read as the 6-bit number ``4 * sequence + subband``. For the next subband that the engine will run (key ``K``), the record at the head of the residual queue (key ``H``) is handled by ``d = (H - K) mod 64``:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Outcome
   * - 0
     - The record belongs to the subband and is preloaded into its accumulators.
   * - 32 to 63
     - The record is older than the subband. It is discarded and counts in ``residual_discarded``, and the next head is examined.
   * - 1 to 31
     - The subband has no record. It is skipped, produces no result record and counts in ``subband_skipped``. The next subband is then examined against the same head.
   * - queue empty
     - The engine waits.

The outcome therefore depends only on the order of each stream, not on their timing. A lost or dropped packet on either stream costs the affected subbands and nothing after them. Sources must keep the two streams fewer than 8 resources apart, so that ``d`` is read correctly.

Result records
--------------

Each subband that runs produces one record of nine 64-bit beats, with ``rec_tlast`` on beat 8. Records leave in the order in which their subbands ran. With the record queue empty and ``rec_tready`` high, the first beat of a subband's record is taken at edge ``15T + E n + 27``, counted from the subband's first read, with ``T``, ``E`` and edge 0 as in the Galena-IME specification, section "Schedule".

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``3:0``
     - Resource sequence number
   * - 0
     - ``6:4``
     - Configuration slot
   * - 0
     - ``8:7``
     - Subband index
   * - 0
     - ``13:9``
     - Shared exponent ``e`` (0 to 24)
   * - 0
     - ``17:14``
     - Interferer count of the resource (1 to 8)
   * - 0
     - ``63:18``
     - Zero
   * - 1 to 4
     - ``16j + 15 : 16j``
     - Mantissa of covariance value ``4 (beat - 1) + j``, 16-bit two's complement, in record order
   * - 5
     - 63:0
     - Signal channel sum, antennas 0 and 1: real 0 at bits 15:0, imaginary 0, real 1, imaginary 1 at bits 63:48
   * - 6
     - 63:0
     - Signal channel sum, antennas 2 and 3, in the same layout
   * - 7
     - 63:0
     - Signal power, unsigned
   * - 8
     - 63:0
     - Quadratic form, two's complement

The record queue between the accumulators and the output holds 102 records. While the sink holds ``rec_tready`` low, the engine goes on until the queue is full, then admits no new subband. Nothing is lost, because the input streams see ``ce_tready`` and ``cim_tready`` fall once the packet buffers and the residual queue are full.

Register ring
-------------

The ring is a 1,185-bit shift register with an update register of the same length behind it, clocked by ``ring_clk``. At each rising edge, with the ring out of reset:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Action
   * - ``ring_capture`` = 1
     - Shift register bits 71:0 take the status word as it was before the edge. Bits above 71 keep their value. ``ring_shift`` is ignored.
   * - ``ring_capture`` = 0, ``ring_shift`` = 1
     - The shift register moves one place toward bit 0. Bit 1,184 takes ``ring_in``.
   * - ``ring_update`` = 1, no request pending
     - The update register takes the shift register as it was before the edge, and a configuration request is raised.
   * - ``ring_update`` = 1, a request pending
     - The update is refused, the update register keeps its value and ``update_refused`` counts one.

``ring_out`` is shift register bit 0, so you write a configuration by shifting its bit 0 in first and its bit 1,184 last, and you read the status word bit 0 first, right after a capture. ``ring_update`` acts on the value before the edge, so it can share an edge with ``ring_shift`` or ``ring_capture``.

The core copies the update register into its active table at the fourth or fifth ``clk`` edge after the ``ring_clk`` edge that raises the request. The request is pending until the acknowledgement has risen and fallen again through the ring's synchronizer, so an update at any of the five ``ring_clk`` edges after the raising edge is refused. Then every resource that the engine selects later uses the new table. The engine selects a resource when the previous resource's last subband starts or is skipped, or, with the engine idle, as soon as the resource's packet is complete. A resource therefore runs with one configuration from start to end.

.. list-table:: Configuration layout (shift and update register)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``enable``. At 0 the engine selects no new resource, and packets wait in their buffers.
   * - ``148s + 4 : 148s + 1``
     - Slot ``s`` (0 to 7) interferer count ``n``, 0 to 8. Values 9 to 15 are read as 8.
   * - ``148s + 16h + 12 : 148s + 16h + 5``
     - Slot ``s``, hypothesis ``h`` (0 to 8), port phases. Port ``p`` has phase ``c_p`` at bits ``2p + 1 : 2p`` of the field, and coefficient ``j`` to the power ``c_p``.
   * - ``148s + 16h + 20 : 148s + 16h + 13``
     - Slot ``s``, hypothesis ``h``, amplitude, unsigned 8-bit

Hypothesis 0 is the serving precoder. Hypotheses 1 to ``n`` are the interferers. A resource whose slot has ``n`` = 0 is dropped when it is selected, produces no record and counts in ``resource_dropped``.

.. list-table:: Status word (captured into shift register bits 71:0)
   :header-rows: 1

   * - Bits
     - Counter
     - Counts
   * - 7:0
     - ``ce_dropped``
     - Channel-estimate packets dropped for their length
   * - 15:8
     - ``cim_dropped``
     - Residual packets dropped for their length
   * - 23:16
     - ``residual_discarded``
     - Residual records discarded as older than the next subband
   * - 31:24
     - ``subband_skipped``
     - Subbands skipped for a missing residual record
   * - 39:32
     - ``resource_dropped``
     - Resources dropped for a slot with no interferer
   * - 47:40
     - ``update_refused``
     - Ring updates refused while a request was pending
   * - 63:48
     - ``records_sent``
     - Result records sent, counted at ``rec_tlast`` and wrapping at 65,536
   * - 71:64
     - ``acc_saturated``
     - Subbands in which ``sat40`` clamped at least one accumulator value

``acc_saturated`` counts a subband when ``sat40`` clamped any accumulator value in it, in any lane, at any step, the first step (preload plus product) included, in the real or the imaginary part. A subband counts once however many values were clamped. It counts at the clock edge at which the subband's covariance is copied into the write-back shadows, so the count is up to date before the subband's result record leaves. A skipped or dropped subband counts nothing. The result record itself does not show saturation, so you compare ``acc_saturated`` before and after a run of subbands to learn whether any of them was clamped.

The 8-bit counters stop at 255. Every counter but ``update_refused`` lives in the ``clk`` domain. The core copies them all at one ``clk`` edge into a holding register and hands that copy to the ring over a request and acknowledge pair, so a captured word is always a set of values that the counters held together. The copy is refreshed continually, and a captured word is at most 12 ``ring_clk`` cycles old while ``clk`` runs.

``acc_saturated`` is new in version 1.1. In version 1.0 the status word is 64 bits wide, and a capture loads shift register bits 63:0 only.

Shared resources
----------------

Wherever two requests can meet, the outcome is fixed:

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Residual bank
     - Queue write from ``cim_`` and preload read by the engine in one cycle
     - The read takes five cycles and wins each of them. The write waits in the input buffer, and ``cim_tready`` can fall for up to five cycles.
   * - Covariance banks
     - Write-back and read by the SINR front end in one cycle
     - The write wins, and the read waits a cycle. Only the result timing can show it.
   * - Signal SRAM
     - Write by the signal averager and read by the SINR front end in one cycle
     - The write wins, and the read waits a cycle.
   * - Packet buffers
     - Filling and reading
     - Never meet. A buffer is filled only while free and read only while complete.
   * - Active table
     - Ring update copy and resource selection at one ``clk`` edge
     - The selection takes the table as it was before the edge.
   * - Shift register
     - ``ring_capture`` and ``ring_shift`` at one edge
     - The capture wins.
   * - Update register
     - ``ring_update`` while a request is pending
     - Refused and counted.
   * - Record queue
     - A subband ready to start with 102 records queued
     - The subband waits until a record has been sent.

Resets
------

Each reset is asserted asynchronously at its pin and acts inside the block on the clock edges of its own domain. The block counts edges of that domain's clock from the pin change.

.. list-table:: Core reset (``rst_n``)
   :header-rows: 1

   * - When
     - What you see
   * - From the second rising ``clk`` edge after ``rst_n`` falls
     - ``ce_tready``, ``cim_tready`` and ``rec_tvalid`` are low. Beats taken at the first two edges are dropped with the rest of the data in flight.
   * - While the core is in reset
     - Both packet buffers, the residual queue, the record queue and every accumulator are emptied. The active table is cleared, so ``enable`` is 0 and every slot has ``n`` = 0. A record that was leaving stops without ``rec_tlast``.
   * - While the core is in reset
     - The core's counters (``ce_dropped``, ``cim_dropped``, ``residual_discarded``, ``subband_skipped``, ``resource_dropped``, ``records_sent`` and ``acc_saturated``) are 0. A subband that was running is dropped and does not count in ``acc_saturated``.
   * - After the fourth rising ``clk`` edge after ``rst_n`` rises
     - ``ce_tready`` and ``cim_tready`` are high, and a beat offered in that cycle is taken at the next edge as the first beat of a packet. A configuration request still pending in the ring is copied at the sixth rising ``clk`` edge after ``rst_n`` rises.

Sources must restart on a packet boundary after a core reset. The ring is not touched by a core reset.

.. list-table:: Ring reset (``ring_rst_n``)
   :header-rows: 1

   * - When
     - What you see
   * - From the fall of ``ring_rst_n``
     - A pending request is withdrawn, and ``ring_update`` is ignored. The update register keeps its value, so a copy that the core has already started finishes with intact contents.
   * - From the second rising ``ring_clk`` edge after the fall
     - ``ring_out`` is 0. The first two edges still act on ``ring_shift`` and ``ring_capture``. From the third edge the shift register, the ring's status copy and ``update_refused`` are 0.
   * - From the third edge after the fall to the fourth after the rise
     - ``ring_shift`` and ``ring_capture`` are ignored as well. The core, its active table and the running resource are not touched.
   * - After the fourth rising ``ring_clk`` edge after ``ring_rst_n`` rises
     - The ring acts on its inputs again from the next edge. A capture in that cycle loads the status word, which is 0 until the first hand-over after the reset completes.

``ring_rst_n`` must stay low for at least two ``ring_clk`` cycles. A request withdrawn by a ring reset may still be copied, if the core saw it before the withdrawal reached it. The copy then comes at the first or second rising ``clk`` edge after the fall of ``ring_rst_n``, counting only edges while ``clk`` runs, and never later.

At power-up, ``ring_rst_n`` must be low before ``rst_n`` rises, with a rising ``clk`` edge between the two (Galena-IME integration, section "Resets"). The request and the update register power up at unknown values, and only a ring reset clears the request. If the core leaves its reset before the ring has been reset, it can copy the update register's power-up contents as a configuration. ``enable``, the interferer counts and the hypotheses are then unknown, and packets can run with them and produce records, until you write a configuration through the ring or reset the core again after a ring reset.
