Functional ECO for version 1.1
==============================

Version 1.1 adds the status counter ``acc_saturated`` (the Galena-IME specification, section "Covariance", and the interface, section "Status word"). It is built as a functional ECO on version 1.0's routed layout, not as a new run from the RTL. The RTL changes only for this function (commit 0e29966). Run M is the first ECO of this record: ``make base`` rebuilt version 1.0 from commit 8001ea9 by that commit's own flow in ``build/base``, ``make eco-dry`` ran the post-route round on it with an empty edit list, and ``make eco`` patched it, placed the spare cells and ran the round again. It failed the sign-off on three points. Run N, ``make signoff`` from a clean checkout after the changes that those failures called for, passed it and is version 1.1 as released (section "Run N" below).

The rebuilt base equals run L. Its final netlist, DEF and SDC have the same checksums as run L's, and its detailed route passed through the same violation counts (7,614 at 80% of the first pass).

Patch
-----

No tool computes a functional patch here, so ``flow/eco_patch.py`` writes one. It reads two dumps made by ``scripts/eco_dump.tcl``, one of the database to patch and one of the resynthesized netlist (``1_synth.odb`` of ``make synth``, whose ``1_2_yosys.v`` is the sign-off's ``files.synth``). Registers, ports and SRAM outputs are matched by name. Every other net of the new netlist is matched to a base net by structure (the same cell function on the same inputs, through buffers, inverter pairs, sizes and swapped pins) or by a simulation of 1,024 patterns, in half of which every bus but its top bit takes one value, so that sums reach their rails. A match by simulation stands only when z3 proves it over the cone down to the shared registers and ports. In run M the mapping proposed 466 such matches over five rounds, z3 proved 443 and refuted 23, and the cones behind the refuted ones were copied instead. The cell models are held to the Liberty functions of every cell in use (``make eco-models``), and ``make eco-models-fault`` must fail on a Liberty copy whose AOI21 has lost an inversion. That check found the one model error of the first version, which had read AOI and OAI cells as not inverting, so that 18 registers failed the sign-off's equivalence on the first trial.

The patch copies the cones of the registers that the function adds or changes, names only those registers, the clock gates and named nets, and finds the rest by the mapping, so the same script applies to the stitched netlist after global placement and to the routed database. Registers outside the function keep their base cones, and the sign-off's equivalence check proves them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells added
     - Cells removed
     - Registers
   * - Lanes (``u_engine``)
     - 582
     - 0
     - 10 flags added
   * - Configuration (``u_config``)
     - 54
     - 0
     - 8 counter bits, 8 holding bits and one clock gate added
   * - Ring (``u_ring``)
     - 32
     - 8
     - 8 copy bits added, bits 71:64 renamed, moved to the capture gate and given new data cones
   * - Total
     - 668
     - 8
     - 35 added, 8 changed

The lanes take most of the cells because the base has no net for the clamp condition. Its saturation select was synthesized into per-bit logic, so the patch rebuilds the top carries of each lane's two adders (144 of the 668 cells are inverters of proved complement matches). The new flops join chains after a flop of their own clock: the eight ``ring_clk`` flops go ahead of the lockup latch on chains 0 to 3, and the 26 ``clk`` flops and the new clock gate's registers are spread over the other chains.

On the base's stitched netlist after global placement (CI's proof), the patch gives the same 668 cells. ``signoff run ... --only structure,crossings,equiv`` on that netlist passed all three checks, with equivalence proved against the new synthesized netlist with ``scan_en`` and ``test_mode`` at 0. ``make scan-sim`` shifted all 24 chains of 503 to 505 flops.

Post-route round
----------------

``flow/eco.tcl`` is one round on the routed base: the base's parasitics at both corners, fillers removed, incremental global routing opened, the patch placed beside what it connects and legalized with every other cell locked, the spare cells in the sites left free, repair of design rules, setup and hold at both corners, detailed placement with every unchanged cell locked again, wires destroyed only on nets whose pins changed or moved, incremental global routing closed, detailed routing, antenna repair while any is found, fillers, supply connection and a report from a new extraction. It writes ``6_1_fill.odb``, and the flow's final report and GDS steps follow.

The round's constraints are the base's, without two things that the sign-off does not judge: the pre-route hold margins on the SRAM clock pins and input port registers, and the flow's fanout limit of 24. In run M the repair margins were 10 ps for setup, 3 ps for hold and 5% for slew and load (``ECO_SETTINGS`` in ``eco.mk``), all below what the base already has, so the round left the base's own paths alone. Run N repairs hold to 5 ps (below).

Dry run
-------

The first dry run, on a copy of run L's database with the round as first written, made the router lay untouched nets anew, as version 1.0's attempts had done:

::

   ECO cells: 112 added, 131630 removed, 0 resized, 0 moved
   ECO nets: 221 to route again
       Completing 20% with 0 violations.
       Completing 30% with 862313 violations.
       elapsed time = 00:04:45, memory = 35357.51 (MB).

It was stopped there. The 112 cells were its own repair: the pre-route pin margins in the base's SDC made 105 hold "violations", the fanout limit three more, and the removed count still held the fillers. The router's violations had another cause, found by cutting the round down:

.. list-table::
   :header-rows: 1

   * - Session
     - Design
     - First pass of the detailed route
   * - Base read, fillers removed, ``detailed_route``
     - run L's database
     - 3 violations at 30% (stopped there)
   * - Base read, fillers removed, ``detailed_route``
     - the platform's gcd
     - 4 violations
   * - ``extract_parasitics`` in the session, then as above
     - the platform's gcd
     - 5,699 violations
   * - SPEF from another session's extraction, incremental global routing opened and closed, then as above
     - the platform's gcd
     - 4 violations

Extraction in the same session changes how the router reads the routed wires of every net. The round now extracts the base in a session of its own (``flow/eco_extract.tcl``) and reads its SPEF, and extracts the new wires only after the database is written.

The dry run of run M (``make eco-dry``, excerpt ``runs/excerpts/m_dry_run.txt``) found one net over its load limit at the 5% margin and buffered it, and repaired no setup or hold. Two nets were routed again. The router's first pass read 16 violations and its sixth none. Against the base, 7 nets had other wires and one was new (``scripts/eco_wires.py``), and the sign-off's ``[frozen]`` check on the dry run's database gave 1 cell added, none removed, resized or moved, and 6 nets rerouted. No group's worst slack moved by more than 0.39 ps at either corner.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Before
     - After
   * - Setup ``clk``, SS
     - 20.36
     - 20.36
   * - Hold ``clk``, SS
     - 12.23
     - 12.21
   * - Hold ``ring_clk``, SS
     - 24.14
     - 24.53
   * - Setup ``clk``, FF
     - 180.65
     - 180.54
   * - Hold ``clk``, FF
     - 4.57
     - 4.57
   * - Hold ``ring_clk``, FF
     - 4.66
     - 4.96

ECO round
---------

``make eco`` applied the patch to the rebuilt base and placed 45 spare islands of 11 cells (``flow/eco_spares.tcl``: inverters, NAND2, NOR2, AOI21, OAI21, XOR2, buffers, a tie cell and a scan flop, in free sites over the core). Repair then buffered one net for load and added 98 hold buffers at 59 endpoints, most of them on the scan links that the new flops and the spare flops had joined. The round counted 1,270 cells added and 16 removed, because the eight renamed ring flops count once under each name. Detailed routing took 1,628 nets and converged in seven passes (4,233, 528, 470, 33, 3, 3 and 0 violations), 24 minutes at eight threads with a peak of 33.9 GB.

The report from the new extraction showed what that repair had not seen:

::

   ECO after:
   worst slack max 2.8
   worst slack min -13.7
   u_engine/u_lanes/g_lane[1].u_lane/g_position[0].saturated_flag$_SDFF_PP0_/SE  320.00  412.25  -92.25 (VIOLATED)
   u_result/u_queue/g_entry[5].stored[3]$_DFF_P_/SE  320.00  353.89  -33.89 (VIOLATED)
   u_ring/shift_low[68]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_L)  152.60  138.94  -13.66 (VIOLATED)

The round repairs before any new wire exists, and OpenROAD then estimates the new and changed nets by wire-load models (EST-0027). Scan-enable nets that took new flops came out too slow, and the hold check at the scan inputs of the moved ring flops, now clocked from the capture gate's leaves, failed by up to 13.7 ps. The worst setup slack fell from +20.4 to +2.8 ps at a precoder register (``vector_imag[35]``), a path that was not traced further.

Repair round
------------

``make eco-repair`` (``flow/eco_repair.tcl``) runs the same round again on the first round's database, with its extracted SPEF and without patch or spare cells. It buffered the slow scan-enable net (two buffers and one resize), swapped the threshold of one cell on the precoder path, and added 19 hold buffers at 11 endpoints. 39 nets were routed again in six passes (86, 11, 7, 1, 1 and 0 violations), and the stage took 2,030 s. Its report from the new extraction shows no slew or load over the limit.

.. list-table::
   :header-rows: 1

   * - Worst slack in the flow's own report (ps)
     - Base (run L)
     - After the ECO round
     - After the repair round
   * - Setup ``clk``, SS
     - 20.36
     - 2.76
     - 16.11
   * - Hold ``clk``, SS
     - 12.23
     - 1.75
     - 14.46
   * - Hold ``ring_clk``, SS
     - 24.14
     - -7.87
     - 19.90
   * - Setup ``clk``, FF
     - 180.65
     - 180.68
     - 180.42
   * - Hold ``clk``, FF
     - 4.57
     - 0.29
     - 4.10
   * - Hold ``ring_clk``, FF
     - 4.66
     - -13.66
     - 4.81

The worst setup path after the repair ends at a lane 3 accumulator, whose adder now drives the copied carry logic of the clamp flags as well. Against the base, ``scripts/eco_wires.py`` counts 1,000 nets with other wires, 878 new nets and 8 gone.

Sign-off
--------

``make signoff`` then found every stage up to the repair round current, wrote the views from run M's ``6_final.odb`` and ran ``signoff`` 1.6d with ``--record`` (``runs/excerpts/m_signoff.txt``). It gave SIGNOFF FAIL with 27 checks passing and three failing:

::

   fail hold/func/FF: -0.001756 ns (at least 0), u_config/config_slots[471]$_DFF_P_/QN to u_config/acc_saturated[3]$_SDFF_PP0_/SI; 1 of 24658 endpoints miss
   fail slew/func/TT: 70.779 ps (at most 60), u_config/acc_saturated[4]$_SDFF_PP0_/CLK; 46 of 12148 pins over
   error registers: 4 of 12147 registers' next states are undecided: spare_27_flop, spare_28_flop, spare_30_flop, spare_37_flop

The first two come from the counter's new clock gate. The patch copies it from the synthesized netlist as an ICGx1 and places it among its fan-in, and no step of the rounds repairs a clock net. Its eight flops see a slew of up to 70.8 ps at TT and a clock about 40 ps later than the flop that launches one of their scan inputs, which the flow's own timing had put at 4.1 ps or more of hold at FF. Which other pins make up the 46 over the slew limit was not listed by the check and was not traced. The four undecided spare flops have no partner in the RTL, like the other 41, which were decided; the cause was not traced. The hold and slew misses stand in ``signoff/pending``. The equivalence miss does not, because CI runs the equivalence check on the patched netlist after global placement, which holds no spare cell and passes, and a pending row under a passing check fails that run. The next step for each: size the ECO's new clock gates like the tree's and check the slew of every leaf that takes a new or spare flop, repair with more hold margin, and clock the spare flops from ungated leaves.

Everything else passed, among it ``frozen`` (5 of 5 items, with the 16 listed exceptions), ``faults`` (20 of 20 caught), ``rtl`` (the final netlist against the RTL), ``gatesim`` (22 of 22 on the synthesized and final netlists), DRC, LVS, electrical (no pin over at any corner), IR and power. The ``[frozen]`` figures of run M against the base are 1,291 cells added, 16 removed, 2 resized, none moved and 1,885 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run L (version 1.0)
     - Run M (version 1.1)
   * - Setup, SS, mode func (ps)
     - +20.4
     - +16.1
   * - Hold, SS / TT / FF (ps)
     - +5.7 / +7.3 / +4.1
     - +6.1 / +1.0 / -1.8
   * - Clock-pin slew, TT (ps)
     - 54.3
     - 70.8
   * - Port skew from the mean, ``clk``, SS (ps, limit 47)
     - 37.6
     - 37.3
   * - Electrical, pins over
     - 0
     - 0
   * - Placed cells
     - 93,945
     - 95,220
   * - Cell area (um2)
     - 12,973.9
     - 13,108.1
   * - Utilization, without fill
     - 54.0%
     - 54.3%
   * - Wire (um), of it on M7
     - 518,685, 673
     - 529,520, 674
   * - Power, TT (mW): total, clock, sequential, combinational, SRAMs
     - 64.4, 4.8, 1.7, 5.9, 51.9
     - 64.5, 4.8, 1.7, 6.0, 51.9
   * - IR drop, VDD / VSS
     - 0.81% / 0.76%
     - 0.81% / 0.76%

Routed-design checks
--------------------

The routed-design checks of the same ``make signoff`` all passed (``runs/excerpts/m_routed_checks.txt``): the views check and its fault run, the scan shift through all 24 chains of 505 to 507 flops with every flop's clock traced to its port (9,691 on ``clk``, 2,448 on ``ring_clk``, one change of clock along the chains, through the lockup latch), the four-state reset simulation, the SLVT share (16.56%), the floorplan check with the reserved M7 tracks and its fault run, the port-register skew (28.8 ps at SS and 20.3 ps at FF, run L 28.7 and 20.2) and the accumulate loop of every lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - 0
     - 249.3
     - 38.6
   * - 1
     - 255.0
     - 62.4
   * - 2
     - 246.6
     - 29.7
   * - 3
     - 223.0
     - 42.6

Run L's worst loop figures were 231.7 ps of setup (lane 3, SS) and 29.8 ps of hold (lane 2, FF). Lane 3's loop lost 8.7 ps of setup. The copied carry logic that now loads its adder inputs may account for it, which was not traced. The flags sit beside the saturation select in the RTL and add no gate to the loop.

The views and the repair round read the SPEF without the gated clock net of the counter's new gate: OpenROAD reported ``net u_config/u_saturated_gate/eco_net650 not found`` for it (STA-1650), so that net was timed without its wire in the flow and in the Liberty views. The patch names a new net after the hierarchy of the cell that drives it, and this one took the clock gate's own hierarchy. The sign-off's hold report shows 8.5 fF on that gate's output, so its own extraction did read the wire, and it is there that the hold and slew misses were found.

Layout
------

The layout picture of run M (``make picture`` on its ``6_final.odb``) marked the ECO's 668 cells in magenta and the 495 spare cells in white over the unit colours. The patch cells gather over the four lanes and in the ring and configuration area at the north-west, and the 45 islands stand on a 9 by 5 grid over the core. Run N's picture, which replaced it in ``doc/images``, is in section "Run N".

Run N
-----

Run N is the ECO with its clock fixes, made by ``make signoff`` from a clean checkout.


Run M's three misses were traced on its own database before the next run:

* The new clock gate's instance ``u_config/u_saturated_gate/u_icg`` and its output net were created in a hierarchy that the base's database does not hold: the base has a module instance ``u_config`` but none ``u_config/u_saturated_gate``. OpenSTA resolves a SPEF name through the module instances, so it found neither (STA-1650, 540 warnings in the repair round), and the flow and the views timed the gate's output without its wire. In a test session on run M's database, creating that module instance and moving the gate into it made OpenSTA read the net from the same SPEF with no warning (4.2 fF of wire, nine pins).
* A diagnostic on run M's typical SPEF (not a sign-off check) listed the clock pins over 55 ps at TT: 38 of the 46 pins over 60 ps are the eight new ``status_copy`` flops, the eight ring flops moved to the capture gate and the eight new ``status_hold`` flops. The patch had hung each group of eight on the nearest existing copy of its gate, whose leaf the tree step had sized for its own registers. The other eight are the counter's flops behind the ICGx1.
* The four undecided spare flops all hang on leaves of the gate ``u_config/u_hypothesis_gate``. 41 spare flops on other gates' leaves were decided. Why the equivalence check decides some gated spare flops and not others was not found; a flop on a free-running leaf takes 0 at the first clock edge in every mode.

The ECO changed in five places (commits c3401f9, d7cb0d4 and 76519ca):

* ``scripts/eco_dump.tcl`` also dumps the module instances, and ``flow/eco_patch.py`` creates the module instance of a new cell whose hierarchy the base lacks (``u_config/u_saturated_gate``, module ``galena_clock_gate`` as in the new netlist) and puts the cell in it.
* A new clock gate takes the tree step's size for its register count (``CTS_GATE_SIZES``: ICGx3 for eight, was ICGx1) and goes to the middle of its registers. Registers that an existing gate takes in a group get a copy of that gate of their own, sized and placed in the same way, with the gate's enable and test enable and the nearest free-running ``clk`` leaf; a single register still joins the gate's nearest copy. Three copies were added (``u_config/u_hold_gate/u_icg_clone5``, ``u_ring/u_shift_low_gate/u_icg_clone4``, ``u_ring/u_status_gate/u_icg_clone4``, each ICGx3 for eight registers within 6.8 to 17.1 um), so the patch has 671 cells. Their outputs are clock nets.
* Each spare flop takes the nearest free-running ``clk`` leaf: a net that reaches the ``clk`` port through buffers only and clocks gates or ungated flops (899 such pins on 170 leaves). The nearest pin of the chosen leaf lies 0.4 to 23.2 um from the flop, 3.5 um at the median. A first version took the nearest ungated flop's leaf instead: on the placement estimate at SS its spare flops, up to 101 um from their leaves, saw clock slews up to 163 ps, so it was not used.
* Both rounds repair hold to 5 ps instead of 3 (``ECO_SETTINGS``). The base's least hold margin is 4.1 ps at FF, so the round now also buffers base paths under 5 ps: 198 hold buffers at 88 endpoints in the ECO round, against 98 at 59 in run M.
* The ECO and repair stages write ``6_final.sdc`` from the round's own SDC. The flow's step copies ``5_route.sdc``, which an ECO build does not make; run M's working checkout still held one from version 1.0's flow, and the first clean-checkout attempt of run N stopped there after its ECO round.

The patch on the base's stitched netlist after global placement (CI's proof) passed structure, crossings and equivalence with the module instance and the three gate copies.

Run N is ``make signoff`` in a fresh clone of commit bbb8dc2 with ``build/`` a new, empty folder, at eight threads. ``make base`` and the new RTL's synthesis ran first: the rebuilt base's final netlist, DEF and SDC again have run L's checksums. The clone was then fast-forwarded to commit d7cb0d4, with the changes above, and ``make signoff`` started. During its ECO stage the clone was fast-forwarded to commit aa1c848, which empties ``signoff/pending`` and changes one document, and the stage then failed on the missing ``5_route.sdc`` after the round itself had finished. The clone was fast-forwarded again, to commit 76519ca, which changes only the last step of the ECO and repair stages, and ``make signoff`` ran the ECO stage again and everything after it to the end. A trial of the ECO round with the same patch in the working checkout gave the same edit list, the same counts and the same router passes.

The ECO round added the 671 patch cells and the 495 spare cells, buffered one net for load, and added 198 hold buffers at 88 endpoints. It counted 1,373 cells added and 16 removed, and routed 1,736 nets in nine passes (4,288, 538, 456, 36, 4, 3, 3, 1 and 0 violations), 31 minutes at eight threads with a peak of 34.0 GB, partly beside a CI run. The stage took 3,141 s. Its report from the new extraction again showed slew over the limit on scan-enable nets that took new flops (419 ps at a lane flag, 357 ps in the record queue), and hold met at every corner.

The repair round buffered the slow scan-enable net (two buffers and one resize), swapped the threshold of one lane 3 accumulator cell for setup, and added 13 hold buffers at 13 endpoints. It counted 15 cells added and 2 resized, routed 35 nets in six passes (76, 15, 8, 3, 3 and 0 violations, 25 minutes) and took 2,546 s. Its report shows no slew or load over the limit. Against the base, ``scripts/eco_wires.py`` counts 1,029 nets with other wires, 975 new nets and 8 gone.

.. list-table::
   :header-rows: 1

   * - Worst slack in the flow's own report (ps)
     - Base (run L)
     - Run N, ECO round
     - Run N, repair round
     - Run M, repair round
   * - Setup ``clk``, SS
     - 20.36
     - 4.15
     - 16.60
     - 16.11
   * - Hold ``clk``, SS
     - 12.23
     - 12.73
     - 12.83
     - 14.46
   * - Hold ``ring_clk``, SS
     - 24.14
     - 24.97
     - 24.97
     - 19.90
   * - Setup ``clk``, FF
     - 180.65
     - 180.77
     - 180.52
     - 180.42
   * - Hold ``clk``, FF
     - 4.57
     - 2.66
     - 4.94
     - 4.10
   * - Hold ``ring_clk``, FF
     - 4.66
     - 5.90
     - 5.90
     - 4.81

No warning of a net or instance missing from the SPEF (STA-1650) appears in either round's log. A diagnostic on the ECO round's database and its extracted SPEF at TT (not a sign-off check) found no clock pin of a new, moved or spare flop above 52 ps; the five highest, 52.7 to 54.6 ps, are base flops of lane 0.

``make signoff`` then wrote the views from run N's ``6_final.odb`` and ran ``signoff`` 1.6d with ``--record`` (``runs/excerpts/n_signoff.txt``). It gave SIGNOFF PASS with 30 checks passing and none failing, in both modes at SS, TT and FF, with ``signoff/pending`` empty. Among them are ``frozen`` (5 of 5 items, with the 16 listed exceptions and no other change of placement, pins, pin order or outline), ``equiv`` (all 45 spare flops decided), ``faults`` (20 of 20 caught), ``rtl``, ``gatesim`` (22 of 22), ``clocks``, ``slack``, DRC, LVS, electrical (no pin over at any corner), IR and power. No warning of a net or instance missing from the SPEF appears in the logs of the views. The ``[frozen]`` figures of run N against the base are 1,388 cells added, 16 removed, 2 resized, none moved and 2,011 nets rerouted. The ECO's own count (1,373 and 15 added) and the sign-off's differ by the eight renamed flops, which the round counts as added and removed.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run L (version 1.0)
     - Run M
     - Run N (version 1.1)
   * - Setup, SS, mode func (ps)
     - +20.4
     - +16.1
     - +16.6 (a lane 3 accumulator)
   * - Hold, SS / TT / FF (ps)
     - +5.7 / +7.3 / +4.1
     - +6.1 / +1.0 / -1.8
     - +6.3 / +8.0 / +4.5
   * - Clock-pin slew, TT (ps)
     - 54.3
     - 70.8
     - 54.6 (a lane 0 flop, none over)
   * - Port skew from the mean, ``clk``, SS (ps, limit 47)
     - 37.6
     - 37.3
     - 37.4
   * - Electrical, pins over
     - 0
     - 0
     - 0
   * - Placed cells
     - 93,945
     - 95,220
     - 95,317
   * - Cell area (um2)
     - 12,973.9
     - 13,108.1
     - 13,115.8
   * - Utilization, without fill
     - 54.0%
     - 54.3%
     - 54.3%
   * - Wire (um), of it on M7
     - 518,685, 673
     - 529,520, 674
     - 529,774, 675
   * - Power, TT (mW): total, clock, sequential, combinational, SRAMs
     - 64.4, 4.8, 1.7, 5.9, 51.9
     - 64.5, 4.8, 1.7, 6.0, 51.9
     - 64.5, 4.8, 1.8, 6.0, 51.9
   * - IR drop, VDD / VSS
     - 0.81% / 0.76%
     - 0.81% / 0.76%
     - 0.81% / 0.76%

The least hold margin is again at the stream input ``ce_tdata[5]`` at FF (4.5 ps, run L 4.1 ps), and the worst setup path runs from the lane delay register ``first_delay[2]`` to lane 3's accumulator. Setup in mode shift has more than 4.3 ns of slack at every corner.

The routed-design checks of the same ``make signoff`` all passed (``runs/excerpts/n_routed_checks.txt``): the views check and its fault run, the scan shift through all 24 chains of 505 to 507 flops with every flop's clock traced to its port (9,691 on ``clk``, 2,448 on ``ring_clk``, one change of clock along the chains, through the lockup latch), the four-state reset simulation, the SLVT share (16.55%, 15,773 of 95,317 cells), the floorplan check with the reserved M7 tracks and its fault run, the port-register skew (28.7 ps at SS and 21.5 ps at FF, run L 28.7 and 20.2, run M 28.8 and 20.3) with its fault run, and the accumulate loop of every lane:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup slack, SS (ps), run N
     - Hold slack, FF (ps), run N
     - Run M, setup and hold (ps)
   * - 0
     - 251.9
     - 39.0
     - 249.3, 38.6
   * - 1
     - 255.5
     - 62.3
     - 255.0, 62.4
   * - 2
     - 249.3
     - 30.5
     - 246.6, 29.7
   * - 3
     - 225.3
     - 45.2
     - 223.0, 42.6

Run L's worst loop figures were 231.7 ps of setup (lane 3, SS) and 29.8 ps of hold (lane 2, FF). Lane 3's loop keeps 6.4 ps less setup slack than in run L, as the copied carry logic that loads its adder inputs would give; that cause was not traced.

Release
~~~~~~~

After ``make signoff`` had written the figures to ``runs/signoff.csv``, ``signoff run signoff/galena_ime.toml -D flow=build/flow --release --out build/signoff-release -j 6`` ran on the same build, beside the routed-design checks. It was cut off after 594 s, with every check it had finished passing, when its machine stopped, and it has not completed.

Layout
~~~~~~

The layout picture (``make picture``, ``doc/images/layout.png``), now drawn from run O's ``6_final.odb`` (section "Run O"), marks in magenta the 668 cells that carry the patch's names, in white the 495 spare cells and in black the 225 other cells absent from the base, over the unit colours. The picture first drawn from run N left those 225 cells, among them the three new copies of clock gates, in their unit's colour. The patch cells gather over the four lanes and in the ring and configuration area at the north-west, and the 45 islands stand on a 9 by 5 grid over the core, in the same places as in run M.

.. image:: ../doc/images/layout_small.png
   :width: 600
   :alt: Run O: the ECO's cells in magenta over the lanes and the ring, the other new cells in black, the spare islands in white on a grid


Run O
-----

Run O repeats run N from the start at one commit, because run N's release run was cut off when its machine stopped and its build was lost with that machine. It is ``make signoff`` in a fresh clone of commit 76519ca, the flow of run N, with ``build/`` a new, empty folder on a new machine, at eight threads, with no fast-forward during the run. It ran beside two CI runs in its first three hours.

* The rebuilt base's final netlist, DEF and SDC have the SHA-256 checksums ``67ceed07...984365c`` (``6_final.v``), ``60f0746f...f4a9be`` (``6_final.def``) and ``f2956dfe...e1566a`` (``6_final.sdc``), and its detailed route passed through run L's violation counts (7,614 at 80% of the first pass, none at the end).
* The ECO round gave run N's counts: 198 hold buffers, 1,373 cells added and 16 removed, 1,736 nets, and the router's passes 4,288, 538, 456, 36, 4, 3, 3, 1 and 0. The repair round again added 2 buffers on one net and 13 hold buffers, and its router passes were 76, 15, 8, 3, 3 and 0. ``scripts/eco_wires.py`` again counts 1,029 nets with other wires, 975 new and 8 gone.
* The stages took longer than in run N on this machine: base routing 4,743 s, the ECO stage 5,425 s (run N 3,141 s), the repair stage 4,691 s (run N 2,546 s).

The sign-off step of run O gave SIGNOFF PASS with 30 checks passing and none failing (``runs/excerpts/o_signoff.txt``), and recorded in ``runs/signoff.csv`` the same figures as run N. ``signoff run signoff/galena_ime.toml -D flow=build/flow --release --out build/signoff-release -j 8`` was started on run O's build while the sign-off's fault runs were still running, with run N's recorded figures in ``runs/signoff.csv``, which run O's sign-off then wrote again unchanged. It gave SIGNOFF PASS with 31 checks passing (``runs/excerpts/o_release.txt``), so version 1.1 is released on run O's build.

The layout picture (``doc/images/layout.png``) is drawn from run O's ``6_final.odb``. It marks in black the 225 cells that are absent from the rebuilt base and carry no patch name (``runs/excerpts/o_picture_cells.txt``): the 214 repair buffers of the two rounds, the three new copies of clock gates (ICGx3) and the eight ring flops of bits 71:64 under their new names.

What failed or went unchecked
-----------------------------

* The first run of ``make eco`` left the supply pins of the 450 spare gates and tie cells unconnected, because ``global_connect`` skips dont_touch cells, and was stopped in its detailed route. The spare script now connects them before setting dont_touch.
* The second run's first round wrote its database and then failed on the exit status of ``scripts/eco_wires.py``, which reads the databases only. The script was fixed and the stage's stamp written for the fixed inputs without repeating the 40-minute round, so run M's first round ran with the earlier exit handling. Run N, from a clean checkout, ran every stage in full.
* Run M failed the sign-off on hold at FF, clock-pin slew at TT and the equivalence of four spare flops (above). Run N passed it.
* Run M's ``6_final.sdc`` was a ``5_route.sdc`` left in the working checkout by version 1.0's flow, which the flow's step copied. The sign-off and the views read the constraints in ``constraints/``, not that file. The first clean-checkout attempt of run N stopped on the missing file, and the stages now write the round's own SDC.
* The dry run (``make eco-dry``) was made at run M's hold margin of 3 ps and was not repeated at the 5 ps of run N. At 5 ps the round also buffers some of the base's own hold paths, which the dry run would now show too.
* Why the equivalence check decided some spare flops behind clock gates and not others was not found. Run N's spare flops are all on free-running leaves, and all were decided.
* The trial of run N's ECO round in the working checkout had its repair round stopped before detailed routing, to leave the memory to the clean checkout's base; the repair round of run N itself ran in full.
* A lane flag left set through a core reset reaches no port, so no bench test catches that fault. It is a listed miss in the Galena-IME verification, section on faults, and has no ``[[fault]]`` entry, because the sign-off fails a fault that nothing catches.
* The sign-off draws no mutant in the new logic, so the 20 faults stand in for mutants there.
* The patch copies 582 cells into the lanes, because the base has no net for the clamp condition. The plan's flag, a load on the loop's overflow net, holds in the RTL but not in the patched layout, where the flags read copied carry logic that loads the accumulate loops' adder inputs.
