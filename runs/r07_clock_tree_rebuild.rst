Clock tree rebuilt around the clock gates
=========================================

Run H's worst setup path (-33.4 ps at sign-off) ran from an ungated register behind eight BUFx24 delay buffers to a register behind the ``sum_clk`` gate, and the two clock paths shared no cell. The tree builder had built one tree for the ungated registers and one below each of the 248 clock gates, and balanced them by a chain of delay buffers at the root of the ungated tree. With about 450 ps of insertion delay, the 5% derate then cost about 40 ps on such a path with no reconvergence credit.

Run I builds the tree as the Galena-IME floorplan, section "Clock tree", describes it. ``flow/cts_gates.tcl`` splits each gate's registers into groups of at most 24 in a box of at most 40 um half-perimeter, clones the gate for each further group and places it in the middle of the group. The tree builder then builds only the trees of the two clock ports (``-clk_nets {clk ring_clk}``), whose sinks are the 810 gates and the few ungated registers, and adds no delay buffers (``-no_insertion_delay``). The ungated registers get one buffer per leaf net instead, to make up for the gate delay.

Three trees were built on the same placement of run I (``3_6_place_repair_timing.odb``) and compared after the tree step's hook (restitch, balance, setup and hold repair):

* H: the tree and hooks of run H (flow of commit fccfa04), at three threads.
* A: the cloned gates, with the tree builder's latency balancing left on.
* I: the cloned gates without latency balancing, as the flow now runs it, at eight threads.

The figures come from ``scripts/clock_tree_report.tcl`` in one OpenROAD session a corner, with the flow's constraints and parasitics estimated from placement. Power uses the default activity and is for comparison only. It has no make target. Run it once a corner with the database, the corner's Liberty files (the flow's ``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``) and the flow's settings in the environment, for example ``TREE_DB=build/flow/results/asap7/galena_ime/base/4_cts.odb TREE_LIBS="..." TREE_CORNER=slow FLOW_SDC=constraints/flow.sdc CTS_CLOCK_SLEW=75 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit scripts/clock_tree_report.tcl``.

::

   Clock gates: 248 gates in the netlist, 810 register groups, 562 clones added
   [INFO CTS-0010]  Clock net "clk" has 901 sinks.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 6.
   Clock balance: 228 ungated registers at 307.6 ps, 9396 gated at 350.4 ps (mean, slow)
   Clock balance: 39 leaf buffers; ungated registers now at 343.9 ps, gated at 350.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree H
     - Tree A
     - Tree I
   * - Clock buffers and gates
     - 1,883 buffers (808 um²), 248 gates
     - 299 buffers (121 um²), 810 gates
     - 230 buffers (85 um²), 810 gates
   * - Insertion delay at SS, min / mean / max (ps)
     - 413 / 466 / 510
     - 312 / 360 / 417
     - 306 / 350 / 394
   * - Insertion delay at FF, min / mean / max (ps)
     - 259 / 286 / 321
     - 189 / 223 / 277
     - 187 / 217 / 258
   * - Clock cells shared by launch and capture on the ten worst setup paths (of 12 or 13 clock cells a path in tree H, 8 in tree A, 7 in tree I)
     - 0 on six paths, 7 or 8 on four
     - 0 on every path shown
     - 1 to 5
   * - Worst clock-pin slew at SS
     - 122 ps, 67 pins over 75 ps
     - not reported
     - 74 ps, none over 75 ps
   * - Clock power, SS, default activity
     - 18.1 mW
     - not reported
     - 6.7 mW
   * - Setup after the tree's repair (estimate)
     - -0.15 ps
     - -20.8 ps
     - +0.17 ps
   * - Hold buffers at a hold margin of 20 ps
     - 8,116, hold still -48.6 ps
     - 9,765, hold still -13.2 ps
     - 11,691, hold still -5.1 ps

Tree A shows why latency balancing stays off: the balancer again put delay buffers near the root, and its three worst paths share no clock cell. Tree I's worst paths share one to five of their seven clock cells, and the spread of its insertion delay comes from the tree builder's clustering (about 60 ps at the gates' clock pins).

The hold buffer count follows the margin more than the tree. Most hold checks are scan links, whose slack at the fast corner is about 12 ps less the skew between the two flops, so a margin of 20 ps puts a buffer on nearly every link. The tree step now repairs hold with a margin of 5 ps (``CTS_HOLD_MARGIN``), and hold is repaired again after global routing. With that margin tree I took 1,773 hold buffers (run H: 5,504 at 10 ps) and met setup (+0.08 ps) and hold (+4.9 ps) in the estimate.

The port registers of ``ce_``, ``cim_`` and ``rec_`` spread from 324.2 to 356.7 ps before the balance and from 332.9 to 356.7 ps after it (two BUFx4, each about 27 ps), in the flow's estimate at SS.

Not done: the gates' clock pins still spread over about 60 ps, which the tree builder's clustering leaves. Sizing each gate by its arrival was not tried.
