Runs
====

Runs A to G are synthesis, floorplan and placement of the full RTL at four lanes with the flow of the repository, at the slow corner for setup, with estimated parasitics and ideal clocks (no clock tree yet). Run H is the first run through the scan chains, the clock tree, routing and the GDS, and runs I to L follow it. Runs H and I each have a table of their stages below the first. For runs A to G, WNS and TNS are the detailed-placement report's, before the placement timing-repair stage unless the stage column says otherwise. Hold, routing overflow and DRC are not measured before the clock tree and routing. Area is the design area that the resizer reports, which includes the six SRAMs (7,724.6 um²).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - A
     - fbfb2b2
     - detailed placement
     - -374
     - -76.0
     - not run
     - not run
     - not run
     - 19,967
     - "Precoder lookup in the co-phasing stage"
   * - B
     - 463595b
     - detailed placement
     - -148
     - -11.2
     - not run
     - not run
     - not run
     - 19,913
     - "Precoder lookup in the co-phasing stage", "SRAM read and PRB register paths"
   * - C
     - 10bd01b
     - detailed placement
     - -144
     - -19.7
     - not run
     - not run
     - not run
     - 20,538
     - "Sizing at the first synthesis and placement", "SRAM read and PRB register paths"
   * - D
     - 3725d02
     - detailed placement
     - -86
     - -8.5
     - not run
     - not run
     - not run
     - not kept
     - "SRAM read and PRB register paths"
   * - E
     - 5820b70
     - detailed placement
     - -82
     - -9.1
     - not run
     - 15.3 at global placement (0.24% of tiles)
     - not run
     - 20,134
     - "SRAM read and PRB register paths", "Adders behind the SRAM output"
   * - F
     - b13a660
     - detailed placement
     - -94
     - -19.3
     - not run
     - not run
     - not run
     - 20,174
     - "Adders behind the SRAM output"
   * - G
     - 7be4c2a
     - detailed placement
     - -29
     - -0.32
     - not run
     - not run
     - not run
     - 20,149
     - "Adders behind the SRAM output"
   * - G
     - 7be4c2a
     - placement timing repair
     - -0.4
     - -0.0004
     - 0.4 ps after 10 hold buffers, ideal clocks
     - not run
     - not run
     - 20,149 before repair
     - "Adders behind the SRAM output"
   * - H
     - 7be4c2a
     - routed, sign-off
     - -33.4
     - -0.42
     - -6.2 ps at SS (``scan_in[15]``), -0.44 ps at FF (2 SRAM data inputs)
     - none
     - 0 router violations
     - 13,611.7
     - "Clock tree balance and scan order", "First sign-off of the routed block"
   * - I
     - 7be4c2a
     - routed, sign-off
     - -2.3
     - -0.002
     - -8.9 ps at FF (84 SRAM data inputs), -3.5 ps at SS (2 endpoints behind ``scan_in[17]``)
     - none
     - 0 router violations
     - 12,869.5
     - "Clock tree rebuilt around the clock gates", "Routing layers and the post-route ECO"
   * - J
     - 7be4c2a
     - routed, flow report only
     - -5.7
     - not recorded
     - -11.6 ps (SRAM data input)
     - none (global route of run I)
     - 0 router violations
     - not recorded
     - "Routing layers and the post-route ECO"
   * - K
     - 7be4c2a
     - routed, sign-off (``make signoff``, clean clone)
     - +8.7
     - 0
     - -3.2 ps at FF (5 endpoints behind ``ce_tdata``)
     - none
     - 0 router violations
     - 12,940.3
     - "Slack closed before detailed routing"
   * - L
     - 7be4c2a
     - routed, sign-off (``make signoff``, clean clone), SIGNOFF PASS
     - +20.4
     - 0
     - +4.1 ps at FF (``ce_tdata[5]``)
     - none
     - 0 router violations
     - 12,973.9
     - "Slack closed before detailed routing"
   * - M
     - 0e29966
     - ECO on run L's routed layout and a repair round, sign-off (``make signoff``), SIGNOFF FAIL
     - +16.1
     - 0
     - -1.8 ps at FF on 1 endpoint (``acc_saturated[3]/SI``)
     - none
     - 0 router violations
     - 13,108.1
     - "Functional ECO for version 1.1"
   * - N
     - 0e29966
     - ECO on run L's routed layout and a repair round, sign-off (``make signoff``, clean clone), SIGNOFF PASS
     - +16.6
     - 0
     - +4.5 ps at FF (``ce_tdata[5]``)
     - none
     - 0 router violations
     - 13,115.8
     - "Functional ECO for version 1.1"

For runs H, I, K, L, M and N the WNS, TNS and hold columns give the sign-off's worst figures over both modes and all three corners. Run H's come from the timing rerun with the scan-port bound in ``constraints/func.sdc``, and run J's from the flow's report on its extracted wires. The area of runs H, I, K, L, M and N is the sign-off's standard-cell area, which leaves out the SRAMs.

Run H
-----

Run H used RTL commit 7be4c2a and the flow of commit cef5f5a (scan stitch and restitch, clock tree balance, routing and finishing), in ``build/flow-h`` at eight threads. The figures of each stage are the flow's, with parasitics estimated from placement up to the tree and from global routing after it. The sign-off figures of run H are in the record "First sign-off of the routed block".

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS (ps)
     - Buffers added
     - Other figures
   * - Placement timing repair
     - +0.7
     - met, ideal clocks
     - 10 hold
     - 12,060 scan flops in 24 chains of 502 or 503, one lockup latch
   * - Clock tree with balance and repair
     - -0.8
     - +7.1
     - 5,504 hold, 41 port balance, 2 delay buffers removed
     - 1,244 leaf groups in the restitched chains
   * - Global route with repair
     - +0.2
     - met at 10 ps margin
     - 422 hold
     - no overflow, 18.3% of the routing resources, 671,845 um
   * - Detailed route
     - see the sign-off
     - see the sign-off
     - none
     - 23,229 violations after the first pass, 2,450 after the second

Run I
-----

Run I used RTL commit 7be4c2a and the flow of commit d9a5d6c (fixed outline, clock tree around cloned clock gates, repair margins, global-route layer adjustments), in ``build/flow`` at eight threads. The stage figures are the flow's, with parasitics estimated from placement up to the tree and from global routing after it. The clock tree was chosen from three trees built on run I's placement (record "Clock tree rebuilt around the clock gates"), and routing and the ECO attempt are in the record "Routing layers and the post-route ECO".

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS (ps)
     - Buffers added
     - Other figures
   * - Floorplan
     - not run
     - not run
     - none
     - fixed die 246.24 x 164.16 um, 51.97% of the core on the scan netlist
   * - Placement timing repair
     - met
     - met, ideal clocks
     - 10 hold, 2 setup (53 removed)
     - 12,060 scan flops in 24 chains of 502 or 503, one lockup latch
   * - Clock tree with balance and repair
     - +0.08
     - +4.9 at a 5 ps margin
     - 1,773 hold, 39 ungated leaf, 2 port balance
     - 810 clock gates (562 clones), 230 clock buffers, 849 leaf groups in the restitched chains
   * - Global route with repair
     - +0.03
     - met at a 5 ps margin
     - 183 hold
     - no overflow, 20.3% of the derated resources, 670,597 um
   * - Detailed route
     - +0.8 extracted (flow's constraints)
     - -8.9 extracted, SRAM data inputs at FF
     - none
     - 47 minutes, 16,575 violations after the first pass, none at the end, 517,683 um by the router (517,446 um by the sign-off)
   * - Sign-off (``signoff run``, both modes, SS, TT and FF)
     - -2.3 on 1 endpoint, mode func
     - -3.5 at SS on 2 endpoints behind ``scan_in[17]``, -8.9 at FF on 84 SRAM data inputs
     - none
     - SIGNOFF FAIL, 25 checks pass, slack open, DRC (85 of 425 windows) and LVS (no device extraction) pass (``runs/excerpts/i_signoff.txt``)

Run J repeated run I from its global route with the post-route repair inside the routing step (commit ecc11b1). Its first detailed route matched run I's, and after the repair and a second detailed route the flow's report gave setup -5.7 ps and hold -11.6 ps, worse than run I, so the repair was taken out of the flow again (record "Routing layers and the post-route ECO"). Run J was not judged by ``signoff``.

Run K is ``make signoff`` in a fresh clone of commit a7675ec, which meets setup and hold before detailed routing with larger margins at the SRAM clock pins and scan chain heads and sizes the port registers' clock gates. Its stages to global routing repeated the trial on run I's placement exactly. It met every slack item that run I missed and failed hold at the fast corner on five stream inputs by 3.2 ps. Every routed-design check passed, the port-register spread among them (29.5 ps at SS). The record "Slack closed before detailed routing" gives the figures.

Run L is ``make signoff`` in a fresh clone of commit 5b32454 (fast-forwarded to 8001ea9, which only empties the pending list, before its sign-off step), with the larger hold margin on every input port register. Its sign-off gave SIGNOFF PASS in both modes at SS, TT and FF, with setup +20.4 ps and hold +4.1 ps at worst, and it is the release run of version 1.0. ``signoff run --release`` on its build gave SIGNOFF PASS with 28 checks passing.

Run M is version 1.1, built as a functional ECO on version 1.0's routed layout rather than from the RTL: ``make base`` rebuilt run L from commit 8001ea9 (the same netlist, DEF and SDC), and ``make eco``, ``make eco-repair`` and ``make signoff`` followed in this checkout's ``build/``. The record "Functional ECO for version 1.1" gives the patch, the dry run, both post-route rounds and the sign-off.

Run N is version 1.1 as released: ``make signoff`` in a fresh clone with an empty ``build/``, with the new clock gate in its own module instance, sized and placed as the tree step does, copies of existing gates for registers taken in groups, spare flops on free-running leaves and a hold margin of 5 ps (flow of commit 76519ca). Its sign-off gave SIGNOFF PASS with 30 checks passing, every routed-design check passed, and ``signoff run --release`` on its build was cut off when its machine stopped and has not completed. The same record gives it in section "Run N".

Run O repeats run N from the start at one commit, in a fresh clone of commit 76519ca on a new machine, after run N's release run was cut off with its machine. Its base, ECO round and repair round gave run N's counts, its sign-off gave SIGNOFF PASS with 30 checks, and ``signoff run --release`` on its build passed. The same record gives it in section "Run O".

Run P is version 1.2 from the RTL (commit afacc02, flow of commit e7693b0) with no repair after routing. Its sign-off gave SIGNOFF FAIL on hold at the fast corner (-0.066 ps on a scan link in lane 2), the clock-pin slew at the typical corner (65.0 ps on six pins) and one M2 corner spacing, and its machine stopped before a repair. The record "Power-up reset and version 1.2" gives it in section "Run P".

Run Q is ``make finish`` and ``make route-repair`` at commit c801303 on a new machine, with the same netlist and placement as run P. The repair stage upsized two clock gates and added five hold buffers, and the sign-off then passed slack and clocks, and failed DRC and routing on the one M2 corner spacing at (209.19, 148.56) um, which routing the marked net again did not move. The same record gives it in section "Run Q".

Run R is ``make finish`` and ``make route-repair`` at commit 0649752 on a new machine. The repair stage routed the net at run Q's marker again around a small M2 routing blockage, and the sign-off gave SIGNOFF PASS with 29 checks. Its routed-design checks passed except the clock report: the clk port registers lie 37.4 ps apart at the slow corner, against 30 ps. The record "Power-up reset and version 1.2" gives it in section "Run R".

Run S repeated the route repair with the new port-skew step and was stopped, because its timing sessions read 32 balance buffer nets without their wires. Run T is the route repair with that fixed, at commit 8e0e8c0 on run R's routed database. It resized 12 clock drivers of the port registers, and its sign-off gave SIGNOFF PASS with 29 checks, with every routed-design check passing (port-register skew 25.4 ps at SS). ``signoff run --release`` on its build passed with 30 checks. The same record gives both in sections "Port-register skew after routing" and "Run T".

Run U is version 1.2 as released: one ``make signoff`` in a clean clone of commit 2c724fd with an empty ``build/``, from the RTL through the route repair stage, the views, the sign-off and the routed-design checks, in 9,523 s. It repeated run T's layout (the same DEF and netlist), gave SIGNOFF PASS with 28 checks (the lock not applicable in the clean clone) and passed every routed-design check, and ``signoff run --release`` on its build passed with 30 checks. The same record gives it in section "Run U".

