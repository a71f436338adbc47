Power-up reset and version 1.2
==============================

Version 1.2 mends a power-up fault of the configuration crossing and is built by a new run of the flow from the RTL (run P), not as an ECO on version 1.1's layout. Its function is otherwise that of version 1.1.

Fault
-----

RTL simulation with every flop and SRAM word at a random power-up value found that a short core reset could copy a configuration that nobody wrote. Both pins fell together before the first clock edge, ``rst_n`` rose after one to four ``clk`` cycles and ``ring_rst_n`` after three or four ``ring_clk`` cycles, and packets were then sent with no ring operation at all. In some power-up states a result record left a fraction of a microsecond later, computed with an interferer count and hypotheses from the update register's power-up bits, and the table kept them until a configuration was written.

The ring's configuration request had only a synchronous reset from the ring's internal reset, which acts at the third ``ring_clk`` edge after the pin falls, up to about 30 ns later. The core's internal reset ends four ``clk`` edges after ``rst_n`` rises, about 5 ns after a one-cycle pulse. The core then saw the request's power-up value through its synchronizer, with its own acknowledge cleared by the reset, and copied the update register, which has no reset. With ``test_mode`` at 1, where the core's internal reset follows the pin, a pulse across one ``clk`` edge could also release the core while the synchronizer's second stage still held its power-up value.

Mend
----

The RTL change (commit afacc02) has two parts:

* The request flop is cleared asynchronously by the ring reset synchronizer's second stage, which asserts with the pin and releases on a ``ring_clk`` edge, or by the pin itself with ``test_mode`` at 1. It sits in a module of its own (``galena_clear_flop``), so the scan swap keeps it off the chains as it does the synchronizers. The ring accepts no update while the clear is asserted, so a ring reset never loads the update register behind a copy that the core may be making.
* The core copies only when its synchronized request has been high at two ``clk`` edges in a row since its reset. A power-up value left in the synchronizer is then never copied, and a request pending in the ring across a core reset is still copied, at the sixth ``clk`` edge after ``rst_n`` rises.

No logic inside the block can tell the request of a ring that was never reset from a real one, when the core leaves its reset long before the ring is reset. The Galena-IME integration notes, section "Resets", therefore state a power-up rule: ``ring_rst_n`` must be low before ``rst_n`` rises, with a rising ``clk`` edge between the two. The Galena-IME interface, section "Resets", says what the core copies when the rule is not kept.

Tests
-----

The bench's twelfth run, ``test=power_up``, powers up with both pins falling together, ``rst_n`` low for one to four ``clk`` edges and ``ring_rst_n`` for three or four ``ring_clk`` edges by the seed, sends packets and residual records with no configuration, and fails on any record or a non-zero status word. It then stops ``clk``, raises a request through the ring that the core cannot see, resets both domains and starts ``clk`` again, which must give no record either. A further phase with ``test_mode`` at 1 resets both domains one to four ``clk`` edges after a request is raised, with ``rst_n`` low across one edge. The run ends with a configured case that must come out exact.

``make power-up-sim`` runs ``test=power_up`` from 24 random power-up states, with ``test_mode`` at 0 and at 1, at four lanes and at five, with Verilator's random initial values. ``make power-up-sim-fault`` runs it at four lanes on a copy of the RTL with the mend taken out, and must fail.

From a zero start, the RTL before the mend fails ``test=power_up`` in its stopped-clock phase. A copy with only the request flop's clear taken out (``tests/faults/request_clear_lost.patch``) fails it there too, and a copy with only the core's second sighting taken out (``tests/faults/request_seen_lost.patch``) fails its ``test_mode`` phase. ``make power-up-sim-fault`` failed as it must, with 48 of 48 states failing at four lanes: 1 of 24 (``test_mode`` 0) and 5 of 24 (``test_mode`` 1) in the power-up phase and the rest in the stopped-clock phase. Random states alone open the window less often than a stopped clock does, so the deterministic phases carry the test.

Run P
-----

Run P was ``make signoff`` in a working checkout with ``build/`` a new, empty folder, at eight threads, with the flow of commit e7693b0: the RTL of commit afacc02 and the flow files of version 1.1, with no stage after ``finish``. CI on a fresh clone of commit e7693b0 (1,680 s, PASS, beside run P's global and detailed routing) wrote a synthesized netlist and a database after global placement with the same SHA-256 checksums as run P's (``4df309ec...`` for ``1_2_yosys.v``, ``c3abc26c...`` for ``3_3_place_gp.odb``).

Stage times at eight threads: synthesis 390 s, floorplan and scan swap 92 s, global placement and scan stitch 994 s, placement 238 s, placement repair 245 s, clock tree with repair 529 s, global route with repair 2,435 s. The floorplan step replaced 12,094 flops by scan flops and left four synchronizer flops and the request flop off the chains.

Its sign-off (``signoff run`` in both modes at SS, TT and FF, with ``--record``) gave SIGNOFF FAIL, with every check passing except three:

* ``slack``: hold -0.066 ps at the fast corner on one scan link inside lane 2 (``latched_real[3]`` to the SI pin of ``latched_imag[4]``), setup +17.5 ps.
* ``clocks``: six clock pins over 60 ps at the typical corner, the worst 65.0 ps, all on ``u_result/u_queue/g_entry[12].stored[*]``, whose leaf driver the flow sized for the slow and fast corners only.
* ``routing``: one M2 corner spacing on ``u_result/u_queue/net10536`` at (209.187, 148.563) um, which the router's own check did not report.

It measured 64.69 mW at the typical corner, 527,291 um of wire, a cell area of 13,054.7 um² and 89,590 cells after synthesis. The machine stopped before the repair that these misses called for was run, and the build was lost with it, so run P has no excerpt, and its figures here are those that its sign-off printed and recorded.

Route repair
------------

``make route-repair`` is a scripted stage after ``finish`` that mends such misses on the routed database, and ``make signoff`` now runs it:

* ``flow/eco_extract.tcl`` extracts the routed wires in a session of its own.
* ``flow/eco_clock_slew.tcl`` reads the database with those parasitics at the typical corner alone, and upsizes by one size a round the driver of every clock pin over ``ROUTE_REPAIR_CLOCK_SLEW`` (55 ps, against the specification's 60 ps), timing again after each round. It writes the list of drivers to upsize. On run P's clock tree database with estimated parasitics and a 45 ps limit, its first round upsized 18 drivers of 295 pins over the limit, and its second round found none over.
* ``flow/eco_repair.tcl`` applies that list, repairs design rules and hold to a 2 ps margin at both corners with setup left as routed, and routes the changed nets again, with the nets named in ``ROUTE_REPAIR_NETS`` (here the net that run P's routing check marked).

Run Q
-----

Run Q is ``make finish`` and ``make route-repair`` at commit c801303 in a working checkout with ``build/`` a new, empty folder, at eight threads, on a new machine. Its synthesized netlist, its placement, its clock tree step (1,893 hold buffers, setup +0.08 ps and hold +4.63 ps at the step's margins) and its global route (1,955 hold buffers, 330 buffers for design rules) repeat run P's. Its detailed route ended with no violation, and ``make finish`` ended at 391 s.

``make route-repair`` took 4,018 s, most of it in the detailed route of the changed nets:

* ``flow/eco_clock_slew.tcl`` timed 12,958 clock pins at the typical corner on the extracted wires: worst 65.0 ps at ``u_result/u_queue/g_entry[12].stored[9]``, 10 pins over 55 ps. It upsized two clock gates, ``u_result/u_queue/g_entry[12].u_gate/u_icg`` (ICGx2 to ICGx3) and ``u_engine/u_precoder/g_half[0].g_store.g_port[3].u_word_gate/u_icg`` (ICGx4 to ICGx5), and its second round found the worst pin at 54.0 ps and none over.
* ``flow/eco_repair.tcl``, with the flow's constraints less the pre-route margins: before, setup +19.7 ps and hold -1.6 ps; it upsized the two gates, inserted one buffer for design rules and five hold buffers, and marked 20 nets to route again, one of them ``u_result/u_queue/net10536``. The detailed route went from 74 violations to none in four passes. After: setup +19.8 ps and hold +2.3 ps.

The sign-off of run Q ran ``signoff run`` alone (``make signoff-run``, 14 threads) on that database, with the hand-off views and the routed-design checks not run, because the session's time did not allow them.

It failed DRC and routing on one spot, and so the sign-off fails. Slack (45 of 45 items), clocks (16 of 16), bench (16 of 16), gate-level simulation (24 of 24), equivalence, LVS, power, IR drop, mutants and the other checks that had reported by then passed. DRC failed on one marker, M2.S.6 (minimum corner-to-corner spacing between two M2 shapes, 20 nm) at (209.19, 148.56) um, the spot of run P's routing miss, and the routing check marked Corner_Spacing on M2 of ``u_result/u_queue/net10536`` at 209.187, 148.563 um: the repair routed ``u_result/u_queue/net10536`` again, and the router gave the same shapes. The neighbouring net at that corner was not routed again. The next round should route both nets at the spot again, or place a small routing blockage there before the route, and run the sign-off again. ``runs/excerpts/q_signoff.txt`` holds the sign-off's output.

The marker's cause
------------------

Read from the GDS and the database of run R's ``make finish``, which repeats run Q's up to the repair, the spot holds no second routed net. The marker lies between the lower right corner of the M2 enclosure of a VIA23 of ``u_result/u_queue/net10536`` at (209.169, 148.581) um (M2 from 209.155 to 209.183 um in x, 148.572 to 148.590 um in y) and the upper left corner of an M2 shape inside the ``SDFHx1_ASAP7_75t_L`` cell ``u_result/u_queue/g_entry[69].stored[7]`` (209.191 to 210.209 um, 148.536 to 148.554 um): 8 nm apart in x and 18 nm in y, 19.7 nm corner to corner, against 20 nm. Routing ``net10536`` again in run Q drew the same via, because the router accepted that corner.

``make route-repair`` therefore takes spots as well as nets (commit 0649752). ``flow/eco_spots.py`` lists every signal net with a shape on the spot's layer within ``ROUTE_REPAIR_SPOT_HALO`` (0.1 um) of each spot in ``ROUTE_REPAIR_SPOTS`` (M2 at 209.187, 148.563 um), and fails when no net comes near a spot, since the spot then does not describe the database. ``flow/eco_repair.tcl`` routes those nets again with an M2 routing blockage ``ROUTE_REPAIR_SPOT_HALF`` (0.03 um) each side of the spot, and removes the blockage once the route is done. On run R's database the list held ``u_result/u_queue/net10536`` alone. On a small routed test database the script listed a net for a spot on one of its wires, and failed, as it must, for a spot on M3 that only a VIA12 came near.

Run R
-----

Run R is ``make finish`` and ``make route-repair`` at commit 0649752 in a working checkout with ``build/`` a new, empty folder, at eight threads, on a new machine. Stage times: synthesis 169 s, floorplan 46 s, global placement 435 s, placement 83 s, placement repair 106 s, clock tree 251 s, global route 1,380 s, detailed route 2,198 s (no violation at the end), finish 253 s, and ``make route-repair`` 1,968 s.

The repair round repeated run Q's: the typical-corner session found the worst clock pin at 65.0 ps and upsized the same two clock gates (worst 54.0 ps after), and the round added one design-rule buffer and five hold buffers and routed 20 nets again, ``net10536`` among them, now around the blockage. The detailed route went from 74 violations to none in four passes. By the flow's timing, setup went from +19.7 to +19.8 ps and hold from -1.6 to +2.3 ps. In the final GDS, ``net10536`` runs on M3 straight past the spot (148.446 to 149.004 um in y) and has no M2 shape there.

``make signoff-run`` (10 threads) then gave **SIGNOFF PASS** with 29 checks passing (``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not applicable): routing and DRC with no marker, slack 45 of 45 items (setup +17.7 ps at SS in mode func, hold +2.3 ps at FF), clocks 16 of 16, bench 16 of 16, gate-level simulation 24 of 24, equivalence, LVS, power (64.69 mW at TT), IR drop (0.96%), mutants and faults (22 of 22). ``make views`` and ``make routed-checks`` followed on the same database: the views check, scan shift (24 chains, 1,056 cycles), four-state reset, SLVT share (16.06%), the routed floorplan check and loop slack passed, each fault run failed as it must, and ``make clock-report`` failed. The clk port registers lie 37.4 ps apart at the slow corner, from ``u_cim_ingest/skid_valid`` (278.3 ps) to ``u_cim_ingest/skid_data[51]`` (315.8 ps), against the specification's 30 ps; the fast corner gave 24.0 ps. The latest registers hang on four balance buffers of ``u_cim_ingest`` (``port_balance11908`` to ``port_balance11911``) that the tree step inserted to delay early groups on estimated wires, and on the routed wires they are 6 to 8 ps too late. ``runs/excerpts/r_signoff.txt`` and ``runs/excerpts/r_routed_checks.txt`` hold the output. CI passed on a clean clone of commit 0649752 in 1,107 s, beside run R's repair.

Version 1.2 of run R is signed off by ``signoff``, and misses the port-register skew target, which ``signoff`` does not judge and the project's clock report does.

Port-register skew after routing
--------------------------------

The clock report of run R lists the latest port registers on four balance buffers of ``u_cim_ingest`` (``port_balance11908`` to ``port_balance11911``, BUFx4 at LVT), which the tree step inserted to delay early groups on estimated wires. On the extracted wires each group lands 6 to 8 ps past the 30 ps window. ``flow/eco_port_skew.tcl`` is a new step of ``make route-repair`` (commit 261a0c9). It reads the routed base with its extracted parasitics at the slow corner alone and, in rounds, gives each clock driver of a port register that lies more than ``ROUTE_REPAIR_PORT_SKEW`` (26 ps) after the earliest the faster threshold or up to two sizes more, whichever moves its registers earliest with the worst setup slack kept at or above 0. Only when no late driver can move does it slow the drivers of the earliest registers. The repair round applies its list beside the clock-slew list. On run R's final database with the views' parasitics it resized 11 drivers in one round and narrowed the spread from 37.4 to 25.9 ps, with setup unchanged at +17.7 ps.

Run S, the first route repair with this step, was stopped in its detailed route. Its port-skew session read the base 30.9 ps wide, where the final database gives 37.4 ps. The cause is the names of 32 nets. The tree step's ``insert_buffer`` gives a balance buffer and its output net one name, the SPEF reader then takes that net's nodes for pins of the instance (``pin u_cim_ingest/ungated_balance11859:91 not found``), and the net is timed without its wires. The final report renames such nets (``flow/final_report_pre.tcl``), so the sign-off and the views never met it, but every session of the repair stage did, in runs Q and R too. The extraction session of the repair stage now applies the same renaming and keeps the renamed base (commit 8e0e8c0). Runs Q and R met their sign-off with that fault in the repair's timing, because the sign-off times the final database on its own extraction.

Run T
-----

Run T is ``make route-repair`` at commit 8e0e8c0 on run R's routed database, in the same ``build/`` at eight threads, because the stages up to ``finish`` did not change. The stage took 1,926 s.

* The extraction session renamed 32 nets. The port-skew session then read 37.5 ps, as the clock report does, and resized 12 drivers (seven balance buffers to BUFx6f at SLVT, five ``u_ce_ingest`` write gates to ICGx4 at SLVT) to 25.4 ps, with setup at +17.5 ps before and after.
* The clock-slew session upsized the same two clock gates as in runs Q and R (worst clock pin 65.0 ps before, 54.0 ps after).
* The repair round resized 14 drivers, added one design-rule buffer and five hold buffers, and routed 44 nets again, ``net10536`` around the M2 blockage among them. The detailed route went from 153 violations to none in four passes. By the flow's timing, setup went from +17.5 to +17.7 ps and hold from -1.6 to +2.1 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Run R
     - Run T
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup, SS
     - +17.7 ps
     - +17.7 ps
   * - Hold, FF
     - +2.3 ps
     - +2.1 ps
   * - Port-register skew, ``clk``, SS and FF (``make clock-report``)
     - 37.4 and 24.0 ps
     - 25.4 and 17.9 ps
   * - Routed-design checks
     - clock report fails
     - every check passes
   * - SLVT share
     - 16.06%
     - 16.07%
   * - Power, TT
     - 64.69 mW
     - 64.69 mW

``make signoff-run`` (10 threads) gave **SIGNOFF PASS** with 29 checks passing: slack 45 of 45 items (setup +17.7 ps at SS, hold +2.1 ps at FF from ``u_cim_ingest/write_data[117]`` to the data input of ``u_res_ram``), clocks 16 of 16, routing and DRC with no marker, bench 16 of 16, gate-level simulation 24 of 24, equivalence, LVS, power, IR drop (0.96% on VDD, 0.80% on VSS), mutants and faults (22 of 22). ``make views`` and ``make routed-checks`` then passed every check on the same database, each fault run failing as it must. ``runs/excerpts/t_route_repair.txt``, ``runs/excerpts/t_signoff.txt`` and ``runs/excerpts/t_routed_checks.txt`` hold the output, and the layout picture in the README is run T's.

``signoff run --release`` (12 threads) on the same build then gave SIGNOFF PASS with 30 checks, its comparison with the figures in ``runs/signoff.csv`` (17 of 17 items) among them (``runs/excerpts/t_release.txt``). Run T came from two make invocations at two commits: ``make finish`` of run R at commit 0649752 and the route repair at commit 8e0e8c0. Section "Run U" gives the one ``make signoff`` from a clean checkout that followed.

Run U
-----

Run U is one ``make signoff`` in a clean clone of commit 2c724fd, with ``build/`` a new, empty folder, at the thread counts that the Makefile sets (eight for the flow and the route repair, eight for ``signoff run``). It built the layout from the RTL to the GDS, ran the route repair stage, wrote the hand-off views, ran ``signoff run --record`` and then the routed-design checks, and ended with "signoff: every check passed" and exit status 0 after 9,523 s. Stage times: synthesis 181 s, floorplan 44 s, global placement 439 s, placement 93 s, placement repair 112 s, clock tree 269 s, global route 1,301 s, detailed route 2,026 s, finish 292 s, route repair 2,258 s. ``make ci`` ran beside it on another clean clone of the same commit, at a lower priority, and passed in 1,182 s.

Run U gives run T's layout. Its synthesized netlist and its routed database ``5_route.odb`` are byte for byte those of run R, and after the route repair its ``6_final.def`` and ``6_final.v`` are those of run T. Its ``6_final.gds`` has the same 12,857,925 records as run T's and differs only in the date stamps of the library and of its 204 structures. The route repair stage printed the same lines as in run T, in another order (the same 12 port-register clock drivers and two clock gates resized, one design-rule buffer and five hold buffers, 44 nets routed again, 153 violations to none in four passes, setup +17.7 ps and hold +2.1 ps by the flow's timing). The views are byte for byte run T's, except the date line of the SPEF.

``signoff run`` gave **SIGNOFF PASS** with 28 checks passing. Its figures are run T's in every item of the report but the time of the RTL simulation: slack 45 of 45 items (setup +17.7 ps at SS, hold +2.1 ps at FF, from ``u_cim_ingest/write_data[117]`` to the data input of ``u_res_ram``), clocks 16 of 16, routing and DRC with no marker, bench 16 of 16, gate-level simulation 24 of 24, equivalence, LVS, power 64.69 mW at TT, IR drop 0.96% on VDD and 0.80% on VSS, mutants and faults (22 of 22). The lock check was not applicable, because the clean clone had no locked limits to compare, and ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` were not applicable as in run T. ``--record`` wrote the same 15 figures that ``runs/signoff.csv`` already held, so the file did not change. The routed-design checks passed: the views check, scan shift (24 chains), four-state reset, SLVT share, the routed floorplan check, the clock report (port-register skew 25.4 ps at SS and 17.9 ps at FF) and loop slack, with each fault run failing as it must. ``runs/excerpts/u_make_signoff.txt`` holds the output.

``signoff run --release`` (12 threads) on run U's build, from a clone of the same commit with the locked limits present, then gave SIGNOFF PASS with 30 checks, the lock (2 of 2 items) and the comparison with ``runs/signoff.csv`` (17 of 17 items) among them (``runs/excerpts/u_release.txt``). Run U is the signed-off layout of version 1.2.

``make picture`` and ``make unit-cells`` on run U's ``6_final.odb`` gave the README's picture and the specification's table of cells by unit (94,803 cells without the taps).

