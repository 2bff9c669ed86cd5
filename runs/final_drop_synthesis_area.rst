Synthesis area of the final drop
================================

The final drop's netlist holds 9,316.8 um2 in 76,869 cells, against the base's 8,337.5 um2 in 67,290 cells,
so it adds 979.3 um2 (11.7%), where the plan expects about 8% more logic. We split that growth by unit and then
mapped the logic for less area in several ways, three of them through detailed placement with the final drop's
settings. None of them both holds setup and saves area at placement, so the final drop's settings are unchanged.

Growth by unit
--------------

``make synth-units`` was run for both revisions in fresh build folders. It keeps the hierarchy and maps each unit
alone, so its totals lie some 950 um2 above the flat netlists (9,289.3 and 10,269.9 um2), but the growth is the
same within 1.3 um2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base cells
     - Base area (um2)
     - Final cells
     - Final area (um2)
     - Difference (um2)
   * - ``g_feedback.u_accuracy``
     - none
     - none
     - 8,214
     - 859.3
     - +859.3
   * - ``g_feedback.u_throttle``
     - none
     - none
     - 32
     - 4.2
     - +4.2
   * - ``u_regs``
     - 3,456
     - 390.9
     - 4,248
     - 481.3
     - +90.4
   * - ``u_issue``
     - 7,006
     - 740.4
     - 7,373
     - 772.7
     - +32.3
   * - ``u_markov``
     - 6,475
     - 755.4
     - 6,472
     - 751.0
     - -4.4
   * - ``u_stream_table``
     - 22,650
     - 2,657.8
     - 22,489
     - 2,656.7
     - -1.1
   * - the 11 other units (lookup, delivery, line store, fill, filter, invalidation, training, stride, AXI and
       both reset registers)
     - 36,793
     - 4,743.5
     - 36,793
     - 4,743.5
     - 0
   * - top level (port buffers and a tie cell)
     - 18
     - 1.3
     - 17
     - 1.2
     - -0.1
   * - all
     - 76,398
     - 9,289.3
     - 85,638
     - 10,269.9
     - +980.6

The growth splits as follows:

- the new units take 863.5 um2 (88%), the accuracy unit nearly all of it;
- the shared units whose RTL changes under ``FEEDBACK`` take 122.7 um2: the register file's new registers and
  read-back (+90.4) and the issue unit's lookahead limit and throttle gate (+32.3);
- remapping noise is -5.5 um2 in the markov predictor and the stream table, whose RTL and parameters are the
  same in both revisions, and -1.3 um2 between the flat and the kept-hierarchy growth.

In the kept hierarchy the accuracy unit alone comes to 9.2% of the base (859.3 of 9,289.3 um2).

Mapping candidates
------------------

Each candidate was synthesised flat for the final drop and read by unit with ``make synth-units`` and the same
script. ABC's own figures come from the final drop's ABC input, mapped by ``yosys-abc`` alone with each script
and then buffered and sized as flow/abc.script does (``buffer -c``, ``upsize -c``, ``dnsize -c``), so that the
delays compare. ABC times every register as a primary input at 0 ps and has no wires, so its delay only ranks
the candidates.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Netlist cells, area (um2)
     - Buffers and inverters (um2)
     - Units kept apart: cells, area (um2)
     - ABC area (um2), delay (ps)
   * - delay mapping, flow/abc.script
     - 76,869, 9,316.8
     - 867.6
     - 85,638, 10,269.9
     - 6,465.8, 614.2
   * - ``map -a`` for the whole netlist, flow/abc_map_area.script
     - 65,479, 8,428.7
     - 370.7
     - 67,746, 8,625.4
     - 6,012.1, 1,190.3
   * - ``amap`` for the whole netlist, flow/abc_area.script
     - 57,200, 7,746.2 (Area mapping of the final drop)
     - 452.9
     - not run
     - 5,330.2, 1,486.2
   * - ``map -a`` for the register inputs of seven units, the rest for delay
     - 75,338, 9,171.3
     - 798.9
     - 80,658, 9,785.1 (whole units mapped for area)
     - not run
   * - delay mapping, buffering at a gain of 400%, flow/abc_gain.script
     - 74,832, 9,159.6
     - 709.5
     - 84,886, 10,174.8
     - 6,308.6, 621.0
   * - delay mapping, buffering at a gain of 400% and fanout 20, flow/abc_fanout.script
     - 72,563, 9,009.6
     - 558.1
     - 82,504, 10,014.5
     - 6,158.6, 634.4

Two more mappers were tried in ABC alone: ``&nf`` gave 5,846.5 um2 at 779.8 ps, and ``map`` without the wide-gate
penalty (``-B``) 6,403.5 um2 at 627.7 ps. ``map -D 800`` gave the same mapping as the default, because the
mapper's own area recovery already relaxes every path up to the worst one.

The per-unit candidate (commit ``ee8770e``, ``FLOW_ABC_AREA_UNITS``) selected, in the flat netlist, the gates in
front of the registers of ``u_markov``, ``u_stride``, ``u_train``, ``u_axi``, ``u_regs``, ``g_feedback.u_accuracy``
and ``g_feedback.u_throttle`` and mapped them with ``map -a`` before the rest. A gate that also fed another
register, a clock gate, a macro or a port stayed with the delay mapping. That left 16,117 of the 74,995 gates for
the area mapping, which saved 145.6 um2. Timed on the synthesised netlist without wires, after ``repair_design``,
the worst register input has +113.1 ps at SS under the delay mapping and -1,171.7 ps in this candidate, in the
markov predictor's delta check::

      517  267.50 1033.58  563.35  563.35 ^ u_markov.t2_line[0]_reg/QN (DFFHQNx3_ASAP7_75t_L)
      515  264.70  522.99  590.25 1153.60 v _070630_/Y (INVx8_ASAP7_75t_R)
        2    1.22   22.14   57.68 1543.99 v _070905_/Y (AO221x2_ASAP7_75t_R)
        2    1.22   22.14   58.24 1602.22 v _070906_/Y (AO221x2_ASAP7_75t_R)
                                 2166.96   data arrival time
                                 -1171.72   slack (VIOLATED)

The area mapper left the compare as a chain of 20 gates, 12 of them AND-OR, behind an unbuffered net of 515
loads. The unit's registers have 367 ps or more of slack under the delay mapping, which does not cover that, so
this candidate was not placed.

Placement
---------

The two buffering candidates and the whole-netlist ``map -a`` ran through detailed placement at 4 threads, in
build folders of their own (build/gain, build/fanout, build/map_area), for example::

    make FLOW_THREADS=4 FLOW_DESIGN=design_final.json FLOW_FLOORPLAN_DEF=flow/l1pf_floorplan.def \
        FLOW_BUILD=build/gain FLOW_ABC_SCRIPT=flow/abc_gain.script place

The reference is the released netlist's placement, rebuilt from the same netlist (``cmp``) in the main checkout.
Cells and area include taps and end caps, as scripts/check_utilization.py counts them. Setup is at SS and hold
at FF with ideal clocks, from 3_3_place.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - delay mapping (released)
     - gain 400%
     - gain 400%, fanout 20
     - ``map -a``
   * - synthesis area (um2)
     - 9,316.8
     - 9,159.6
     - 9,009.6
     - 8,428.7
   * - placed cells, area (um2)
     - 84,322, 10,544.5
     - 84,481, 10,568.2
     - 84,985, 10,614.8
     - 85,010, 10,605.1
   * - utilization
     - 49.77%
     - 49.89%
     - 50.11%
     - 50.06%
   * - ``place*`` buffers, area (um2)
     - 7,522, 699.4
     - 7,645, 719.1
     - 8,164, 764.5
     - 13,275, 1,151.3
   * - cells resized by setup repair
     - 1,675
     - 1,279
     - 1,336
     - 3,245
   * - setup WNS, TNS (ps)
     - +18.9, 0
     - +18.2, 0
     - +18.8, 0
     - -234.0, -92,439
   * - hold WNS (ps)
     - -10.8
     - -11.7
     - -11.5
     - -15.9
   * - SLVT share
     - 1.98%
     - 1.34%
     - 1.47%
     - 3.54%

Cause
-----

Both buffering candidates hold setup, but placement hands back more than synthesis saved. The timing-driven
global placement runs ``repair_design`` on its wire estimates, and the fewer buffers ABC leaves, the more it
adds. Its first iteration reports::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 179.648 um^2 (+1.34%)    delay mapping
    [INFO GPL-0107] Timing-driven: repair_design delta area: 419.500 um^2 (+3.19%)    gain 400%
    [INFO GPL-0107] Timing-driven: repair_design delta area: 650.067 um^2 (+5.03%)    gain 400%, fanout 20

The buffers that ABC drops are needed on the wires as well, and placement puts them back with larger cells, so
the placed area ends 23.7 and 70.3 um2 above the released placement.

``map -a`` fares worse. Its 888 um2 saving at synthesis is gone after placement, which adds 1,603.6 um2 in the
first timing-driven iteration and 13,275 ``place*`` buffers in all, so the placed netlist is 60.6 um2 larger
than the released one. Setup repair started from -1,009.6 ps and stopped short, on the same ECC check of the
delivery unit that stopped ``amap``::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1009.583 |  -383029.2 |  -446370.7 |   1799 | fill_error_reg/D
    final |       0 |    3245 |      145 |      0 |   117 |    +0.1% | -234.358 |   -56316.0 |   -91637.6 |   1747 | fill_error_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path at SS runs from ``u_deliver.raw_data[0]_reg`` into ``fill_error_reg`` at -234.0 ps. Without
the delay mapper's balanced structure the repair cannot recover the depth, as the amap run showed.

None of the candidates is kept. The per-unit option (commit ``ee8770e``) and the two buffering scripts (commit
``cc0c6d9``) were taken out again, and flow/abc_map_area.script stays beside flow/abc_area.script for
``FLOW_ABC_SCRIPT``. The final drop's settings and both default netlists are unchanged.

Checks
------

With the defaults, ``make synth`` in fresh build folders wrote the base's 1_synth.v byte for byte equal to a
build of the scripts before this work (``cmp``, sha256 ``643b5eeb``) and the final drop's equal to it and to the
main checkout's rebuild (sha256 ``9cc51675``), both with the per-unit option in the scripts and after it was
taken out.

Not run
-------

- The clock tree, routing and sign-off of every candidate, and gate simulation or equivalence of their netlists.
- Placement of the per-unit candidate and of ``amap`` again.
- Per-unit candidates with another area script, and ``&nf`` in the flow, since ABC alone gave it 166 ps more
  delay than the default.
- The counts of ``place*`` buffers came from a short OpenDB session whose script is not committed.
