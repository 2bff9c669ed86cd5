Clean rebuilds
==============

These runs rebuild the layouts from committed files alone: a fresh ``git clone`` of the repository, with its
build/ a link to an empty folder under /var/cache, and ``make signoff`` (base) or ``make drop-signoff`` (final
drop) at the flow's pinned thread counts (8, and 12 for detailed routing). Each stage's outputs were compared
with ``cmp`` against the builds whose figures the README gives (build/flow for the base, build/final_flow2 for
the final drop), and the GDS files with KLayout's LayoutDiff.

Base (``l1pf``)
---------------

A clean clone of commit ``1f8a0e9`` rebuilt the base from synthesis through detailed routing and extraction, and
was stopped in the clock round (5_3_clock). The same clone was then brought to commit ``9f129c8`` by a
fast-forward pull and ``make signoff`` was run again. Between the two commits no file of the RTL, the flow, the
SDC or the sign-off configuration changed except signoff/pending (the final drop's rows), and one script was
added that the flow does not call (scripts/area_recovery.tcl); make reran none of the finished stages, whose
stamps hash their inputs' content, and went on from the clock round.

The clock round's first attempt stopped on DRT-1231 (``u_stream_table.stage_wrap[4]_reg/SE`` without an access
point), wrote the pin to eco_stops.txt and the second attempt routed, as the round is built to do.

Every stage's output equals that of build/flow byte for byte: 1_synth.v, 2_1_floorplan to 5_2_route,
5_3_clock, 5_4_repair, 5_5_eco and its swap list, 5_6_ports to 5_10_balance, 6_final.odb, 6_final.def,
6_final.v, and the views' LEF, netlist, both Liberty models and both SDCs. The SPEF files differ only in the
date line of their header. 6_final.gds differs in 1,544 bytes, the time stamps of its records; LayoutDiff finds
the two layouts equal (195 cells each).

``make signoff`` then ran ``signoff run signoff/l1pf.toml --out build/signoff/l1pf`` and the project's own
checks; it returned 0 at 18:33 UTC after starting at 16:15 (the part before the stop took about two hours)::

    PASS  slack        36 of 36 items passed, 330 s
    PASS  drc          3 of 3 items passed, 632 s
    PASS  ir           2 of 2 items passed, 664 s
    PASS  clocks       16 of 16 items passed, 741 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=10801 ... power_mw=104.12 period_ns=1.0416 setup_slack_ns=0.003098
             hold_slack_ns=0.003456 timed_endpoints=42368 ...
    SIGNOFF PASS l1pf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    utilization: core 39728.2 um2, macros 18543.7, hard blockages 0.0, cells 10949.3, utilization 51.69%
    vt: 79947 cells, LVT 24443, RVT 54041, SLVT 1463 (1.83%)
    clocks: clk     slow  9044 registers, insertion 474.9 to 563.7 ps, mean 493.5, skew 88.8
    frozen: PASS; frozen-start: PASS; power_sources: VDD 28 points, VSS 28 points (equal to the committed list)
    SCAN PASS: 16 chains
    XCHECK PASS

The sign-off figures equal the README's and the record's (20 of 20 within the record tolerance, every figure
above identical). ``lock`` was not applicable there: the clone lies in a folder beside which there is no copy of
the locked limits, so sign-off compared nothing; the committed signoff/l1pf.limits.toml is the same file that
the runs in the working repository compare (lock, 2 of 2 passed, in the release runs).

Final drop (``l1pf_final``)
---------------------------

A clean clone of commit ``9f129c8`` was started with the final drop's settings (the same as ``make
drop-signoff``) at 16:16 UTC, beside the base's run. Synthesis, floorplan, scan, grid, global placement,
stitch, placement, the clock tree and global routing equal build/final_flow2 byte for byte (1_synth.v to
5_1_grt.odb and their reports).

Its first detailed route started while the base's sign-off ran and was ended by the kernel's out-of-memory
killer 11 minutes in, at 27 GB, beside the sign-off's timing sessions and simulator builds (the final drop's run
had been given the higher out-of-memory score on purpose, so that the base's run was kept). It was started again
once the base's run had ended; make redoes the stage from its start.

From there it matched build/final_flow2 byte for byte again: 5_2_route.odb, 5_3_route.spef (but for its date
line), and the clock round (5_3_clock.odb and its report). The clock round routed three times, as it had
there: its first attempt stopped on DRT-1231 at ``u_filter.g_entry[6].line[19]_reg/SI`` and its second at
``slot_low[142]_reg/SE``, after the same passes (1,320 and 783 markers), and its third routed with 1,360, 784,
773, 2 and 0 markers, ending at 21:48 UTC. The repair round (5_4_repair.odb and its report) and the swaps
(5_5_eco.odb, its report and swap list) then matched byte for byte too.

At 22:36 UTC, as the port round began, the clone's make was stopped, the clone was brought to commit ``05557fa``
(which adds the pin list below) and make was run again. It redid only the port round, whose stamp now includes
the list; the flow added the pin, and the build's eco_stops.txt then equalled build/final_flow2's byte for byte.
That port round was ended with the session at about 22:45 UTC, before it had written its database. At 23:03 UTC
the clone was brought to commit ``f9ec639`` (README and records only: no stage input differs from commit
``05557fa`` or from the release commit ``d4fca8b``) and the same make was started again
(``make signoff`` with the final drop's settings, which is what ``make drop-signoff`` runs). It redid the port
round from its start and went on to the end, at 01:23 UTC.

Every later stage matched build/final_flow2: 5_6_ports.odb and its report (970 cells edited, the same figures
before the new route), 5_7_eco.odb, its SPEF but for the date line, its report and swap list, 5_8_fix.odb (72
delay cells, the same report), 5_9_eco and 5_10_balance with their reports and swap lists, 6_final.odb,
6_final.def and 6_final.v byte for byte; 6_final.gds and views/l1pf_final.gds differ in 1,704 bytes, all in
the date fields of their BGNLIB and BGNSTR records (the same 15,071,288 records, otherwise equal; LayoutDiff
finds the layouts equal, 215 cells each). Of the views, the LEF, the netlist, both Liberty models and
the shift SDC are byte for byte equal, and both SPEF files but for the date line. The func SDC holds the same
lines in another order: write_sdc wrote its per-cell derates of the three SRAM masters (one group for each
corner) in a different sequence; sorted, the two files are equal. Eight stamps differ from build/final_flow2's
(5_3_clock, 5_4_repair, 5_6_ports, 5_8_fix, 5_10_balance, 7_gds, 7_views, 7_views_shift): each hashes a SPEF,
whose header carries its date, or the GDS, with its time stamps; the port round's and the last round's also hash
the pin list. The other stamps are equal. The routed-round times at 12 threads: port round 65 minutes, last
round (5_8_fix) 16 minutes.

Its sign-off (``signoff run signoff/l1pf_final.toml --out build/signoff/l1pf_final``, 849 s, then the project's
own checks)::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 156 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  ir           2 of 2 items passed, 551 s
    PASS  drc          3 of 3 items passed, 605 s
    PASS  clocks       16 of 16 items passed, 848 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS l1pf_final: 30 passed; not applicable: lock, antenna, levels, faults
    figures: ... cell_area_um2=11922 ... power_mw=104.05 period_ns=1.0416 setup_slack_ns=0.000493
             hold_slack_ns=0.004869 timed_endpoints=44510 ...

    utilization: core 39728.2 um2, macros 18543.7, hard blockages 0.0, cells 12069.8, utilization 56.97%
    utilization: FAIL, 56.97% lies outside 45.0 to 54.0%
    vt: 90223 cells, LVT 26727, RVT 58742, SLVT 4754 (5.27%)
    clocks: clk     slow  9573 registers, insertion 455.6 to 610.4 ps, mean 477.5, skew 154.8
    frozen: PASS; frozen-start: PASS; power_sources: VDD 28 points, VSS 28 points (equal to the committed list)
    SCAN PASS: 16 chains
    XCHECK PASS

make returned 2, for the utilization check alone, which is the miss that signoff/pending lists with its three
attempts; every other own check passed. The sign-off figures equal the README's and the record's (22 of 22
within the record tolerance, every figure above identical). ``rebuilt`` found the committed LEF in
views/l1pf_final equal to the rebuilt one, and no entry of either committed Liberty model differing from the
rebuilt ones. ``lock`` was not applicable, for the same reason as for the base.

A pin list that the clean checkout lacked
-----------------------------------------

The routed rounds take the wires off the nets of every pin in the build's eco_stops.txt before they route (the
cure for DRT-1231 that flow/eco_common.tcl applies). build/final_flow2's file held three pins: the two that
stopped the clock round's first two attempts, which that round writes itself whenever it stops so, and
``u_filter.g_entry\[15\].line\[26\]_reg/SE``, written by an earlier form of the port round that was later
changed and run again. A clean checkout never runs that earlier form, so its file would lack the third pin.

What that pin did in the signed-off rounds was measured on build/final_flow2 with scripts/beside_edits.py,
which compares each round's input and output databases (cells new, moved or resized, and cells within 0.5 um
beside them in their row, as the rounds clear them):

- port round (5_5_eco to 5_6_ports): 970 cells edited; 18 of the 97 cells on the pin's net ``net24858`` beside
  them, so the round cleared the net anyway and the pin changed nothing there;
- last round (5_7_eco to 5_8_fix): 84 cells edited; none of the 97 beside them, so the net was routed again
  only because of the pin.

A clean checkout of the release commit as first marked would therefore have kept that net's wires in the last
round, and its route could differ from the signed-off one (reasoned from the scripts and this measurement; not
run).

The flow now reads that pin from flow/eco_stops_l1pf_final.txt, adds it to eco_stops.txt ahead of the port round
and the last round, and includes the list in both rounds' stamps. The base has no list; its stamps were computed
again and are unchanged.
