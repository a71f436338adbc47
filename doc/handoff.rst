Galena-IME hand-off views
=========================

The hand-off views describe the routed ``galena_ime`` block to the level that places it. ``make views`` writes them into ``build/views/`` from the routed database ``build/flow/results/asap7/galena_ime/base/6_final.odb`` and the constraints of mode ``func``, and ``make views-check`` checks them. The views are build results and are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``galena_ime.lef``
     - LEF abstract: size, every pin, M1 to M6 obstructed, and the real shapes of M7 to M9
     - ``write_abstract_lef -bloat_factor 0`` in ``scripts/write_views.tcl``, then ``scripts/views_compact_lef.py``
   * - ``galena_ime.v``
     - flat final netlist without supply pins
     - ``write_verilog`` in ``scripts/write_views.tcl``
   * - ``galena_ime_pins.csv``
     - pin order with edge, layer and position
     - ``scripts/write_views.tcl``
   * - ``galena_ime.sdc``
     - constraints of mode ``func`` as plain SDC
     - ``write_sdc`` in ``scripts/views_sdc.tcl``
   * - ``galena_ime_slow.lib``, ``galena_ime_typical.lib``, ``galena_ime_fast.lib``
     - timing model of each corner
     - ``write_timing_model`` in ``scripts/views_timing.tcl``
   * - ``galena_ime_slow.spef``, ``galena_ime_typical.spef``, ``galena_ime_fast.spef``
     - extracted parasitics of each corner
     - ``extract_parasitics`` in ``scripts/views_spef.tcl``

Building the views
------------------

Run ``make views`` from the root of the repository once the flow has written ``6_final.odb``. Each step is a separate OpenROAD session on two threads, and the steps run one after another in this order: parasitics, abstract with netlist and pin order, constraints, and one timing model per corner. Every step writes its log into ``build/views/logs/``, and a failed step stops the target. The outputs of an earlier run are removed first, so that a failed run leaves no old views behind.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``VIEWS_DB``
     - ``build/flow/results/asap7/galena_ime/base/6_final.odb``
     - database to write the views from
   * - ``VIEWS_SDC``
     - ``constraints/func.sdc``
     - constraints read for ``galena_ime.sdc``
   * - ``VIEWS_PARASITICS``
     - ``extracted``
     - ``placement`` estimates the parasitics from placement and writes no SPEF, for development on a placed database only

The parasitics step refuses a database whose signal nets are not all routed. It stops the target with ``FAIL views: N of M signal nets ... have no detailed route`` and writes no SPEF.

Abstract and reserved M7 tracks
-------------------------------

The modem routes its sample buses across the block on one third of the M7 tracks. M7 tracks run north to south at ``x = 0.016 + 0.064 k`` um from the west edge of the die, and every track with ``k`` mod 3 equal to 2 is reserved over a width of 0.032 um centred on the track. The block has no pin, wire or via on these tracks, and the abstract shows them free. The rule is the one in the Galena-IME floorplan, section "Routing layers and reserved tracks".

``write_abstract_lef`` writes obstructions in one of three ways, and only one of them leaves the tracks free:

.. list-table::
   :header-rows: 1

   * - Option
     - Obstructions written
   * - none (bloat factor 10)
     - every shape grown by ten track pitches and merged, which on M7 gives one rectangle over the whole block
   * - ``-bloat_occupied_layers``
     - one rectangle over the whole block on every layer that holds a shape
   * - ``-bloat_factor 0``
     - every shape as it is in the database: cell shapes, wires, via landings and supply straps

The views use ``-bloat_factor 0``, which also writes every cell's M1 shapes and the threshold implant layers (137 MB in run U). ``scripts/views_compact_lef.py`` then covers M1 to M6 with one obstruction each, 0.5 um inside the die edge so that the edge pins on M4 and M5 stay reachable, and leaves out the implant layers. It keeps the real shapes of V6, M7, V7, M8, V8 and M9 (``VIEWS_COVERED_LAYERS`` and ``VIEWS_REAL_LAYERS`` in ``views.mk``). Your router therefore sees the block's real M7: signal wires on the two owned tracks of every three, and the landings of the power via stacks, each one track wide on a track with ``k`` mod 3 equal to 0. The unmerged abstract stays beside it as ``galena_ime_shapes.lef``.

The flow keeps its router off the reserved tracks with one M7 routing obstruction per track, one track wide over the whole die height. These are no metal of the block, but the stock abstract writes each of them into OBS. ``scripts/write_views.tcl`` therefore deletes them in its session before it writes the abstract, and leaves the database untouched. It deletes only obstructions that are one track wide, span the die height and sit on a reserved track. Any other obstruction is kept, and the check below reports it if it lies on a reserved track.

Pins
----

The inputs of both streams are on the west edge, the results on the east edge, the clocks, resets and ring on the north edge and the scan ports on the south edge, as the Galena-IME floorplan gives in section "Pins". ``VDD`` and ``VSS`` are the M9 straps of the power grid, which run north to south over the core. Your grid connects to them from above.

``galena_ime_pins.csv`` holds one row per pin shape, read from the database. Rows are sorted by edge in the order west, north, east, south, then the supply straps, and within an edge from south to north or from west to east.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``pin``
     - port name, with the bit in brackets
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``type``
     - ``signal``, ``power`` or ``ground``
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``, or ``area`` for a supply strap
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape in um from the lower-left corner of the die

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - Model
     - Cell libraries
     - Conditions
   * - ``galena_ime_slow.lib``
     - ASAP7 SS, LVT and SLVT (``WC_NLDM_LIB_FILES``)
     - 0.63 V, 100 C
   * - ``galena_ime_typical.lib``
     - ASAP7 TT, LVT and SLVT (``TC_NLDM_LIB_FILES``)
     - 0.70 V, 25 C
   * - ``galena_ime_fast.lib``
     - ASAP7 FF, LVT and SLVT (``BC_NLDM_LIB_FILES``)
     - 0.77 V, 0 C

Each model is written by ``write_timing_model`` in an OpenROAD session that loads only that corner. With several corners in one session, the fast model takes the slow clock-to-output times, which would hide hold misses at your level. Each session reads the database, the SPEF of its corner and ``build/views/model.sdc``. The library is named ``galena_ime_<corner>`` and its cell ``galena_ime``.

``model.sdc`` is ``galena_ime.sdc`` without its ``set_driving_cell`` commands, and ``scripts/views_model_sdc.py`` derives it on every run. Left in, the driving cell of the clock port would be counted into every arc of the model. ``write_timing_model`` itself sets aside the port delays, the output loads and the derates, and it leaves the clock uncertainty out of the arcs. The models therefore carry neither the OCV derate nor the SRAM derate of the constraints, and no clock uncertainty. Apply your own derates and uncertainty at your level.

The clocks are propagated, so the setup, hold and clock-to-output arcs include the block's clock tree. The insertion delay from the ``clk`` and ``ring_clk`` pins to the registers is given on each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``. You must balance your clock tree to the ``clk`` pin with these figures. The models are of mode ``func``, with ``scan_en`` and ``test_mode`` held at 0, so these two pins have no arcs.

The platform's SRAM models have a typical view only, and every corner uses it. Each arc that passes through an SRAM is therefore an estimate in the slow and fast models.

Netlist and parasitics
----------------------

``galena_ime.v`` is the flat netlist of the routed block. It has no supply pins, so its port list is the signal port list of the RTL, and you can simulate it or compare it against the RTL as it is. Cells without a signal pin (taps, fillers and decaps) are left out. At your level, ``VDD`` and ``VSS`` connect to the block by name, through the supply pins of the abstract.

The parasitics are extracted by OpenRCX with the platform's extraction rules (``RCX_RULES``). These rules hold a single process corner, so ``galena_ime_typical.spef`` and ``galena_ime_fast.spef`` are copies of ``galena_ime_slow.spef``. A file per corner is still written, so that each timing model and each check reads the parasitics of its corner.

Constraints
-----------

``galena_ime.sdc`` is ``constraints/func.sdc`` as read in a slow-corner session after the parasitics, with the Tcl variable ``::clock_tree_built`` set to 1, and written back by ``write_sdc``. The clocks are propagated, and every port delay names as ``-reference_pin`` the clock pin of the register nearest the mean clock arrival at the slow corner. The file is plain SDC and sources no other script. Because the reference pins lie inside the block, the file constrains the block's netlist with its SPEF, not your level.

Checking the views
------------------

``make views-check`` runs ``scripts/check_lef_tracks.py`` on the views in ``build/views/``. It prints one line per check and ends with ``PASS views-check`` or ``FAIL views-check``. A missing file or a line that it cannot parse is a failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ``lef macro``
     - the abstract has no ``MACRO galena_ime`` or no ``SIZE``, or its pins differ from the ports in ``galena_ime_pins.csv``
   * - ``lef tracks``
     - an M7, V6 or V7 shape in a PIN or in OBS overlaps a reserved track
   * - ``lib`` (one per model)
     - the file is missing or unparsable, or has no cell ``galena_ime`` with a pin for every port
   * - ``lib corners``
     - two models have the same cell

The track period and index are read from the flow settings (``M7_RESERVED_PERIOD``, ``M7_RESERVED_INDEX``). ``make views-check-fault`` copies the abstract with its first M7 obstruction moved onto the nearest reserved track (``tests/views/move_obs.py``) and passes only if the check then fails with ``FAIL lef tracks: 1 faults, first: OBS M7 shape ... lies on reserved track``.

Views of run U
--------------

The views of version 1.2 are written by ``make views`` in the ``make signoff`` of run U, after the route repair stage, from the database that the flow leaves in ``build/flow/results/asap7/galena_ime/base/6_final.odb``, with the parasitics extracted from it. Version 1.2 is built from the RTL by the flow, so its cells, wires, parasitics and timing models are new. Its outline, pins, pin order and supply straps are those of versions 1.0 and 1.1, so the abstract has the same size and pins, and no port is added or removed. The figures below are those of run U's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Run U
   * - Reserved-track obstructions left out of the abstract
     - 1,282, and no other obstruction
   * - M7 shapes in the abstract, all beside the reserved tracks
     - 3,267
   * - Pin shapes in ``galena_ime_pins.csv``
     - 424 (401 signal pins, 12 VDD and 11 VSS straps on M9)
   * - ``galena_ime.lef`` and ``galena_ime_shapes.lef``
     - 0.2 MB and 137 MB
   * - ``galena_ime.v``
     - 22.5 MB, 94,803 standard cells and 6 SRAMs, with 15 physical-only cell types left out
   * - Each ``.spef``
     - 136 MB (95,676 signal nets), one extraction copied for each corner
   * - Each ``.lib``
     - 0.28 MB, cell ``galena_ime`` with 403 pins

The changes that you can see against the views of version 1.1 are these:

* ``galena_ime.v`` holds no spare cells, because version 1.2 has none. Its scan chains hold 503 or 504 flops (Galena-IME integration, section "Scan").
* The ring's configuration request flop (``u_ring/u_config_request/data_out$_DFF_PP0_``, a ``DFFASRHQNx1_ASAP7_75t_L``) has an asynchronous clear from the ring's reset synchronizer and is not on a scan chain.
* The timing models are written from run U's layout and parasitics, so their arcs and the clock-tree figures below are new.

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk``, earliest register (ps)
     - ``clk``, latest register (ps)
     - ``ring_clk``, earliest register (ps)
     - ``ring_clk``, latest register (ps)
   * - ``galena_ime_slow.lib``
     - 213.2
     - 311.2
     - 103.8
     - 163.4
   * - ``galena_ime_typical.lib``
     - 168.2
     - 252.7
     - 84.2
     - 129.9
   * - ``galena_ime_fast.lib``
     - 142.3
     - 219.0
     - 72.8
     - 110.7

The figures are the rising-edge values of ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin. ``galena_ime.sdc`` is of mode ``func`` alone, and its port delays refer to the clock pins of ``u_cim_ingest/write_data[72]$_DFF_P_`` (784 delays) and ``u_ring/update_register[1169]$_DFF_P_`` (10 delays). The constraints of mode ``shift`` stay in ``constraints/shift.sdc`` and are not part of the views.

To build the views of version 1.2, run ``make signoff`` in a checkout of version 1.2. It runs the flow from the RTL to the GDS, writes the views, runs the sign-off and then the routed-design checks. Once the flow has written ``6_final.odb``, you can also run the steps alone:

::

   make views
   make views-check
   make views-check-fault

In run U these checks ran in the routed-design checks of ``make signoff`` and passed, and the fault run failed as it must (``runs/excerpts/u_make_signoff.txt``).

The views are rebuilt, not committed. Those of version 1.1 come from ``make signoff`` at commit 21933d7, which rebuilds version 1.0 and applies the ECO, and those of version 1.0 from ``make signoff`` at commit 8001ea9. The models were not compared with a flat timing run of the netlist and its SPEF, and their arcs through the SRAMs are estimates.
