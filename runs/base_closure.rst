Closure of the base on the 522-row outline
==========================================

This run takes the base through the flow again after four changes: the 522-row outline that the specification's
die-area goal calls for, the stream table's delayed write, a clock tree balanced from below, and repair that
detailed routing follows. It used the RTL of commit ``cb58520`` (the stream table merge; later commits until the
final-drop merge change no RTL) and the scripts as each stage ran, in build/flow at 8 threads (detailed routing at
12). Stage by stage, the scripts are those of the commits named below.

Outline and pins
----------------

The specification's goal holds the die to 41,000 um2. The floorplan script (commit ``2931056``) now makes a 2:1
core of 522 rows, 281.88 x 140.94 um, in a die of 286.2 x 143.1 um (40,955.2 um2), with the same macro rules.
The L2 request, invalidation and feedback pins moved off the first Markov pair to the north edge over the east
data column, where no macro stands under the edge, and the L2 fill pins take the band over the west column and
the channel. flow/l1pf_floorplan.def holds the result (die, rows, 961 pins, 15 macros) for the final drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - 528 rows (run First routed pass and sign-off)
     - 522 rows (this run)
   * - Die
     - 41,887.8 um2
     - 40,955.2 um2
   * - Placed utilization
     - 43.71%
     - 44.68%
   * - Densest 10 um bin at placement
     - 74.9% at (130, 140) um
     - 61.1%

Setup: T5's decision
--------------------

On the first routed base the worst 200 setup endpoints at SS all ended in the stream table
(``make setup-endpoints`` on that layout with its slow SPEF)::

    worst 200 setup endpoints of clk, slack -218.1 to -179.4 ps
    endpoints  worst (ps)  launch unit      capture unit
          155      -218.1  u_lookup         u_stream_table
           45      -207.3  u_stream_table   u_stream_table

The paths ran from LK1's stream compare through the LK2 slot match and grant into T5's victim choice, and from
there to the base and slot-line registers of all 12 streams, some 162 registers a stream spread over the die.
Two RTL changes (commits ``068625a`` and ``422c69f``) took that path apart:

- The bases and slot lines are written an edge after T5, from T5's direct registers, so the write enables and
  the stream gates come from registers. T4's compare and the invalidation match read the pending write from the
  direct registers; the lookup compare and the background issue choice cannot see the lag (specification,
  Filter and allocation). Function is unchanged: the twelve bench runs passed before the second change with the
  old bench.
- A stream is no victim while a lookup in LK2 addresses its range (LK1's registered stream compare), a superset
  of the streams that can be granted in that cycle. The grant no longer feeds T5.

Synthesis grew by 386 cells (66,960), the bench, coverage (99.7% of lines and branches) and mutants passed, and the
Murphi models ran to completion. After the tree, with placement parasitics, the worst 200 endpoints were::

    worst 200 setup endpoints of clk, slack 8.9 to 26.3 ps
    endpoints  worst (ps)  launch unit      capture unit
           67         9.0  port l2_req_ready u_stream_table
           37         9.7  port l2_req_ready u_issue
           18        13.0  u_lookup         u_stream_table
           17        11.6  u_markov         u_markov
           15        11.7  u_fill           u_line_store
           14        11.0  u_inval          u_stream_table

and after the global route's repair::

    worst 200 setup endpoints of clk, slack -13.1 to 24.1 ps
    endpoints  worst (ps)  launch unit      capture unit
           65         5.8  port l2_req_ready u_stream_table
           39       -13.1  port l2_req_ready u_issue
           37        10.8  u_stream_table   u_stream_table
           11        10.2  u_inval          u_stream_table

The one endpoint below zero is the L2 request registers' clock gate, whose enable comes from the port
``l2_req_ready`` as the specification allows, timed against the gate's early clock.

The registers of one stream are not kept together: the placement coloured by stream (doc/l1pf_streams.png)
shows each stream's base, slot and compare registers spread over the south band and the west channel, and a
few in the Markov pin channels. With the decision off the fan-out, setup was met after the tree without a
placement constraint, and none was added.

Clock tree
----------

The tree builder left register arrivals from 357 to 494 ps at SS on a trial tree of this floorplan (skew 137 ps),
and 426 clock pins over sign-off's 60 ps of slew on the first routed base, behind gates whose nets it had sized by
sink count only. Three steps follow the builder now (commits ``3a509e4`` and ``bcff5ba``):

- Leaf nets wider than 40 um are split into 20 um squares, each behind a buffer (324 buffers on 130 nets).
- Leaves whose registers arrive more than 50 ps ahead of the latest leaves (the 98th percentile) get a
  buffer like their driver in front of their register pins, one a round (1,798 buffers in six rounds). A first
  version padded the whole leaf net, which also delayed the branches that some leaves drive, and left the
  lookup's port registers 88 ps after the mean.
- Gate levels are balanced by the builder, and clock nets route on M5 to M7.

.. list-table:: Clock arrivals at SS after the tree, placement parasitics (make check-clocks)
   :header-rows: 1

   * - Figure
     - 528-row base (First routed pass and sign-off)
     - this run
   * - clk registers
     - 351.6 to 490.8 ps, skew 139.2
     - 473.7 to 538.3 ps, skew 64.7 (43.7 at FF)
   * - Port registers further than 52.1 ps from the mean
     - 130 of 1,818 (sign-off, routed)
     - 0 of 1,944 (own estimate)
   * - axi_clk mean minus clk mean
     - -5.5 ps
     - -2.3 ps
   * - Hold buffers after the tree
     - 1,236
     - 34
   * - Setup WNS after repair
     - -30.0 ps
     - +8.9 ps

The register skew target of 50 ps is not met (64.7 ps): the line store's beat-0 subtree, a gated net of some
130 registers, arrives last and sets the top of the window. The SRAM clock pins land within 50 ps of the register
mean (Markov bank 7 at +48.0 ps, the rest within 24 ps).

Global route
------------

Global routing reserves more of M2 (0.5) and M3 (0.35) than of the layers above (0.2), since the first detailed
pass of the 528-row base left 58% of its 23,978 markers on M2. Every repair is now routed incrementally on the
same route (commit ``bbb28bf``). With setup repaired before hold, the hold buffers and their new routes took setup
from -11 to -49.3 ps; with hold first, the stage ended at:

::

    slow setup wns -13.1 tns -13.1 hold wns 8.3
    fast setup wns 171.5 tns 0.0 hold wns -0.3

with no overflow (35.6% of the resources) and 889 hold buffers.

Detailed route
--------------

Detailed routing ran to the end at 12 threads (commit ``3a509e4``'s flow/detail_route.tcl): 1 h 15 min, 30.4 GB
at its peak. Markers after each pass::

    19587, 2455, 1580, 26, 6, 6, 4, 4, ... 4 (64 passes)

The first pass left 19,587 markers (23,978 on the 528-row base), most of them on M2 again:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    144      0    212      0     84      0     18      0
    EOL                  0      0    789      0    177      0    127      0     15      0     14      0      1
    Metal Spacing      164      0    387      0   1075      0    316      0    164      0    155      0      5
    Recheck              5      0   3292      0   2071      0    738      0    227      0     47      0      2
    Short                0      1   1141     27    295     14    396     43    186     17    205      1      8
    eolKeepOut           0      0   5454      0    614      0    782      0    111      0     60      0      3

The router wrote the places of the final markers only, so the first pass's markers are counted by layer and not
mapped; the next run writes each pass (``-drc_report_iter_step``). The four markers left from the seventh pass on
all lie where two macros are stacked with no gap (``python3 scripts/marker_map.py``): the M4 access to the lowest
pin of the upper macro, ``read_data[0]``, comes within spacing of the lower macro's M4 blockage::

    Metal Spacing  u_stride.u_bank0.u_macro / u_stride.u_bank1.read_data[0]           (267.32, 22.70) M4
    Metal Spacing  u_line_store.u_data2.u_macro / u_line_store.u_data3.read_data[0]   (77.03, 69.50) M4
    Metal Spacing  u_line_store.u_check.u_macro / u_line_store.u_data0.read_data[0]   (35.37, 22.70) M4
    Metal Spacing  u_line_store.u_data0.u_macro / u_line_store.u_data1.read_data[0]   (35.37, 69.50) M4

The cause is in the floorplan: stacked macros need a gap of a few M4 pitches, or the upper macro one track
higher. The outline does not change for that, but the macro places do, so it goes with the next floorplan.

Post-route ECO
--------------

On the extracted wires (written to SPEF and read back for each corner) the routed base read -33.4 ps of setup at
SS and -14.7 ps of hold at FF. The first ECO (commit ``4f5b8ea``) repaired slew on 23 nets (13 buffers), setup to
-4.9 ps on one endpoint (``event_inval_hit_reg``) and hold to +4.0 ps with 102 buffers, legalised the 206 new or
resized cells alone and took the wires off their 466 nets. Its detailed route then reported 1,252,565 markers at
half of its first pass after 10 minutes, and was stopped. The likely cause, found later in this run, is that
the extraction had dropped the router's patches from every wire (below), which leaves minimum-area markers all
over the die for the router to clear. After the sign-off runs, the same ECO was started again on the routed
database with the wires taken from the SPEF that the extraction session had written (read back for each corner)
instead of extracting in its own session. It made the same repairs, and its first detailed pass stood at 837
markers at 30% of the die and ended at 2,181, against 1,252,565 at half of the die before, which supports that
cause. That run was stopped in its second pass to land; it is not part of the landed layout, and a routed ECO
that reads the extraction session's SPEF is the next step for hold and slew.

The flow's ECO is therefore limited to threshold swaps, which keep every footprint and wire: the gates of each
path that misses setup go to their SLVT twins, a round at a time. ``repair_timing`` limited to threshold swaps
(``-sequence vt_swap``) stopped with signal 11 on this database, so the swaps are scripted.

::

    eco: round 1, 47 paths under 0, 275 cells to SLVT, worst -10.6 ps
    eco: round 2, 1 paths under 0, 13 cells to SLVT, worst -9.3 ps
    ...
    eco: round 6, 1 paths under 0, 15 cells to SLVT, worst 0.2 ps
    eco: 336 cells swapped to SLVT
    slow setup wns 0.2 tns 0.0 hold wns -4.6 (extracted)
    fast setup wns 164.9 tns 0.0 hold wns -14.7 (extracted)

The first sign-off run of that layout failed routing with 21,035 M2 minimum-area markers and some 7,500 corner
spacing markers, and DRC and LVS with 245 wires of the database missing from the GDS and 23,886 V1 enclosure
markers. Sign-off's note gave the cause: extraction drops the router's patches from the wires in memory, and
the ECO wrote its database after extracting. The ECO now writes only its list of swaps, and
scripts/apply_swaps.py makes them on the routed database as the router wrote it (commit of this record).

Hold at FF is left at -14.7 ps: it needs buffers, and so a routed ECO.

Sign-off
--------

``signoff run signoff/l1pf.toml --record`` on the final layout (the database of ``apply_swaps.py``, filled, with
its GDS) took 12 minutes and wrote runs/signoff.csv. Its only failure outside the pending list was the DRC row,
which no longer failed and was removed. The whole run again with that list (no ``--record``) ended::

    SIGNOFF OPEN l1pf (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults

with ``record`` passing against runs/signoff.csv. The open items of the two runs are the same:

::

    OPEN  slack        setup/func/SS: -0.006731 ns, l2_req_ready to u_issue.u_request_gate.u_cell/ENA; 1 of 20771
                       hold/func/FF: -0.014711 ns, u_stream_table.g_state[44].upper_reg/QN to
                       u_lookup.g_lk1[0].low_match[59]_reg/SI; 44 of 20771 (the same in shift; 2 at SS, -4.6 ps)
    OPEN  electrical   slew/func/SS: 103 pins over 0.32 ns, worst u_stream_table.g_base[5].u_base_gate.u_cell/ENA
                       0.4089 ns and u_filter.g_entry[11].line[15]_reg/SE; 79 at TT, 211 at FF
    OPEN  clocks       port_skew/func/SS/clk: 0.062521 ns (at most 0.05208), u_lookup.g_lk1[1].low_match[44]_reg;
                       2 of 1819 port registers over
    OPEN  routing      rules/Metal_Spacing/M4: 4, the macro seams above
    PASS  ir           drop/VDD 2.9159 % (20.4 mV at (111.89, 56.97)); drop/VSS 2.4867 % (17.4 mV at stride bank 0)
    PASS  drc, lvs, placement, grid, power (103.7 mW), goals (die 40,955.22 um2), and the function and logic checks

.. list-table:: The base against the first routed pass
   :header-rows: 1

   * - Figure
     - First routed pass and sign-off (528 rows)
     - this run (522 rows)
   * - setup at SS
     - -218.1 ps, 2,879 endpoints
     - -6.7 ps, 1 endpoint
   * - hold at FF
     - -37.6 ps, 168 endpoints
     - -14.7 ps, 44 endpoints
   * - slew over Liberty's limit (SS)
     - 302 pins
     - 103 pins
   * - clock-pin slew at TT
     - 276 ps, 426 pins over 60 ps
     - 48.1 ps at the worst pin
   * - port-register skew
     - 93.5 ps, 130 of 1,818 registers
     - 62.5 ps, 2 of 1,819
   * - static IR drop, VDD / VSS
     - 4.46% / 2.98% (feed points centred after the run)
     - 2.92% / 2.49%
   * - router markers, DRC, LVS
     - 2,123 markers after 3 passes; 2 DRC markers; shorts
     - 4 markers after 64 passes; DRC and LVS clean
   * - placed cells, cell area (sign-off)
     - 77,334, 10,403 um2
     - 78,379, 10,611.5 um2
   * - utilization (make final-utilization)
     - 47.74%
     - 50.79%
   * - SLVT share (make final-vt)
     - 3.24%
     - 2.23%
   * - power on the workload
     - 100.6 mW
     - 103.7 mW

The drop maps (doc/l1pf_ir_vdd.png and doc/l1pf_ir_vss.png, ``make picture-ir``) show where the two rails
differ. VDD's worst point is a buffer at the south-west corner of the Markov row, where the row's edge meets the
south band, 11 um from the nearest VDD feed column (x 100.76 um) against 5 um for VSS (x 107.16 um); VSS peaks at the stride banks
in the south-east corner, as both rails did before. The M8 and M9 straps of 2 um every 10 um took VDD from 4.46%
to 2.92%; the target of 2.7%, which leaves room for the final drop's 8% more logic, is not reached on VDD.
