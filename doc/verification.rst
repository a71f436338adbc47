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
     - 18 digits. Line 0: channel-estimate beats. Line 1: residual beats. Line 2: expected result beats. Line 3: expected 72-bit status word after one pass, with ``update_refused`` at 0. Line 4: resources. Line 5: interferer vectors of every resource but the first. Line 6: configurations. Line 7: passes. Line 8: expected status word after every pass.

The expected files assume that every beat of both streams is delivered in file order, that the first configuration is in place before the first packet, and, for ``rec_alt``, the second. Timing does not change the expected records, because pairing, dropping and skipping depend only on the order of each stream.

A case with more than one pass is sent that many times in a row, both streams repeated whole. It holds a multiple of 16 resources, so that the sequence numbers run on across the repeat, and every pass gives the records of ``NAME.rec.hex`` again. The generator runs the model on the repeated streams to write line 8 and fails if any pass differs from the first. Only ``saturate`` has more than one pass.

The generator also fails if ``acc_saturated`` is not 0 in any case but ``saturate`` and ``ring``, so every other run checks that the counter stays at 0.

Testbench runs
--------------

The testbench ``galena_ime_tb`` (``tb/galena_ime_tb.sv``) holds one ``galena_ime`` as ``dut`` and reads one case from ``tests/cases`` with ``$readmemh``. You run it from the project root with ``+test=NAME``. ``+case=NAME`` gives a run another case, ``+seed=N`` changes its random gaps and ready pattern, and ``+period_ns`` sets the ``clk`` period, which is 0.941 ns by default. ``ring_clk`` runs at 10 ns from an offset of 3.217 ns, so its edges drift against those of ``clk``.

Every run asserts both resets at power-up, shifts the first configuration into the ring bit 0 first and updates it. Both input streams start in the first cycle after the core reset, so packets wait in their buffers until the configuration lands. The bench samples the ports at each rising edge and judges them, and changes its own inputs, at the falling edge. A source holds a beat until it is taken and drives random data while ``tvalid`` is low. In every run the bench checks that:

* every result record matches ``NAME.rec.hex`` bit for bit, or, for a case with two configurations, that all records of a resource match one of ``NAME.rec.hex`` and ``NAME.rec_alt.hex``, and that no resource after the first one on the second list goes back to the first,
* ``ce_tready``, ``cim_tready`` and ``rec_tvalid`` are low from the second rising ``clk`` edge after ``rst_n`` falls to the fourth edge after it rises, and a beat offered in the next cycle is taken,
* ``rec_tvalid``, ``rec_tdata`` and ``rec_tlast`` hold while ``rec_tready`` is low, except in the reset window,
* the status word captured at the end equals meta line 3 (line 8 in ``saturate``) in all 72 bits, with ``update_refused`` set to the refusals that the run provokes.

The bench reads the status word bit 0 first, right after a capture, and shifts 71 times. A status word captured in mid-run must have no 8-bit counter above its final value, and a ``records_sent`` that the output had reached within the 16 ``ring_clk`` cycles before the capture. ``acc_saturated`` is held to its final value in the ring case too, because the generator makes every subband of that case clamp alike under both configurations. A run stops at the first error with a line that gives the cycle, the record, the beat and the expected value, followed by ``BENCH FAIL``. A missing case file or a line count that disagrees with the meta file fails the run, and so does a stretch of 12,000 cycles with no transfer on any stream, or the watchdog.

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
     - Sends full-scale channels and residual values near both rails, which drive the accumulators into ``sat40`` and the exponent to 24, and clamps every accumulator value alone in its own subband (see "Saturation counter"). Resets the core 20 cycles after the second record, while the second resource runs and after the first resource has counted one clamped subband. With the core still in reset it updates the configuration and reads the status word, which must be 0 in all 72 bits. It then sends the case again from the start and checks the status word, ``acc_saturated`` at 37 included. Then sends the case six more times and checks meta line 8, in which ``acc_saturated`` has stopped at 255 after 259 clamped subbands.
     - Saturation at every step, normalization, ``acc_saturated`` and its reset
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
     - Shifts the second configuration while resources run, and releases the held packets so that one resource straddles the update. Updates and shifts at one edge, then updates again while the request is pending. The last resource must run with the second configuration and ``update_refused`` must be 1. The first and the last resource each clamp one subband under either configuration, so the final status must show ``acc_saturated`` at 2, which a capture that left bits 71:64 alone would not give.
     - Copy between resources, refusal, capture of bits 71:64, R2, R14, R16, E1
   * - ``core_reset``
     - short
     - Sends the case, then starts it again and stops both streams a few beats into their first packet. With ``rec_tready`` low and a record waiting, asserts ``rst_n`` alone. In reset it updates the ring, shifts one bit and updates again, which must be refused. After the reset the first update must be copied and the case must come out exact, with ``update_refused`` at 1.
     - Core reset alone, R2, R3, R4, R11, R13
   * - ``ring_reset``
     - workload
     - Holds the core in reset with a request pending and resets the ring. No record may leave until a new configuration, whose shift starts in the first ring cycle after the reset, is updated. Then resets the ring while an update is acknowledged and updates in the first cycle after it, which must clear ``enable`` and stop selection. After a new configuration it updates and resets the ring alone while resources run, with every ring input high during the reset, and captures the status in the first cycle after it, which must be 0.
     - Ring reset alone, R2, R12, R15
   * - ``power_up``
     - short
     - Drops both reset pins together before the first clock edge and releases ``rst_n`` after one to four ``clk`` edges and ``ring_rst_n`` after three or four ``ring_clk`` edges, by the seed. Sends packets and residual records with no configuration, which must give no record in 5 us and a status word of 0. Then stops ``clk``, raises a request through the ring, resets both domains and starts ``clk`` again, with the same checks. Then, with ``test_mode`` at 1 (changed with both clocks stopped for 10 ns), raises a request and resets both domains one, two, three and four ``clk`` edges later, with ``rst_n`` low across one edge, and no record may follow. Ends with the case configured, which must come out exact.
     - Power-up order of the resets, a request withdrawn by a ring reset, ``test_mode`` reset bypass

Saturation counter
------------------

The ``saturate`` case holds 16 resources, so that it can be repeated. Its first three are the arithmetic corners: full-scale channels with eight and four interferers on residual values near both rails, which clamp in three of their four subbands, and a resource with a zero residual that does not clamp. In the other 13 resources each of the 16 accumulator values is clamped alone in one subband. The generator draws random channel data for that subband and sets the value's residual so that the value touches its rail without passing it before the chosen step and passes it at that step. It keeps a draw only if the model shows no other value clamped, and for the first and last step no second clamp.

.. list-table::
   :header-rows: 1

   * - Values
     - Lane
     - Position
     - Clamped alone
   * - 0, 4 and 5, 12 and 13
     - 0
     - 0, 1, 2
     - 0 upward at the middle step, 4 (real) upward at the first step, 5 (imaginary) downward at the middle step, 12 (real) downward at the last step, 13 (imaginary) downward at the first step
   * - 1, 6 and 7, 14 and 15
     - 1
     - 0, 1, 2
     - 1 upward at the last step, 6 (real) downward at the first step, 7 (imaginary) upward at the last step, 14 (real) upward at the middle step, 15 (imaginary) upward at the first step
   * - 2, 8 and 9
     - 2
     - 0, 1
     - 2 upward at the last step, 8 (real) upward at the first step, 9 (imaginary) downward at the last step
   * - 3, 10 and 11
     - 3
     - 0, 1
     - 3 upward at the middle step, 10 (real) downward at the middle step, 11 (imaginary) upward at the first step

The first step is the preload step. Diagonal values only grow, so they are clamped at the middle or last step. These subbands run with one, two or three interferers. A clean subband follows a clamped one at once in each position, within a resource and across a resource boundary, so a flag that is not restarted at the first vector shows as an extra count. The rest of the case is 18 subbands with every value at a rail, which clamp from the first step, a subband skipped for a missing record between a clamped and a clean subband, and an older record with values at the rails that must be discarded without a count. One pass clamps 37 of its 49 subbands.

The testbench does not see when a late subband starts, when a packet buffer is freed or any latency inside the engine, and it leaves ``scan_en`` and ``scan_in`` at 0 and raises ``test_mode`` only at the end of ``errors`` and in ``power_up``.

Mutants and inserted faults
---------------------------

The sign-off's mutation check draws its own mutants from the RTL text, 30 over all modules and 20 more in control logic, and the project does not choose them. The few lines that versions 1.1 and 1.2 add are unlikely to be drawn, and the draw of the version 1.1 function checks (see "Results of version 1.1") holds none of them. The new logic is therefore covered by faults of the project's own. Each is a patch in ``tests/faults/`` that breaks one line of the saturation counter of version 1.1 or of the power-up mend of version 1.2, and each but ``flag_reset_lost`` has a ``[[fault]]`` entry in ``signoff/galena_ime.toml``. The sign-off's faults check applies every patch to its own copy of the project, repeats the bench runs on it, and passes a fault only when a run that passes on the clean copy fails. You run it alone with ``signoff run signoff/galena_ime.toml --only faults -j 4``, which takes about 20 minutes.

The table gives the verdicts of that command (``signoff`` 1.6d) on the version 1.1 RTL with the testbench of version 1.1 for the first 20 faults, where it passed with 20 of 20 caught in 1,264 s and the clean copy passed every run, and the runs that fail each fault of the power-up mend in a Verilator build of the bench from a zero start. A fault in the flags or the count shows as a wrong ``acc_saturated`` in the status word at the end of the first pass of ``saturate`` or at the end of ``ring``. The stop at 255 and bit 71 show only after the last pass of ``saturate``, and a fault in the counter's reset shows in the status word that ``saturate`` reads with the core in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Patch
     - What it breaks
     - Runs that fail
   * - ``imag_ignored``
     - A lane's flag ignores the imaginary part of its entries.
     - ``saturate``
   * - ``real_ignored``
     - A lane's flag ignores the real part of its off-diagonal entries.
     - ``saturate``
   * - ``diagonal_off``
     - Diagonal entries never set their flag.
     - ``saturate``, ``ring``
   * - ``no_restart``
     - A flag is not restarted at its subband's first vector.
     - ``saturate``, ``ring``
   * - ``preload_missed``
     - A flag ignores a clamp at the first step (preload plus product).
     - ``saturate``
   * - ``positive_only``
     - The real overflow condition sees only the upper rail.
     - ``saturate``
   * - ``negative_only``
     - The imaginary overflow condition sees only the lower rail.
     - ``saturate``
   * - ``lane0_dropped``
     - Lane 0's flags are left out of the count.
     - ``saturate``, ``ring``
   * - ``lane3_dropped``
     - Lane 3's flags are left out of the count.
     - ``saturate``, ``ring``
   * - ``sample_early``
     - The flags are sampled one cycle before lane 0's last write-back copy.
     - ``saturate``
   * - ``no_stop``
     - ``acc_saturated`` wraps instead of stopping at 255.
     - ``saturate``
   * - ``stop_254``
     - ``acc_saturated`` stops at 254.
     - ``saturate``
   * - ``counter_reset_lost``
     - ``acc_saturated`` keeps its value in reset.
     - ``saturate`` (read in reset)
   * - ``counter_enable_no_reset``
     - The enable of the counter's clock gate leaves out the internal reset.
     - ``saturate`` (read in reset)
   * - ``hold_zero``
     - The holding register takes 0 for ``acc_saturated``.
     - ``saturate``, ``ring``
   * - ``hold_bit7_low``
     - Bit 71 of the holding register is stuck at 0.
     - ``saturate``
   * - ``hold_bit0_high``
     - Bit 64 of the holding register is stuck at 1.
     - every run
   * - ``ring_word_zero``
     - The ring's status word has 0 at bits 71:64.
     - ``saturate``, ``ring``
   * - ``capture_low64``
     - A capture loads shift register bits 63:0 and leaves bits 71:64 as they were (design review, row E1).
     - every run but ``ring_reset``
   * - ``shift_skips_64``
     - The shift path through bits 72 to 64 is misaligned.
     - every run
   * - ``flag_reset_lost``
     - A lane's flag keeps its value in reset.
     - none, no entry in the configuration
   * - ``request_clear_lost``
     - The ring's request flop loses its clear from ``ring_rst_n`` and clears only on the ring's internal reset.
     - ``power_up``
   * - ``request_seen_lost``
     - The core copies on the first edge at which it sees the synchronized request.
     - ``power_up``

No run can catch ``flag_reset_lost``, and no port-level test can. The flags never reach a port. They reach ``acc_saturated`` only at a subband's last write-back copy, and every flag has by then been restarted at its entry's first update in that subband. A core reset drops the subband in flight, so a flag left set by the reset is overwritten before it is read, under any sequence of inputs. The saturate run reads the status word in reset, which checks the reset of ``acc_saturated`` given in the core reset table of the Galena-IME interface (section "Resets"), but it cannot show the flags. A bench that read them would need a path into the RTL, and the netlists that the gate-level runs of the same bench simulate do not have that path. The fault therefore stays a listed miss. Its patch is kept, and it has no ``[[fault]]`` entry, because the faults check fails on a fault that no run catches. A run of the check on that patch alone (``signoff`` 1.6d, from a copy of the configuration with that one entry) failed with "no item of bench went from pass to fail".

Power-up simulation
-------------------

The bench's runs all start from zeros in RTL simulation, so ``make power-up-sim`` repeats ``test=power_up`` from random power-up states. It builds the bench with Verilator's random initial values and runs it from 24 seeds with ``test_mode`` at 0 and at 1, at four lanes and at five (from a copy of ``galena_ime.sv`` with the other default), three runs at a time. It fails if any run fails, times out or ends in a line it cannot read, and if fewer than half the starts show distinct ``rec_tdata`` values before the first edge, which would mean that the flops did not start at random values. ``make power-up-sim-fault`` runs it at four lanes on a copy of the RTL with the request clear and the core's second sighting both taken out, and passes only if the check fails.

Gate-level checks
-----------------

Two further simulations run on netlists rather than the RTL, each with Icarus Verilog and the kit's cell models (the LVT and SLVT cells are simulated by their RVT models, whose function is the same).

``make reset-sim`` drives the synthesized netlist, or with ``RESET_NETLIST`` the final one, through both resets with every register starting unknown, and fails if any control output (``ce_tready``, ``cim_tready``, ``rec_tvalid``, ``rec_tlast`` and ``ring_out``) is unknown after reset. The scan outputs are left out, because they show data flops that no reset clears. ``make reset-sim-fault`` removes the reset of the ``rec_tvalid`` register in a copy and passes only if the check then fails.

``make scan-sim`` traces the 24 scan chains of a netlist from ``scan_in[i]`` to ``scan_out[i]`` and fails on a broken or branching chain, a flop on two chains or on none, or a chain more than 5% from the mean length.

It also traces the clock pin of every scan flop and lockup latch back to its input port, through buffers, inverters and clock gates. A clock that reaches no port that way fails the check, and an inverted clock counts as a clock of its own. Along each chain, wherever a flop's clock differs from that of the flop before it, a lockup latch on the launching flop's clock must lie between the two. A change of clock with no latch fails, and so does one whose only latch is on the capturing clock. The shift simulation cannot find such a hop, because it runs both clocks in phase with the same cell delays, and neither can the sign-off, because hold between ``ring_clk`` and ``clk`` is cut in both modes (design review, row E4). The trace prints each change of clock with its latch and the number of flops on each clock.

If the chains are sound, the check then holds ``scan_en`` and ``test_mode`` at 1, runs both clocks together at 10 ns and shifts a walking pattern and 503 pseudo-random bits through every chain at once. Each scan output must show the bits shifted in, after as many cycles as its chain has flops, inverted once per flop, with no unknown bit. The scan flops and the lockup latch switch 100 ps after the clock edge in this simulation, because the kit's models switch in zero time and a deep clock tree would otherwise let a flop take its neighbour's new value. ``make scan-sim-fault`` damages three copies of the netlist. It swaps two neighbouring flops of chain 7 in the first, ties the test enable of the ring shift clock gate low in the second, and in the third removes the first lockup latch that it finds and moves the latch's load onto its data input. It passes only if the check fails on all three, the third with a change of clock from ``ring_clk`` to ``clk`` with no lockup latch. The third copy has to be caught by the clock trace, because the shift simulation alone passed on a copy of run L's netlist without its latch. CI runs both targets on the netlist after global placement, and ``make signoff`` runs ``make scan-sim`` on the final netlist.

Run on run L's final netlist, the check with the clock trace passed. It found 9,620 flops on ``clk`` and 2,440 on ``ring_clk``, with one change of clock, on chain 4 through ``scan_lockup_4``, and the shift passed on every chain. It passed in the same way on run L's stitched netlist after global placement. Under ``make scan-sim-fault`` the check failed on all three copies of both netlists, as it must. On the patched netlist after global placement of version 1.1 it shifted 24 chains of 503 to 505 flops (run record "Functional ECO for version 1.1"). On the final netlists of run M and of run N, in the routed-design checks of ``make signoff``, it traced 9,691 flops on ``clk`` and 2,448 on ``ring_clk`` with one change of clock, through the lockup latch, and the shift passed on all 24 chains of 505 to 507 flops.

Results of run I
----------------

In the sign-off of run I the 11 testbench runs of version 1.0 passed on the RTL, and again on the synthesized and the final netlist, each from three seeds and from an all-ones start. Coverage reached 915 of 915 lines and 306 of 306 branches. The mutation check caught 30 of 30 mutants and 20 of 20 control mutants. By its rule it set aside one drawn mutant without proof and drew another in its place, because it changed only an address pin of ``u_sig_ram`` (mutant 22 in its list). ``make scan-sim`` and ``make reset-sim`` passed on the final netlist of the same run.

Results of version 1.1
----------------------

The function checks of version 1.1 ran with ``signoff`` 1.6d on the version 1.1 RTL and the cases of this version, in three runs:

* the first run, ``signoff run signoff/galena_ime.toml --only design,bench,coverage,mutants -j 4``, on this testbench before the saturate run read the status word in reset,
* the second run, ``signoff run signoff/galena_ime.toml --only design,bench,coverage -j 4``, on the testbench as it stands,
* the faults run, ``signoff run signoff/galena_ime.toml --only faults -j 4``, on the testbench as it stands.

Each gave SIGNOFF PARTIAL with every check that it ran passing.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - Check
     - Result
     - Run
   * - Bench
     - 11 of 11 runs pass, 8.8 s of RTL simulation in all. ``test=saturate`` takes 52,070 cycles (51,050 in the first run), ``FIGURE vector_interval`` is 3.00.
     - second, also passed in the first
   * - Coverage
     - 924 of 924 lines and 310 of 310 branches
     - first and second
   * - Mutants
     - 30 of 30 and 20 of 20 control mutants caught, none of them in the logic that version 1.1 adds. The same mutant as in run I (an address bit of ``u_sig_ram``) was set aside by the check's rule and redrawn.
     - first
   * - Faults
     - 20 of 20 faults caught in 1,264 s (see "Mutants and inserted faults")
     - faults run

The mutation check was not repeated on the testbench as it stands. Gate-level simulation, ``make scan-sim`` and ``make reset-sim`` were not part of these runs. The status read in reset uses only the ring ports, so the gate-level runs of the bench can make it as well.
