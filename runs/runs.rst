Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 16 streams, 258 x 129 um
     - ``1bd4104`` parent
     - detailed placement, stopped by RSZ-0025
     - -172
     - -79,142
     - not reached
     - not reached
     - not reached
     - 10,338
     - First synthesis and the stream count
   * - 12 streams, 270 x 135 um, clean checkout
     - ``9524764``
     - detailed placement
     - +7.5
     - 0
     - -11.2 (FF, before the tree)
     - not reached
     - not reached
     - 8,896
     - Placement of the base at 12 streams
   * - 12 streams, clock tree
     - ``996107f``
     - clock tree with repair
     - -142.0
     - -6,851
     - -6.9 (FF)
     - not reached
     - not reached
     - not recorded
     - First clock tree
   * - 12 streams, 270 x 135 um
     - ``996107f``
     - detailed placement
     - +18.8
     - 0
     - -11.8 (FF, before the tree)
     - not reached
     - not reached
     - 8,822
     - Placement of the base at 12 streams
   * - 12 streams, 500 rows, line-store channel of 12 um, then 30 um
     - ``9524764``
     - global route, then detailed route stopped in its third iteration
     - -70.9 after the tree; -341 at global route
     - -3,132 after the tree; -80,405 at global route
     - +3.8 (FF) after the tree; -49.8 (FF) at global route
     - 5,131 with the 12 um channel; 0 with 30 um
     - 3,409 when stopped
     - 10,191 at global route
     - Line-store channel and the first global route
   * - gate enables in the data path, 520 rows
     - ``d2c0f52``
     - clock tree with repair; stopped in global route
     - -122.3
     - -145,600
     - -109.8 (FF)
     - 0
     - not reached
     - 9,539 placed
     - Clock tree and clock-gate enables
   * - first routed pass, 528 rows
     - ``0554c85``
     - GDS and a whole sign-off run (SIGNOFF FAIL, 7 checks listed)
     - -218.1
     - -286,300
     - -37.6 (FF)
     - 0
     - 2,123 router markers; sign-off: 30 rule markers, 7 shorts, 2 DRC markers
     - 10,403 (sign-off); 10,553 with taps
     - First routed pass and sign-off
   * - outline trial, 522 rows, earlier RTL
     - ``0554c85``
     - detailed placement, then trial trees (no repair)
     - -7.6 (placement)
     - -7.6
     - -11.5 (FF, before the tree)
     - not reached
     - not reached
     - 9,456.5 placed
     - Closure of the base on the 522-row outline
   * - closure of the base, 522 rows
     - ``cb58520``
     - GDS, threshold-swap ECO and two whole sign-off runs (SIGNOFF OPEN, 4 checks listed)
     - -6.7 (1 endpoint)
     - -6.7
     - -14.7 (FF)
     - 0
     - 4 router markers; DRC and LVS clean
     - 10,611.5 (sign-off); 10,760 with taps
     - Closure of the base on the 522-row outline
   * - second closure of the base, stacked macros apart, two routed ECO rounds
     - ``7fbd59d``
     - GDS, views and a whole sign-off run (SIGNOFF PASS)
     - +3.1
     - 0
     - +3.5 (FF)
     - 0
     - 0 router markers; DRC and LVS clean
     - 10,801.1 (sign-off)
     - Second closure run of the base
   * - final drop, first synthesis
     - ``5a22816``
     - synthesis only
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 8,928 (synthesis; base 8,290)
     - First synthesis of the final drop
   * - final drop in the frozen floorplan
     - ``d3a5e4a``
     - detailed placement (``make drop-place``), then clock tree and global route
     - +16.1 placed; -26.0 after the tree; -42.0 at global route
     - -1,809 at global route
     - -8.5 (FF) at global route
     - 0
     - not reached
     - 10,174 placed
     - Placement of the final drop in the frozen floorplan
   * - final drop, lookahead count a cycle ahead
     - ``09b1c67``
     - detailed placement, before and after the change
     - +16.7 placed (before +13.3)
     - 0
     - -10.9 (FF, before the tree)
     - not reached
     - not reached
     - 10,429 placed
     - Setup paths of the final drop at global route
   * - final drop, stacked macros 1.1 um apart
     - ``7fbd59d``
     - clock tree and global route
     - +2.9 placed; -1.9 after the tree; -63.6 at global route
     - -1,535 at global route
     - -1.8 (FF) at global route
     - 0
     - not reached
     - 10,167 placed
     - Second placement and global route of the final drop
   * - final drop with the registered lookahead count
     - ``09b1c67``
     - detailed placement; stopped in the clock tree stage
     - +18.9 placed
     - 0
     - -10.8 (FF, before the tree)
     - not reached
     - not reached
     - 10,396 placed
     - Second placement and global route of the final drop
   * - final drop, first closure run, port registers moved one at a time
     - ``72226dd``
     - clock tree; its global route from the preceding session
     - -8.7 after the tree; -84.2 at global route
     - -1,411 at global route
     - -72.5 (FF) after the tree; -104.6 (FF) at global route
     - 0
     - not reached
     - 10,396 placed
     - First closure run of the final drop
   * - final drop, first closure run, port registers moved by group
     - ``72226dd``, scripts ``0711966``
     - detailed route, extracted
     - -8.4 after the tree; -47.5 at global route; -44.7 routed
     - -478 at global route; -1,162 routed
     - -2.0 (FF) after the tree; -28.3 (FF) at global route; -23.3 (FF) routed
     - 0 at global route
     - 0 router markers
     - 10,396 placed
     - First closure run of the final drop
   * - final drop, first closure run, routed ECO and threshold swaps
     - ``72226dd``, scripts ``0711966``
     - final database and GDS; no sign-off run
     - -67.4 after the clock round; -23.4 after the swaps (extracted)
     - -3,153 after the clock round; -142 after the swaps
     - -43.1 (FF) after the clock round; -37.4 (FF) after the swaps
     - not judged
     - 0 router markers in each round
     - not measured
     - First closure run of the final drop
   * - final drop, first closure run, sign-off of the first final layout
     - ``72226dd``, scripts ``2387956``
     - sign-off (SIGNOFF FAIL: frozen, slack, clocks, electrical)
     - -23.4 (sign-off)
     - -142
     - -40.0 (FF, sign-off)
     - not judged
     - clean (sign-off drc, routing)
     - 11,818 (sign-off)
     - First closure run of the final drop
   * - final drop, port round, first run
     - ``72226dd``
     - port round routed clean, swaps; sign-off slack, clocks, electrical
     - -9.2 (sign-off)
     - -11.4
     - -18.1 (FF, sign-off)
     - not judged
     - 0 router markers
     - not measured
     - First closure run of the final drop
   * - final drop, port round, second run (final layout)
     - ``72226dd``, scripts ``f51692d``
     - final layout, views, whole sign-off (SIGNOFF FAIL: slack only)
     - -10.9 (sign-off)
     - -14.7
     - -18.2 (FF, sign-off)
     - not judged
     - clean (sign-off drc, routing)
     - 11,915 (sign-off); 56.95% utilization
     - First closure run of the final drop
   * - final drop, logic mapped for area (amap)
     - ``72226dd``, flow/abc_area.script
     - global route
     - -450.2 placed; -525.3 after the tree; -558.2 at global route
     - -310,965 placed; -356,429 at global route
     - -14.5 (FF) placed; +4.9 (FF) after the tree; -18.2 (FF) at global route
     - 0
     - not reached
     - 9,645 placed; 51.89% utilization at global route
     - Area mapping of the final drop
   * - final drop, scan chains ordered by leaf after the tree
     - ``72226dd``, runs/final_drop_hold_area.patch
     - global route
     - -93.9
     - -1,869
     - -32.2 (FF); -8.4 (SS)
     - none
     - not reached
     - 11,750; 55.46% utilization
     - Hold buffers and scan order of the final drop
   * - final drop, last round, swaps and clock-buffer swap (final layout)
     - ``72226dd``, scripts ``2efc7d9``
     - final layout, views, whole sign-off (SIGNOFF PASS, 30 passed; --release 31 passed)
     - +0.5 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - not judged
     - clean (sign-off drc, routing)
     - 11,922 (sign-off); 56.97% utilization
     - Last round of the final drop
   * - base, clean clone, ``make signoff``
     - ``7fbd59d`` (base RTL), scripts ``9f129c8``
     - final layout, views, whole sign-off (SIGNOFF PASS, 28 passed), own checks
     - +3.1 (sign-off)
     - 0
     - +3.5 (FF, sign-off)
     - not judged
     - clean (sign-off drc, routing)
     - 10,801 (sign-off); 51.69% utilization
     - Clean rebuilds
   * - final drop, clean clone, ``make drop-signoff``
     - ``72226dd``; scripts ``9f129c8`` through 5_5_eco, ``f9ec639`` after it (stage inputs as ``d4fca8b``)
     - final layout, views, whole sign-off (SIGNOFF PASS, 30 passed), own checks but utilization
     - +0.5 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - not judged
     - clean (sign-off drc, routing)
     - 11,922 (sign-off); 56.97% utilization
     - Clean rebuilds
   * - final drop, ABC buffering at a gain of 400%
     - ``72226dd``, scripts ``cc0c6d9`` (flow/abc_gain.script)
     - detailed placement
     - +18.2
     - 0
     - -11.7 (FF, before the tree)
     - not reached
     - not reached
     - 10,568 placed; 49.89% utilization
     - Synthesis area of the final drop
   * - final drop, ABC buffering at a gain of 400% and fanout 20
     - ``72226dd``, scripts ``cc0c6d9`` (flow/abc_fanout.script)
     - detailed placement
     - +18.8
     - 0
     - -11.5 (FF, before the tree)
     - not reached
     - not reached
     - 10,615 placed; 50.11% utilization
     - Synthesis area of the final drop
   * - final drop, logic mapped for area (``map -a``)
     - ``72226dd``, scripts ``cc0c6d9`` (flow/abc_map_area.script)
     - detailed placement, setup repair stopped by RSZ-0062
     - -234.0
     - -92,439
     - -15.9 (FF, before the tree)
     - not reached
     - not reached
     - 10,605 placed; 50.06% utilization
     - Synthesis area of the final drop
   * - final drop, released flow rebuilt through global route
     - ``72226dd``, scripts ``d4fca8b``
     - global route
     - -47.5
     - -477.6
     - -28.3 (FF)
     - 0
     - not reached
     - 11,934 at global route; 56.33% utilization
     - Clock tree and scan order of the final drop
   * - final drop, tree options with a greedy scan order (B1)
     - ``72226dd``, scripts of that record (greedy order not committed)
     - clock tree, ended by an edit of its script while it ran
     - -11.5 (tree)
     - -60.2 (tree)
     - +3.7 (FF, tree)
     - not reached
     - not reached
     - 11,187 after the tree; 52.81% utilization
     - Clock tree and scan order of the final drop
   * - final drop, tree options with the scan order by distance (B2)
     - ``72226dd``, scripts ``b44c63f``
     - global route
     - -79.0
     - -1,996.0
     - -21.3 (FF)
     - 0
     - not reached
     - 11,373 at global route; 53.68% utilization
     - Clock tree and scan order of the final drop
   * - final drop, tree options with the scan order by distance and shared tree, SRAM clocks, spread 35 ps (B4)
     - ``72226dd``, scripts ``9c63f15``
     - global route
     - -45.8
     - -411.0
     - -53.1 (FF)
     - 0
     - not reached
     - 11,361 at global route; 53.63% utilization
     - Clock tree and scan order of the final drop
   * - released final drop, detailed route rebuilt from the released global route (for the clock comparison)
     - ``72226dd``, scripts ``72ea3cc``
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 markers after the last pass
     - not tabled
     - Clock arrivals of the final drop, estimated against extracted
   * - final drop, fractional-drive cells in synthesis (xp8)
     - ``72226dd``, scripts ``72ea3cc`` with the synthesis option of ``2d87e2e``
     - global route
     - -696.9
     - -421,042.3
     - -172.9 (FF)
     - 0
     - not reached
     - 10,942.5 at global route; 51.65% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, fractional-drive cells and the B4 tree options (xp8t)
     - ``72226dd``, scripts ``72ea3cc`` with the synthesis option of ``2d87e2e``
     - global route
     - -748.5
     - -763,958.2
     - -388.8 (FF)
     - 0
     - not reached
     - 10,264.0 at global route; 48.45% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, fractional-drive cells without the xp33 cells that have a stronger twin (xq)
     - ``72226dd``, scripts ``79e61bd``
     - detailed placement
     - -48.4
     - -3,081.4
     - -11.5 (FF)
     - not reached
     - not reached
     - 9,145.5 placed; 43.17% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, fractional-drive cells, repeaters on clock nets over 60 um (xp8r)
     - ``72226dd``, scripts ``79e61bd``
     - global route
     - -595.4
     - -226,662.7
     - -93.5 (FF)
     - 0
     - not reached
     - not tabled
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, released netlist, repeaters on clock nets over 60 um (relr)
     - ``72226dd``, scripts ``79e61bd``
     - global route
     - -37.6
     - -223.9
     - -27.3 (FF)
     - 0
     - not reached
     - 11,979.4 at global route; 56.55% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, the placer's leftover buffers taken off within 60 um (ub)
     - ``72226dd``, scripts ``b3e671d``
     - global route
     - -42.9
     - -375.0
     - -30.2 (FF)
     - 0
     - not reached
     - 11,777.0 at global route; 55.59% utilization
     - Clock tree and scan order of the final drop
   * - final drop, ub with the B4 tree options (ubt)
     - ``72226dd``, scripts ``b3e671d``
     - global route
     - -43.6
     - -489.1
     - -66.6 (FF)
     - 0
     - not reached
     - 11,234.2 at global route; 53.03% utilization
     - Clock tree and scan order of the final drop
   * - released final drop's global route, fractional-drive swaps by a driver outside the flow
     - ``72226dd``, flow/area_swap.tcl ``25474ee``
     - global route, swapped
     - -47.4
     - -577.1
     - -18.9 (FF, driver's estimate)
     - not read
     - not reached
     - 11,440.1; 54.00% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, ub with the fractional-drive swaps in the global-route stage (ubx)
     - ``72226dd``, scripts ``e7be293``
     - global route
     - -42.6
     - -358.7
     - -30.2 (FF)
     - 0
     - not reached
     - 11,297.0 at global route; 53.33% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, ubx's global route again with the constraints read on the route's estimate and a last hold repair after the swaps (v1, v2, first form)
     - ``72226dd``, scripts ``2692af4`` and FLOW_GRT_HOLD's first form
     - global route, stopped with EST-0104 after the swaps
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, ubx's global route with FLOW_GRT_HOLD=0 (v1, swaps 40,25,4)
     - ``72226dd``, scripts of this record's commit
     - global route
     - -40.1
     - -447.5
     - -6.2 (FF)
     - 0
     - not reached
     - 11,287.5 at global route; 53.28% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop, ubx's global route with FLOW_GRT_HOLD=0 (v2, swaps 32,25,6)
     - ``72226dd``, scripts of this record's commit
     - global route, then detailed routing
     - -38.9
     - -443.0
     - -5.3 (FF)
     - 0
     - not reached
     - 11,285.4 at global route; 53.27% utilization
     - Fractional-drive cells in the final drop's synthesis
   * - final drop v2, detailed route and every routed round
     - ``72226dd``, scripts ``6ab65cc``
     - final layout, views, sign-off FAIL (slew, port skew, views, record)
     - +1.0 (sign-off)
     - 0.0
     - +5.7 (FF)
     - 0
     - drc PASS
     - 11,444.0; 54.02% utilization
     - Routed area recovery of the final drop
   * - base on allocation step 3, ``make signoff``
     - ``37dc3e5``, scripts ``83f08a2``
     - port round and its swaps (5_7_eco); the last round stopped on STA-2200
     - -37.7
     - -37.7
     - -2.0 (FF)
     - 0
     - 0 router violations
     - 9,301.8 placed
     - Allocation of full ready streams
   * - final drop on allocation step 3, release settings
     - ``37dc3e5``, scripts ``83f08a2``
     - global route
     - -13.4
     - -34.3
     - -3.4 (FF)
     - 0
     - not reached
     - 10,556.0 placed
     - Allocation of full ready streams
   * - final drop on allocation step 3 with the lookup rule, rebuilt from an empty build folder
     - ``e314dd8``, scripts ``731f134``
     - detailed route and its extraction; the clock round's route was running
     - -36.1 (extracted)
     - -1,699.1 (extracted)
     - -10.6 (FF, extracted)
     - 0
     - 0 router violations
     - 10,606.4 placed
     - Allocation of full ready streams
   * - final drop on allocation step 3 with the lookup rule, built again
     - ``82d9bf0``, scripts ``731f134`` (commit ``d8b793c``)
     - detailed route and its extraction; the clock round was running
     - -54.0 (global route)
     - -1,040.8 (global route)
     - -40.7 (FF, global route)
     - 0
     - 0 router violations
     - 10,606.4 placed
     - Allocation of full ready streams
