Area mapping of the final drop
==============================

The final drop's final layout holds 12,063.6 um2 of cells in 21,184.5 um2 of free core area (56.95%), against
the specification's 54%, which allows 11,439.6 um2. Read by cell name on that layout, logic takes 5,607.5 um2,
flops and clock gates 3,555.3, placement buffers (``place*``) 709.6, the clock tree 678.0, hold buffers
(``hold*``) 643.2, the buffers and inverters of synthesis 426.6, other repair buffers 295.1 and taps 148.3.
flow/abc.script maps for delay and then buffers and upsizes. We mapped the logic for area instead and took the
final drop through global route, to see how much of the saving is left once placement, the tree and their
repairs have run.

Option
------

flow/synth.tcl takes its ABC script from ``FLOW_ABC_SCRIPT`` when it is set, and flow/Makefile.flow sets it
to flow/abc.script unless it is given and hashes the named script into the synthesis stamp.
flow/abc_area.script reads::

    strash
    dch
    amap
    topo
    stime -c

amap is ABC's area-oriented standard-cell mapper over the structural choices that dch records. It gave the
smaller netlist of the two area mappers tried at synthesis, and buffering and sizing are left to placement,
which sees the wires.

With the default, ``make synth`` in scratch builds wrote the base's 1_synth.v byte for byte equal to
build/flow/1_synth.v (``cmp``, sha256 ``643b5eeb``, 8,337.5 um2) and the final drop's equal to
build/final_flow2/1_synth.v. In a build made before this change the synthesis stamp differs once, because
flow/synth.tcl changed. Synthesis then runs again and writes the same netlist, and the later stamps, which hash
the netlist, stay as they are.

Runs
----

Both area mappers were run through synthesis of the final drop. ABC's own figures, before Yosys adds ties and
port buffers::

    delay (abc.script): Gates =  60837   Area = 6028.19   Delay = 7934.38 ps   (before buffer, upsize, dnsize)
    map -a:             Gates =  55662   Area = 5577.64   Delay = 6778.08 ps
    amap:               Gates =  47383   Area = 4895.19   Delay = 8073.65 ps

The netlists came to 76,869 cells and 9,316.8 um2 (delay), 65,479 and 8,428.7 (``map -a``) and 57,200 and
7,746.2 (amap). Only amap was taken further, at 3 threads, with the final drop's settings::

    make FLOW_THREADS=3 FLOW_DESIGN=design_final.json FLOW_FLOORPLAN_DEF=flow/l1pf_floorplan.def \
        FLOW_BUILD=build/area_map FLOW_ABC_SCRIPT=flow/abc_area.script synth place cts
    make ... build/area_map/5_1_grt.odb

The comparison is build/final_flow2, the first closure run of the final drop, whose netlist is the default's.
Repair in detailed placement started from -855 ps and stopped well short of its margin::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -855.174 |  -555686.4 |  -407486.0 |   1800 | event_ecc_uncorrectable_reg/D
    final |       0 |    4393 |      135 |      1 |   557 |    +0.1% | -449.611 |  -296177.0 |  -308359.3 |   1736 | event_ecc_uncorrectable_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The tree's setup repair ran for about 40 minutes and gained 4 ps, and its hold repair put in 3,686 buffers.
The tree stage took 74 minutes::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -529.648 |  -381068.6 |  -388654.4 |   1865 | fill_error_reg/D
    final |       2 |    2603 |      269 |      8 |   218 |    +0.1% | -525.540 |  -269296.5 |  -315244.7 |   1857 | fill_error_reg/D

Figures
-------

Cell area includes taps and end caps, as scripts/check_utilization.py counts it. Hold and placement buffers
are counted by name (``hold*``, ``place*``), and the clock tree as the cells that drive clock nets or carry the
tree's names (``clkbuf*``, ``clkload*``, ``clock_*``, ``delaybuf*``). Setup is at SS and hold at FF,
from each stage's own report, with ideal clocks at placement.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - delay mapping (build/final_flow2)
     - area mapping (build/area_map)
   * - synthesis: cells, area
     - 76,869, 9,316.8 um2
     - 57,200, 7,746.2 um2
   * - synthesis: logic, buffers and inverters
     - 5,599.5 um2, 867.6 um2
     - 4,443.4 um2, 452.9 um2
   * - placement: cells, area, utilization
     - 84,322, 10,544.5 um2, 49.77%
     - 75,703, 9,792.8 um2, 46.23%
   * - placement: ``place*`` buffers
     - 7,522, 699.4 um2
     - 12,265, 1,034.9 um2
   * - placement: setup WNS, TNS
     - +18.9 ps, 0
     - -450.2 ps, -310,965 ps
   * - placement: hold WNS
     - -10.8 ps
     - -14.5 ps
   * - placement: SLVT share
     - 1.98%
     - 5.79%
   * - tree: cells, area, utilization
     - 92,472, 11,733.1 um2, 55.39%
     - 82,992, 10,866.4 um2, 51.29%
   * - tree: hold buffers, clock tree
     - 4,370 (444.7 um2), 674.9 um2
     - 3,686 (376.2 um2), 597.6 um2
   * - tree: setup WNS, TNS
     - -8.4 ps, -55.7 ps
     - -525.3 ps, -315,604 ps
   * - tree: hold WNS
     - -2.0 ps
     - +4.9 ps
   * - global route: cells, area, utilization
     - 94,040, 11,933.6 um2, 56.33%
     - 84,013, 10,992.3 um2, 51.89%
   * - global route: hold buffers added, all hold buffers
     - 1,053; 5,370 (546.7 um2)
     - 787; 4,473 (455.3 um2)
   * - global route: ``place*``, other repair buffers
     - 709.0 um2, 284.9 um2
     - 1,046.3 um2, 254.4 um2
   * - global route: setup WNS, TNS
     - -47.5 ps, -477.6 ps
     - -558.2 ps, -356,429 ps
   * - global route: hold WNS
     - -28.3 ps
     - -18.2 ps
   * - global route: overflow, resources used
     - 0, 37.66%
     - 0, 36.39%
   * - final layout: area, utilization
     - 12,063.6 um2, 56.95%
     - not run

Cause
-----

amap cuts 1,571 um2 at synthesis, 1,156 of it in logic and 415 in buffers and inverters. About half of it is gone
after placement (751.7 um2 less than the delay mapping), because the timing-driven placer's buffers grow by
335.5 um2 and repair resizes 4,393 cells, and the tree keeps about the same lead (866.7 um2 less).

The mapping does not balance its logic. The worst path at placement runs from ``u_deliver.raw_data[69]_reg``
into ``event_ecc_uncorrectable_reg`` through 60 gates, among them seven XOR2 in series and a ripple of 22
OR2 and NAND2, and arrives at 1,434 ps. On the delay mapping's placement the worst path into the same register
has 18 gates and arrives at 910 ps (+78 ps). Repair cannot recover such depth by sizing and buffering, so
setup stays near -500 ps through the tree, some 1,800 endpoints deep.

Utilization target
------------------

From global route to the final layout the first closure run grew by 130.0 um2 (11,933.6 to 12,063.6 um2). A
global-routed layout therefore meets 54% on the routed layout, at the same growth, if it holds at most
11,309.6 um2 (53.39%). The area mapping's global route holds 10,992.3 um2 (51.89%), 941.3 um2 less than the
delay mapping's, and at the same growth it would end near 11,122 um2 (52.50%).

That growth, however, came from routed rounds that repaired -47.5 ps of setup and -28.3 ps of hold. The area
mapping reaches global route at -558.2 ps of setup at SS, with all of the worst 200 endpoints below -310 ps
and 137 of them from the delivery unit into itself::

    worst 200 setup endpoints of clk, slack -558.2 to -310.7 ps
    endpoints  worst (ps)  launch unit      capture unit
          137      -409.1  u_deliver        u_deliver
           51      -354.5  u_fill           u_line_store
            1      -558.2  u_deliver        top fill_error

The miss is more than half the period. The tree's setup repair gained 4 ps of it and the repair at global
route lost 2.4 ps (-555.6 to -558.1 ps), so the growth of the closure run cannot be assumed here, and this
mapping should not go into a full rerun of the final drop. Its saving sits in the logic (1,142.8 um2 less at global
route), and the delay mapping's balanced structure is what keeps the final drop's paths short.

Not run
-------

- Detailed routing, the routed ECO rounds, the final layout and every sign-off check of the area mapping.
- Placement and later stages of ``map -a``, which was run through synthesis only, and any script that maps
  the critical paths for delay and the rest for area.
- Gate simulation and equivalence of the area-mapped netlist.
- The counts by cell name came from a short OpenDB session whose script is not committed.
