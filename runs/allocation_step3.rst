Allocation of full ready streams
================================

A stream whose eight slots held ready lines that the L1 never looked up kept its range for good. A candidate in
that range found no free, unlocked slot, so allocation step 3 dropped it, and since some range held the line the
stream was never a victim either. The case: twelve misses at train_pc 0x1234 from line B fill one stream with
B+4 to B+11, whose lines the L1 had already fetched itself, and then 100 misses at stride 3 from B+100 give 97
candidates in that stream's range. On the RTL of ``83f08a2`` none was requested and ``CAND_DROP`` rose by 97.

Fix
---

Step 3 now reallocates, as step 4 does, the lowest-numbered stream that holds the line in its range and whose
eight slots are all ready, provided a lookup in LK2 may not hit it (the same rule as step 4's victims). A stream
whose slots are pending, requested or locked still drops the candidate. A ready slot is never locked, since the
grant frees the slot as it sets the lock, so no lock term is needed. The change is in T5 of
rtl/l1pf_stream_table.sv (``reclaimable``, ``chosen``) and reuses the whole reallocation path: the base write at
the next edge, slot 0 pending, the counters and the victim pointer. The request leaves 7 cycles after the miss as
for any reallocation. Both revisions take the change, since the stream table has no ``FEEDBACK`` parameter.

Bench and model
---------------

With the bench's allocation shadow still on the old rule, the new RTL failed 6 of the base's 12 runs (predict,
stale, inval and the three reset runs: "request for line ... that no slot holds as pending"), which shows how
often the bench's traffic fills a stream with ready lines. The bench now follows step 3, and the case above runs
as the first phase of ``stale`` (base) and of ``fb_inflight`` (final drop, also at lookahead 1), followed by a
core reset. On the old stream table the new case fails::

    BENCH FAIL cycle 470: candidate 0d400000370 of miss 15 was not requested 2 cycles after its T5 (ID free, port free)
    BENCH FAIL cycle 687: line 0d400000370, the first candidate in the range of full stream 0, was not requested for it

With the fix, 40 of the 97 candidates are requested (the bench requires at least 32, from the fill and ready
limits), every one 7 cycles after its miss, and ``CAND_DROP`` read over AXI equals 1 + 97 less the requests.

The reference model reallocates the lowest-numbered holder in step 3. It treats every held line as ready, so the
generator puts a quiesce before any miss whose candidate would reallocate a stream allocated since the last
quiesce, and the prediction case reaches step 3 seven times (701 requests, each at its exact cycle).

.. list-table:: Sign-off groups on the sources, commit ``fcc03f2``
   :header-rows: 1

   * - Figure
     - Base
     - Final drop
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Coverage, lines and branches
     - 99.75%, 99.66%
     - 99.78%, 99.72%
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Seed sweep, seeds 21 to 40
     - 240 of 240 (``make seeds``)
     - 380 of 380, every run of both revisions (``make drop-seeds``)

Layouts on the new RTL
----------------------

Both revisions were started from a clean build folder on the RTL of ``37dc3e5`` (the stream table is the same at
``fcc03f2``), with the release's flow settings: the base by ``make signoff`` in build/flow, the final drop by its
drop settings up to global route in build/final_flow2, beside it at a lower priority. The final drop was not
detail-routed: its router needs about 32 GB, and the base's routed rounds held 31 to 35 GB throughout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Final drop
   * - Synthesis
     - 67,408 cells, 8,331.9 um2
     - 9,373.1 um2
   * - Placement: cells, area; setup at SS
     - 69,156, 9,301.8 um2; +21.1 ps
     - 80,756, 10,556.0 um2; -16.2 ps
   * - Tree: setup at SS, hold at FF
     - -9.5 ps, -3.4 ps
     - -27.1 ps, +3.7 ps
   * - Global route: setup at SS (TNS), hold at FF
     - -49.3 ps (-49.3 ps), -26.5 ps
     - -13.4 ps (-34.3 ps), -3.4 ps
   * - Detailed route
     - 0 violations, 67 minutes, 30.0 GB at its peak
     - not run
   * - Extracted, before the clock round
     - -94.3 ps (TNS -589.7 ps), -26.9 ps
     -
   * - Clock round (25 repeaters), repair round, swaps
     - 0 violations; +0.6 ps at SS, -11.8 ps at FF after the swaps
     -
   * - Port round (8 port registers moved), its swaps
     - -37.7 ps at SS (one endpoint), -2.0 ps at FF
     -

The base's one failing endpoint at global route runs from ``direct_index[1]_reg`` through the invalidation match
of the pending table write into ``event_inval_hit_reg``, as in release 1.0's worst path (+3.1 ps there at
sign-off); it reads -14.5 ps with placement estimates. None of the new step-3 logic is on it. The final drop's
worst paths at global route end at the accuracy unit's ``open_filled`` and ``open_held`` of stream 10, from
``u_inval.high[2]_reg``.

The last round (5_8_fix) stopped at once with ``[ERROR STA-2200] get_property object is null``
(flow/eco_fix.tcl): the worst endpoint after the port round is the output port ``lookup0_resp_hit``, and the
round read its slack as a pin's. The round now reads a port's slack as well.

Second build of the base
------------------------

On a new machine the base was built again from an empty build folder by ``make signoff`` at commit ``ef1d9ef``,
and the final drop to global route beside it at a lower priority. Every figure above came out the same, stage for
stage, up to the port round's swaps (5_7_eco: setup -37.7 ps at SS, one endpoint, hold -2.0 ps at FF); the final
drop's global route again read -13.4 ps at SS. The base's detailed route took about 60 minutes at about 30 GB.

The path to ``lookup0_resp_hit``, read on 5_7_eco.odb and its extraction at SS::

    lookup0_resp_hit_reg/CLK   520.2     (leaf moved 45 ps earlier by the port round)
    lookup0_resp_hit_reg/QN    579.5
    rebuffer21348/Y  BUFx3     610.6     also drives place13121
    hold21635/Y      HB4xp67   722.4     111.2 ps; drives _064135_ and u_stream_table.stream_valid[4]_reg/SI
    _064135_/Y       INVx1     759.0
    place12233/Y     BUFx3     800.0     24.6 fF, 97.8 ps slew
    output14088/Y    BUFx4f    863.1
    required                   825.8     slack -37.7 ps

Hold repair had put a HB4xp67 on the net that feeds both the scan link into ``stream_valid[4]_reg/SI`` and the
output's inverter, so the output carried 111 ps of delay meant for the scan link. The last round's sizing kept
every delay cell as it was, since its families are read from the cell name (``HB4`` has no other drive). With the
old script, the round's sizing reached -17.6 ps before its new route (the inverter and both buffers sized up; the
attempt's report, read before it was stopped in its route).

flow/eco_fix.tcl now offers a delay cell on the worst path the other delay cells of its threshold voltage (HB1xp67
to HB4xp67), and takes no candidate of any gate that lowers the worst hold slack at either corner. On the same
database the round then sizes 44 gates, among them four HB4xp67 to HB1xp67, ``hold21635`` first
(``lookup0_resp_hit`` at +10.5 ps, +23.6 ps once the path's buffers are sized), and reaches setup +10.5 ps at SS
and hold +12.7 ps at SS and +1.8 ps at FF with its 12 delay cells, before its new route. In a session that ran the
new sizing alone on that database, the scan link's hold at FF read 22.3 ps with the shorter delay cell. ``make
signoff`` went on from that round.

The last round's new route had its first attempt stop on DRT-1231 (``u_filter.g_entry[16].line[36]_reg/SE``
without an access point), and its second routed to 0 violations. The rounds after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - Last round, extracted after its route (5_9_eco)
     - +7.8 ps
     - +3.1 ps
   * - Clock-buffer swaps (5_10_balance)
     - +7.8 ps (0 buffers swapped)
     - +3.1 ps

From there the final layout, GDS and views were written, and ``signoff run signoff/l1pf.toml --record`` was run
on that layout at commit ``9451f09`` (started by hand in place of make's own sign-off step, so that the new
figures are recorded in one run)::

    PASS  slack        36 of 36 items passed, 299 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  ir           2 of 2 items passed, 652 s
    FAIL  clocks       13 of 16 items passed, 802 s
        fail port_skew/func/SS/clk: 0.074378 ns (at most 0.05208), status_ids[5]_reg/CLK at 0.5394, mean 0.465; 4 of 1817 port registers over
        fail port_skew/func/TT/clk: 0.060303 ns (at most 0.05208), status_ids[5]_reg/CLK at 0.4033, mean 0.343; 4 of 1817 port registers over
        fail port_skew/func/FF/clk: 0.052604 ns (at most 0.05208), status_ids[5]_reg/CLK at 0.3274, mean 0.2748; 4 of 1817 port registers over
    figures: ... synth_cells=67393 die_area_um2=40955 core_area_um2=39728 cell_area_um2=10624
             wire_length_um=8.1645e+05 power_mw=102.93 period_ns=1.0416 setup_slack_ns=0.007833
             hold_slack_ns=0.001146 timed_endpoints=42368 ...
    SIGNOFF FAIL l1pf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four registers over are ``status_ids[2]`` to ``status_ids[5]`` (0.5393 ns at SS, 74 ps after sign-off's
reference; ``ctrl_lookup_en`` and ``status_queue[0]`` lie as late but are not port registers there). Their
clock arrivals were read afterwards in the flow's timer, on the port round's input (5_5_eco) and output
(5_7_eco) with each one's extraction, at SS:

.. list-table::
   :header-rows: 1

   * - Pin
     - 5_5_eco
     - 5_7_eco
   * - Reference register (nearest the mean), mean
     - 464.5 ps, 464.7 ps
     - 465.0 ps, 465.0 ps
   * - ``clock_repeater_2521373/A`` on net14180
     - 418.2 ps
     - 438.6 ps
   * - ``status_ids[2]_reg/CLK``, behind that repeater and ``clock_port_2``
     - 502.8 ps (38.1 ps late)
     - 539.1 ps (74.1 ps late)
   * - ``status_ids[0]_reg/CLK``, moved by the round
     - 506.2 ps
     - 490.0 ps

The flow's mean and sign-off's reference agree to 0.5 ps, so the threshold was not the cause. The port round
put four new leaf buffers for eight late port registers on net14180, which also feeds the clock round's
repeater above ``clock_port_2``. The added load delayed that repeater's input by 20 ps and the four
``status_ids`` registers below it by 36 ps, and the round did not time the other loads of the net it tapped.
flow/eco_ports.tcl now times each move on placement estimates before and after, adds the change to every port
register's extracted arrival, and undoes a move that would take another port register more than 40 ps after
the reference. Run up to its moves on the same 5_5_eco database, it undoes all four (``status_ids[2]`` would
read 45.0 to 64.2 ps late) and leaves the eight registers at 41 to 48 ps in the flow's timer, under the
52.1 ps limit.

The sign-off run wrote its figures to runs/signoff.csv, which was restored to release 1.0's record, since this
layout is not signed off.

The project's own checks on the same final layout (``make final-utilization final-vt final-clocks final-frozen
frozen-start-check power-sources-check scan-flush`` and tests/xcheck/run.sh) all passed::

    utilization: core 39728.2 um2, macros 18543.7, hard blockages 0.0, cells 10772.4, utilization 50.85%
    vt: 78770 cells, LVT 24598, RVT 52005, SLVT 2167 (2.75%)
    clocks: clk     slow  9044 registers, insertion 432.7 to 588.6 ps, mean 477.5, skew 155.9
    clocks: axi_clk mean minus clk mean at slow: 4.5 ps
    frozen: PASS; frozen-start: PASS; power_sources: VDD 28 points, VSS 28 points
    SCAN PASS: 16 chains
    XCHECK PASS after 3 L2 requests

``make picture`` drew this layout into doc/l1pf_routed.png (worst setup path at SS: +7.8 ps, into
``u_stream_table.reallocated[11]_reg/D``). The final drop was not taken past global route.

Step 3 beside lookups
---------------------

Step 3 as built above passed over a full stream whenever a lookup in LK2 fell in the stream's 1,024-line
region or the next, the rule that step 4 uses for its victims. A candidate reaches T5 five cycles after its
miss, so an L1 that looks up lines near its own misses held the full stream for good. The case: the same
twelve misses from line B (B mod 1024 = 256) fill one stream with eight ready lines, then 100 misses at
stride 3 from B+100 come one every two cycles, and lane 0 looks up the line of the latest miss in every
cycle. On the RTL of ``e40a56e`` none of the 97 candidates was requested and ``CAND_DROP`` rose by 96.

Step 3 now passes over a full stream only when a lookup in LK2 names one of its eight lines. LK1 marks, for
each lane and stream, whether a slot of the stream holds the lane's line, from the same slot and base compares
that it registers already (``lookup_named``, 32 registers in all). A full stream has had no slot written since
LK1 read the table, so for it the mark equals LK2's slot match before the credits, and a lookup that can hit
the stream in that cycle still keeps it. Step 4 keeps its region rule. T5 reads one more registered term, so
its depth is as before.

The bench's allocation shadow follows the new rule, and the case runs as a phase of ``stale`` (base) and of
``fb_inflight`` (final drop), with and without the lookups. The overlap case now probes a lookup elsewhere in
the region (no effect), a named line on either lane (the stream is passed over), and a named line refused for a
full hit queue. On the old RTL the new phase fails in both runs::

    BENCH FAIL cycle 1226: candidate 0d300000170 of miss 127 was not requested 2 cycles after its T5 (ID free, port free)
    BENCH FAIL cycle 1468: 1 of 97 candidates of the second stride requested at lookahead 8 with lookups of the misses, expected at least 32
    BENCH FAIL cycle 1468: l2_req_valid low for 192 cycles while the second stride's misses went on (cycles 1131 to 1323)
    BENCH FAIL cycle 1477: CAND_DROP rose by 96 over the 97 candidates of the second stride, at most 65 expected

With the mend, 40 of the 97 candidates are requested with the lookups, as without them, with 5 reallocations of
the full stream. The bench holds the design at 12 streams, so a 16-stream build was not run. The reference
model's allocation takes the lines looked up in LK2, and the case generator checks that a lookup elsewhere in
a full stream's region leaves it to be reclaimed while a lookup of one of its lines keeps it (this check fails
on the old rule). The prediction vectors came out unchanged.

.. list-table:: Sign-off groups on the sources, commit ``82d9bf0``
   :header-rows: 1

   * - Figure
     - Base
     - Final drop
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Coverage, lines and branches
     - 99.75%, 99.66%
     - 99.78%, 99.72%
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Seed sweep, seeds 21 to 40
     - 240 of 240 (``make seeds``)
     - 380 of 380, every run of both revisions (``make drop-seeds``)

No drawn mutant fell in ``lookup_named`` or in the step-3 ``reclaimable`` term. One made by hand, with lane 1
left out of ``lookup_named``, fails the base's bench in ``stale`` (the overlap probe with the named line on lane
1) and in ``reset_core``. No run presents a named line on lane 0 that is refused for want of a credit.

Layouts on the RTL with the lookup rule
---------------------------------------

Both revisions were started again from their stage inputs at commit ``e40a56e`` (the RTL of ``e314dd8``), on
the same machine, whose earlier stages had been built for the RTL before the lookup rule: the base by ``make
signoff`` in build/flow, the final drop to global route in build/final_flow2 beside it at a lower priority.
Cells and area of synthesis are Yosys's counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Final drop
   * - Synthesis
     - 68,374 cells, 8,434.3 um2
     - 78,220 cells, 9,448.4 um2
   * - Placement: cells, area; setup at SS
     - 70,095, 9,399.2 um2; +21.1 ps
     - 81,400, 10,606.4 um2; +15.4 ps
   * - Tree: setup at SS, hold at FF
     - -3.7 ps, +3.5 ps
     - -14.8 ps, -7.7 ps
   * - Global route: setup at SS (TNS), hold at FF
     - -6.1 ps (-56.8 ps), -7.5 ps
     - -54.0 ps (-1,040.8 ps), -40.7 ps
   * - Detailed route
     - 0 violations, 48 minutes, 30.2 GB at its peak
     - not run
   * - Extracted, before the clock round: setup at SS (TNS), hold at FF
     - -49.8 ps (-3,102.6 ps), -5.6 ps
     -

The base's worst paths on the extraction start at ``u_stream_table.reallocated[1]_reg``, whose leaf
``clkbuf_leaf_2_clk_regs`` hangs 145 ps below a long unbuffered branch (541 ps at SS), and end at T5's
``direct_next`` and ``direct_line`` registers; the clock round puts repeaters on such branches. The final
drop's worst paths at global route run from ``direct_index`` into the accuracy unit's ``open_taken``,
``open_held`` and ``open_filled`` of streams 4 to 8.

The base's clock round (24 repeaters on 194 clock nets over 40 um) stopped three times in its route with
DRT-1231, each time on another pin: ``u_filter.g_entry[16].line[36]_reg/SE``, then
``u_filter.g_entry[1].line[8]_reg/SE`` and ``u_regs.counter_value[229]_reg/SI``, then
``u_filter.g_entry[13].line[40]_reg/D``, each attempt with the nets of the earlier pins cleared. The flow ran
out of its three attempts. Every routed round now clears the nets of the cells beside its edits before the
route, as the port round already did (flow/eco_common.tcl), and ``make signoff`` went on from the clock round
at commit ``b22cb5e``: 26 cells edited, 133 beside them, 253 of their nets cleared. That route stopped too, in
its second pass, on ``u_stride.next_entry[46]_reg/SI``, a pin that none of the edits lies beside.

A round whose route has stopped now marks it beside its router report, and its next attempt routes every
signal net again from the guides, as for a first detailed route (commit ``3dfc716``). The clock round ran so
from the mark of the stopped attempts: 77,708 signal nets routed again, 0 violations after four passes, in 70
minutes at 33.0 GB at its peak, with the 24 repeaters in place. A round that routes to the end deletes its
mark, so the later rounds route only what they touch until one of them stops.

The repair round read setup -30.0 ps at SS and hold -34.5 ps at SS and -39.2 ps at FF on the clock round's
extraction. It moved two port registers of LK1 (``u_lookup.g_lk1[0].next[3]`` and ``low_match[30]``, 73 ps
late) and repaired to setup +0.1 ps at SS and hold -6.7 ps at SS and -6.3 ps at FF before its new route. That
route stopped too, on ``u_markov.t2_line[8]_reg/SE``, and its next attempt routes all 74,816 signal nets again.
That route of every net ended with 0 violations after 71 minutes, at 33.5 GB at its peak, and the extraction
read setup +0.8 ps and hold -7.2 ps at SS and -5.8 ps at FF. The threshold swaps (5_5_eco) changed 141 cells.

The port round (5_6_ports) then stopped three times at once with ``[ERROR EST-0104] inconsistent parasitics
state`` in repair_design. The placement estimate of its new load check (commit ``e40a56e``) leaves the
estimator in a state that repair_design refuses, though the extracted wires are read again after it. The same
stop came with the estimator's source set to global or to detailed routing after the new read. At commit
``e6fa0f4`` the round makes the estimate only when a move is planned (none was on this layout), and from
commit ``cc5d0db`` the estimates are made in a session of their own, whose verdicts the round's session
applies (checked on this layout with the 40 ps bound lowered to 20 ps, see flow/eco_ports.tcl). From commit
``56216c4`` the port round, and from ``e6fa0f4`` the last round too, start with the mark of a stopped route and
route every signal net, since each of the five routes of only the touched nets in the clock and repair rounds
on this RTL had stopped on DRT-1231.

``make signoff`` went on at commit ``e6fa0f4``: the port round found no port register more than 40 ps after the
mean, split 26 scan-enable nets behind 163 buffers for 7 slew misses, repaired to setup +7.2 ps at SS and routed
every signal net to 0 violations (71 minutes, 34.4 GB at its peak); its swaps' extraction read setup +5.9 ps at
SS, hold +4.8 ps at SS and +3.4 ps at FF. The last round, the last swaps and the clock-buffer swaps found nothing
to do. The views read setup +6.6 ps at SS and hold +0.9 ps at SS (+3.0 ps at FF) on their own extraction.

``signoff run signoff/l1pf.toml --record`` on that layout (build/signoff/l1pf; its figures were not
committed to runs/signoff.csv, since the run failed) ends SIGNOFF FAIL, with 27 checks passed and one failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run on the base at ``e6fa0f4``
   * - Setup, worst of the corners
     - +5.9 ps at SS (``u_stream_table.slot_state[37]_reg`` to ``push_index[9]_reg``)
   * - Hold, worst of the corners
     - +2.1 ps at SS (``scan_in[6]`` to ``slot_low[562]_reg/SI``), +3.4 ps at FF
   * - Port-register skew, clk
     - 31.1 ps at SS (52.1 allowed), 0 of 1,817 registers over
   * - Clock slew at TT
     - **75.1 ps** at ``u_lookup.g_lk1[0].next[3]_reg/CLK`` (60 allowed), 2 of 9,174 pins over: failed
   * - Slew, capacitance
     - 0 pins over; worst slew 304 ps at FF (320 allowed)
   * - Static IR drop
     - VDD 2.00%, VSS 2.45%
   * - Placed cells, cell area
     - 79,083 cells, 10,665.0 um2
   * - Power on the workload at TT
     - 103.5 mW
   * - Bench, coverage, mutants
     - 16 of 16 items; 99.75% of lines, 99.66% of branches; 30 of 30 and 20 of 20

The project's own checks on that layout pass: utilization 51.04%, SLVT 1.61% of cells, register insertion
spread 115.5 ps at SS for clk (placement parasitics), axi_clk against clk +1.9 ps at SS, the frozen outline and
start, the power sources, 16 of 16 scan chains flushed and the X check.

The two pins over the clock-slew limit are the port registers that the repair round moved: they hang on the input
net of ``clock_split_19514594``, 80 um from the net's driver ``clkbuf_4_0__f_u_lookup.g_lk1[0].lane_clk``, with
80.8 ps of slew at SS there against 35.3 ps at the driver (read on 6_final with the last round's extraction). From
commit ``cc5d0db`` the repair round leaves a port register where the buffer's input reads more than 50 ps of slew
at its worst corner (flow/eco_repair.tcl); on this layout's clock-round extraction it leaves both (91.8 ps). That
change and the port round's separate trial session change the stage inputs of the repair and port rounds, so the
base must be taken again from its repair round; that was not run.

The final drop's detailed route on the current RTL (``make`` of ``build/final_flow2/5_2_route.odb`` with the
final drop's settings, at commit ``221b62f``, beside ``.ci/run``) ended with 0 violations after 52 minutes, at
31.9 GB at its peak. Its extraction (5_3_route.spef) read, in a separate timing session on the routed
database, setup -36.1 ps at SS (TNS -919.3 ps), hold -10.0 ps at SS and -26.0 ps at FF; the worst endpoints are
the accuracy unit's ``open_taken``, ``open_held`` and ``open_filled`` of streams 5 and 6 and
``u_issue.choice_index[0]``. Its routed rounds were not run.

The base taken again from its repair round
------------------------------------------

``make signoff`` went on at commit ``9993820`` (scripts of ``cc5d0db`` and ``d157f77``) from the repair round,
whose stage inputs those commits had changed. The repair round read the clock round's extraction as before and
left both late port registers of LK1 where they were, behind ``clock_split_19514594``, whose input read 91.8 ps
of slew (``eco: 2 port registers more than 40 ps after the mean, 0 moved``); it repaired to setup +0.1 ps at SS
and hold -6.7 ps at SS and -6.3 ps at FF, and routed every signal net to 0 violations in 63 minutes of detailed
route (33.0 GB at its peak). Its swaps' extraction read setup +0.6 ps at SS, hold -7.5 ps at SS and -5.4 ps at
FF; the threshold swaps changed 136 cells.

The port round's trial session planned one move: the two registers, 73.1 ps after the mean, went onto a new
buffer ``clock_late_0`` of the leaf's kind on the input net of ``clock_split_19514594``
(``clknet_2_0_0_u_lookup.g_lk1[0].lane_clk``), about 5.3 ps after the mean on the extraction and 29.5 ps on
the trial's estimate, and the verdict kept it. The round's own session applied that verdict, split 28
scan-enable nets behind 177 buffers for 33 slew misses, repaired setup and hold (570 hold buffers) to setup
+6.0 ps at SS and hold +3.1 ps at SS and +5.7 ps at FF, and routed every signal net to 0 violations in 62
minutes of detailed route (32.9 GB at its peak). Its swaps' extraction read setup +3.5 ps at SS, hold +3.7 ps at
SS and +0.6 ps at FF (36 cells swapped). The last round, the last swaps and the clock-buffer swaps found nothing
to do.

``signoff run signoff/l1pf.toml --record`` on that layout ends SIGNOFF FAIL with 27 checks passed. Clocks now
pass; the one failure is electrical, 4 pins over the slew limit at SS in func and shift:
``u_deliver.d1_index[5]_reg/D`` 347.8 ps, ``hold21633/Y`` 345.0 ps, ``u_deliver.d1_index[0]_reg/D`` 338.8 ps and
``hold21879/Y`` 334.0 ps (320 allowed). Setup is +3.5 ps at SS and hold +0.6 ps at FF; 18 figures were written to
runs/signoff.csv and not committed. The project's own checks pass on that layout (utilization, Vt, clocks,
frozen outline and start, power sources, 16 of 16 scan chains, X check).

The two cells are HB4xp67 delay cells from the port round's hold repair, placed beside the buffers that drive
the paths (``place8549``, ``place8916``) and 70 to 80 um from the register pins they alone feed, with 14.5 fF on
their outputs. Hold on those two paths reads 131.6 and 123.0 ps at FF, so the cells' delay is needed (the
capture clock is about 100 ps later than the launch there) but a shorter output wire costs little of it. The
port round's slew check comes before its hold repair, and the last round looked only at setup and hold, so
neither saw them. From commit ``731a8fc`` the last round replaces such a delay cell by one of its master beside
its load (flow/eco_fix.tcl, SLEW BEHIND DELAY CELLS), and the long wire then hangs on the stronger buffer in
front of it. In this layout's last round it moved exactly these two cells (79.7 and 69.7 um).

The last round stopped at once, before its route: eco_fix.tcl still sourced an older pin-access helper whose
two-argument ``clear_beside_edits`` replaced the one that ``route_touched`` calls (``wrong # args``); no edit of
that round had reached its route since the helper was superseded. From commit ``28a5a26`` the round legalises and
clears through ``route_touched`` alone, as the other rounds do, and ``make signoff`` went on from the last round
at that commit. It moved the same two delay cells (``slew_fix_0``, ``slew_fix_1``) and routed every signal net to
0 violations. The last swaps' extraction read setup +4.2 ps at SS, hold +3.8 ps at SS and +1.0 ps at FF, and the
views read setup -0.9 ps at SS on their own extraction with the SDC read after it.

``signoff run signoff/l1pf.toml --record`` on that layout (commit ``28a5a26``; figures not committed to
runs/signoff.csv) ends SIGNOFF FAIL with 27 checks passed and electrical failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run on the base at ``28a5a26``
   * - Setup, hold
     - +4.2 ps at SS; +1.0 ps at FF
   * - Port-register skew, clock slew at TT
     - 30.3 ps (52.1 allowed); 46.9 ps (60 allowed)
   * - Slew
     - **13 pins over at FF** in func and shift, 329.8 ps at most (320 allowed), all on one scan-enable net; the
       two register pins of the last layout now pass
   * - Static IR drop
     - VDD 2.00%, VSS 2.45%
   * - Cell area, power on the workload at TT
     - 10,724 um2, 103.5 mW

The 13 pins are scan-enable pins of ``u_stream_table.g_state[*].id`` registers, all 88 loads of net ``net16229``
behind ``wire16258`` (BUFx24) in a box of 24 by 6.8 um; at SS the same net reads 315.4 ps. On the layout before
the last round's route the driver's pins read 309.6 ps at most, so the last round's route of every signal net
took this net over the limit. The port round splits a scan-enable net only above 256 ps on the extraction it
reads, and the last round does not look at scan-enable slew. The project's own checks pass on this layout:
utilization 51.32% (10,872.5 um2 of cells by check_utilization), SLVT 1.60% of 79,666 cells, register insertion
spread 113.5 ps at SS for clk (placement parasitics), axi_clk against clk +1.9 ps at SS, the frozen outline and
start, the power sources, 16 of 16 scan chains flushed, and the X check. From commit ``164d15a`` the last round
also splits every scan-enable net of more than 24 loads whose pins pass 256 ps at either corner, by the port
round's rule (flow/eco_fix.tcl, SCAN-ENABLE NETS NEAR THE LIMIT), with no repair_design after it. Its edits alone
were run, in a session that stops before the route, on this layout's last-round input (5_7_eco.odb with its
extraction): beside the two delay-cell moves it split 13 scan-enable nets (58 to 87 loads, 259.3 to 312.5 ps,
``net16229`` at 309.6 ps among them) behind 80 buffers, with setup +3.5 ps at SS and hold +0.6 ps at FF before any
route. The round with its route, the views and the sign-off run were not run on it.

``make signoff`` went on from the last round at commit ``f330686`` (scripts of ``164d15a``). The round moved the
two delay cells, split the 13 scan-enable nets behind 80 buffers and routed every signal net again; the views read
setup +2.4 ps at SS and hold +0.7 ps at FF on their own extraction. ``signoff run signoff/l1pf.toml --record`` on
that layout ends **SIGNOFF PASS** with 28 checks passed: setup +1.9 ps at SS, hold +0.7 ps at FF, port-register
skew 30.5 ps, clock slew 47.3 ps at TT, static IR drop 2.45% at most, 10,732 um2 of cells, 103.5 mW; its 18
figures are committed in runs/signoff.csv. The project's own checks pass on it: utilization 51.36%, SLVT 1.59% of
79,746 cells, register insertion spread 113.5 ps at SS for clk, the frozen outline and start, the power sources,
16 of 16 scan chains flushed and the X check. The final drop's routed rounds on the current RTL were not run.

The final drop rebuilt from an empty build folder
-------------------------------------------------

On a new machine (Intel Xeon at 2.0 GHz, 15 cores, 47 GB), with nothing built, ``make drop-gds drop-views`` was
started at commit ``731f134`` with the flow's default of 8 threads, beside ``.ci/run`` on a clean clone of the
same commit during synthesis, placement and the tree. The figures of synthesis, placement, the tree and global
route came out as in the final drop's earlier build on this RTL, and the detailed route again ended with 0
violations (31.9 GB at its peak there):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis
     - 9,448.4 um2
     - 3 minutes
   * - Floorplan, scan swap, grid, placement, stitch
     - 81,400 cells, 10,606.4 um2; setup +15.4 ps at SS, hold -12.7 ps at FF
     - 29 minutes
   * - Tree
     - setup -14.8 ps at SS (TNS -29.5 ps), hold -7.7 ps at FF
     - 110 minutes
   * - Global route
     - setup -54.0 ps at SS (TNS -1,040.8 ps), hold -22.5 ps at SS and -40.7 ps at FF
     - 42 minutes
   * - Detailed route
     - 0 violations (22,831, 2,903, 1,934, 19, 1, 1, 0 after its passes), 850,837 um of wire, 31.5 GB at its peak
     - 110 minutes

The detailed route took 110 minutes here against 52 for the same route on the earlier machine, and the tree 110
against about 75; at these rates a rebuild of the final drop from an empty build folder through its four routed
rounds, each of which routes every signal net again, views and sign-off, takes some 11 to 12 hours.

The extraction (5_3_route.spef) as read at the start of the clock round's session: setup -36.1 ps at SS (TNS
-1,699.1 ps), hold +5.2 ps at SS and -10.6 ps at FF. The earlier build's extraction, read in a separate timing session, gave
setup -36.1 ps at SS (TNS -919.3 ps), hold -10.0 ps at SS and -26.0 ps at FF; the two sessions' readings were not
compared further. The clock round put 13 repeaters on 168 clock nets over 40
um (17 cells edited, 255 nets cleared beside them) and, from the mark of a first route, began routing all
89,940 signal nets again; that route, the later rounds, the views and the sign-off run had not ended when
this record was written, so the final drop is still not signed off on the current RTL.

The final drop built again at commit ``d8b793c``
------------------------------------------------

On a machine of the same kind (Intel Xeon at 2.0 GHz, 15 cores, 47 GB), with build/final_flow2 empty,
``make drop-gds`` was started at commit ``d8b793c``, whose RTL is that of ``82d9bf0`` and whose flow, scripts and
constraints are those of ``731f134``, with the flow's default of 8 threads (12 for detailed routing, as
flow/detail_route.tcl sets). Nothing else ran beside it. Every stage figure equals the build above:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (``build/final_flow2/*.txt`` and the stage logs)
     - Time
   * - Synthesis
     - 9,448.4 um2
     - 4 minutes
   * - Floorplan, scan swap, grid, placement, stitch
     - 81,400 cells, 10,606.4 um2; setup +15.4 ps at SS, hold -12.7 ps at FF
     - 30 minutes
   * - Tree
     - setup -14.8 ps at SS (TNS -29.5 ps), hold -7.7 ps at FF
     - 110 minutes
   * - Global route
     - setup -54.0 ps at SS (TNS -1,040.8 ps), hold -22.5 ps at SS and -40.7 ps at FF
     - 43 minutes
   * - Detailed route
     - 0 violations (22,831, 2,903, 1,934, 19, 1, 1, 0 after its passes), 850,837 um of wire, 31.9 GB at its peak
     - 127 minutes (2 hours 0 minutes 44 seconds of routing in its log)
   * - Extraction (5_3_route.spef)
     - written
     - 2 minutes

The clock round then began on the extraction and, as in the build above, put 13 repeaters on 168 clock nets
over 40 um (17 cells edited, 255 nets cleared beside them) and began routing all 89,940 signal nets again from
the mark of a first route (``build/final_flow2/logs/5_3_clock.log``). It had not ended when this record was written, and the repair, port and last rounds, the views, ``make drop-signoff`` and
the own checks were not run, so the final drop is still not signed off on the
current RTL, and views/l1pf_final still holds release 1.0's LEF and Liberty. The stage databases through the
extraction are saved in the build folder, and the rounds go on from them when the same ``make drop-gds`` is run
again on unchanged inputs.
