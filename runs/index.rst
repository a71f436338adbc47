Runs
====

Every run below is synthesis, floorplan and placement of the full RTL at four lanes with the flow of the repository, at the slow corner for setup, with estimated parasitics and ideal clocks (no clock tree yet). WNS and TNS are the detailed-placement report's, before the placement timing-repair stage unless the stage column says otherwise. Hold, routing overflow and DRC are not measured before the clock tree and routing. Area is the standard-cell area that the resizer reports.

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
     - r02
   * - B
     - 463595b
     - detailed placement
     - -148
     - -11.2
     - not run
     - not run
     - not run
     - 19,913
     - r02, r03
   * - C
     - 10bd01b
     - detailed placement
     - -144
     - -19.7
     - not run
     - not run
     - not run
     - 20,538
     - r01, r03
   * - D
     - 3725d02
     - detailed placement
     - -86
     - -8.5
     - not run
     - not run
     - not run
     - not kept
     - r03
   * - E
     - 5820b70
     - detailed placement
     - -82
     - -9.1
     - not run
     - 15.3 at global placement (0.24% of tiles)
     - not run
     - 20,134
     - r03, r04
   * - F
     - b13a660
     - detailed placement
     - -94
     - -19.3
     - not run
     - not run
     - not run
     - 20,174
     - r04
   * - G
     - 7be4c2a
     - detailed placement
     - -29
     - -0.32
     - not run
     - not run
     - not run
     - 20,149
     - r04
   * - G
     - 7be4c2a
     - placement timing repair
     - -0.4
     - -0.0004
     - 0.4 ps after 10 hold buffers, ideal clocks
     - not run
     - not run
     - 20,149 before repair
     - r04
