Galena-IME verification
=======================

The design is checked against a bit-exact reference model in Python (``model/``). The model reads a configuration and the two input streams and writes the result records and counters that the block must produce. Its case generator writes every test case into ``tests/cases/``, and the self-checking testbench (``tb/``) drives the cases into the RTL or a netlist and compares every result beat.

Test case files
---------------

A case ``NAME`` is a set of files in ``tests/cases/`` that ``$readmemh`` can read. Each line holds one value in hexadecimal, with bit 0 in the last digit, and a file may start with ``//`` comment lines.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Layout
   * - ``NAME.cfg.hex``
     - configuration
     - 297 digits, the 1,185-bit ring configuration, bit 0 first into the ring
   * - ``NAME.ce.hex``
     - channel-estimate beat
     - 36 digits: ``tdata`` at bits 127:0, ``tuser`` at 134:128, ``tlast`` at 136
   * - ``NAME.cim.hex``
     - residual beat
     - 36 digits: ``tdata`` at bits 127:0, ``tuser`` at 133:128, ``tlast`` at 136
   * - ``NAME.rec.hex``
     - expected result beat
     - 20 digits: ``tdata`` at bits 63:0, ``tlast`` at 64
   * - ``NAME.rec_alt.hex``
     - expected result beat
     - As ``NAME.rec.hex``, with every resource run under the second configuration. Present only where ``NAME.cfg.hex`` has two lines.
   * - ``NAME.meta.hex``
     - figure
     - Line 0: channel-estimate beats. Line 1: residual beats. Line 2: expected result beats. Line 3: expected status word, with ``update_refused`` at 0. Line 4: resources. Line 5: interferer vectors of every resource but the first. Line 6: configurations.

The expected files assume that every beat of both streams is delivered in file order, that the first configuration is in place before the first packet, and, for ``rec_alt``, the second. Timing does not change the expected records, because pairing, dropping and skipping depend only on the order of each stream.

Testbench runs
--------------

The testbench ``galena_ime_tb`` (``tb/galena_ime_tb.sv``) holds one ``galena_ime`` as ``dut`` and reads one case from ``tests/cases`` with ``$readmemh``. You run it from the project root with ``+test=NAME``. ``+case=NAME`` gives a run another case, ``+seed=N`` changes its random gaps and ready pattern, and ``+period_ns`` sets the ``clk`` period, which is 0.941 ns by default. ``ring_clk`` runs at 10 ns from an offset of 3.217 ns, so its edges drift against those of ``clk``.

Every run asserts both resets at power-up, shifts the first configuration into the ring bit 0 first and updates it. Both input streams start in the first cycle after the core reset, so packets wait in their buffers until the configuration lands. The bench samples the ports at each rising edge and judges them, and changes its own inputs, at the falling edge. A source holds a beat until it is taken and drives random data while ``tvalid`` is low. In every run the bench checks that:

* every result record matches ``NAME.rec.hex`` bit for bit, or, for a case with two configurations, that all records of a resource match one of ``NAME.rec.hex`` and ``NAME.rec_alt.hex``, and that no resource after the first one on the second list goes back to the first,
* ``ce_tready``, ``cim_tready`` and ``rec_tvalid`` are low from the second rising ``clk`` edge after ``rst_n`` falls to the fourth edge after it rises, and a beat offered in the next cycle is taken,
* ``rec_tvalid``, ``rec_tdata`` and ``rec_tlast`` hold while ``rec_tready`` is low, except in the reset window,
* the status word captured at the end equals meta line 3, with ``update_refused`` set to the refusals that the run provokes.

A status word captured in mid-run must have no 8-bit counter above its final value, and a ``records_sent`` that the output had reached within the 16 ``ring_clk`` cycles before the capture. A run stops at the first error with a line that gives the cycle, the record, the beat and the expected value, followed by ``BENCH FAIL``. A missing case file or a line count that disagrees with the meta file fails the run, and so does a stretch of 12,000 cycles with no transfer on any stream, or the watchdog.

.. list-table::
   :header-rows: 1
   :widths: 12 10 53 25

   * - Run
     - Case
     - What it does
     - Covers
   * - ``workload``
     - workload
     - Keeps both inputs full and ``rec_tready`` high. Prints ``FIGURE vector_interval``, the cycles from the last beat of the first resource's last record to the last beat of the last record, divided by meta line 5, and fails above 3.00.
     - Throughput, R1, R16
   * - ``basic``
     - basic
     - Sends the case with no gaps. Four interferers have amplitude 128, so rounding ties occur.
     - Arithmetic, rounding ties, random serving precoders, R1
   * - ``single``
     - single
     - One interferer with one subband, then eight interferers with four subbands.
     - The 4-cycle PRB, R5
   * - ``saturate``
     - saturate
     - Sends full-scale channels and residual values near both rails, which drive the accumulators into ``sat40`` and the exponent to 24.
     - Saturation at every step, normalization
   * - ``errors``
     - errors
     - Short and long packets on both streams, missing and surplus residual records and a slot with ``n`` = 0, with 20% gaps on both inputs and ``rec_tready`` high 75% of the time. Captures the status in mid-run and checks every counter at the end. Then raises ``test_mode`` and asserts both resets, which must act before the next edge of their clock.
     - Framing by TLAST, pairing by tag, counters, reset bypass, R4, R11, R14
   * - ``late``
     - basic
     - Holds each even-numbered residual record until the result before it has left, and releases each odd-numbered one up to 15 cycles after the record before it, so records arrive after their subband is due or while the engine reads the residual bank.
     - Late residual record, bank priority, R5
   * - ``missing``
     - basic
     - Withholds the residual record of the last subband of a resource and every record of the next resource. The results are ``NAME.rec.hex`` without those subbands, and ``subband_skipped`` grows by the number withheld. The last record of the case is always sent, because the engine waits on an empty queue.
     - Skipped subbands, pairing by tag, R11
   * - ``backpressure``
     - backpressure
     - Gaps of 30% on both inputs. After the first record, holds ``rec_tready`` low until both inputs stall with the 102-record queue full, and checks that a status captured then shows exactly the records sent. Then releases the output with random ready and 500-cycle stalls.
     - Record queue, output hold, R14
   * - ``ring``
     - ring
     - Shifts the second configuration while resources run, and releases the held packets so that one resource straddles the update. Updates and shifts at one edge, then updates again while the request is pending. The last resource must run with the second configuration and ``update_refused`` must be 1.
     - Copy between resources, refusal, R2, R14, R16
   * - ``core_reset``
     - short
     - Sends the case, then starts it again and stops both streams a few beats into their first packet. With ``rec_tready`` low and a record waiting, asserts ``rst_n`` alone. In reset it updates the ring, shifts one bit and updates again, which must be refused. After the reset the first update must be copied and the case must come out exact, with ``update_refused`` at 1.
     - Core reset alone, R2, R3, R4, R11, R13
   * - ``ring_reset``
     - workload
     - Holds the core in reset with a request pending and resets the ring. No record may leave until a new configuration, whose shift starts in the first ring cycle after the reset, is updated. Then resets the ring while an update is acknowledged and updates in the first cycle after it, which must clear ``enable`` and stop selection. After a new configuration it updates and resets the ring alone while resources run, with every ring input high during the reset, and captures the status in the first cycle after it, which must be 0.
     - Ring reset alone, R2, R12, R15

The testbench does not see when a late subband starts, when a packet buffer is freed or any latency inside the engine, and it leaves ``scan_en`` and ``scan_in`` at 0 and raises ``test_mode`` only at the end of ``errors``.

Gate-level checks
-----------------

Two further simulations run on netlists rather than the RTL, each with Icarus Verilog and the kit's cell models (the LVT and SLVT cells are simulated by their RVT models, whose function is the same).

``make reset-sim`` drives the synthesized netlist, or with ``RESET_NETLIST`` the final one, through both resets with every register starting unknown, and fails if any control output (``ce_tready``, ``cim_tready``, ``rec_tvalid``, ``rec_tlast`` and ``ring_out``) is unknown after reset. The scan outputs are left out, because they show data flops that no reset clears. ``make reset-sim-fault`` removes the reset of the ``rec_tvalid`` register in a copy and passes only if the check then fails.

``make scan-sim`` traces the 24 scan chains of a netlist from ``scan_in[i]`` to ``scan_out[i]`` and fails on a broken or branching chain, a flop on two chains or on none, or a chain more than 5% from the mean length. It then holds ``scan_en`` and ``test_mode`` at 1, runs both clocks together at 10 ns and shifts a walking pattern and 503 pseudo-random bits through every chain at once. Each scan output must show the bits shifted in, after as many cycles as its chain has flops, inverted once per flop, with no unknown bit. The scan flops and the lockup latch switch 100 ps after the clock edge in this simulation, because the kit's models switch in zero time and a deep clock tree would otherwise let a flop take its neighbour's new value. ``make scan-sim-fault`` swaps two neighbouring flops of chain 7 in one copy and ties the test enable of the ring shift clock gate low in another, and passes only if the check fails on both. CI runs it on the netlist after global placement, and ``make signoff`` on the final netlist.

Results of run I
----------------

In the sign-off of run I the 11 testbench runs passed on the RTL, and again on the synthesized and the final netlist, each from three seeds and from an all-ones start. Coverage reached 915 of 915 lines and 306 of 306 branches. The mutation check caught 30 of 30 mutants and 20 of 20 control mutants. By its rule it set aside 22 drawn mutants without proof and drew others in their place, because each of them changed only an SRAM's idle pins, unused reads or word order, or scan mode. ``make scan-sim`` and ``make reset-sim`` passed on the final netlist of the same run.
