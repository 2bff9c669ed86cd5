First closure run of the final drop
===================================

The final drop (design_final.json, RTL of commit ``72226dd``, with the registered lookahead count) was taken
from synthesis towards sign-off in the frozen floorplan, in build/final_flow2 at 8 threads (detailed routing and
the routed ECO at 12). Synthesis, floorplan and placement were run again in this session and gave the figures of
the earlier placement of this RTL (79,238 cells, +18.9 ps of setup at SS with ideal clocks).

The tree's port-register step
-----------------------------

With the scripts of commit ``ad1cbbd`` (unchanged since), the clock tree stage ran for two hours. Its port-register step moves a
port register that lies more than 35 ps from the mean arrival at SS onto its leaf's parent net or a sibling leaf.
It took the registers one at a time, at 1.7 minutes each (a full parasitic estimate and timing update per
candidate), and each move was judged by that register's own arrival only. 65 registers were moved, 55 of them
lookup registers, and all of them went to the same parent net ``net16718``, whose own arrival grew with each
register it took: the first lookup register went from 61.1 to 12.4 ps, the last from 99.7 to 45.1 ps. The tree's
repair then buffered that net with one ``BUFx16f``. The tree ended at -8.7 ps of setup at SS and -72.5 ps of
hold at FF (4_cts.txt).

The global route of that tree (the same tree and scripts, run at 3 threads in the preceding session; its
4_cts.txt is identical to this session's) read -84.2 ps of setup at SS, TNS -1,411 ps, and -104.6 ps of hold at
FF. Read in a session of its own with global-route parasitics, the worst hold paths at FF are the lookup inputs
into those registers, whose clock arrives 137.8 ps after the buffer because the net carries 63 registers and
74.3 fF, with 416 ps of slew at the pins::

     1   10.9   12.2   42.3  261.5 ^ clkbuf_4_10__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
    63   74.3    8.5   20.7  282.2 ^ wire16720/Y (BUFx16f_ASAP7_75t_SL)
               416.1  137.8  420.0 ^ u_lookup.g_lk1[1].high[0]_reg/CLK (SDFHx1_ASAP7_75t_L)
    ...
                             -96.9   slack (VIOLATED)

The worst setup paths at global route start at ``u_inval.high[22]_reg``, a port register that the step had
moved from 86.0 to 59.1 ps late, and end in the accuracy unit's open counters.

The step now takes the registers that are off the mean together with the others of their leaf, and tries the
group in three places: where it is, on the leaf's parent net, and behind new buffers on the parent net, one at the
centre of each 20 um square of the group. The group keeps the place that brings its farthest register nearest
the mean among those whose clock slew at SS stays within 45 ps (commit ``0711966``). The base has no port
register more than 35 ps off the mean, and its tree database from the new script, run on the base's placement
at 8 threads, is byte-identical to the signed-off build's (``cmp`` of 4_cts.odb).

On the final drop the step took minutes. Of the 65 registers over 35 ps, 17 moved, in groups of 1 to 5; four
groups of 12 lookup registers stayed where they were, 41 to 43 ps late, since the parent net would have given
them 158 to 167 ps of clock slew and the new buffers 48 to 51 ps of lateness::

    cts: 12 port registers of clknet_leaf_133_clk_regs, farthest 43.0 ps off the mean (slew 23.2); on net16718 19.9 (slew 166.7); behind 2 buffers on it 50.6 (slew 31.2); kept stay
    cts: 5 port registers of clknet_leaf_131_clk_regs, farthest 47.6 ps off the mean (slew 29.1); on net16718 18.1 (slew 157.6); behind 2 buffers on it 45.8 (slew 19.5); kept buffers
    cts: 1 port registers of clock_split_net16808, farthest 86.0 ps off the mean (slew 11.6); on clknet_leaf_128_clk_regs 59.1 (slew 29.9); behind 1 buffers on it 86.9 (slew 11.4); kept parent
    cts: 1945 port registers, 65 more than 35 ps off the mean, 17 moved

.. list-table::
   :header-rows: 1

   * - Figure
     - One at a time
     - By group
   * - Tree: setup at SS, TNS
     - -8.7 ps, -41.2 ps
     - -8.4 ps, -55.7 ps
   * - Tree: hold at SS, at FF
     - -15.2 ps, -72.5 ps
     - +5.2 ps, -2.0 ps
   * - Mean insertion of clk at SS, FF
     - 477.5 ps, 279.2 ps
     - 477.2 ps, 278.8 ps
   * - Time of the step
     - about 75 minutes
     - under 5 minutes

``u_inval.high[22]_reg`` is still 59.1 ps late at SS on placement estimates, over sign-off's 52.1 ps; the routed
ECO's repair round moves such registers again on extracted wires.

Global route
------------

From the new tree, global route (flow/global_route.tcl, 8 threads, 24 minutes) ended with no overflow, 37.7% of
the M2 to M7 resources used, 404 buffers on 213 nets for slew and capacitance and 1,053 hold buffers::

    slow setup wns -47.5 tns -477.6 hold wns 5.3
    fast setup wns 194.5 tns 0.0 hold wns -28.3

The worst 200 setup endpoints at SS (5_1_grt_endpoints.txt, written by the stage), grouped by launching and
capturing unit by scripts/endpoint_units.py::

    worst 200 setup endpoints of clk, slack -47.5 to 29.2 ps
    endpoints  worst (ps)  launch unit      capture unit
           71       -47.5  u_stream_table   u_stream_table
           23       -29.1  u_inval          top g_feedback.u_accuracy.g_stream
            8       -25.6  u_stream_table   top g_feedback.u_accuracy.g_stream
            3       -46.6  port g_feedback.u_accuracy.g_stream u_issue
            1       -45.9  u_deliver        top event_ecc_uncorrectable
            1       -41.2  u_deliver        top fill_error

Against the tree of the one-at-a-time step, setup at SS at global route went from -84.2 to -47.5 ps (TNS -1,411
to -478 ps) and hold at FF from -104.6 to -28.3 ps. The base's second closure run read -12.4 ps of setup
(TNS -34.7 ps) and -16.0 ps of hold at this stage.

Detailed route
--------------

Detailed routing (flow/detail_route.tcl) ran to the end at 12 threads in 62 minutes (31.9 GB at its peak), with
markers after each pass::

    22776, 3140, 1976, 49, 8, 8, 0

Extracted in a session of its own (flow/extract.tcl), the routed layout read::

    slow setup wns -44.7 tns -1161.9 hold wns -8.4 (extracted, before the ECO)
    fast setup wns 187.1 tns 0.0 hold wns -23.3 (extracted, before the ECO)

The base's second closure run read -33.0 ps of setup at SS and -55.8 ps of hold at FF at this point.

Routed ECO
----------

The clock round (flow/eco_clock.tcl, 12 threads) put 11 repeaters on the 155 clock nets wider than 40 um, among
them ``net16718`` (12 sinks up to 33.4 ps of wire behind the repeater), and routed 49 nets again. Its first
attempt stopped 38 minutes in, after passes of 1,320 and 783 markers, on a scan-in pin that the round had not
touched::

    [ERROR DRT-1231] Pin u_filter.g_entry\[6\].line\[19\]_reg/SI does not have access point
    eco: the route stopped at u_filter.g_entry\[6\].line\[19\]_reg/SI
    Error: eco_clock.tcl, 80 DRT-1231

The round wrote the pin to build/final_flow2/eco_stops.txt and ended, and the flow's loop started the second
attempt in a fresh session, which took that pin's net off the route first::

    eco: net net22418 of u_filter.g_entry\[6\].line\[19\]_reg/SI routed again, since that pin stopped an earlier route

This is the first time that the stop, the write and the rerun were seen to run by themselves (the base's file was
written by hand). The second attempt routed the same way (1,320 and 783 markers after its first two passes) and
stopped at the same point on another untouched pin, the scan enable of a slot register::

    [ERROR DRT-1231] Pin slot_low\[142\]_reg/SE does not have access point

The flow started the third and last attempt with both pins' nets taken off the route, and it routed to the end
in 40 minutes (34.8 GB at its peak), with markers after each pass::

    1360, 784, 773, 2, 0

So the round closed, but only at its last attempt, and 2 hours after it started: each of the first two attempts
lost the access of a new untouched pin at its third pass. Taking off only the stopped pins' nets therefore
reaches the cause late, if at all. The other cure that 'signoff help closing' gives, taking every wire off and
keeping the guides, has not been tried.

Extracted again, the clock round's layout read, at the start of the repair round::

    slow setup wns -67.4 tns -3152.9 hold wns -13.6 (extracted, after the clock round)
    fast setup wns 192.2 tns 0.0 hold wns -43.1 (extracted, after the clock round)

73 port registers lay more than 40 ps after the mean. The repair round moved the 9 that stood behind a padding or
split buffer; the other 64 sit on leaves of the tree itself, 69.7 to 88.4 ps after the mean, over sign-off's
52.1 ps, and the round has no move for them::

    eco: port register u_inval.high[28]_reg/CLK 88.4 ps after the mean, not behind a padding or split buffer
    eco: port register u_lookup.g_lk1[0].high[0]_reg/CLK 79.4 ps after the mean, not behind a padding or split buffer
    eco: 73 port registers more than 40 ps after the mean, 9 moved

They are 52 lookup registers of the two lanes' ``high`` fields (23 of lane 0, 29 of lane 1), among them the four
groups of 12 that the tree left in place 41 to 43 ps late on placement estimates; 6 request and 5 invalidation
registers, some of which the tree had moved to the parent leaves ``clknet_leaf_120_clk_regs`` and
``clknet_leaf_128_clk_regs`` (30.3 to 59.1 ps late on estimates); and ``train_ready_reg``. Routed, they came 25 to
55 ps later than the tree's estimates, as long clock wires did on the base. The sign-off check of port-register skew will therefore fail on the final drop unless the tree
places these registers earlier, or the repair round can move a register off a tree leaf (to the leaf's input net
or behind a buffer of its own), which it cannot now.

After its repairs, and before its new route, the repair round read (5_4_repair.txt)::

    slow setup wns 2.8 tns 0.0 hold wns -13.6 (extracted wires, repaired cells, before the new route)
    fast setup wns 192.7 tns 0.0 hold wns -39.4 (extracted wires, repaired cells, before the new route)

The repair round changed 414 cells and routed 1,042 nets again, to the end in 40 minutes (34.7 GB at its peak),
with markers after each pass::

    3562, 559, 473, 12, 0

The threshold swaps (flow/eco.tcl) then read, on the extracted wires (5_5_eco.txt)::

    slow setup wns -23.4 tns -142.2 hold wns -11.2 (extracted)
    fast setup wns 192.0 tns 0.0 hold wns -37.4 (extracted)

so the repair round's new route gave back 26 ps of setup at SS, and hold at FF stayed near -40 ps through the
round. The final database and the GDS were written (6_final.odb, 6_final.gds); the views and sign-off of the
final drop were not run, for lack of time before the session's end.

Not run
-------

No sign-off check beyond the sources (lock, design, bench, coverage, mutants) was run on the final drop in this
run. Utilization was read once on the detail-routed database before the ECO, with scripts/check_utilization.py::

    utilization: core 39728.2 um2, macros 18543.7, hard blockages 0.0, cells 11933.6, utilization 56.33%
    utilization: FAIL, 56.33% lies outside 45.0 to 54.0%

The specification's 54% at the final drop is therefore missed by 2.3 points before the ECO adds its buffers: the
plan took the final drop at about 11,400 um2 of cells, and the routed database holds 11,934 um2.
