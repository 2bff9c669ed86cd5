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

Sign-off of the first final layout
----------------------------------

The views and a whole ``signoff run signoff/l1pf_final.toml -D build=build/final_flow2`` were run on that final
database in the next session (scripts of commit ``2387956``). It ended SIGNOFF FAIL, with 25 checks passed and
these failed::

    ERROR frozen       yosys exited with 1: ERROR: Module `l1pf_final' not found!
    FAIL  electrical   slew/func/SS: 100 pins over; worst queue_line[178]_reg/SE 0.3819 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.023376 ns, u_inval.high[28]_reg/QN to g_feedback.u_accuracy.g_stream[8].open_filled_reg/D
                       hold/func/FF: -0.03999 ns, lookup1_line[26] to u_lookup.g_lk1[1].high[16]_reg/D; 64 of 21841 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.087978 ns (at most 0.05208), u_inval.high[27]_reg/CLK; 64 of 1842 port registers over
    ERROR record       runs/signoff.csv has no row for l1pf_final

- The frozen check reads its start as a netlist of the level's top module, and the base's floorplan DEF names
  the design ``l1pf``. The final drop's [frozen] table now starts from flow/l1pf_final_floorplan.def, which
  ``make frozen-start`` writes from the base's floorplan with only the DESIGN line changed; ``signoff run
  --only lock,frozen`` then passed, 3 of 3.
- All 64 late port registers hang below ``clkbuf_4_10__f_clk_regs`` and ``clkbuf_4_11__f_clk_regs``, behind a
  repeater of the clock round and the tree's ``wire16720``. The worst leaf of lookup registers, read on the
  extracted wires::

      clkbuf_leaf_135_clk_regs   BUFx8   in 495.9  out 538.8  fanout 12  at 189.3 1.6
      clock_repeater_1024850     BUFx12  in 444.0  out 475.6  fanout 12  at 197.5 36.2
      wire16720                  BUFx16f in 419.7  out 440.9  fanout 1   at 181.7 56.7
      clkbuf_4_10__f_clk_regs    BUFx12  in 377.0  out 412.6  fanout 1   at 175.7 97.5

  against a mean of 462.9 ps at SS. Taken from the repeater's input net, the leaf would land near +25 ps.
- The hold misses are the lookup inputs into those registers, so they follow from the same late clock.
- The slew misses lie on scan-enable nets that the repair round had made (``load_slew24861``, a BUFx24 driving
  74 SE pins over 16 fF of wire, 0.41 ns at the far pins). A net made in a session that reads extracted wires
  has no wires in the timer, only its pin loads, so the repair saw these nets as fast.

Port round
----------

A third routed round (flow/eco_ports.tcl, stage 5_6_ports, with the threshold swaps again as 5_7_eco) runs on the
swapped layout and its extracted wires, and edits only what misses there. A late port register's leaf is driven
from the input net of the buffer above it, or of the one above that, the first that brings it within 35 ps of the
mean; a leaf of late registers only moves whole, otherwise they get a new leaf buffer. Then slew, capacitance,
setup and hold are repaired. Where nothing misses, the database is written back unchanged, which is the case for
the base.

Its first run moved the 65 port registers more than 40 ps after the mean (five whole leaves and two parts onto
``net16718``, the rest behind three new leaf buffers), repaired 134 slew misses with a 20% margin and put in 721
hold buffers::

    eco: 65 port registers more than 40 ps after the mean, 65 moved, 3 new leaf buffers
    slow setup wns 5.3 tns 0.0 hold wns 15.4 (extracted wires, edited cells, before the new route)
    fast setup wns 192.0 tns 0.0 hold wns -3.8 (extracted wires, edited cells, before the new route)

Its route stopped once more with DRT-1231, 20 minutes in, at the end of the first pass, on a scan-enable pin of
an untouched register (``u_filter.g_entry[15].line[26]_reg/SE``). The flow's second attempt was stopped a few
minutes in, and the round now
legalises its cells first and takes the wires off every signal net of a cell within 0.5 um of a new, moved or
resized cell, so that their pins get new access points. Started again, it cleared 10,254 nets beside 794 edited
cells and routed clean in 58 minutes (35.1 GB at its peak), with markers after each pass::

    21833, 1255, 735, 24, 0

The swaps then read -9.2 ps of setup at SS and -15.5 ps of hold at FF. ``signoff run --only
slack,clocks,electrical`` on that layout::

    PASS  clocks       16 of 16 items passed                (port skew 40.6 ps, limit 52.1)
    FAIL  electrical   slew/func/FF: 34 pins over; worst u_stream_table.g_state[25].id[3]_reg/SE 0.3618 ns
    FAIL  slack        setup/func/SS: -0.009183 ns, direct_index[1]_reg/QN to g_feedback.u_accuracy.g_stream[0].open_filled_reg/D; 2 endpoints
                       hold/func/FF: -0.018084 ns, lookup1_line[26] to u_lookup.g_lk1[1].high[16]_reg/D; 63 endpoints
                       hold/func/SS: -0.00232 ns, scan_in[3] to u_deliver.g_entry[4].index[4]_reg/SI; 1 endpoint

So the port registers are mended. Two causes remained:

- The ECO sessions read the SDC before the extracted wires. The SDC takes its port budgets from the register
  nearest the mean arrival at the time it is read (``at_mean_arrival``), which without wires is another
  register. On the swapped layout, hold at SS read -11.2 ps with the SDC first and -24.4 ps with the wires
  first, against sign-off's -25.7 ps; the lookup inputs' hold misses were therefore never seen by the repair.
  The port round and the second swaps now read the wires first. The repair round and the first swaps keep
  their order, since the signed-off base was built with it.
- The new scan-enable nets were again unmodelled: a BUFx24 fed at 286 ps drove 71 SE pins to 0.36 ns. The
  round now first splits each scan-enable net of more than 24 loads whose pins pass 80% of the limit into groups
  of at most 24 by 10 um squares, each behind a BUFx4, and repairs the rest to a 20% margin.

Second run of the port round
----------------------------

With both changes the round ran again from the first swaps' layout::

    slow setup wns -23.4 tns -142.2 hold wns -24.4 (extracted, after the threshold swaps)
    fast setup wns 195.2 tns 0.0 hold wns -39.3 (extracted, after the threshold swaps)
    eco: 65 port registers more than 40 ps after the mean, 65 moved, 3 new leaf buffers
    eco: 134 slew and 0 capacitance misses on extracted wires
    eco: 31 scan-enable nets split behind 180 buffers
    slow setup wns 0.7 tns 0.0 hold wns 2.8 (extracted wires, edited cells, before the new route)
    fast setup wns 175.6 tns 0.0 hold wns -5.4 (extracted wires, edited cells, before the new route)
    eco: 970 cells edited, 6610 cells beside them, 12029 of their nets cleared for new pin access

The route ran clean in 56 minutes without a stop (24456, 1549, 908, 37, 0 markers, 34.9 GB at its peak). After
the second swaps the flow read -10.9 ps of setup at SS and -17.5 ps of hold at FF, and ``signoff run --only
slack,electrical,clocks`` agreed::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        setup/func/SS: -0.010864 ns, direct_index[1]_reg/QN to g_feedback.u_accuracy.g_stream[0].open_filled_reg/D; 2 endpoints
                       hold/func/FF: -0.018199 ns, lookup1_line[26] to u_lookup.g_lk1[1].high[16]_reg/D; 59 endpoints
                       hold/func/SS: -0.001988 ns, scan_in[3] to u_deliver.g_entry[4].index[4]_reg/SI; 1 endpoint

The slew misses are gone, and the flow's figures now equal sign-off's within 1 ps. The lookup inputs still miss
hold: the moved leaves' new wires on ``net16718`` had no extracted wires in the round, so their clock came some
12 ps later once routed than the round had timed.

The base through the new stages
-------------------------------

The base's build was taken through the changed first swaps and the new stages (5_6 to 5_9). Each found nothing
to mend (``eco: nothing misses, the layout is written back unchanged``; no swaps), and read +3.1 ps of setup at
SS and +3.5 ps of hold at FF, which are sign-off's figures for it. Its 6_final.odb, 6_final.def and 6_final.v
are byte for byte those of the signed-off build (sha256 and cmp), so the base's layout is unchanged by them.

Last round
----------

A last round (flow/eco_fix.tcl, stage 5_8_fix, then the swaps once more as 5_9_eco) repairs what still misses.
Its first four runs stopped before routing:

- ``repair_timing -setup``, with the routed guides taken in, timed each net it changed by its global route and
  stopped on one whose restored guide reached 1 of its 5 pins::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stream_table.reallocated\[7\]_reg/QN' and net '_005136_' at grid (186675, 55005): found route to 1 pins, expected 5

  with the placement estimate under the extracted wires, and again without it and without new buffers or
  clones, and again with the estimate set up after the guides.
- Run before the guides were taken in, a pin swap stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet``.

The setup repair is therefore the round's own: each gate on the worst path at SS takes the size of its family
and threshold voltage that helps that path most. In a fifth run that script failed on a wrong method name and
was passed over, and ``repair_timing -hold`` put in 75 hold buffers but left the lookup inputs at -17.5 ps at
FF, so the run was stopped in its route. ``insert_buffer`` in front of one such pin, tried in a session of its
own, stopped with signal 11. So a register pin that is still short of hold now gets a delay cell of its own in
front of it, connected by OpenDB.

Sign-off of the final layout
----------------------------

The final layout is the second run of the port round with its swaps (5_7_eco into 6_final); the last round is
not part of the flow. ``signoff run signoff/l1pf_final.toml --record`` on it, with the committed LEF and Liberty
copied from its views::

    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  electrical   13 of 13 items passed      (worst slot_low[491]_reg/SE 0.2874 ns at SS)
    FAIL  slack        29 of 36 items passed
    PASS  clocks       16 of 16 items passed      (port skew 40.5 ps at SS, limit 52.1)
    PASS  ir           2 of 2 items passed        (VDD 1.82%, VSS 2.45%)
    SIGNOFF FAIL l1pf_final (not signed off): 29 passed; failed: slack

The slack items and the project's own utilization check are in signoff/pending. With them, a second whole run
on the same build ended::

    PASS  record       22 of 22 items passed
    SIGNOFF OPEN l1pf_final (not signed off): 30 passed; open: slack; not applicable: antenna, levels, faults

The project's own checks on the same build::

    utilization: core 39728.2 um2, macros 18543.7, hard blockages 0.0, cells 12063.6, utilization 56.95%
    utilization: FAIL, 56.95% lies outside 45.0 to 54.0%
    vt: 90151 cells, LVT 26738, RVT 58682, SLVT 4731 (5.25%)
    frozen: PASS, frozen-start: PASS, power sources: equal
    clocks: clk     slow  9573 registers, insertion 455.6 to 610.4 ps, mean 477.5, skew 154.8
    clocks: axi_clk mean minus clk mean at slow: 4.6 ps
    SCAN PASS: 16 chains

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - first final layout
     - after the port round's first run
     - final layout
   * - setup at SS
     - -23.4 ps
     - -9.2 ps
     - -10.9 ps
   * - hold at FF
     - -40.0 ps, 64 endpoints
     - -18.1 ps, 63 endpoints
     - -18.2 ps, 59 endpoints
   * - port-register skew at SS
     - 88.0 ps, 64 over
     - 40.6 ps
     - 40.5 ps
   * - pins over the slew limit at FF
     - 134
     - 34
     - 0
   * - utilization (own check)
     - 56.48%
     - not read
     - 56.95%

Not run
-------

The last round (repair_timing for setup at SS, then delay cells for hold) did not reach a route in this
session, and the utilization target has had no attempt at reduction. Utilization read 56.33% on the detail-routed
database before the ECO and 56.95% on the final layout: the plan took the final drop at about 11,400 um2 of
cells, and the final layout holds 12,064 um2. On the first final layout, read by cell name with OpenDB, 5,572
hold buffers took 567 um2 of it and 1,592 padding buffers of the clock tree 319 um2.
