Routing layers and the post-route ECO
=====================================

Run H routed with the platform's global-route adjustment of 0.25 on every layer. The router kept 88% of the wire on M2 to M4 and 715 um on M7, started detailed routing with 23,229 violations, and took 134 minutes. Run I derates the pin-access layers more than the upper ones (``GRT_LAYER_ADJUSTMENTS`` in ``flow/route.mk``, set in the global-route hook so that the placer does not read them): 0.55 on M2, 0.45 on M3, 0.35 on M4 and 0.15 on M5 to M7.

Global routing of run I had no overflow and used 20.3% of the derated resources (670,597 um):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              463168        208160           44.94%             0 /  0 /  0
   M3              775382        292440           37.72%             0 /  0 /  0
   M4              697605        193817           27.78%             0 /  0 /  0
   M5             1030972        107463           10.42%             0 /  0 /  0
   M6              837771         90358           10.79%             0 /  0 /  0
   M7              589075          1405            0.24%             0 /  0 /  0

Detailed routing took 47 minutes at eight threads (2,799 s, 31.9 GB at its peak) and ended with no violation and no antenna violation:

::

   [INFO DRT-0199]   Number of violations = 16575.
   [INFO DRT-0199]   Number of violations = 1586.
   [INFO DRT-0199]   Number of violations = 637.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Routed wire
     - Run H
     - Run I
   * - M2 to M4
     - 88% of the wire
     - 404,000 um, 78% (M2 110,957, M3 174,810, M4 118,189)
   * - M5 and M6
     - about 12%
     - 112,900 um, 22% (M5 60,636, M6 52,263)
   * - M7
     - 715 um
     - 825 um
   * - Detailed routing
     - 134 min, 23,229 violations after the first pass
     - 47 min, 16,575 after the first pass

M7 is still almost empty. Its free tracks are two in three, and every stacked power via lands on one of them, so the layer assignment finds few runs long enough to pay for the extra vias. The SRAM buses and the preload bus were not given a layer range of their own.

Post-route ECO
--------------

The post-route repair was first written as a separate stage (``flow/eco.tcl`` and ``make eco`` of commit d9a5d6c, since removed). It reads the routed database, extracts it with the platform's extraction rules, reads the SPEF at both corners, and repairs design rules, setup and hold against the flow's constraints. Before the repair, with extracted wires:

::

   worst slack max 0.8
   worst slack min -8.9
   u_res_ram/u_sram/wd_in[46] (fakeram_256x128)  266.37  257.47   -8.90 (VIOLATED)
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0036] Found 4 capacitance violations.

The repair put 6 buffers on 7 nets, resized 3 cells for setup (margin 5 ps) and added 211 hold buffers, which brought hold to +3.0 ps (margin 3 ps). Legalization moved cells by 209 um in all, and 646 nets had to be routed again.

The incremental detailed route of that stage failed twice. In the first attempt global routing wrote guides for all 866,256 segments, and the detailed router routed every net again over its existing wires: 858,318 violations at 40% of its first pass and 1,363,765 at 60%, at 37 GB. In the second it kept guides on the 646 touched nets only (4,851 guides), and still reported 858,372 violations at 30% of the first pass. Both runs were stopped. The detailed router appears not to take the wires of a database routed in another session as belonging to those nets.

Run J then ran the same repair inside the routing step's session, after its detailed route, as the flow's antenna repair does (``flow/route_eco.tcl`` as ``POST_DETAIL_ROUTE_TCL``, commit ecc11b1, since removed, from run I's global route). Its first detailed route matched run I's (16,575 violations after the first pass, none after the fifth). The repair made the same changes (6 buffers, 3 resizes, 211 hold buffers, 646 nets). The second detailed route assigned tracks to every wire again (393,752 vertical and 280,255 horizontal) and took five passes (1,256, 25, 15, 3 and 3 violations, then none). The route stage took 88 minutes in all. The flow's report on the new extraction was worse than before the repair:

::

   ECO after:
   worst slack max -5.7
   worst slack min -11.6
   u_engine/u_precoder/cophase_real[18]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1181.89 1187.64   -5.75 (VIOLATED)
   u_res_ram/u_sram/wd_in[9] (fakeram_256x128)  266.55  254.92  -11.63 (VIOLATED)

The second route laid the nets anew, so the repair's figures no longer held, and the SRAM data inputs lost more hold than the 211 buffers had gained. The in-session ECO was therefore taken out of the flow again, and run I stays the routed result. A post-route repair that keeps the routing needs a router that leaves untouched nets as they are, which neither attempt found. The SRAM input hold can instead be met before detailed routing, with more hold margin at those pins only, since the extracted wires there were 14 ps faster than the global-route estimate.

Wire estimates against extraction
---------------------------------

``scripts/rc_sample.tcl`` writes the wire capacitance and the slowest driver-to-load wire delay at SS for every tenth signal net of two to 33 pins (9,199 nets), once from the global-route database with the flow's estimate and once from the routed database with the extracted SPEF, and ``scripts/rc_compare.py`` compares them net by net. Nets whose estimated wire is under 0.5 fF fall in no bin, so the four bins hold 3,469 of the 9,199 nets, and each bin's delay ratio is taken over its nets with more than 1 ps of estimated wire delay: Neither script has a make target. ``rc_sample.tcl`` takes ``RC_DB``, ``RC_LIBS`` (the slow corner's Liberty files), ``RC_SPEF`` (empty for the estimate) and ``RC_OUT`` from the environment with ``PLATFORM_DIR`` set to the platform, and ``python3 scripts/rc_compare.py ESTIMATE EXTRACTED`` compares its two outputs.

::

   rc-compare: 9199 estimated nets, 9199 extracted, 9199 in both
   rc-compare: wire capacitance 10109.8 fF estimated, 7603.4 fF extracted, ratio 0.752
   rc-compare: estimated wire  0.5 to 2.0 fF:  2437 nets, median capacitance ratio 0.678, median wire delay ratio 0.927 (119 nets over 1 ps)
   rc-compare: estimated wire  2.0 to 5.0 fF:   496 nets, median capacitance ratio 0.819, median wire delay ratio 0.978 (382 nets over 1 ps)
   rc-compare: estimated wire  5.0 to 10.0 fF:   373 nets, median capacitance ratio 0.825, median wire delay ratio 1.000 (373 nets over 1 ps)
   rc-compare: estimated wire 10.0 to inf fF:   163 nets, median capacitance ratio 0.857, median wire delay ratio 0.962 (163 nets over 1 ps)

The estimate overstates wire capacitance by 15 to 30% and gets the wire delay within 8%. Setup agreed: +0.03 ps after the repair at global route, +0.8 ps with the extracted wires. The layer values were left as the platform sets them, because a lower capacitance alone would make the estimate optimistic on wire delay. Hold at the SRAM data inputs at the fast corner did not agree (+5 ps margin met at global route, -8.9 ps extracted), and those pins are where the post-route repair matters.
