Slack closed before detailed routing
====================================

Run I missed slack at sign-off in three places only (record "Routing layers and the post-route ECO"):

::

   fail setup/func/SS | -0.002267 ns, u_engine/u_precoder/slot_phases[6]$_SDFF_PP0_/QN to u_engine/u_precoder/cophase_real[73]$_SDFF_PP0_/D; 1 of 25703 endpoints miss
   fail hold/func/SS  | -0.00351 ns, scan_in[17] to u_engine/u_lanes/g_preload[2].preload_word[95]$_DFF_P_/SI; 2 of 24544 endpoints miss
   fail hold/func/FF  | -0.008895 ns, u_cim_ingest/write_data[46]$_DFF_P_/QN to u_res_ram/u_sram/wd_in[46]; 84 of 24544 endpoints miss

Global routing had met all three with its margins of 0 ps for setup and 5 ps for hold, and the extracted wires then took the rest. Into the SRAM data inputs the extracted wires were 14 ps faster than the global-route estimate. Both attempts at a post-route repair failed, because the detailed router laid every net anew. The misses are therefore met before detailed routing, by more margin at exactly these places.

Fix
---

``flow/global_route_pre.tcl`` now sets two things before the global-route repair:

* a setup margin of 10 ps (``GRT_SETUP_MARGIN``), four times the precoder miss
* 15 ps more hold margin (``GRT_PIN_HOLD_MARGIN``) at the six SRAM clock pins and at the clock pins of the 24 scan chain heads, as a hold uncertainty on those pins

A pin's uncertainty replaces the clock's in OpenSTA, so the pins carry the clocks' 28 ps of setup uncertainty too. The hook checks on each of those cells that the worst setup slack of its inputs is unchanged and that the worst hold slack moved by exactly the margin, and stops the flow otherwise. The constraints of the sign-off and of the hand-off are not changed.

Run I's routed port-register spread was 31.8 ps at SS, against the specification's 30 ps, and 23.8 ps on the placement estimate after the tree. The port balance in ``flow/cts_balance.tcl`` moves a group by one BUFx4, about 25 ps, which is too coarse for the last few picoseconds. It now also sizes the clock gates of the port registers, one step a round between ``ICGx1`` and ``ICGx5``, growing the gates of the latest groups and shrinking those of the earliest until the spread is within 16 ps or no gate can change.

Trial on run I's placement
--------------------------

The new tree and global-route steps were run on run I's placement in ``build/flow`` before the clean run started, with the settings of commit a7675ec. At that time the hook checked setup only, and its comments were longer.

::

   Port gate sizing: round 1, port registers from 332.9 to 356.7 ps, spread 23.8 ps
   Port gate sizing: round 3, port registers from 336.0 to 355.8 ps, spread 19.8 ps
   Port gate sizing: 20 gate sizes changed in all
   Global route: hold margin raised by 15 ps at 6 SRAM clock pins and 24 scan chain heads
   repair_timing -setup_margin 10 -hold_margin 5 -repair_tns 100 -verbose
   [INFO RSZ-0094] Found 1124 endpoints with setup violations.
       final | ... |   10.118 |  0.0 |  0.0 |  0 | u_engine/u_lanes/g_lane\[3\].u_lane/sum_real\[9\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 718 endpoints with hold violations.
       final |       0 |     979 |  0 |    +0.4% |   5.005 |   0.000 | u_result/u_queue/g_entry[25].stored[9]$_DFF_P_/SI
   grt: done in 1683 s

.. list-table::
   :header-rows: 1

   * - Global route with repair
     - Run I
     - Trial
   * - Setup margin, worst slack after setup repair (ps)
     - 0, +0.03
     - 10, +10.1
   * - Endpoints repaired for setup
     - 968
     - 1,124
   * - Hold buffers
     - 183
     - 979
   * - Worst hold slack against its margin (ps)
     - met at 5
     - +5.0 at 5, and at 20 on the SRAM and chain-head inputs
   * - Overflow, wire
     - none, 670,597 um
     - none, 670,715 um
   * - Stage time
     - 1,240 s
     - 1,683 s

The hold margin rose by 15 ps only at the SRAM and chain-head inputs, so the 796 hold buffers beyond run I's are taken to sit there, but where they sit was not counted. No detailed route was run on the trial.

Run K
-----

Run K is ``make signoff`` in a fresh clone of commit a7675ec with an empty ``build/``, at eight threads. Its stages up to global routing repeated the trial above exactly (the same port gate sizing, 1,768 hold buffers after the tree, 1,124 setup endpoints and 979 hold buffers at global routing). Detailed routing took 41 minutes (16,592 violations after the first pass, none after the seventh), and the whole target 8,525 s. The sign-off (``runs/excerpts/k_signoff.txt``) gave SIGNOFF FAIL with 27 checks passing and slack failing:

::

   fail hold/func/FF: -0.00318 ns (at least 0), ce_tdata[8] to u_ce_ingest/write_data[8]$_DFF_P_/D; 5 of 24544 endpoints miss, by 0.0081 ns in all
   fail pending/setup/func/SS: nothing fails under the pending row galena_ime:slack:setup/func/SS: remove the row

Every place that run I missed now passes, and the three pending rows of run I that covered them failed as stale rows. The routed-design checks all passed (``runs/excerpts/k_routed_checks.txt``), among them the port-register spread of 29.5 ps at SS and 21.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - Sign-off, worst over both modes
     - Run I
     - Run K
   * - Setup, SS (ps)
     - -2.3 (1 endpoint)
     - +8.7
   * - Hold, SS (ps)
     - -3.5 (2 endpoints behind ``scan_in[17]``)
     - +4.7
   * - Hold, TT (ps)
     - +1.4
     - +2.3
   * - Hold, FF (ps)
     - -8.9 (84 SRAM data inputs)
     - -3.2 (5 endpoints behind ``ce_tdata``)
   * - Port-register spread, SS and FF (ps)
     - 31.8, 21.9
     - 29.5, 21.2
   * - Clock-pin slew, TT (ps)
     - 52.9
     - 54.0
   * - Placed cells, cell area
     - 92,549, 12,869.5 um²
     - 93,485, 12,940.3 um²
   * - Wire, M7
     - 517,446 um, 829 um
     - 518,493 um, 675 um
   * - Power, IR drop VDD and VSS
     - 64.3 mW, 0.81% and 0.76%
     - 64.3 mW, 0.81% and 0.76%

The five new misses are stream inputs into the channel-estimate ingest, which run I met. Their registers are clocked as in run I (``write_data[8]`` at 284.4 ps at SS, against 284.7 ps), and the global-route repair had left every hold endpoint at or above its 5 ps margin on the estimate. The extracted paths from these ports are therefore at least 8 ps faster than their estimate at the fast corner, as the SRAM inputs were in run I. Commit 3374acd therefore gives the extra 15 ps of hold margin to every register that captures a stream, ring or scan input (529 registers) instead of the 24 chain heads alone, and run L repeats ``make signoff`` with it.

Run L
-----

Run L is ``make signoff`` in a fresh clone of commit 5b32454, with an empty ``build/`` and eight threads. Before its sign-off step the clone was fast-forwarded to commit 8001ea9, which only empties ``signoff/pending`` of run I's rows, so that a met item is not failed as a stale row. No stage input differs between the two commits. Its stages up to the tree repeated run K. Global routing raised the hold margin at 6 SRAM clock pins and 529 input port registers and put in 1,430 hold buffers (979 in run K), with setup repaired to +10.1 ps as before. Detailed routing took 46 minutes (16,565 violations after the first pass, none after the fifth).

::

   Global route: hold margin raised by 15 ps at 6 SRAM clock pins and 529 input port registers
   [INFO RSZ-0032] Inserted 1430 hold buffers.
   PASS  slack        42 of 42 items passed, 314 s
   SIGNOFF PASS galena_ime: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off, worst over both modes
     - Run K
     - Run L
   * - Setup, SS (ps)
     - +8.7
     - +20.4
   * - Hold, SS, TT and FF (ps)
     - +4.7, +2.3, -3.2
     - +5.7, +7.3, +4.1
   * - Hold buffers at global routing
     - 979
     - 1,430
   * - Placed cells, cell area
     - 93,485, 12,940.3 um²
     - 93,945, 12,973.9 um²
   * - Power, IR drop VDD and VSS
     - 64.3 mW, 0.81% and 0.76%
     - 64.4 mW, 0.81% and 0.76%
   * - Detailed routing
     - 41 min
     - 46 min

The sign-off of run L (``runs/excerpts/l_signoff.txt``) gave SIGNOFF PASS in both modes at SS, TT and FF, with 27 checks passing and the rest not applicable. The worst hold is now 4.1 ps at FF on ``ce_tdata[5]``, so the stream inputs keep the least margin. Setup came out 11.7 ps better than in run K with the same setup margin and on the same precoder endpoint (``slot_phases[6]`` to ``cophase_real[73]``), so the difference lies in the detailed routing, and it should not be counted on.

The sign-off step of run L ended 8,221 s after the clone, and the routed-design checks then passed (``runs/excerpts/l_routed_checks.txt``, port-register spread 28.7 ps at SS and 20.2 ps at FF, SLVT share 16.46%). On the same build, ``signoff run signoff/galena_ime.toml -D flow=build/flow --release`` applied the release bars and compared the figures with the record that run L's sign-off had written. It gave SIGNOFF PASS with 28 checks passing (``runs/excerpts/l_release.txt``), so run L is the release run of version 1.0.

Not done: no post-route repair was tried again, and the margins leave 4.1 ps of hold at the stream inputs at the fast corner. Where the extra hold buffers of runs K and L sit was not counted.
