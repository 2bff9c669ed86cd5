First routed pass and sign-off
==============================

This is the first run of the base from synthesis to GDS and through a whole ``signoff run``. It used the RTL of
commit ``0554c85`` and the scripts of ``3353c9e`` (``make gds`` in build/flow, 8 threads), on the 528-row outline.
The stages ran in one build folder. The global-route stage was started a second time after its setup repair
was stopped, and detailed routing a second time with its passes limited (below); the stages before each were
kept, since their inputs had not changed.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at SS / FF (ps)
     - Notes
   * - synthesis
     - 66,574
     -
     -
     -
     - 8,289.8 um2, 32% of it flip-flops
   * - placement
     - 70,512
     - -3.6
     - -62.3
     - +10.9 / -10.1
     - ideal clocks; 9,511.7 um2; 43.71% of the free area
   * - clock tree and repair
     -
     - -30.0
     - -4,348
     - +6.4 / +1.7
     - insertion 414.8 ps (clk), 409.3 ps (axi_clk) at SS; 1,236 hold buffers
   * - global route, hold repair, new route
     -
     - -211.8
     - -247,185
     - -15.5 / -36.7
     - no overflow on either route; 541 hold buffers
   * - detailed route (three passes), fill
     - 77,334
     - -218.1
     - -286,300
     - -16.7 / -37.6
     - 2,123 router markers left; signoff's figures from here on

Global route
------------

Both global routes had no overflow (34.6% of the resources used). Setup repair on global-route estimates began at
-224 ps on 2,489 endpoints and made no progress past its first pass in 17 minutes:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -224.107 |   -31129.5 |  -258496.9 |   2489 | slot_low\[818\]_reg/D

The stage was stopped and now repairs slew, capacitance and hold only. The worst paths are the ones that the tree
stage left at -30 ps: T5's allocation decision into the select of the base and slot-line registers. Their wires
add about 190 ps once routed, because the decision fans out to 162 registers in each of 12 streams spread over
the die. Hold was repaired to +3.0 ps on the first route, and the new route after repair left it at -36.7 ps at
the fast corner, as on the first outline.

Detailed route
--------------

The first pass took 20 minutes and left 23,978 markers, the second 3,236 and the third 2,123
(``detailed_route -droute_end_iter 3``, 72 minutes and 28 GB at 8 threads in all). A run without the limit was
stopped in its first pass, because its later passes would not have ended before the sign-off run.

Sign-off
--------

``signoff run signoff/l1pf.toml --record`` on that layout took 11 minutes and ended ``SIGNOFF FAIL``: 21 checks
passed and 7 failed. Each failure is a row of signoff/pending. Run again with that list, it ended
``SIGNOFF OPEN`` (22 passed, 7 open), with ``record`` passing against runs/signoff.csv.

::

    FAIL  slack        setup/func/SS: -0.21813 ns, u_lookup.g_lk1[0].next[6]_reg/QN to base_next[42]_reg/D;
                       2879 of 20681 endpoints miss
                       hold/func/FF: -0.03756 ns; 168 of 20681 endpoints miss (the same in shift)
    FAIL  electrical   slew/func/SS: 302 pins over; worst _098235_/A 0.4571 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk: 0.093503 ns (at most 0.05208); 130 of 1818 port registers over
                       slew/func/TT: 276.44 ps (at most 60), u_deliver.d1_index[5]_reg/CLK; 426 of 9105 pins over
    FAIL  ir           drop/VDD: 5.8953 % (at most 3), 41.3 mV at u_stride.u_bank0.u_macro (278.92, 11.904)
    FAIL  drc          rule/M4.AUX.3: 2 of 'M4 may not bend'
    FAIL  routing      30 rule markers and 7 shorts (M2, M3 and M4)
    FAIL  lvs          shorts: 4 shorts

It passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, parasitics, power (100.6 mW), corners, sdc, constrained, exceptions and goals. VSS dropped 2.98%,
within its 3%.

The project's own checks on the same layout (``make final-checks``, ``make scan-flush``, tests/xcheck/run.sh):

::

    utilization: core 40646.7 um2, macros 18543.7, hard blockages 0.0, cells 10553.1, utilization 47.74%
    vt: 77334 cells, LVT 23185, RVT 51640, SLVT 2509 (3.24%)
    clocks: clk     slow  8999 registers, insertion 351.6 to 490.8 ps, mean 414.8, skew 139.2
    clocks: axi_clk mean minus clk mean at slow: -5.5 ps
    SCAN PASS: 16 chains

All four pass, and the feed points in signoff/power_sources.toml equal those of the grid.

What follows
------------

- Setup: the routed wires of T5's decision add some 190 ps to what the tree stage saw. The next step is an ECO on
  the extracted layout (repair, incremental route), and if that does not reach 0, an RTL change that writes the
  tail slots' lines on the registered free-slot choice, which leaves only the reallocation on the late select.
- Hold and slew: repair on the route that the router follows, rather than on one that is replaced.
- Clock slew and port skew: the gated subtrees need buffers on their long nets; the tree leaves 352 to 491 ps.
- IR drop: VDD peaked at the stride banks in the south-east corner. The feed-point grid had started at the
  first VDD strap from the west, which left 39 um between its last column and the east edge. Centred on the die
  (scripts/power_sources.py), with the same 40 um pitch and 28 points, it gives 4.46% (31.2 mV) in a run of
  ``signoff run --only ir`` on the same layout; VSS stays at 2.98%. A denser strap set over the macros in the
  south-east corner is the next candidate.
- Routing: a detailed route to the end, which needs a session of its own at this size.

``make views`` then wrote the hand-off views of this layout in 3 min 43 s. Its corner sessions read the same
slack as sign-off::

    slow setup wns -218.1 tns -275622.8 hold wns -16.7
    fast setup wns 138.6 tns 0.0 hold wns -37.6
