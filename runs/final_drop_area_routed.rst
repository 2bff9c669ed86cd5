Routed area recovery of the final drop
======================================

Run ``v2`` of the record Fractional-drive cells in the final drop's synthesis went on from its global route
(53.27%, setup -38.9 ps at SS, hold -5.3 ps at FF, no overflow) through detailed routing and the routed rounds,
with the scripts of commit ``6ab65cc`` and the final drop's settings plus the area options::

    make FLOW_DESIGN=design_final.json FLOW_FLOORPLAN_DEF=flow/l1pf_floorplan.def \
         SIGNOFF_CONFIG=signoff/l1pf_final.toml FLOW_PLACE_UNBUFFER=60 FLOW_GRT_HOLD=0 FLOW_GRT_XP=32,25,6 \
         FLOW_BUILD=build/v2 signoff

The stages up to the tree are ``ub``'s (``ubx``'s), restamped for this build folder; its netlist and global
placement are byte for byte the released final drop's (compared with ``cmp``). Detailed routing and the routed
rounds ran at their own 12 threads, alone but for light jobs at a lower priority.

Detailed route
--------------

Detailed routing (flow/detail_route.tcl) ran to the end in 45 minutes (31.0 GB at its peak), with markers after
each pass::

    23303, 2862, 1819, 36, 4, 4, 0

against the released global route's 22776, 3140, 1976, 49, 8, 8, 0: the fractional-drive twins, swapped under the
repaired route's guides, routed as cleanly as the released layout. Extracted in a session of its own::

    slow setup wns -48.3 tns -8376.9 hold wns -6.8 (extracted, before the ECO)
    fast setup wns 152.8 tns 0.0 hold wns -9.3 (extracted, before the ECO)

The worst slack is near the released layout's (-44.7 ps), but the total is seven times larger (-1,161.9 ps
there): the swaps keep paths of 25 ps or more on global-route estimates, and the extracted wires take many of them
below 0.

Routed rounds
-------------

The clock round (5_3_clock) put 9 repeaters on the 155 clock nets over 40 um, repaired slew with 142 buffers on
65 nets, and routed at its first attempt (markers 1886, 818, 797, 7, 0), where the released layout's round needed
three. Its layout read, at the start of the repair round::

    slow setup wns -48.2 tns -1509.6 hold wns -24.9 (extracted, after the clock round)
    fast setup wns 160.2 tns 0.0 hold wns -27.9 (extracted, after the clock round)

The repair round (5_4_repair) moved 10 of 67 port registers more than 40 ps after the mean, and changed 336
cells in all (789 nets to route again)::

    slow setup wns -14.6 tns -42.6 hold wns 10.9 (extracted wires, repaired cells, before the new route)
    fast setup wns 162.4 tns 0.0 hold wns -5.1 (extracted wires, repaired cells, before the new route)

Its first attempt stopped in the first pass on a pin of a net that it had not touched::

    [ERROR DRT-1231] Pin u_stride.u_bank0.write_data\[18\]_reg/SE does not have access point

The flow wrote the pin to the build's eco_stops.txt and started the second attempt, which took that net off the
route too and routed to the end in 30 minutes (34.3 GB at its peak; markers 3381, 482, 444, 0). The threshold
swaps (5_5_eco) then moved 163 cells to SLVT::

    slow setup wns -9.8 tns -20.7 hold wns 10.7 (extracted)
    fast setup wns 167.8 tns 0.0 hold wns -5.2 (extracted)

The area table of 5_5_eco.odb: 11,326.6 um2 of cells, 53.47% (41.2 um2 more than at global route).

The port round (5_6_ports) moved all 57 port registers more than 40 ps after the mean (2 new leaf buffers),
repaired 183 slew misses and split 31 scan-enable nets behind 191 buffers; 1,158 cells changed and 2,136 nets
were routed again, after the committed stop pin (flow/eco_stops_l1pf_final.txt) and the repair round's were
added to eco_stops.txt::

    slow setup wns 1.4 tns 0.0 hold wns 12.5 (extracted wires, edited cells, before the new route)
    fast setup wns 170.1 tns 0.0 hold wns -3.6 (extracted wires, edited cells, before the new route)

Before its route, the round cleared 13,656 nets of the 7,795 cells beside its 1,158 edited ones for new pin
access; the route ran to the end at its first attempt in 45 minutes (34.9 GB at its peak), with markers after each
pass::

    25450, 1713, 1006, 16, 2, 2, 0

The threshold swaps on its extraction (5_7_eco) moved 51 cells to SLVT::

    slow setup wns -1.1 tns -1.1 hold wns 10.3 (extracted)
    fast setup wns 170.7 tns 0.0 hold wns -17.7 (extracted)

The last round (5_8_fix) resized 4 gates on the worst path at SS (worst setup 0.1 ps on its estimate) and put 73
delay cells (HB1 to HB4) in front of short register pins, 52 of them lookup inputs into ``u_lookup.g_lk1[*].high``
registers (hold 13.6 ps at SS and 5.3 ps at FF on its estimate). Its first attempt stopped on another untouched
pin::

    [ERROR DRT-1231] Pin u_stride.next_entry\[58\]_reg/SE does not have access point

and its second routed to the end in 30 minutes (34.6 GB at its peak; markers 3127, 333, 258, 11, 0). The
threshold swaps on its extraction (5_9_eco) moved 13 cells to SLVT::

    slow setup wns -0.0 tns -0.0 hold wns 13.9 (extracted)
    fast setup wns 171.1 tns 0.0 hold wns 5.7 (extracted)

So two rounds of this layout (repair and last) stopped once each on DRT-1231 at a scan-enable pin whose net they
had not touched, and routed at their second attempt; the clock and port rounds routed at their first. The
committed stop list was still read by the port and last rounds.

The clock-buffer swaps (5_10_balance) swapped one padding buffer to RVT for the worst path (setup -0.0 to
2.2 ps at SS), and 6_final, the GDS and the views were written::

    slow setup wns 2.2 tns 0.0 hold wns 13.9 (extracted, after the clock buffer swaps)
    fast setup wns 171.1 tns 0.0 hold wns 5.7 (extracted, after the clock buffer swaps)

Final layout: utilization missed by 0.02 points
-----------------------------------------------

The project's own checks on 6_final.odb (the ``signoff`` target's list, run by the make command above)::

    utilization: core 39728.2 um2, macros 18543.7, hard blockages 0.0, cells 11444.0, utilization 54.02%
    utilization: FAIL, 54.02% lies outside 45.0 to 54.0%
    vt: 88306 cells, LVT 25031, RVT 58935, SLVT 4340 (4.91%)
    vt: PASS
    clocks: PASS
    frozen: PASS
    frozen-start: PASS

So the final layout holds 11,444.0 um2 of cells, 625.8 um2 less than release 1.0's final drop (12,069.8 um2,
56.97%), and misses the specification's 54% (11,439.6 um2) by 4.4 um2. The routed stages added 158.6 um2 after
global route (release 1.0: 136.2 um2), by the area tables of 5_1_grt, 5_5_eco and 6_final (runs/area/v2_*.txt):

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - 5_1_grt
     - 5_5_eco
     - 6_final
   * - logic
     - 5,542.5
     - 5,544.5
     - 5,545.0
   * - clock tree
     - 675.0
     - 677.1
     - 677.5
   * - hold, of it scan links between leaves
     - 525.8, 309.8
     - 544.6, 321.7
     - 636.3, 393.1
   * - repair (placement, wire, slew, port buffers)
     - 838.5
     - 856.8
     - 881.7
   * - cells, utilization
     - 11,285.4, 53.27%
     - 11,326.6, 53.47%
     - 11,444.0, 54.02%

Most of the growth is hold repair on scan links between clock leaves (83.3 um2, 71.4 of it after the repair
round, in the port and last rounds on extracted wires), then slew repair (wire and load_slew buffers, 23.4 um2) and lookup-input delay cells
(7.0 um2). The layout was not taken further: an area step on the routed layout (for example the same swaps on
cells with ample slack on extracted wires, with their nets routed again as the rounds do) would need another
routed round, extraction, views and sign-off, which did not fit in the session.

Sign-off of the final layout
----------------------------

``signoff run signoff/l1pf_final.toml -D build=build/v2 --out build/signoff/v2`` (scripts of commit ``6ab65cc``,
``signoff`` 1.6d, about 11 minutes) ended SIGNOFF FAIL with 27 checks passed and 4 failed (antenna, levels and
faults not applicable); the ``signoff`` target's own run had judged build/final_flow2, absent from this build
folder, and stopped on missing files. Setup +1.0 ps at SS, hold +5.7 ps at FF, 44,510 timed endpoints, power
103.66 mW. The failures::

    FAIL  rebuilt      views/l1pf_final/l1pf_final.lef: differs from build/v2/views/l1pf_final.lef (and both
                       Liberty models: area 30024.021 against 29399.104, pin capacitances and constraints)
    FAIL  electrical   slew/func/SS: 2 pins over; worst u_line_store.beat0_check[13]_reg/D 0.3311 ns (at most 0.32)
                       slew/func/FF: 38 pins over; worst t1_line[34]_reg/SE 0.333 ns (at most 0.32)
                       (and the same in shift mode)
    FAIL  clocks       port_skew/func/SS/clk: 0.056562 ns (at most 0.05208), u_lookup.g_lk1[0].high[24]_reg/CLK
                       at 0.5187, mean 0.4622; 52 of 1842 port registers over
    FAIL  record       cell_area_um2: 11296, recorded as 11922 (within 238)

``rebuilt`` and ``record`` compare with release 1.0's committed views and figures and would be renewed with a
layout that is handed off. The other two are misses of this layout: 40 pins over the slew limit (the D pins of
two line-store check registers at SS, scan-enable pins of ``t1_line`` registers at FF, after the port round had
split 31 scan-enable nets) and 52 lookup port registers 52.1 to 56.6 ps after the mean, although the port round
had moved all 57 that were more than 40 ps late on its extraction. The project's own checks: utilization FAIL
(54.02%), SLVT share, clock insertion, frozen floorplan and start, feed points, the scan flush of all 16 chains
(``SCAN PASS: 16 chains``) and the X check passed.
