First sign-off of the routed block
==================================

Run H is the first pass from the RTL to a routed GDS: RTL commit 7be4c2a, flow of commit cef5f5a, eight threads, in ``build/flow-h``. Detailed routing took 134 minutes and ended with no violation (23,229 after the first pass, 2,450 after the second, 1,279 after the third, then 23, 5 and 0). The whole sign-off then ran in 17 minutes at twelve jobs on the routed database and GDS, in both modes and at the SS, TT and FF corners:

::

   signoff run signoff/galena_ime.toml -D flow=build/flow-h --out build/signoff-h -j 12 --record
   SIGNOFF FAIL galena_ime (not signed off): 24 passed; failed: slack, clocks, electrical, constrained;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Structure, crossings, equivalence with the synthesized netlist and with the RTL, the gate-level bench (11 runs on both netlists), coverage (100% of lines and branches), mutants (30 of 30 and 20 of 20), placement, grid, IR drop, power, routing, DRC and LVS all passed. The whole run found 36 setup misses in mode func. Five of them ran from ``scan_in[0]`` to ``scan_in[4]`` into the ring_clk chains (worst -135.8 ps), through the scan flops' default timing arcs, which case analysis on ``scan_en`` does not switch off. ``constraints/func.sdc`` now bounds those ports by half the 10 ns shift period, as the flow's constraints already did. The timing checks were run again with that change and recorded:

::

   signoff run signoff/galena_ime.toml -D flow=build/flow-h --only slack,constrained,exceptions,sdc --out build/signoff-h-sdc2 -j 8 --record
   fail setup/func/SS: -0.033397 ns (at least 0), u_engine/u_precoder/slot_phases[6]$_SDFF_PP0_/QN to
     u_engine/u_precoder/cophase_imag[35]$_SDFF_PP0_/D; 31 of 25141 endpoints miss, by 0.4175 ns in all

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Run H
   * - Setup, func, SS
     - 0
     - -33.4 ps on 31 precoder endpoints
   * - Hold, both modes, SS and FF
     - 0
     - -6.2 ps at ``scan_in[15]``, -0.44 ps at two SRAM data inputs
   * - Port-register skew from the mean (sign-off)
     - 47 ps
     - 31.4 ps at SS, 22.7 ps at TT, 19.3 ps at FF
   * - Clock-pin slew at TT
     - 60 ps
     - 104 ps on 34 of 12,069 pins
   * - Signal slew
     - 320 ps
     - 378 ps on 25 pins at SS
   * - Static IR drop
     - 3%
     - 0.81% on VDD, 0.91% on VSS
   * - Power, workload, TT
     - none
     - 64.0 mW, of which 51.9 mW in the SRAM estimates
   * - Placed cells, utilization
     - about 50,000
     - 96,485 cells, 55.6%

The worst setup path launches at 430 ps from a register on the ungated tree and captures at 369 ps behind the ``sum_clk`` gate, so 61 ps of skew go against 856 ps of logic. The global-route estimate had met this path, and the extracted wires are 34 ps slower. The slew and clock-slew misses and the hold misses are all of the kind that a repair on the routed database with extracted parasitics removes, and none was run in this pass. The whole run also failed ``constrained``: nine scan ports that start or end the ring_clk chains are timed against clk, so the clock-pair hold cuts reached them (``port_hold``). The hold cuts in ``constraints/func.sdc`` and ``constraints/shift.sdc`` now name the registers of each clock instead of the clocks, so the scan ports keep their hold checks. The timing checks, run again on run H (``--out build/signoff-h-sdc3``), give the same slack with five more hold endpoints, all met, and the early check of CI passes ``constrained`` with it. Every miss that is left stands in ``signoff/pending``.

The project's checks on the routed design (``make routed-checks FLOW_WORK=build/flow-h``): the scan shift passes through all 24 chains of the final netlist, the four-state reset simulation passes, 16.12% of the cells are SLVT, the utilization is 55.60% without fill, every routed M7 shape (279) and via landing (6,216) lies off the 1,282 reserved tracks, the abstract shows the reserved tracks free, and the accumulate loop meets setup and hold in all four lanes at both corners. The clock report gives 40.9 ps between the clk port registers at the slow corner and 25.8 ps at the fast corner, against the specification's 30 ps. Each of these checks also failed on its damaged input.

Not done in this pass: a post-route repair stage (tried later, see the record "Routing layers and the post-route ECO"), a clock slew target for the tree, hold buffers on the scan inputs, and a faster detailed route. The router put 88% of the wire on M2 to M4 and left M7 almost empty (715 um), and global-route adjustments that move wire to M5 and M6 are the first thing to try there.
